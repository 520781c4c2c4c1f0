#!/bin/sh
# -----------------------------------------------------------------------------
# base_change_sim.sh
# Base change and carry runs on RTL or netlists
# -----------------------------------------------------------------------------
#
# scripts/base_change_sim.sh OUT_DIR SOURCE_DIR [NETLIST PARTITION_NETLIST] [RUN ...]
# SOURCE_DIR holds rtl/ and design.json, such as a patched copy that make
# eco3-source writes. With a netlist of the top and one of the partition,
# the gate netlists run in place of the RTL, and SOURCE_DIR gives only the
# package. The runs are offset_write, resync, window_write, period_disable
# and time_carry unless named. time_carry runs 2^24 cycles to the carry into
# byte 3, or stops after the carry into byte 2 with CARRY_LAST_BYTE=2, and
# prescale_carry, run only when named, also takes 2^24 cycles. BASE_CHANGE_SIM_COMMAND, from
# tools/tools.mk, runs the simulator on a file list and a run's plusargs.

set -eu

: "${BASE_CHANGE_SIM_COMMAND:?is set by tools/tools.mk: run the script from a make recipe}"

repository=$(cd "$(dirname "$0")/.." && pwd)
out_dir=$(mkdir -p "$1" && cd "$1" && pwd)
source_dir=$(cd "$2" && pwd)
shift 2

netlist=
partition_netlist=
case ${1:-} in
    *.v)
        netlist=$(realpath "$1")
        partition_netlist=$(realpath "$2")
        shift 2 ;;
esac
runs=${*:-offset_write resync window_write period_disable time_carry}

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
bench=$repository/tests/base_change_tb.sv

rm -f "$out_dir/verdict.txt"

# -----------------------------------------------------------------------------
# File list
# -----------------------------------------------------------------------------

# Netlists take a unit delay on every register, so that data never races a
# clock tree whose buffers have no delay. The RTL keeps its own order from
# design.json, or from the repository's where the copy has none.
if [ -n "$netlist" ]; then
    {
        echo "+define+FUNCTIONAL"
        echo "+define+UNIT_DELAY=#1"
        echo "$cells/primitives.v"
        echo "$cells/sky130_fd_sc_hd.v"
        echo "$sram"
        echo "$partition_netlist"
        echo "$netlist"
        echo "$source_dir/rtl/timing_unit_pkg.sv"
        echo "$bench"
    } > "$out_dir/files.f"
else
    order=$source_dir/design.json
    [ -f "$order" ] || order=$repository/design.json
    {
        echo "-v $cells/primitives.v"
        echo "-v $cells/sky130_fd_sc_hd.v"
        echo "-v $sram"
        echo "+define+FUNCTIONAL"
        echo "+define+UNIT_DELAY="
        grep -o '"[^"]*rtl/[a-z_0-9]*\.sv"' "$order" | tr -d '"' | sed "s,.*rtl/,$source_dir/rtl/,"
        echo "$bench"
    } > "$out_dir/files.f"
fi

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# A run passes when the simulator exits 0 and the testbench's last line is
# BENCH PASS. A run that never printed its test line was not built. The SRAM
# model's access lines are dropped from the logs.
carry_last_byte=${CARRY_LAST_BYTE:-3}
failed=
for run in $runs; do
    log=$out_dir/$run.log
    plusargs=+test=$run
    [ "$run" != time_carry ] || plusargs="$plusargs +last_carry_byte=$carry_last_byte"
    start=$(date +%s)
    { status=0; $BASE_CHANGE_SIM_COMMAND -f "$out_dir/files.f" $plusargs 2>&1 || status=$?; \
      echo "exit status $status"; } | grep -v -e ' Reading .*addr' -e ' Writing .*addr' > "$log"
    seconds=$(( $(date +%s) - start ))
    last=$(grep -e '^BENCH' "$log" | tail -1)
    if ! grep -q "^test $run, period" "$log"; then
        echo "$run: NOT BUILT in $seconds s, see $log"
        grep -m 5 -i -e 'error' "$log" || true
        failed="$failed $run"
    elif grep -q '^exit status 0$' "$log" && [ "$last" = "BENCH PASS" ]; then
        echo "$run: PASS in $seconds s, $(grep -m 1 ' checks$' "$log")" | tee -a "$out_dir/verdict.txt"
    else
        echo "$run: FAIL in $seconds s, see $log"
        grep -m 5 -e '^ERROR' -e '^BENCH FAIL' -e '^exit status' "$log" || true
        failed="$failed $run"
    fi
done

if [ -n "$failed" ]; then
    rm -f "$out_dir/verdict.txt"
    exit 1
fi
