#!/bin/sh
# Usage: LAYOUT=COMMAND BUILD_DIR=DIR scripts/check_views.sh VIEWS OUT [PART...]
# Reads the views in VIEWS back, a session each, and passes only when every part passes. A PART is lef, sdc or a
# corner (slow, typ, fast); all by default.
set -u
views=$1
out=$2
shift 2
parts=${*:-lef sdc slow typ fast}
mkdir -p "$out"
failed=""

run() {
    name=$1
    shift
    env CHECK_VIEWS="$views" CHECK_OUT="$out" "$@" $LAYOUT scripts/check_views.tcl > "$out/$name.log" 2>&1
    status=$?
    if grep -q ': pass$' "$out/$name.log" && [ $status -eq 0 ]; then
        grep -E '^([a-z]+ (setup|hold)|[a-z]+ [a-z]+ (setup|hold)|ovc\.lef):' "$out/$name.log"
        return
    fi
    grep -E '^FAIL' "$out/$name.log" || tail -5 "$out/$name.log"
    echo "FAIL  $name ended with exit $status, see $out/$name.log"
    failed="$failed $name"
}

for part in $parts; do
    case $part in
        lef)
            run lef CHECK_PART=lef ;;
        sdc)
            for mode in func mbist shift; do
                run "sdc_$mode" CHECK_PART=sdc CHECK_MODE=$mode
            done ;;
        *)
            run "block_$part" CHECK_PART=block CHECK_CORNER=$part
            run "model_$part" CHECK_PART=model CHECK_CORNER=$part ;;
    esac
done

if [ -n "$failed" ]; then
    echo "VIEWS FAIL:$failed"
    exit 1
fi
echo "VIEWS PASS: $parts"
