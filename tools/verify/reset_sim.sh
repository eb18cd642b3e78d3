#!/bin/sh
# Usage: tools/verify/reset_sim.sh rtl|DB|NETLIST OUTDIR [open]
# A database is written out as a netlist first. The optional fault, for a netlist only, leaves the input of the
# buffer that drives axi_arready open in a copy of the netlist; the check must then fail.
set -eu

input=$1
out=$2
fault=${3:-}
: "${PDK_ROOT:?PDK_ROOT must point at the process kit}"
: "${THREADS:=2}"
: "${BUILD_DIR:=build/ovc}"
: "${SEED:=1}"
: "${FILE_LIST:=rtl/files.f}"
export THREADS BUILD_DIR
. tools/verify/kit_models.sh
mkdir -p "$out"
start=$(date +%s)

# DESIGN
case $input in
    rtl)
        design="-f $FILE_LIST"
        ;;
    *.odb)
        VERIFY_DB=$input VERIFY_NETLIST=$out/netlist.v laypnr -exit tools/verify/write_netlist.tcl > "$out/netlist.log" 2>&1 || {
            tail -5 "$out/netlist.log"
            echo "reset-sim: no netlist written from $input"
            exit 1
        }
        design=$out/netlist.v
        ;;
    *)
        cp "$input" "$out/netlist.v"
        design=$out/netlist.v
        ;;
esac

case $fault in
    "") ;;
    open)
        if [ "$input" = rtl ]; then
            echo "reset-sim: the fault applies to a netlist only"
            exit 2
        fi
        perl -0pi -e 's/\.A\([^()]*\)(\s*,\s*\.X\(axi_arready\))/.A()$1/ or die "no buffer drives axi_arready\n"' "$design"
        ;;
    *)
        echo "reset-sim: unknown fault $fault"
        exit 2
        ;;
esac

# SIMULATION
# Registers and memories start unknown in four states. The RTL takes the kit's model of the clock gate cell, and a
# netlist all of the kit's cell models, without their specify blocks.
cat > "$out/sim.f" <<EOF
$(kit_models)
$design
tb/reset/ovc_reset_tb.sv
EOF
status=0
timeout 1800 poppy sim -f "$out/sim.f" --top ovc_reset_tb -nospecify --threads "$THREADS" --build-threads "$THREADS" \
    --seed "$SEED" > "$out/sim.log" 2>&1 || status=$?
seconds=$(($(date +%s) - start))
if [ "$status" -ne 0 ] || ! grep -q '^RESET PASS' "$out/sim.log"; then
    tail -25 "$out/sim.log"
    echo "reset-sim: FAIL (exit $status) after $seconds s, see $out/sim.log"
    exit 1
fi
grep '^RESET PASS' "$out/sim.log"
echo "reset-sim: pass in $seconds s"
