#!/bin/sh
# -----------------------------------------------------------------------------
# engine_power.sh
# Engine and workload runs for the power figure
# -----------------------------------------------------------------------------
#
# scripts/engine_power.sh OUT_DIR RELEASE_DIR rtl|routed|workload [PLUSARG ...]
# RELEASE_DIR is a release's build folder (build/v2, build/v3). rtl runs
# the engine testbench on the release's RTL, routed on its final netlists, and
# workload runs the top-level testbench's workload on the final netlists. The
# two netlist runs write activity.saif.

set -eu

: "${ENGINE_SIM_COMMAND:?is set by tools/tools.mk: run the script from a make recipe}"
: "${WORKLOAD_SIM_COMMAND:?is set by tools/tools.mk}"
: "${SIM_ACTIVITY_OPTIONS:?is set by tools/tools.mk}"

repository=$(cd "$(dirname "$0")/.." && pwd)
out_dir=$(mkdir -p "$1" && cd "$1" && pwd)
release=$(cd "$2" && pwd)
kind=$3
shift 3

source_dir=$release/source
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
bench=$repository/tests/engine_power_tb.sv
log=$out_dir/run.log

rm -f "$out_dir/verdict.txt" "$out_dir/activity.saif"

# The release's own clock, from its design description
period_ns=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["clocks"][0]["period_ns"])' \
    "$release/timing_unit.json")

# The window starts at tooth 1 of the first synchronized revolution, 1.1 ms
# after the start, which leaves 100 us at 6,000 rpm for the configuration.
window_from_ps=1100000000

# -----------------------------------------------------------------------------
# File list
# -----------------------------------------------------------------------------

netlists() {
    echo "+define+FUNCTIONAL"
    echo "+define+UNIT_DELAY=#1"
    echo "$cells/primitives.v"
    echo "$cells/sky130_fd_sc_hd.v"
    echo "$sram"
    echo "$release/compare_partition/final/final.v"
    echo "$release/timing_unit/final/final.v"
}

case $kind in
    rtl)
        {
            echo "-v $cells/primitives.v"
            echo "-v $cells/sky130_fd_sc_hd.v"
            echo "-v $sram"
            echo "+define+FUNCTIONAL"
            echo "+define+UNIT_DELAY="
            grep -o '"[^"]*rtl/[a-z_0-9]*\.sv"' "$source_dir/design.json" | tr -d '"' | sed "s,.*rtl/,$source_dir/rtl/,"
            echo "$bench"
        } > "$out_dir/files.f"
        command=$ENGINE_SIM_COMMAND
        plusargs="+period_ns=$period_ns +window_from_ps=$window_from_ps" ;;
    routed)
        { netlists; echo "$bench"; } > "$out_dir/files.f"
        command="$ENGINE_SIM_COMMAND $SIM_ACTIVITY_OPTIONS"
        plusargs="+period_ns=$period_ns +window_from_ps=$window_from_ps"
        ACTIVITY_FROM_PS=$window_from_ps ;;
    workload)
        {
            netlists
            echo "$source_dir/rtl/timing_unit_pkg.sv"
            echo "$source_dir/tb/timing_unit_model.sv"
            echo "$source_dir/tb/timing_unit_tb.sv"
        } > "$out_dir/files.f"
        command="$WORKLOAD_SIM_COMMAND $SIM_ACTIVITY_OPTIONS"
        plusargs="+test=workload +period_ns=$period_ns"
        ACTIVITY_FROM_PS=0 ;;
    *)
        echo "engine_power.sh: kind must be rtl, routed or workload, not '$kind'" >&2
        exit 2 ;;
esac
ACTIVITY_SAIF=$out_dir/activity.saif
export ACTIVITY_SAIF ACTIVITY_FROM_PS

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

# The run passes when the simulator exits 0 and the testbench's last line is
# BENCH PASS. The SRAM model's access lines are dropped from the log.
start=$(date +%s)
{ status=0; eval "$command -f $out_dir/files.f $plusargs $*" 2>&1 || status=$?; echo "exit status $status"; } \
    | grep -v -e ' Reading .*addr' -e ' Writing .*addr' > "$log"
seconds=$(( $(date +%s) - start ))
last=$(grep -e '^BENCH' "$log" | tail -1)
if ! grep -q '^exit status 0$' "$log" || [ "$last" != "BENCH PASS" ]; then
    echo "$kind: FAIL in $seconds s, see $log"
    grep -m 5 -e '^ERROR' -e '^BENCH FAIL' -e '^exit status' -e 'error' "$log" || true
    exit 1
fi

# -----------------------------------------------------------------------------
# Clock and window
# -----------------------------------------------------------------------------

# The engine testbench measures its own clock, which must be the release's.
if [ "$kind" != workload ]; then
    measured=$(sed -n 's/^clock period \([0-9.]*\) ns,.*/\1/p' "$log")
    if ! awk -v a="${measured:-0}" -v b="$period_ns" 'BEGIN { exit !(a - b < 0.0005 && b - a < 0.0005) }'; then
        echo "$kind: FAIL, clock period ${measured:-unknown} ns in the run, $period_ns ns in $release/timing_unit.json"
        exit 1
    fi
fi

# The activity covers the window and nothing else.
if [ "$kind" != rtl ]; then
    duration=$(sed -n 's/^(DURATION \([0-9]*\))/\1/p' "$ACTIVITY_SAIF")
    if [ "$kind" = routed ]; then
        window=$(sed -n 's/^window from \([0-9]*\) ps to \([0-9]*\) ps.*/\1 \2/p' "$log")
        expected=$(echo "$window" | awk '{ print $2 - $1 }')
    else
        expected=$duration
    fi
    if [ -z "$duration" ] || [ "$duration" != "$expected" ]; then
        echo "$kind: FAIL, activity over ${duration:-no} ps, window ${expected:-unknown} ps"
        exit 1
    fi
fi

echo "$kind: PASS in $seconds s, clock $period_ns ns, $(grep -m 1 -e ' checks, ' -e '^summary: ' "$log" || true)" \
    | tee "$out_dir/verdict.txt"
