#!/bin/sh
# -----------------------------------------------------------------------------
# run.sh
# Release 3.0 enable mutants against five testbenches
# -----------------------------------------------------------------------------
#
# v3/mutants/run.sh [MUTANT.patch ...]
# Release 2.0's mutants and those in v3/mutants when none is named. A patch
# in v3/mutants with the name of one in v2/mutants makes the same fault on
# release 3.0's text and takes its place. Each is applied to its own copy of
# build/v3/source. MUTANT_JOBS copies run at once (THREADS when unset, else
# 4). MUTANT_SIM_COMMAND, MAIN_MUTANT_SIM_COMMAND, BASE_CHANGE_SIM_COMMAND,
# BANK_COLLISION_SIM_COMMAND and DROP_CLEAR_SIM_COMMAND come from
# tools/tools.mk.

set -eu

repository=$(cd "$(dirname "$0")/../.." && pwd)
script=$repository/v3/mutants/run.sh
equivalents=$repository/v3/mutants/equivalent.txt
source_dir=$repository/build/v3/source
work_dir=$repository/build/v3/mutants
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
jobs=${MUTANT_JOBS:-${THREADS:-4}}

: "${MUTANT_SIM_COMMAND:?is set by tools/tools.mk}"
: "${MAIN_MUTANT_SIM_COMMAND:?is set by tools/tools.mk}"
: "${BASE_CHANGE_SIM_COMMAND:?is set by tools/tools.mk}"
: "${BANK_COLLISION_SIM_COMMAND:?is set by tools/tools.mk}"
: "${DROP_CLEAR_SIM_COMMAND:?is set by tools/tools.mk}"
: "${TIME_WRAP_SIM_COMMAND:?is set by tools/tools.mk}"
: "${EVENT_KIND_SIM_COMMAND:?is set by tools/tools.mk}"

# -----------------------------------------------------------------------------
# Runs of each mutant
# -----------------------------------------------------------------------------

# Runs that should catch the mutant, fastest first. A run is main:NAME for the
# top-level testbench, corner:NAME for the corner testbench,
# change:NAME[:PLUSARGS] for the base change testbench, bank:NAME for the bank
# collision testbench and drops:NAME for the drop clear testbench. Carries
# into bytes 2 and 3 come after 65,536 and 16,777,216 counts, so the lanes of
# those bytes take the carry run, in its short form where byte 2 is enough.
# wrap:NAME is a run of the time wrap testbench.
short_carry=change:time_carry:+last_carry_byte=2

