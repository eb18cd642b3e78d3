#!/bin/sh
# Usage: tools/verify/expect_failure.sh PATTERN COMMAND...
# Runs a check on a faulty input and passes only when the check fails with PATTERN in its output.
set -u
pattern=$1
shift
output=$("$@" 2>&1)
status=$?
echo "$output" | tail -6
if [ "$status" -eq 0 ]; then
    echo "expected failure: NOT SEEN, the check passed a faulty input"
    exit 1
fi
if ! echo "$output" | grep -q -e "$pattern"; then
    echo "expected failure: NOT SEEN, the check failed (exit $status) without '$pattern'"
    exit 1
fi
echo "expected failure: seen (exit $status, '$pattern')"
