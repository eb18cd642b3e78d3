#!/bin/sh
# Usage: tools/verify/ir_activity.sh NETLIST OUTDIR RUN
# Writes OUTDIR/RUN.saif, the activity of the netlist's cell pins over the steady window of the bench run +test=RUN,
# and OUTDIR/RUN_window.txt with that window. IR_SCOPE names the instance whose activity is taken (ovc_tb.dut).
set -eu

netlist=$1
out=$2
run=$3
: "${PDK_ROOT:?PDK_ROOT must point at the process kit}"
: "${THREADS:=4}"
: "${SEED:=1}"
: "${IR_SCOPE:=ovc_tb.dut}"
. tools/verify/kit_models.sh
mkdir -p "$out"

if [ ! -f "$netlist" ]; then
    echo "ir-activity: no netlist $netlist"
    exit 1
fi

# WINDOW
# The steady window runs from the acceptance after the first 16 (the bench's STEADY_SKIP) to the last acceptance.
# This module counts acceptances at the rising edge of clk_core as the bench does, and with +ir_stop_ns it ends the
# run at the end of the window.
cat > "$out/ir_window.sv" <<'EOF'
module ir_window #(parameter int SKIP = 16) (input logic clock, input logic valid, input logic ready);
  real stop_ns = 0.0;
  int accepts = 0;
  real first_ns = 0.0;
  real last_ns = 0.0;

  always @(posedge clock)
    if (valid === 1'b1 && ready === 1'b1) begin
      if (accepts == SKIP)
        first_ns = $realtime;
      last_ns = $realtime;
      accepts++;
    end

  initial
    if ($value$plusargs("ir_stop_ns=%f", stop_ns)) begin
      #(stop_ns);
      $display("IR WINDOW accepts %0d from %0.3f to %0.3f stop %0.3f", accepts, first_ns, last_ns, $realtime);
      $finish;
    end

  final
    if (stop_ns == 0.0)
      $display("IR WINDOW accepts %0d from %0.3f to %0.3f end %0.3f", accepts, first_ns, last_ns, $realtime);
endmodule

bind ovc_tb ir_window window (.clock(clk_core), .valid(fig_valid), .ready(fig_ready));
EOF

cat > "$out/sim.f" <<EOF
$(kit_models)
$netlist
-f tb/files.f
$out/ir_window.sv
EOF

# Flops start at random values, as in the sign-off simulation, so that registers that the run never loads do not
# hold the window's nets at X. The cells run in zero delay, so glitches are not counted.
simulate() {
    timeout 1800 poppy sim -f "$out/sim.f" --top ovc_tb -nospecify -initreg "random:$SEED" \
        --threads "$THREADS" --build-threads "$THREADS" --seed "$SEED" \
        "+test=$run" "+seed=$SEED" +period_ns=7.8125 "$@"
}

# WHOLE RUN
status=0
simulate > "$out/$run.log" 2>&1 || status=$?
last=$(grep -v -e '^- ' -e '^IR WINDOW' "$out/$run.log" | tail -1)
if [ "$status" -ne 0 ] || [ "$last" != "BENCH PASS" ] || grep -q 'BENCH FAIL' "$out/$run.log"; then
    tail -10 "$out/$run.log"
    echo "ir-activity: FAIL, the $run run of $netlist did not pass (exit $status), see $out/$run.log"
    exit 1
fi
window=$(grep '^IR WINDOW accepts' "$out/$run.log" || true)
accepts=$(echo "$window" | awk '{ print $4 }')
from_ns=$(echo "$window" | awk '{ print $6 }')
to_ns=$(echo "$window" | awk '{ print $8 }')
if [ -z "$window" ] || [ "$accepts" -le 17 ]; then
    echo "ir-activity: FAIL, the $run run gives no steady window ($window)"
    exit 1
fi

