#!/usr/bin/env bash
# ------------------------------------------------------------------
# scan.sh   Shift simulation through every scan chain
# ------------------------------------------------------------------
set -uo pipefail

out_dir=$1
cell_list=$2
netlist=$3
chain_file=$4

check=scan
chains=16
fail() {
    echo "$check: FAIL $*"
    exit 1
}

[[ -n ${SIMULATE:-} ]] || fail "no simulator command given in SIMULATE"
[[ -s $cell_list ]] || fail "cell model list $cell_list is missing"
[[ -s $netlist ]] || fail "netlist $netlist is missing or empty"
[[ -s $chain_file ]] || fail "scan chain record $chain_file is missing or empty"
mkdir -p "$out_dir"

# ==================================================================
# Chain record
# ==================================================================

# One header line, then one line per chain: number, clock, length,
# inversions, first and last flop.
plusargs=$out_dir/chains.f
awk -v chains=$chains -v out="$plusargs" '
    NR == 1 {
        if ($1 != "chain" || $3 != "length" || $4 != "inversions") {
            print "header not understood: " $0
            bad = 1
        }
        next
    }
    NF == 0 { next }
    NF != 6 || $1 !~ /^[0-9]+$/ || $3 !~ /^[0-9]+$/ || $4 !~ /^[0-9]+$/ {
        print "line " NR " not understood: " $0
        bad = 1
        next
    }
    {
        if ($1 >= chains || ($1 in length_of)) {
            print "chain " $1 " out of range or listed twice"
            bad = 1
        }
        length_of[$1] = $3
        inversions_of[$1] = $4
        flops += $3
    }
    END {
        for (c = 0; c < chains; c++) {
            if (!(c in length_of)) {
                print "chain " c " is not listed"
                bad = 1
            }
        }
        if (bad) {
            exit 1
        }
        for (c = 0; c < chains; c++) {
            printf "+length%d=%d\n+inversions%d=%d\n", c, length_of[c], c, inversions_of[c] > out
        }
        print flops
    }' "$chain_file" > "$out_dir/chains.txt"
status=$?
(( status == 0 )) || fail "$chain_file: $(head -n 1 "$out_dir/chains.txt")"
recorded=$(tail -n 1 "$out_dir/chains.txt")

# Every scan flop of the netlist must be on a recorded chain
scan_flops=$(grep -cE '^\s*SDF[HL]x[0-9]+_ASAP7_75t_(R|L|SL)\s' "$netlist")
echo "$check: $scan_flops scan flops in $netlist, $recorded on the chains of $chain_file"
(( scan_flops == recorded )) || fail "$scan_flops scan flops in the netlist, but the chains hold $recorded"

# ==================================================================
# Shift
# ==================================================================

file_list=$out_dir/scan.f
{
    echo tb/dmap_scan_tb.sv
    echo "$netlist"
    echo models/fakeregfile_128x64.v
    echo "-f $cell_list"
    echo "-f $plusargs"
} > "$file_list"

log=$out_dir/scan.log
timeout "${CHECK_TIMEOUT:-900}" $SIMULATE -f "$file_list" > "$log" 2>&1
status=$?
grep -E '^SCAN chain +[0-9]+:' "$log" | sed "s/^SCAN /$check: /"
(( status != 124 )) || fail "the shift run timed out, see $log"
summary=$(grep '^SCAN PASS: ' "$log")
if (( status != 0 )) || [[ -z $summary ]]; then
    grep '^SCAN chain [0-9]*, shift' "$log" | head -n 5 | sed "s/^SCAN /$check: /"
    fail "a chain is broken or the run failed (exit $status), see $log"
fi
echo "$check: PASS ${summary#SCAN PASS: }, each as recorded"
