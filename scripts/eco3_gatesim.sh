#!/bin/sh
# -----------------------------------------------------------------------------
# eco3_gatesim.sh
# ECO 3 corner runs on a gate netlist of the top
# -----------------------------------------------------------------------------
#
# scripts/eco3_gatesim.sh OUT_DIR SOURCE_DIR NETLIST PARTITION_NETLIST [RUN ...]
# SOURCE_DIR is the patched copy that make eco3-source writes, whose package
# and corner testbench are read. The runs are sync_lost and sync_lost_edges
# unless named. ECO3_GATESIM_COMMAND, from tools/tools.mk, runs the simulator
# on a file list and a run's plusargs.

set -eu

: "${ECO3_GATESIM_COMMAND:?is set by tools/tools.mk: run make eco3-gatesim}"

out_dir=$(mkdir -p "$1" && cd "$1" && pwd)
source_dir=$(cd "$2" && pwd)
netlist=$(realpath "$3")
partition_netlist=$(realpath "$4")
shift 4
runs=${*:-sync_lost sync_lost_edges}

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

rm -f "$out_dir/verdict.txt"

# -----------------------------------------------------------------------------
# File list
# -----------------------------------------------------------------------------

# Functional cell models with a unit delay on every register, so that data
# never races a clock tree whose buffers have no delay. The testbench needs
# the RTL package for its constants.
{
    echo "+define+FUNCTIONAL"
    echo "+define+UNIT_DELAY=#1"
    echo "$cells/primitives.v"
    echo "$cells/sky130_fd_sc_hd.v"
    echo "$sram"
    echo "$partition_netlist"
    echo "$netlist"
    echo "$source_dir/rtl/timing_unit_pkg.sv"
    echo "$source_dir/tests/timing_unit_corner_tb.sv"
} > "$out_dir/files.f"

# -----------------------------------------------------------------------------
# Runs
# -----------------------------------------------------------------------------

# A run passes when the simulator exits 0 and the testbench's last line is
# BENCH PASS. The SRAM model's access lines are dropped from the logs.
failed=
for run in $runs; do
    log=$out_dir/$run.log
    start=$(date +%s)
    { status=0; $ECO3_GATESIM_COMMAND -f "$out_dir/files.f" "+test=$run" 2>&1 || status=$?; \
      echo "exit status $status"; } | grep -v -e ' Reading .*addr' -e ' Writing .*addr' > "$log"
    seconds=$(( $(date +%s) - start ))
    last=$(grep -e '^BENCH' "$log" | tail -1)
    if grep -q '^exit status 0$' "$log" && [ "$last" = "BENCH PASS" ]; then
        echo "$run: PASS in $seconds s" | tee -a "$out_dir/verdict.txt"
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
