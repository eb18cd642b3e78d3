#!/bin/sh
set -eu

usage() {
    echo "usage: tb/run.sh [-p] [-s SEED] [-D NAME]... [RUN...]" >&2
    echo "  RUN is a test name, or NAME:CASE to stream another case folder; none runs them all." >&2
    echo "  -p runs the project's simulator (SIMULATE in tools/tools.mk) in place of Verilator." >&2
    echo "  -D defines NAME for the build, such as a fault of tb/ovc_tb_bind.sv that the checks must find." >&2
    echo "  OVC_TB_RTL names a folder that holds the files of rtl/files.f in place of rtl." >&2
    exit 2
}

ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT"

SIMULATOR=verilator
SEED=1
DEFINES=""
while getopts "D:ps:" option; do
    case $option in
        D) DEFINES="$DEFINES $OPTARG" ;;
        p) SIMULATOR=project ;;
        s) SEED=$OPTARG ;;
        *) usage ;;
    esac
done
shift $((OPTIND - 1))

RUNS="$*"
if [ -z "$RUNS" ]; then
    RUNS="sustained virus burst backpressure refracture refracture:refracture_tol1 refracture:refracture_tol1023 axi mbist reset_core reset_axi errors"
fi

: "${PDK_ROOT:?PDK_ROOT must point at the process kit}"
SRAM_MODELS=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BUILD=${OVC_TB_BUILD:-build/tb}
RTL=${OVC_TB_RTL:-rtl}
mkdir -p "$BUILD"

# FILE LIST
# The kit's SRAM models run in their functional view. The kit's model of the clock
# gate cell needs its timing checks to drive the latch, so the bench brings its own,
# and its own tie cells with it. The bound checks reach inside the design, which
# sign-off's bench may not, so only these runs bind them.
cat > "$BUILD/sim.f" <<EOF
+define+FUNCTIONAL
$(for name in $DEFINES; do echo "+define+$name"; done)
$SRAM_MODELS/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$SRAM_MODELS/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$SRAM_MODELS/RM_IHPSG13_2P_512x32_c2_bm_bist.v
$SRAM_MODELS/RM_IHPSG13_1P_256x64_c2_bm_bist.v
$SRAM_MODELS/RM_IHPSG13_1P_256x32_c2_bm_bist.v
tb/sg13g2_slgcp_1.sv
tb/sg13g2_tielo.sv
tb/sg13g2_tiehi.sv
$(sed "s|^rtl/|$RTL/|" rtl/files.f)
-f tb/files.f
tb/ovc_tb_bind.sv
EOF

# BUILD
if [ "$SIMULATOR" = verilator ]; then
    verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
        --top-module ovc_tb -j 2 --Mdir "$BUILD/verilator" -o ovc_tb \
        -f "$BUILD/sim.f" > "$BUILD/build.log" 2>&1 || {
        tail -20 "$BUILD/build.log"
        echo "build failed, see $BUILD/build.log"
        exit 1
    }
else
    SIMULATE=$(sed -n 's/^SIMULATE *= *//p' tools/tools.mk)
    # Two processors at most, whatever number of threads the simulator would start.
    CPUS=${OVC_TB_CPUS:-0,1}
    if [ -z "$SIMULATE" ]; then
        echo "tools/tools.mk defines no SIMULATE command"
        exit 1
    fi
fi

# RUNS
failed=0
for run in $RUNS; do
    test=${run%%:*}
    plusargs="+test=$test"
    name=$test
    if [ "$run" != "$test" ]; then
        plusargs="$plusargs +case=${run#*:}"
        name="${test}_${run#*:}"
    fi
    log="$BUILD/$name.log"
    start=$(date +%s.%N)
    if [ "$SIMULATOR" = verilator ]; then
        status=0
        "$BUILD/verilator/ovc_tb" $plusargs +seed=$SEED +period_ns=7.8125 > "$log" 2>&1 || status=$?
    else
        status=0
        taskset -c "$CPUS" $SIMULATE -f "$BUILD/sim.f" --top ovc_tb --seed "$SEED" $plusargs +seed=$SEED +period_ns=7.8125 > "$log" 2>&1 || status=$?
    fi
    seconds=$(awk "BEGIN { print $(date +%s.%N) - $start }")
    last=$(grep -v '^- ' "$log" | tail -1)
    if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' "$log"; then
        printf '%-28s pass  %6.1f s\n' "$name" "$seconds"
    else
        reason=$(grep -m1 -e 'BENCH FAIL' -e '%Error' -e 'rror:' -e '^ERROR:' "$log" || tail -1 "$log")
        printf '%-28s FAIL  %6.1f s  %s\n' "$name" "$seconds" "$reason"
        failed=$((failed + 1))
    fi
done

if [ "$failed" -ne 0 ]; then
    echo "$failed runs failed, logs in $BUILD"
    exit 1
fi
