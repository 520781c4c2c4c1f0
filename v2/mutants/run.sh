#!/bin/sh
# -----------------------------------------------------------------------------
# run.sh
# Release 2.0 clock gate mutants against both testbenches
# -----------------------------------------------------------------------------
#
# v2/mutants/run.sh [MUTANT.patch ...]
# Every patch in v2/mutants when none is named. Each is applied to a copy of
# build/v2/source, the RTL with the patches of eco/eco1, eco/eco3 and v2.
# MUTANT_SIM_COMMAND runs the corner testbench and MAIN_MUTANT_SIM_COMMAND the
# top-level testbench, both from tools/tools.mk, on a file list and plusargs.

set -eu

repository=$(cd "$(dirname "$0")/../.." && pwd)
source_dir=$repository/build/v2/source
work_dir=$repository/build/v2/mutants
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

: "${MUTANT_SIM_COMMAND:?is set by tools/tools.mk}"
: "${MAIN_MUTANT_SIM_COMMAND:?is set by tools/tools.mk}"
if [ ! -f "$source_dir/design.json" ]; then
    echo "no $source_dir/design.json: the release 2.0 source copy is missing"
    exit 1
fi
if [ $# -eq 0 ]; then
    set -- "$repository"/v2/mutants/*.patch
fi

# -----------------------------------------------------------------------------
# Runs of each mutant
# -----------------------------------------------------------------------------

# Runs that should catch the mutant, fastest first. A run is main:NAME for the
# top-level testbench and corner:NAME for the corner testbench. Bytes 2 and 3
# of a time base carry only after 65,536 and 16,777,216 counts, so of their
# carries the runs reach only time_base_0's first into byte 2, in the angle
# run.
runs_of() {
    case $1 in
        aligned_angle_*_low)                  echo main:random1 ;;
        aligned_time_0_lane_*_low)            echo corner:return_bus ;;
        aligned_time_1_lane_*_low)            echo main:basic ;;
        angle_0_dropped)                      echo corner:sync_lost corner:restart_wrap ;;
        angle_1_angle_dropped)                echo corner:sync_lost main:random1 ;;
        angle_1_offset_dropped)               echo corner:sync_lost main:basic ;;
        angle_window_write_dropped)           echo corner:event_bus main:basic ;;
        change_flags_reset_dropped)           echo corner:return_bus ;;
        channel_enable_write_dropped)         echo corner:return_bus ;;
        channel_polarity_write_dropped)       echo corner:return_bus main:basic ;;
        control_write_dropped)                echo corner:sync_lost ;;
        distribution_angle_0_change_dropped)  echo corner:restart_wrap main:random1 ;;
        distribution_angle_1_change_dropped)  echo main:random1 main:random2 ;;
        distribution_angle_*_window_dropped)  echo corner:restart_wrap main:random1 main:angle ;;
        distribution_time_0_lane_*_low)       echo corner:return_bus ;;
        distribution_time_1_lane_*_low)       echo main:basic ;;
        drops_clear_dropped)                  echo main:basic ;;
        drops_count_dropped)                  echo main:basic main:saturate ;;
        entry_last_dropped)                   echo main:workload main:starve ;;
        entry_write_dropped)                  echo corner:queue_write ;;
        event_start_dropped)                  echo main:workload main:starve ;;
        event_end_dropped)                    echo main:workload main:starve ;;
        event_missed_dropped)                 echo corner:restart_wrap main:random1 ;;
        force_enable_write_dropped)           echo main:basic main:reset ;;
        force_level_write_dropped)            echo main:basic main:reset ;;
        gap_tooth_dropped)                    echo corner:sync_lost ;;
        header_accept_dropped)                echo corner:sync_lost ;;
        hold_load_dropped)                    echo corner:return_bus ;;
        index_advance_dropped)                echo corner:host_write main:workload ;;
        index_restart_dropped)                echo corner:run_set corner:restart ;;
        index_write_dropped)                  echo corner:queue_write main:basic ;;
        offset_write_dropped)                 echo corner:sync_lost main:basic ;;
        offset_copy_dropped)                  echo corner:sync_lost main:basic ;;
        output_clear_dropped)                 echo corner:sync_lost ;;
        output_ready_dropped)                 echo corner:sync_lost ;;
        partition_read_dropped)               echo main:starve main:reset ;;
        payload_*_dropped)                    echo corner:host_write ;;
        period_disable_dropped)               echo corner:sync_lost main:reset ;;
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
        slot_clear_dropped)                   echo corner:return_bus main:basic ;;
        slot_config_dropped)                  echo corner:return_bus ;;
        slot_refill_dropped)                  echo corner:return_bus ;;
        slot_refresh_dropped)                 echo corner:return_bus main:reset ;;
        sram_host_read_dropped)               echo corner:host_write ;;
        sram_host_write_dropped)              echo corner:host_write ;;
        sram_refill_dropped)                  echo corner:host_write ;;
        station_lane_[0-3]_low)               echo corner:return_bus ;;
        station_lane_[4-7]_low)               echo main:basic ;;
        station_lane_[89]_low)                echo corner:restart_wrap main:random1 ;;
        station_lane_1[01]_low)               echo main:random1 ;;
        target_*_dropped)                     echo corner:host_write main:workload ;;
        time_0_byte_1_low)                    echo corner:sync_lost ;;
        time_0_byte_2_low)                    echo main:angle ;;
        time_0_byte_3_low)                    echo main:angle main:wrap ;;
        time_0_byte_*_carry_dropped)          echo main:angle main:wrap ;;
        time_1_byte_[01]_low)                 echo main:basic ;;
        time_1_byte_[01]_restart_dropped)     echo main:basic ;;
        time_1_byte_*)                        echo main:basic main:angle ;;
        value_angle_0_dropped)                echo corner:restart_wrap main:random1 ;;
        value_angle_1_dropped)                echo main:random1 main:random2 ;;
        value_lane_*_low)                     echo corner:return_bus ;;
        value_switch_dropped)                 echo corner:restart_wrap main:random1 ;;
        value_time_0_dropped)                 echo corner:return_bus ;;
        value_time_1_dropped)                 echo main:basic ;;
        window_angle_dropped)                 echo corner:restart_wrap main:random1 ;;
        window_change_dropped)                echo corner:restart_wrap main:wrap ;;
        window_refresh_dropped)               echo main:angle ;;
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
    grep -o '"[^"]*/rtl/[a-z_]*\.sv"' "$source_dir/design.json" | tr -d '"' | sed "s,.*/rtl/,$1/rtl/,"
    echo "$1/tests/collision_cover.sv"
    echo "$1/tests/timing_unit_corner_tb.sv"
}