runs_of() {
    case $1 in
        aligned_angle_*_low)                  echo main:random1 ;;
        aligned_time_0_lane_[01]_low)         echo corner:return_bus ;;
        aligned_time_1_lane_[01]_low)         echo main:basic ;;
        aligned_time_*_lane_[23]_low)         echo $short_carry ;;
        angle_0_dropped)                      echo corner:sync_lost corner:restart_wrap ;;
        angle_1_angle_dropped)                echo corner:sync_lost main:random1 ;;
        angle_1_offset_dropped)               echo corner:sync_lost main:basic ;;
        angle_window_write_dropped)           echo corner:event_bus main:basic change:window_write ;;
        change_flags_reset_dropped)           echo corner:return_bus ;;
        channel_enable_write_dropped)         echo corner:return_bus ;;
        channel_polarity_write_dropped)       echo corner:return_bus main:basic ;;
        control_write_dropped)                echo corner:sync_lost ;;
        count_pop_dropped)                    echo main:basic ;;
        count_push_dropped)                   echo main:basic ;;
        distribution_angle_0_change_dropped)  echo corner:restart_wrap main:random1 ;;
        distribution_angle_1_change_dropped)  echo main:random1 main:random2 ;;
        distribution_angle_*_window_dropped)  echo change:window_write ;;
        distribution_time_0_lane_[01]_low)    echo corner:return_bus ;;
        distribution_time_1_lane_[01]_low)    echo main:basic ;;
        distribution_time_0_lane_3_refresh_only) echo change:time_carry ;;
        distribution_time_*_lane_[23]_low)    echo $short_carry ;;
        drops_clear_dropped)                  echo main:basic ;;
        drops_count_dropped)                  echo main:basic main:saturate ;;
        entry_last_dropped)                   echo main:workload main:starve ;;
        entry_write_dropped)                  echo corner:queue_write ;;
        event_start_dropped)                  echo main:workload main:starve ;;
        event_end_dropped)                    echo main:workload main:starve ;;
        event_missed_dropped)                 echo corner:restart_wrap main:random1 ;;
        event_kind_1_low)                     echo kind:missed_start ;;
        force_enable_write_dropped)           echo main:basic main:reset ;;
        force_level_write_dropped)            echo main:basic main:reset ;;
        gap_tooth_dropped)                    echo corner:sync_lost ;;
        header_accept_dropped)                echo corner:sync_lost ;;
        hold_load_dropped)                    echo corner:return_bus ;;
        index_advance_dropped)                echo corner:host_write main:workload ;;
        index_restart_dropped)                echo corner:run_set corner:restart ;;
        index_write_dropped)                  echo corner:queue_write main:basic ;;
        offset_write_dropped)                 echo corner:sync_lost main:basic ;;
        offset_copy_dropped)                  echo change:period_disable ;;
        output_clear_dropped)                 echo corner:sync_lost ;;
        output_data_dropped)                  echo main:random1 ;;
        output_empty_dropped)                 echo main:random1 ;;
        output_event_dropped)                 echo main:basic ;;
        output_ready_dropped)                 echo corner:sync_lost ;;
        output_reset_dropped)                 echo main:random1 ;;
        output_response_dropped)              echo corner:sync_lost ;;
        output_stall_dropped)                 echo main:random1 ;;
        output_valid_dropped)                 echo corner:sync_lost ;;
        partition_clear_increment_dropped)    echo drops:drop_clear ;;
        partition_drops_clear_dropped)        echo main:basic ;;
        partition_read_dropped)               echo main:starve main:reset ;;
        partition_reset_dropped)              echo kind:missed_start main:reset ;;
        payload_*_dropped)                    echo corner:host_write ;;
        period_disable_dropped)               echo change:period_disable ;;
        period_hold_inverted)                 echo long:stall ;;
        period_tooth_dropped)                 echo corner:sync_lost ;;
        pick_grant_dropped)                   echo corner:return_bus ;;
        pick_idle_dropped)                    echo corner:return_bus main:workload ;;
        pick_stopped_dropped)                 echo main:collision ;;
        port_read_dropped)                    echo corner:host_write ;;
        prescale_write_dropped)               echo corner:sync_lost main:basic ;;
        priority_dropped)                     echo corner:return_bus main:workload ;;
        read_data_dropped)                    echo corner:host_write ;;
        response_control_read_dropped)        echo corner:sync_lost ;;
        response_header_dropped)              echo corner:sync_lost ;;
        response_high_dropped)                echo corner:host_write ;;
        response_partition_read_dropped)      echo main:starve main:reset ;;
        restart_run_low)                      echo corner:run_set ;;
        slot_clear_dropped)                   echo corner:return_bus main:basic ;;
        slot_config_dropped)                  echo corner:return_bus ;;
        slot_refill_dropped)                  echo corner:return_bus ;;
        slot_refresh_dropped)                 echo corner:return_bus main:reset ;;
        sram_host_bank_dropped)               echo corner:host_write bank:read_same ;;
        sram_host_hold_dropped)               echo corner:host_write ;;
        sram_host_read_dropped)               echo corner:host_write ;;
        sram_host_valid_dropped)              echo corner:host_write bank:write_other bank:read_same ;;
        sram_host_write_dropped)              echo corner:host_write ;;
        sram_refill_dropped)                  echo corner:host_write ;;
        target_*_dropped)                     echo corner:host_write main:workload ;;
        time_0_byte_1_low)                    echo corner:sync_lost ;;
        time_0_byte_2_*)                      echo $short_carry ;;
        time_0_byte_3_carry_low)              echo change:time_carry ;;
        time_0_byte_3_*)                      echo change:time_carry ;;
        time_reached_sign_low)                echo wrap:half_range ;;
        time_1_byte_[01]_low)                 echo main:basic ;;
        time_1_byte_[01]_restart_dropped)     echo main:basic ;;
        time_1_byte_1_carry_dropped)          echo $short_carry ;;
        time_1_byte_2_*)                      echo $short_carry ;;
        time_1_byte_3_restart_dropped)        echo change:prescale_carry ;;
        time_1_byte_3_*)                      echo change:time_carry ;;
        value_angle_0_dropped)                echo corner:restart_wrap main:random1 ;;
        value_angle_1_dropped)                echo main:random1 main:random2 ;;
        value_lane_[01]_low)                  echo corner:return_bus ;;
        value_lane_[23]_low)                  echo $short_carry ;;
        value_switch_dropped)                 echo corner:restart_wrap main:random1 ;;
        value_time_0_dropped)                 echo corner:return_bus ;;
        value_time_1_dropped)                 echo main:basic ;;
        window_angle_dropped)                 echo corner:restart_wrap main:random1 ;;
        window_change_dropped)                echo corner:restart_wrap main:wrap ;;
        window_refresh_dropped)               echo change:window_write main:angle ;;
        window_switch_dropped)                echo main:random1 main:random2 ;;
        *)                                    echo ;;
    esac
}

