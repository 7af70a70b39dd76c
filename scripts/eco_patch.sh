#!/bin/sh
# ------------------------------------------------------------------
# eco_patch.sh   Writes the release 1.1 patch from a work tree
# ------------------------------------------------------------------

# usage: scripts/eco_patch.sh WORK_TREE > eco/dmap_1_1.patch
# WORK_TREE holds rtl/, tb/, model/ and tests/ as release 1.1 has them.
set -eu

if [ $# -ne 1 ] || [ ! -d "$1/rtl" ]; then
    echo "usage: eco_patch.sh WORK_TREE" >&2
    exit 2
fi
work=$1

echo "# Release 1.1 change of the RTL and tests, against release 1.0."
echo "# Written by scripts/eco_patch.sh; applied by make eco-src."
for path in rtl tb model tests/gen_cases.py tests/test_model.py; do
    status=0
    diff -ruN -x '__pycache__' -x '*.pyc' "$path" "$work/$path" > /tmp/eco_patch.$$ || status=$?
    if [ $status -gt 1 ]; then
        rm -f /tmp/eco_patch.$$
        echo "eco_patch: diff failed on $path" >&2
        exit 1
    fi
    sed -E -e "/^diff /d" \
           -e "s#^--- ([^	]+)	.*#--- a/\1#" \
           -e "s#^\+\+\+ $work/([^	]+)	.*#+++ b/\1#" /tmp/eco_patch.$$
    rm -f /tmp/eco_patch.$$
done
