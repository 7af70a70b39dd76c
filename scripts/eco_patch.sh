#!/bin/sh
# ------------------------------------------------------------------
# eco_patch.sh   Writes a release patch from a work tree
# ------------------------------------------------------------------

# usage: scripts/eco_patch.sh WORK_TREE [BASE_TREE RELEASE BASE_RELEASE]
#        > eco/dmap_RELEASE.patch
# WORK_TREE holds rtl/, tb/, model/ and tests/ as RELEASE has them, and
# BASE_TREE as BASE_RELEASE has them. The defaults give the release 1.1
# patch against the release 1.0 sources of this folder.
set -eu

if [ $# -ne 1 ] && [ $# -ne 4 ] || [ ! -d "$1/rtl" ]; then
    echo "usage: eco_patch.sh WORK_TREE [BASE_TREE RELEASE BASE_RELEASE]" >&2
    exit 2
fi
work=$(cd "$1" && pwd)
base=${2:-.}
release=${3:-1.1}
base_release=${4:-1.0}
if [ ! -d "$base/rtl" ]; then
    echo "eco_patch: $base holds no rtl/" >&2
    exit 2
fi

case $release in
    1.1) target=eco-src ;;
    *)   target=v$(echo "$release" | tr -d .)-src ;;
esac
echo "# Release $release change of the RTL and tests, against release $base_release."
echo "# Written by scripts/eco_patch.sh; applied by make $target."
for path in rtl tb model tests/gen_cases.py tests/test_model.py; do
    status=0
    (cd "$base" && diff -ruN -x '__pycache__' -x '*.pyc' "$path" "$work/$path") > /tmp/eco_patch.$$ || status=$?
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