# Plusargs of a run, as the runs of design.json and the corner bench's list
plusargs_of() {
    case $1 in
        main:random1)                         echo "+test=random +seed=1" ;;
        main:random2)                         echo "+test=random +seed=2 +verilator+rand+reset+2 +verilator+seed+5" ;;
        main:random3)                         echo "+test=random +seed=3" ;;
        change:*:*)                           echo "+test=$(echo "$1" | cut -d: -f2) $(echo "$1" | cut -d: -f3-)" ;;
        *)                                    echo "+test=${1#*:}" ;;
    esac
}

# -----------------------------------------------------------------------------
# Runs of one copy
# -----------------------------------------------------------------------------

# RTL in the order of design.json, then the checker and the corner testbench
corner_file_list() {
    echo "-v $cells/primitives.v"
    echo "-v $cells/sky130_fd_sc_hd.v"
    echo "-v $sram"
    echo "+define+FUNCTIONAL"
    echo "+define+UNIT_DELAY="
    grep -o '"[^"]*rtl/[a-z_0-9]*\.sv"' "$1/design.json" | tr -d '"' | sed "s,.*rtl/,$1/rtl/,"
    echo "$1/tests/collision_cover.sv"
    echo "$1/tests/timing_unit_corner_tb.sv"
}

# The file list of scripts/base_change_sim.sh on RTL, behind the behavioural
# clock gate cell. The kit's own cell model takes the full carry run past 30
# minutes on release 2.0's RTL, where this one takes under one.
change_file_list() {
    echo "$1/tests/clock_gate_cell.v"
    echo "-v $cells/primitives.v"
    echo "-v $cells/sky130_fd_sc_hd.v"
    echo "-v $sram"
    echo "+define+FUNCTIONAL"
    echo "+define+UNIT_DELAY="
    grep -o '"[^"]*rtl/[a-z_0-9]*\.sv"' "$1/design.json" | tr -d '"' | sed "s,.*rtl/,$1/rtl/,"
    echo "$1/tests/base_change_tb.sv"
}

bank_file_list() {
    echo "-v $cells/primitives.v"
    echo "-v $cells/sky130_fd_sc_hd.v"
    echo "-v $sram"
    echo "+define+FUNCTIONAL"
    echo "+define+UNIT_DELAY="
    grep -o '"[^"]*rtl/[a-z_0-9]*\.sv"' "$1/design.json" | tr -d '"' | sed "s,.*rtl/,$1/rtl/,"
    echo "$1/tests/bank_collision_tb.sv"
}

drops_file_list() {
    echo "-v $cells/primitives.v"
    echo "-v $cells/sky130_fd_sc_hd.v"
    echo "-v $sram"
    echo "+define+FUNCTIONAL"
    echo "+define+UNIT_DELAY="
    grep -o '"[^"]*rtl/[a-z_0-9]*\.sv"' "$1/design.json" | tr -d '"' | sed "s,.*rtl/,$1/rtl/,"
    echo "$1/tests/drop_clear_tb.sv"
}

time_wrap_file_list() {
    echo "-v $cells/primitives.v"
    echo "-v $cells/sky130_fd_sc_hd.v"
    echo "-v $sram"
    echo "+define+FUNCTIONAL"
    echo "+define+UNIT_DELAY="
    grep -o '"[^"]*rtl/[a-z_0-9]*\.sv"' "$1/design.json" | tr -d '"' | sed "s,.*rtl/,$1/rtl/,"
    echo "$1/tests/time_wrap_tb.sv"
}

