#!/bin/sh
# Usage: tools/verify/capture_sim.sh DB|NETLIST OUTDIR [reset|swap]
# A database is written out as a netlist first. The optional fault ties the RESET_B pin of one flop with a reset
# value high in a copy of the netlist (reset), or swaps a flop with a reset value and one without on chain 0 in
# the order that the testbench is given (swap); the check must then fail.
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

# NETLIST
case $input in
    *.odb)
        VERIFY_DB=$input VERIFY_NETLIST=$out/netlist.v laypnr -exit tools/verify/write_netlist.tcl > "$out/netlist.log" 2>&1 || {
            tail -5 "$out/netlist.log"
            echo "capture-sim: no netlist written from $input"
            exit 1
        }
        ;;
    *)
        cp "$input" "$out/netlist.v"
        ;;
esac

case $fault in
    ""|swap) ;;
    reset)
        perl -0pi -e 's/(sg13g2_sdfrbpq_\d+\s+(\\\S+\$_DFF_PP0_)\s*\([^;]*?\.RESET_B\()[^()]*\)/print STDERR "capture-sim: RESET_B of $2 tied high\n"; "${1}1'"'"'b1)"/e or die "no flop with a reset value\n"' "$out/netlist.v"
        ;;
    *)
        echo "capture-sim: unknown fault $fault"
        exit 2
        ;;
esac

# CHAINS
models="$cells/sg13g2_stdcell.v $srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v $srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
if ! python3 tb/scan/trace_chains.py "$out/netlist.v" --models $models ${ECO_EDITS:+--edits "$ECO_EDITS"} --order "$out/order.txt" > "$out/trace.log" 2>&1; then
    cat "$out/trace.log"
    echo "capture-sim: FAIL, the chains do not trace"
    exit 1
fi
grep -e ' scan flops, ' -e ' spare flops ' "$out/trace.log"

if [ "$fault" = swap ]; then
    mv "$out/order.txt" "$out/order_traced.txt"
    awk 'NR == FNR {
             if ($1 == 0 && $4 ~ /\$_DFF_PP0_$/ && cleared == "") cleared = $4
             if ($1 == 0 && $4 ~ /\$_DFF_P_$/ && held == "") held = $4
             next
         }
         FNR == 1 {
             if (cleared == "" || held == "") exit 1
             print "capture-sim: " cleared " and " held " swapped" > "/dev/stderr"
         }
         { if ($4 == cleared) $4 = held; else if ($4 == held) $4 = cleared; print }' \
        "$out/order_traced.txt" "$out/order_traced.txt" > "$out/order.txt" || {
        echo "capture-sim: no flops to swap on chain 0"
        exit 2
    }
fi

# RTL REGISTERS
# The RTL is elaborated on its own, so that the expected values do not rest on the netlist's reset wiring. The
# second file keeps the register bits that still reach an output or a register once the logic is cut to bits.
rtl=$(grep -v '^\s*\(#\|//\|$\)' "$FILE_LIST" | tr '\n' ' ')
blackboxes=""
for module in sg13g2_slgcp_1 RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist; do
    blackboxes="$blackboxes --blackboxed-module $module"
done
if ! yosys -q -l "$out/rtl.log" -p "read_slang --ignore-assertions --top ovc $blackboxes \
        $srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v $srams/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
        $srams/RM_IHPSG13_2P_512x32_c2_bm_bist.v $srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
        $srams/RM_IHPSG13_1P_256x32_c2_bm_bist.v tb/sg13g2_slgcp_1.sv tb/sg13g2_tielo.sv tb/sg13g2_tiehi.sv $rtl
    proc; flatten; write_json $out/rtl_words.json
    techmap; opt_clean
    select t:\$_*DFF* t:\$_*DLATCH* %u t:\$_*SR_* %u %x:+[Q] %a; write_json -selected $out/rtl_kept.json" \
        > /dev/null 2>&1; then
    tail -5 "$out/rtl.log"
    echo "capture-sim: FAIL, the RTL does not elaborate"
    exit 1
fi

# EXPECTED VALUES
if ! python3 tb/capture/capture_expect.py ${ECO_EDITS:+--edits "$ECO_EDITS"} --words "$out/rtl_words.json" --kept "$out/rtl_kept.json" \
        --order "$out/order.txt" -o "$out/expect.txt" > "$out/expect.log" 2>&1; then
    cat "$out/expect.log"
    echo "capture-sim: FAIL after $(($(date +%s) - start)) s, see $out/expect.log"
    exit 1
fi
cat "$out/expect.log"

# SIMULATION
# The cells run in zero delay, without their specify blocks. The SRAM macros hold no scan flops and run in their
# functional view.
cat > "$out/sim.f" <<EOF
$(kit_models)
$out/netlist.v
tb/capture/ovc_capture_tb.sv
EOF
status=0
timeout 1800 poppy sim -f "$out/sim.f" --top ovc_capture_tb -nospecify --threads "$THREADS" --build-threads "$THREADS" \
    --seed "$SEED" +seed="$SEED" +expect="$out/expect.txt" > "$out/sim.log" 2>&1 || status=$?
seconds=$(($(date +%s) - start))
if [ "$status" -ne 0 ] || ! grep -q '^CAPTURE PASS' "$out/sim.log"; then
    tail -25 "$out/sim.log"
    echo "capture-sim: FAIL (exit $status) after $seconds s, see $out/sim.log"
    exit 1
fi
grep -e '^rst_' -e '^CAPTURE PASS' "$out/sim.log"
echo "capture-sim: pass in $seconds s"