# The virus run states its own window, and it must be the one counted here.
bench_from=$(sed -n "s/^FIGURE ${run}_start_ns //p" "$out/$run.log")
bench_to=$(sed -n "s/^FIGURE ${run}_end_ns //p" "$out/$run.log")
if [ -n "$bench_from$bench_to" ] && { [ "$bench_from" != "$from_ns" ] || [ "$bench_to" != "$to_ns" ]; }; then
    echo "ir-activity: FAIL, the bench's window $bench_from to $bench_to ns is not the counted $from_ns to $to_ns ns"
    exit 1
fi

# WINDOW RUN
# The same run again, with activity written from the window's start (in ticks of 1 ps) and ended at its last
# acceptance.
from_ps=$(awk "BEGIN { printf \"%.0f\", $from_ns * 1000 }")
rm -f "$out/$run.saif" "$out/${run}_nets.saif"
status=0
simulate --activity "$out/${run}_nets.saif" --activity-scope "$IR_SCOPE" --activity-from "$from_ps" \
    "+ir_stop_ns=$to_ns" > "$out/${run}_window.log" 2>&1 || status=$?
stopped=$(grep '^IR WINDOW accepts' "$out/${run}_window.log" | awk '{ print $6, $10 }' || true)
if [ "$status" -ne 0 ] || [ "$stopped" != "$from_ns $to_ns" ] || grep -q 'BENCH FAIL' "$out/${run}_window.log"; then
    tail -10 "$out/${run}_window.log"
    echo "ir-activity: FAIL, the window run did not repeat the window $from_ns to $to_ns ns (exit $status)"
    exit 1
fi

# ACTIVITY
# The file must span the window exactly and hold the scope's nets. Nets that stay X for part of the window lose
# those toggles, so their share is reported.
if ! awk -v span_ps="$(awk "BEGIN { printf \"%.0f\", ($to_ns - $from_ns) * 1000 }")" '
    /^\(TIMESCALE / { timescale = $2 $3 }
    /^\(DURATION / { duration = $2 + 0 }
    /\(TC [0-9]+\)/ {
        nets++
        match($0, /\(TX [0-9]+\)/); unknown += substr($0, RSTART + 4, RLENGTH - 5)
        match($0, /\(TC [0-9]+\)/); toggles += substr($0, RSTART + 4, RLENGTH - 5)
    }
    END {
        if (timescale != "1ps)" || duration < span_ps - 1 || duration > span_ps + 1) {
            printf "ir-activity: the activity spans %s in units of %s, the window %d ps\n", duration, timescale, span_ps
            exit 1
        }
        if (nets == 0 || toggles == 0) {
            printf "ir-activity: the activity holds %d nets and %d toggles\n", nets, toggles
            exit 1
        }
        printf "%d nets, %d toggles, %.2f%% of net time unknown\n", nets, toggles, 100.0 * unknown / (nets * duration)
    }' "$out/${run}_nets.saif" > "$out/${run}_activity.txt"; then
    cat "$out/${run}_activity.txt"
    echo "ir-activity: FAIL, $out/${run}_nets.saif is not the activity of the window"
    exit 1
fi

# PINS
# The simulator writes no activity inside cells that have timing blocks, which all of the kit's cells and macros
# have, so the nets' activity is handed on to the pins on them.
if ! python3 scripts/saif_pins.py --scope "$(echo "$IR_SCOPE" | tr . /)" "$netlist" "$out/${run}_nets.saif" \
    "$out/$run.saif" > "$out/${run}_pins.txt" 2>&1; then
    cat "$out/${run}_pins.txt"
    echo "ir-activity: FAIL, the activity does not reach the pins of $netlist"
    exit 1
fi

printf 'run %s\nseed %s\naccepts %s\nfrom_ns %s\nto_ns %s\n' "$run" "$SEED" "$accepts" "$from_ns" "$to_ns" \
    > "$out/${run}_window.txt"
echo "ir-activity: $run, $accepts figures, window $from_ns to $to_ns ns, $(cat "$out/${run}_activity.txt")"
echo "ir-activity: $(cat "$out/${run}_pins.txt")"
