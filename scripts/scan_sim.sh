#!/bin/sh
# -----------------------------------------------------------------------------
# scan_sim.sh
# Scan shift simulation of one level's netlist
# -----------------------------------------------------------------------------
#
# scripts/scan_sim.sh OUT_DIR NETLIST CHAINS [PARTITION_NETLIST PARTITION_CHAINS]
# CHAINS is the chain record of the place stage. SCAN_SIM_COMMAND, from
# tools/tools.mk, runs the simulator on a file list.

set -eu

out_dir=$(mkdir -p "$1" && cd "$1" && pwd)
netlist=$(realpath "$2")
chains=$3
partition_netlist=${4:+$(realpath "$4")}
partition_chains=${5:-}

repository=$(cd "$(dirname "$0")/.." && pwd)
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v

rm -f "$out_dir/verdict.txt"

# -----------------------------------------------------------------------------
# Chain lengths
# -----------------------------------------------------------------------------

# In port order. At the top, pins 2p+3:2p+2 carry the two chains of
# partition p.
chain_lengths() {
    tail -n +2 "$1" | cut -d, -f4
}

{
    chain_lengths "$chains"
    if [ -n "$partition_netlist" ]; then
        partitions=$(grep -c '^ *compare_partition ' "$netlist")
        for partition in $(seq "$partitions"); do
            chain_lengths "$partition_chains"
        done
    fi
} > "$out_dir/lengths.txt"

# -----------------------------------------------------------------------------
# File list
# -----------------------------------------------------------------------------

# Functional cell models with a unit delay on every register, so that data
# never races a clock tree whose buffers have no delay
{
    echo "+define+FUNCTIONAL"
    echo "+define+UNIT_DELAY=#1"
    echo "+chains=$out_dir/lengths.txt"
    echo "$cells/primitives.v"
    echo "$cells/sky130_fd_sc_hd.v"
    if [ -n "$partition_netlist" ]; then
        echo "+define+SCAN_TOP_LEVEL"
        echo "$sram"
        echo "$partition_netlist"
    fi
    echo "$netlist"
    echo "$repository/tests/cases/scan_shift_tb.sv"
} > "$out_dir/files.f"

# -----------------------------------------------------------------------------
# Run
# -----------------------------------------------------------------------------

# The SRAM model reports every access, which shifting makes on most cycles.
{ status=0; $SCAN_SIM_COMMAND -f "$out_dir/files.f" 2>&1 || status=$?; echo "exit status $status"; } \
    | grep -v -e ' Reading .*addr' -e ' Writing .*addr' > "$out_dir/sim.log"

grep -E '^(chain [0-9]+:|scan shift:)' "$out_dir/sim.log" || true
if grep -q '^exit status 0$' "$out_dir/sim.log" && grep -q '^scan shift: PASS' "$out_dir/sim.log"; then
    grep '^scan shift:' "$out_dir/sim.log" > "$out_dir/verdict.txt"
else
    grep -i -m 10 -e error -e '^exit status' "$out_dir/sim.log" || true
    echo "scan shift: no pass, see $out_dir/sim.log"
    exit 1
fi