# Runs one run on a copy. Returns 0 when it passes, 1 when it fails and 2
# when it was not built, which a run that never printed its test line was
# not. The top-level testbench's file list names its files from the copy.
run_one() {
    log=$1/$(echo "$2" | tr ':' '_').log
    test=$(plusargs_of "$2" | sed 's/^+test=\([a-z_]*\).*/\1/')
    status=0
    case $2 in
        main:*)
            (cd "$1" && $MAIN_MUTANT_SIM_COMMAND -f tb/timing_unit_tb.f $(plusargs_of "$2")) > "$log" 2>&1 || status=$?
            ;;
        *)
            $MUTANT_SIM_COMMAND -f "$1/corner.f" $(plusargs_of "$2") > "$log" 2>&1 || status=$?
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
    corner_file_list "$copy" > "$copy/corner.f"
    for run in "$@"; do
        status=0
        run_one "$copy" "$run" || status=$?
        log=$copy/$(echo "$run" | tr ':' '_').log
        case $status in
            0)
                ;;
            1)
                first=$(grep -m 1 -e '^ERROR' -e '^BENCH FAIL' -e 'error' "$log" || true)
                echo "$run: $(echo "$first" | cut -c 1-100)"
                return 1 ;;
            *)
                echo "$run: not built, see $log"
                return 2 ;;
        esac
    done
    return 0
}

# -----------------------------------------------------------------------------
# Reference and mutants
# -----------------------------------------------------------------------------

rm -rf "$work_dir"
mkdir -p "$work_dir"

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

cp -r "$source_dir" "$work_dir/reference"
status=0
result=$(run_copy "$work_dir/reference" $all_runs) || status=$?
if [ $status -ne 0 ]; then
    echo "reference fails, $result"
    exit 1
fi

survivors=0
broken=0
for patch in "$@"; do
    name=$(basename "$patch" .patch)
    copy=$work_dir/$name
    runs=$(runs_of "$name")
    if [ -z "$runs" ]; then
        printf '%-9s %-36s %s\n' BROKEN "$name" "no runs listed for it"
        broken=$((broken + 1))
        continue
    fi
    cp -r "$source_dir" "$copy"
    if ! patch -s -p1 -d "$copy" < "$patch" > "$copy/patch.log" 2>&1; then
        printf '%-9s %-36s %s\n' BROKEN "$name" "patch does not apply, see $copy/patch.log"
        broken=$((broken + 1))
        continue
    fi
    status=0
    result=$(run_copy "$copy" $runs) || status=$?
    case $status in
        0)
            printf '%-9s %-36s %s\n' SURVIVED "$name" "$(echo $runs)"
            survivors=$((survivors + 1)) ;;
        1)
            printf '%-9s %-36s %s\n' CAUGHT "$name" "$result" ;;
        *)
            printf '%-9s %-36s %s\n' BROKEN "$name" "$result"
            broken=$((broken + 1)) ;;
    esac
done

echo "$# mutants: $(($# - survivors - broken)) caught, $survivors survived, $broken not built"
[ $survivors -eq 0 ] && [ $broken -eq 0 ]
