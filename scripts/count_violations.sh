#!/bin/sh
# Arguments: REPORT
# Fails unless the router's violation report exists and lists no violation.
report=$1
if [ ! -f "$report" ]; then
    echo "no router report $report"
    exit 1
fi
count=$(grep -c '^violation type' "$report")
echo "$count router violations in $report"
[ "$count" -eq 0 ]
