#!/usr/bin/env bash
# ------------------------------------------------------------------
# expect_failure.sh   Passes when a check fails as it should
# ------------------------------------------------------------------
set -uo pipefail

expect_file=$1
log=$2
shift 2

[[ -s $expect_file ]] || { echo "selftest: FAIL no expected failure in $expect_file"; exit 1; }

"$@" > "$log" 2>&1
status=$?

if (( status == 0 )); then
    echo "selftest: FAIL the check passed on its bad input, see $log"
    exit 1
fi

# Each line is a pattern that the failing run must print, so that a
# check failing for another reason (a missing file) does not count.
while IFS= read -r pattern; do
    if ! grep -qE -- "$pattern" "$log"; then
        echo "selftest: FAIL the check failed (exit $status) without printing '$pattern', see $log"
        grep -E ': FAIL' "$log" | head -n 3
        exit 1
    fi
done < "$expect_file"

echo "selftest: $(grep -E ': FAIL' "$log" | tail -n 1)"
