#!/bin/sh
# Usage: LAYOUT=COMMAND BUILD_DIR=DIR scripts/check_views.sh VIEWS OUT [PART...]
# Reads the views in VIEWS back, a session each, and passes only when every part passes. A PART is lef, sdc, netlist,
# a corner of the functional model (slow, typ, fast) or of the capture model (capture_slow, capture_typ,
# capture_fast); all but netlist by default.
set -u
views=$1
out=$2
shift 2
parts=${*:-lef sdc slow typ fast capture_slow capture_typ capture_fast}
mkdir -p "$out"
failed=""

run() {
    name=$1
    script=$2
    shift 2
    env CHECK_VIEWS="$views" CHECK_OUT="$out" "$@" $LAYOUT "$script" > "$out/$name.log" 2>&1
    status=$?
    if grep -q ': pass$' "$out/$name.log" && [ $status -eq 0 ]; then
        grep -E '^([a-z]+ (setup|hold)|[a-z]+ [a-z]+ (setup|hold)|[a-z]+ [a-z]+ rst_[a-z]+_n|ovc(_pg)?\.(lef|v)):' \
            "$out/$name.log"
        return
    fi
    grep -E '^FAIL' "$out/$name.log" || tail -5 "$out/$name.log"
    echo "FAIL  $name ended with exit $status, see $out/$name.log"
    failed="$failed $name"
}

for part in $parts; do
    case $part in
        lef)
            run lef scripts/check_views.tcl CHECK_PART=lef ;;
        sdc)
            for mode in func mbist shift capture; do
                run "sdc_$mode" scripts/check_views.tcl CHECK_PART=sdc CHECK_MODE=$mode
            done ;;
        netlist)
            run netlist scripts/check_netlist_views.tcl NETLIST_REFERENCE="$BUILD_DIR/final.v" \
                NETLIST_VIEW="$views/ovc.v" NETLIST_SUPPLY="$views/ovc_pg.v" ;;
        capture_*)
            corner=${part#capture_}
            run "block_$part" scripts/check_views.tcl CHECK_PART=block CHECK_MODE=capture CHECK_CORNER=$corner
            run "model_$part" scripts/check_views.tcl CHECK_PART=model CHECK_MODE=capture CHECK_CORNER=$corner ;;
        *)
            run "block_$part" scripts/check_views.tcl CHECK_PART=block CHECK_MODE=func CHECK_CORNER=$part
            run "model_$part" scripts/check_views.tcl CHECK_PART=model CHECK_MODE=func CHECK_CORNER=$part ;;
    esac
done

if [ -n "$failed" ]; then
    echo "VIEWS FAIL:$failed"
    exit 1
fi
echo "VIEWS PASS: $parts"
