#!/bin/sh
# Arguments: STAMP LOG INPUT... -- COMMAND...
# The stamp holds a hash of the inputs' contents and the command, and the stage runs only when that hash changes.
set -e
stamp=$1
log=$2
shift 2
inputs=""
while [ "$1" != "--" ]; do
    inputs="$inputs $1"
    shift
done
shift

hash=$(for file in $inputs; do echo "$file"; cat "$file"; done | { cat; echo "$*"; } | sha256sum | cut -d' ' -f1)
if [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$hash" ]; then
    echo "$(basename "$stamp"): inputs unchanged"
    exit 0
fi

rm -f "$stamp"
mkdir -p "$(dirname "$stamp")" "$(dirname "$log")"
echo "$(basename "$stamp"): $*"
if ! "$@" > "$log" 2>&1; then
    tail -20 "$log"
    echo "$(basename "$stamp") failed, see $log"
    exit 1
fi
echo "$hash" > "$stamp"
