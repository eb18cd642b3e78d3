#!/bin/sh
# Usage: tools/verify/scan_sim.sh DB|NETLIST OUTDIR [enable|break|spare]
# A database is written out as a netlist first. The optional fault ties the scan enable (enable) or the scan data
# input (break) of one chain flop low, or the clock pin of one spare flop to clk_core (spare), in a copy of the
# netlist; the check must then fail.
set -eu

input=$1
out=$2
fault=${3:-}
: "${PDK_ROOT:?PDK_ROOT must point at the process kit}"
: "${THREADS:=2}"
: "${BUILD_DIR:=build/ovc}"
: "${SEED:=1}"
export THREADS BUILD_DIR
. tools/verify/kit_models.sh
mkdir -p "$out"
start=$(date +%s)

# NETLIST
case $input in
    *.odb)
        VERIFY_DB=$input VERIFY_NETLIST=$out/netlist.v laypnr -exit tools/verify/write_netlist.tcl > "$out/netlist.log" 2>&1 || {
            tail -5 "$out/netlist.log"
            echo "scan-sim: no netlist written from $input"
            exit 1
        }
        ;;
    *)
        cp "$input" "$out/netlist.v"
        ;;
esac

case $fault in
    "") ;;
    enable)
        perl -0pi -e 's/(sg13g2_sdfrbpq_1\s++(?!spare_)[^;]*?\.SCE\()[^()]*\)/${1}1'"'"'b0)/' "$out/netlist.v"
        ;;
    break)
        perl -0pi -e 's/(sg13g2_sdfrbpq_1\s++(?!spare_)[^;]*?\.SCD\()[^()]*\)/${1}1'"'"'b0)/' "$out/netlist.v"
        ;;
    spare)
        perl -0pi -e 's/(sg13g2_sdfrbpq_1\s+spare_[^;]*?\.CLK\()[^()]*\)/${1}clk_core)/ or die "no spare flop\n"' \
            "$out/netlist.v"
        ;;
    *)
        echo "scan-sim: unknown fault $fault"
        exit 2
        ;;
esac

# CHAINS
# Spare flops (named spare_*) stay off the chains with their clock and reset held low, and are counted apart.
models="$cells/sg13g2_stdcell.v $srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v $srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
if ! python3 tb/scan/trace_chains.py "$out/netlist.v" --models $models ${ECO_EDITS:+--edits "$ECO_EDITS"} --plusargs "$out/chains.f" > "$out/trace.log" 2>&1; then
    cat "$out/trace.log"
    echo "scan-sim: FAIL, the chains do not trace"
    exit 1
fi
cat "$out/trace.log"

# SIMULATION
# The cells run in zero delay, without their specify blocks. The SRAM macros hold no scan flops and run in their
# functional view.
cat > "$out/sim.f" <<EOF
$(kit_models)
$out/netlist.v
tb/scan/ovc_scan_tb.sv
-f $out/chains.f
EOF
status=0
timeout 1800 poppy sim -f "$out/sim.f" --top ovc_scan_tb -nospecify --threads "$THREADS" --build-threads "$THREADS" \
    --seed "$SEED" +seed="$SEED" > "$out/sim.log" 2>&1 || status=$?
seconds=$(($(date +%s) - start))
if [ "$status" -ne 0 ] || ! grep -q '^SCAN PASS' "$out/sim.log"; then
    grep -v ' intact$' "$out/sim.log" | tail -25
    echo "scan-sim: FAIL (exit $status) after $seconds s, see $out/sim.log"
    exit 1
fi
grep '^SCAN PASS' "$out/sim.log"
echo "scan-sim: pass in $seconds s"
