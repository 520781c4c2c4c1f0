#!/bin/sh
# -----------------------------------------------------------------------------
# run.sh
# ECO 3 synchronization loss mutants against the corner testbench
# -----------------------------------------------------------------------------
#
# eco/eco3/mutants/run.sh [MUTANT.patch ...]
# Every patch in eco/eco3/mutants when none is named. Each is applied to a
# copy of build/eco3/source, which make eco3-source writes.
# MUTANT_SIM_COMMAND, from tools/tools.mk, runs the simulator on a file list
# and plusargs.

set -eu

repository=$(cd "$(dirname "$0")/../../.." && pwd)
source_dir=$repository/build/eco3/source
work_dir=$repository/build/eco3/mutants
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
runs="sync_lost sync_lost_edges"

: "${MUTANT_SIM_COMMAND:?is set by tools/tools.mk: run make eco3-mutants}"
if [ ! -f "$source_dir/design.json" ]; then
    echo "no $source_dir/design.json: run make eco3-source"
    exit 1
fi
if [ $# -eq 0 ]; then
    set -- "$repository"/eco/eco3/mutants/*.patch
fi

# -----------------------------------------------------------------------------
# Runs of one copy
# -----------------------------------------------------------------------------

# RTL in the order of design.json, then the checker and the testbench
file_list() {
    echo "-v $cells/primitives.v"
    echo "-v $cells/sky130_fd_sc_hd.v"
    echo "-v $sram"
    echo "+define+FUNCTIONAL"
    echo "+define+UNIT_DELAY="
    grep -o '"[^"]*/rtl/[a-z_]*\.sv"' "$source_dir/design.json" | tr -d '"' | sed "s,.*/rtl/,$1/rtl/,"
    echo "$1/tests/collision_cover.sv"
    echo "$1/tests/timing_unit_corner_tb.sv"
}

# Runs both synchronization loss runs on one copy and prints the runs that
# fail, with the first port check that failed among them, or the first other
# failure where no port check did. Returns 0 when every run passes, 1 when
# one fails and 2 when the copy cannot be built. A run that never printed
# its test line was not built.
run_copy() {
    file_list "$1" > "$1/files.f"
    failed=
    for run in $runs; do
        log=$1/$run.log
        status=0
        $MUTANT_SIM_COMMAND -f "$1/files.f" "+test=$run" > "$log" 2>&1 || status=$?
        if ! grep -q "^test $run, period" "$log"; then
            echo "$run: not built, see $log"
            return 2
        fi
        if [ $status -ne 0 ] || grep -q -e '^BENCH FAIL' -e '^ERROR' "$log" || ! grep -q '^BENCH PASS' "$log"; then
            failed="$failed $run"
        fi
    done
    [ -n "$failed" ] || return 0

    first=
    for run in $failed; do
        [ -n "$first" ] || first=$(grep -m 1 '^ERROR edge' "$1/$run.log" | sed "s/^/$run: /")
    done
    for run in $failed; do
        [ -n "$first" ] || first=$(grep -m 1 -e '^ERROR' -e '^BENCH FAIL' -e 'error' "$1/$run.log" | sed "s/^/$run: /")
    done
    echo "failed:$failed; $(echo "$first" | cut -c 1-120)"
    return 1
}

# -----------------------------------------------------------------------------
# Reference and mutants
# -----------------------------------------------------------------------------

rm -rf "$work_dir"
mkdir -p "$work_dir"

# The patched sources must pass every run before a failure means anything
cp -r "$source_dir" "$work_dir/reference"
status=0
result=$(run_copy "$work_dir/reference") || status=$?
if [ $status -ne 0 ]; then
    echo "reference fails, $result"
    exit 1
fi

survivors=0
broken=0
for patch in "$@"; do
    name=$(basename "$patch" .patch)
    copy=$work_dir/$name
    cp -r "$source_dir" "$copy"
    if ! patch -s -p1 -d "$copy" < "$patch" > "$copy/patch.log" 2>&1; then
        printf '%-9s %-26s %s\n' BROKEN "$name" "patch does not apply, see $copy/patch.log"
        broken=$((broken + 1))
        continue
    fi
    status=0
    result=$(run_copy "$copy") || status=$?
    case $status in
        0)
            printf '%-9s %s\n' SURVIVED "$name"
            survivors=$((survivors + 1)) ;;
        1)
            printf '%-9s %-26s %s\n' CAUGHT "$name" "$result" ;;
        *)
            printf '%-9s %-26s %s\n' BROKEN "$name" "$result"
            broken=$((broken + 1)) ;;
    esac
done

echo "$# mutants: $((${#} - survivors - broken)) caught, $survivors survived, $broken not built"
[ $survivors -eq 0 ] && [ $broken -eq 0 ]