# The event kind testbench, whose runs are kind:NAME
kind_file_list() {
    echo "-v $cells/primitives.v"
    echo "-v $cells/sky130_fd_sc_hd.v"
    echo "-v $sram"
    echo "+define+FUNCTIONAL"
    echo "+define+UNIT_DELAY="
    grep -o '"[^"]*rtl/[a-z_0-9]*\.sv"' "$1/design.json" | tr -d '"' | sed "s,.*rtl/,$1/rtl/,"
    echo "$1/tests/event_kind_tb.sv"
}

# The corner testbench behind the behavioural clock gate cell, whose runs are
# long:NAME. The stall run counts 2^24 cycles and takes half a minute on it,
# where the kit's cell model takes it past 10 minutes.
long_file_list() {
    echo "$1/tests/clock_gate_cell.v"
    corner_file_list "$1"
}

log_of() {
    echo "$1/$(echo "$2" | tr ':+=' '___').log"
}

# Runs one run on a copy. Returns 0 when it passes, 1 when it fails and 2
# when it was not built, which a run that never printed its test line was
# not. The top-level testbench's file list names its files from the copy.
run_one() {
    log=$(log_of "$1" "$2")
    plusargs=$(plusargs_of "$2")
    test=$(echo "$plusargs" | sed 's/^+test=\([a-z_0-9]*\).*/\1/')
    status=0
    case $2 in
        main:*)
            (cd "$1" && $MAIN_MUTANT_SIM_COMMAND -f tb/timing_unit_tb.f $plusargs) > "$log" 2>&1 || status=$?
            ;;
        change:*)
            $BASE_CHANGE_SIM_COMMAND -f "$1/change.f" $plusargs > "$log" 2>&1 || status=$?
            ;;
        bank:*)
            $BANK_COLLISION_SIM_COMMAND -f "$1/bank.f" $plusargs > "$log" 2>&1 || status=$?
            ;;
        drops:*)
            $DROP_CLEAR_SIM_COMMAND -f "$1/drops.f" $plusargs > "$log" 2>&1 || status=$?
            ;;
        wrap:*)
            $TIME_WRAP_SIM_COMMAND -f "$1/wrap.f" $plusargs > "$log" 2>&1 || status=$?
            ;;
        kind:*)
            $EVENT_KIND_SIM_COMMAND -f "$1/kind.f" $plusargs > "$log" 2>&1 || status=$?
            ;;
        long:*)
            $MUTANT_SIM_COMMAND -f "$1/long.f" $plusargs > "$log" 2>&1 || status=$?
            ;;
        *)
            $MUTANT_SIM_COMMAND -f "$1/corner.f" $plusargs > "$log" 2>&1 || status=$?
            ;;
    esac
    if ! grep -q "^test $test," "$log"; then
        return 2
    fi
    if [ $status -ne 0 ] || grep -q -e '^BENCH FAIL' -e '^ERROR' "$log" || ! grep -q '^BENCH PASS' "$log"; then
        return 1
    fi
    return 0
}

# Runs a copy's runs in order and stops at the first that fails. Prints the
# run with its first error. Returns as run_one does.
run_copy() {
    copy=$1
    shift
    for run in "$@"; do
        status=0
        run_one "$copy" "$run" || status=$?
        log=$(log_of "$copy" "$run")
        case $status in
            0)
                ;;
            1)
                first=$(grep -m 1 -e '^ERROR' -e '^BENCH FAIL' -e 'error' "$log" || true)
                echo "$run: $(echo "$first" | cut -c 1-110)"
                return 1 ;;
            *)
                echo "$run: not built, see $log"
                return 2 ;;
        esac
    done
    return 0
}

# Copy of the sources that the runs read, with its file lists
make_copy() {
    mkdir -p "$1"
    cp -r "$source_dir/rtl" "$source_dir/tb" "$source_dir/tests" "$source_dir/design.json" "$1/"
}

write_file_lists() {
    corner_file_list "$1" > "$1/corner.f"
    change_file_list "$1" > "$1/change.f"
    bank_file_list "$1" > "$1/bank.f"
    drops_file_list "$1" > "$1/drops.f"
    time_wrap_file_list "$1" > "$1/wrap.f"
    kind_file_list "$1" > "$1/kind.f"
    long_file_list "$1" > "$1/long.f"
}

