#!/bin/sh
# -----------------------------------------------------------------------------
# release_equiv.sh
# Equivalence of two releases' RTL at both levels
# -----------------------------------------------------------------------------
#
# scripts/release_equiv.sh OUT_DIR GOLD_SOURCE GATE_SOURCE [MODULE ...]
# Each SOURCE holds rtl/ and design.json, such as build/v2/source. A named
# MODULE, which must hold no SRAM, is proved sequentially on its own with its
# default parameters and compared at its pins in the levels. The script exits 1 unless every proof
# passes.

set -eu

repository=$(cd "$(dirname "$0")/.." && pwd)
out_dir=$(mkdir -p "$1" && cd "$1" && pwd)
gold_source=$(cd "$2" && pwd)
gate_source=$(cd "$3" && pwd)
shift 3
sequential=$*

model=$repository/scripts/release_equiv.py
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
levels="compare_partition timing_unit"

rm -f "$out_dir/verdict.txt"

# RTL of a source in the order of design.json, without the clock gate, which
# is read as a black box
rtl_files() {
    grep -o '"[^"]*rtl/[a-z_0-9]*\.sv"' "$1/design.json" | tr -d '"' | sed "s,.*rtl/,$1/rtl/," \
        | grep -v '/clock_gate\.sv$' | tr '\n' ' '
}

# Runs the model in a folder of its own. $1 folder, $2 mode, $3 top, $4 boxes
run_model() {
    rm -rf "$1"
    mkdir -p "$1"
    EQUIV_MODE=$2 EQUIV_TOP=$3 EQUIV_BOXES=$4 EQUIV_OUT=$1 EQUIV_CONSTANTS=scan_en=0 \
    EQUIV_GOLD=$(rtl_files "$gold_source") EQUIV_GATE=$(rtl_files "$gate_source") \
    EQUIV_LIBRARY="$gate_source/rtl/clock_gate.sv $sram" \
        yosys -q -l "$1/yosys.log" -y "$model" > /dev/null 2>&1
}

failed=0
start=$(date +%s)

# -----------------------------------------------------------------------------
# Modules proved sequentially
# -----------------------------------------------------------------------------

# Unknown bits, also those that the gate mapping makes of an index out of
# range, become free inputs, so either release may take any value there. A
# proof still open after RELEASE_EQUIV_TIMEOUT seconds fails.
timeout=${RELEASE_EQUIV_TIMEOUT:-1800}

for module in $sequential; do
    folder=$out_dir/$module
    if ! run_model "$folder" sequential "$module" ""; then
        echo "$module: model not built, see $folder/yosys.log"
        failed=1
        continue
    fi
    cat > "$folder/proof.sby" <<EOF
[options]
mode prove
aigsmt z3
timeout $timeout

[engines]
abc pdr

[script]
read_rtlil miter.il
prep -top miter
techmap
setundef -anyseq

[files]
miter.il
EOF
    status=$(cd "$folder" && { sby -f proof.sby > sby.log 2>&1 || true; } && tail -1 sby.log | grep -o 'PASS\|FAIL\|UNKNOWN\|TIMEOUT\|ERROR' || echo ERROR)
    echo "$module: sequential proof from reset $status"
    [ "$status" = PASS ] || failed=1
done

# -----------------------------------------------------------------------------
# Each level register by register
# -----------------------------------------------------------------------------

# Both levels run side by side, each in one process.
for level in $levels; do
    boxes=$sequential
    [ "$level" = timing_unit ] && boxes="compare_partition $sequential"
    {
        status=0
        run_model "$out_dir/$level" registers "$level" "$boxes" || status=$?
        echo $status > "$out_dir/$level.status"
    } &
done
wait

for level in $levels; do
    folder=$out_dir/$level
    if [ "$(cat "$out_dir/$level.status")" -ne 0 ]; then
        echo "$level: model not built, see $folder/yosys.log"
        failed=1
        continue
    fi
    sed "s/^/$level: /" "$folder/summary.txt"
    grep -q 'gates still clocking' "$folder/summary.txt" && failed=1
    counts=$(sed -n 's/.*Of those cells \([0-9]*\) are proven and \([0-9]*\) are unproven.*/\1 \2/p' "$folder/status.txt")
    echo "$level: ${counts% *} points proved, ${counts#* } open"
    if ! grep -q 'Equivalence successfully proven' "$folder/status.txt"; then
        grep 'Unproven' "$folder/status.txt" | sed 's/.*: /  /' | head -10
        failed=1
    fi
done

echo "wall time $(( $(date +%s) - start )) s"
if [ $failed -eq 0 ]; then
    echo "EQUIVALENT" > "$out_dir/verdict.txt"
    echo "EQUIVALENT"
else
    echo "NOT PROVEN"
    exit 1
fi
