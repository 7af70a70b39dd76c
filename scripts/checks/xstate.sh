#!/usr/bin/env bash
# ------------------------------------------------------------------
# xstate.sh   Four-state reset runs of the RTL or a netlist
# ------------------------------------------------------------------
set -uo pipefail

label=$1
out_dir=$2
cell_list=$3
shift 3

check="xstate $label"
fail() {
    echo "$check: FAIL $*"
    exit 1
}

[[ -n ${SIMULATE:-} ]] || fail "no simulator command given in SIMULATE"
[[ -s $cell_list ]] || fail "cell model list $cell_list is missing"
(( $# > 0 )) || fail "no design files given"
for file in "$@"; do
    [[ -s $file ]] || fail "design file $file is missing or empty"
done

mkdir -p "$out_dir"
file_list=$out_dir/$label.f
{
    echo tb/dmap_xcheck_tb.sv
    printf '%s\n' "$@"
    echo models/fakeregfile_128x64.v
    echo "-f $cell_list"
} > "$file_list"

# ==================================================================
# Runs
# ==================================================================

failed=0
for kind in main control both; do
    log=$out_dir/${label}_$kind.log
    timeout "${CHECK_TIMEOUT:-900}" $SIMULATE -f "$file_list" "+reset=$kind" > "$log" 2>&1
    status=$?
    grep '^XCHECK ' "$log" | grep -v ' cycle ' | sed "s/^XCHECK /$check: /"
    if (( status == 124 )); then
        echo "$check: $kind run timed out, see $log"
        failed=1
    elif (( status != 0 )) || ! grep -q "^XCHECK PASS $kind:" "$log"; then
        grep '^XCHECK .* cycle ' "$log" | head -n 3 | sed "s/^XCHECK /$check: /"
        echo "$check: $kind run failed (exit $status), see $log"
        failed=1
    fi
done

(( failed == 0 )) || fail "an output is unknown after reset, or a run failed"
echo "$check: PASS every control output known after each reset"