# -----------------------------------------------------------------------------
# Jobs
# -----------------------------------------------------------------------------

# One run of the reference copy, with its verdict beside its log
reference_job() {
    status=0
    result=$(run_copy "$work_dir/reference" "$1") || status=$?
    echo "$status $result" > "$(log_of "$work_dir/reference" "$1").result"
}

# One mutant in its own copy, with its result line in the copy
mutant_job() {
    name=$(basename "$1" .patch)
    copy=$work_dir/$name
    runs=$(runs_of "$name")
    make_copy "$copy"
    if [ -z "$runs" ]; then
        echo "BROKEN $name no runs listed for it" > "$copy/result"
        return
    fi
    if ! patch -s -p1 -F0 -d "$copy" < "$1" > "$copy/patch.log" 2>&1; then
        echo "BROKEN $name patch does not apply, see $copy/patch.log" > "$copy/result"
        return
    fi
    write_file_lists "$copy"
    status=0
    result=$(run_copy "$copy" $runs) || status=$?
    case $status in
        0)
            if grep -q "^$name " "$equivalents"; then
                echo "EQUIVALENT $name $(echo $runs)" > "$copy/result"
            else
                echo "SURVIVED $name $(echo $runs)" > "$copy/result"
            fi ;;
        1)
            echo "CAUGHT $name $result" > "$copy/result" ;;
        *)
            echo "BROKEN $name $result" > "$copy/result" ;;
    esac
}

case ${1:-} in
    --reference-run)
        reference_job "$2"
        exit 0 ;;
    --mutant)
        mutant_job "$2"
        exit 0 ;;
esac

# -----------------------------------------------------------------------------
# Reference and mutants
# -----------------------------------------------------------------------------

if [ ! -f "$source_dir/design.json" ]; then
    echo "no $source_dir/design.json: the release 3.0 source copy is missing"
    exit 1
fi
if [ $# -eq 0 ]; then
    for patch in "$repository"/v2/mutants/*.patch; do
        [ -f "$repository/v3/mutants/$(basename "$patch")" ] || set -- "$@" "$patch"
    done
    for patch in "$repository"/v3/mutants/*.patch; do
        [ ! -f "$patch" ] || set -- "$@" "$patch"
    done
fi

rm -rf "$work_dir"
mkdir -p "$work_dir"
start=$(date +%s)

# The patched sources must pass every run that a mutant names before a
# failure means anything
all_runs=
for patch in "$@"; do
    for run in $(runs_of "$(basename "$patch" .patch)"); do
        case " $all_runs " in
            *" $run "*) ;;
            *) all_runs="$all_runs $run" ;;
        esac
    done
done

make_copy "$work_dir/reference"
write_file_lists "$work_dir/reference"
printf '%s\n' $all_runs | xargs -P "$jobs" -I RUN sh "$script" --reference-run RUN
failed=0
for run in $all_runs; do
    read -r status result < "$(log_of "$work_dir/reference" "$run").result"
    if [ "$status" -ne 0 ]; then
        echo "reference fails, $result"
        failed=1
    fi
done
[ $failed -eq 0 ] || exit 1
echo "reference passes $(echo $all_runs | wc -w) runs in $(( $(date +%s) - start )) s"

printf '%s\n' "$@" | xargs -P "$jobs" -I PATCH sh "$script" --mutant PATCH

caught=0
equivalent=0
survivors=0
broken=0
for patch in "$@"; do
    name=$(basename "$patch" .patch)
    if [ -f "$work_dir/$name/result" ]; then
        read -r verdict _ detail < "$work_dir/$name/result"
    else
        verdict=BROKEN
        detail="no result, see $work_dir/$name"
    fi
    printf '%-10s %-36s %s\n' "$verdict" "$name" "$detail"
    case $verdict in
        CAUGHT)     caught=$((caught + 1)) ;;
        EQUIVALENT) equivalent=$((equivalent + 1)) ;;
        SURVIVED)   survivors=$((survivors + 1)) ;;
        *)          broken=$((broken + 1)) ;;
    esac
done

echo "$# mutants: $caught caught, $equivalent equivalent, $survivors survived, $broken not built"
echo "wall time $(( $(date +%s) - start )) s with $jobs jobs"
[ $survivors -eq 0 ] && [ $broken -eq 0 ]
