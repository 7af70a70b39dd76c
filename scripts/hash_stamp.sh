#!/bin/sh
# ------------------------------------------------------------------
# hash_stamp.sh   Stage stamp, rewritten when its inputs change
# ------------------------------------------------------------------

set -eu

if [ $# -lt 1 ]; then
    echo "usage: hash_stamp.sh STAMP [FILE...] [-- SETTING...]" >&2
    exit 2
fi

stamp=$1
shift
mkdir -p "$(dirname "$stamp")"
fresh=$(mktemp "$stamp.XXXXXX")
trap 'rm -f "$fresh"' EXIT

# File contents
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    sha256sum "$1" >> "$fresh"
    shift
done

# Settings
if [ $# -gt 0 ]; then
    shift
    printf '%s\n' "$*" | sha256sum | sed 's/-$/settings/' >> "$fresh"
fi

# The stamp keeps its date unless the content moved, so make redoes only
# the stages whose inputs really changed.
if ! cmp -s "$fresh" "$stamp"; then
    mv "$fresh" "$stamp"
    echo "inputs changed: $stamp"
fi
