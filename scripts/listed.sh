#!/bin/sh
# Arguments: KEY COMMAND...
# Runs a project check. A check that fails passes only where signoff/pending holds a row for KEY, and the row is shown.
key=$1
shift
"$@"
status=$?
if [ $status -eq 0 ]; then
    exit 0
fi
row=$(grep -E "^$key([[:space:]]|\$)" signoff/pending)
if [ -n "$row" ]; then
    echo "LISTED  $key failed and stands in signoff/pending:"
    echo "$row"
    exit 0
fi
echo "FAIL  $key failed and signoff/pending has no row for it"
exit $status
