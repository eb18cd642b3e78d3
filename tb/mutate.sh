#!/bin/sh
set -eu

usage() {
    echo "usage: tb/mutate.sh MUTANT [RUN...]" >&2
    echo "  Runs tb/run.sh (backpressure unless RUN is given) on a copy of rtl/ with one edit." >&2
    echo "  MUTANT none passes when the bench passes, every other one only when the bench fails:" >&2
    echo "    stall_flag_short   the core's stall flag is high for one core cycle, not two" >&2
    echo "    stall_clear_wins   a write of 1 to IRQ_STATUS[3] wins over a stall at the same edge" >&2
    echo "    irq_without_stall  irq ignores IRQ_STATUS[3]" >&2
    exit 2
}

[ $# -ge 1 ] || usage
MUTANT=$1
shift
RUNS=${*:-backpressure}

ROOT=$(cd "$(dirname "$0")/.." && pwd)
cd "$ROOT"
BUILD=${OVC_TB_BUILD:-build/tb_mutant_$MUTANT}
COPY=$BUILD/rtl

# EDIT
case $MUTANT in
    none)
        file=ovc.v; from=''; to='' ;;
    stall_flag_short)
        file=ovc.v
        from='stall_flag <= shot_stall || stall_event;'
        to='stall_flag <= shot_stall;' ;;
    stall_clear_wins)
        file=ovc_registers.v
        from='wire \[3:0\] irq_status_next = (irq_status & ~irq_clear) | irq_events;'
        to='wire [3:0] irq_status_next = ((irq_status \& ~irq_clear) | irq_events) \& ~{irq_clear[3], 3'"'"'b000};' ;;
    irq_without_stall)
        file=ovc_registers.v
        from='irq <= |(irq_status_next & irq_enable_next);'
        to='irq <= |(irq_status_next[2:0] \& irq_enable_next[2:0]);' ;;
    *)
        usage ;;
esac

rm -rf "$COPY"
mkdir -p "$COPY"
cp rtl/*.v "$COPY/"
if [ -n "$from" ]; then
    sed -i "s/$from/$to/" "$COPY/$file"
    if cmp -s "rtl/$file" "$COPY/$file"; then
        echo "mutant $MUTANT: the edit did not apply to rtl/$file"
        exit 1
    fi
    diff "rtl/$file" "$COPY/$file" || true
fi

# RUN
status=0
OVC_TB_BUILD=$BUILD OVC_TB_RTL=$COPY tb/run.sh $RUNS || status=$?
if [ "$MUTANT" = none ]; then
    [ "$status" -eq 0 ] || { echo "mutant none: the bench fails on the unchanged RTL"; exit 1; }
    echo "mutant none: the bench passes on the unchanged RTL"
elif [ "$status" -eq 0 ]; then
    echo "mutant $MUTANT: SURVIVED, the bench passed"
    exit 1
else
    echo "mutant $MUTANT: killed"
fi
