#!/bin/sh
# Usage: tools/verify/ir_maps.sh NETLIST DEF OUTDIR [WORKLOAD...]
# Power and static drop of each workload (virus and sustained by default) on the routed design, the current of each
# supply tap with the worst current density in the top metals (OUTDIR/WORKLOAD/taps.csv), and a drop map of each
# rail at 1.25 times the workload's power, as OUTDIR/ir_WORKLOAD_RAIL.png. IR_SIGNOFF_REPORT names sign-off's
# report.json of the same DEF, whose power the virus drop is solved at where it exceeds the analysis' own.
set -eu

netlist=$1
def=$2
out=$3
shift 3
workloads=${*:-virus sustained}
: "${THREADS:=4}"
export THREADS
mkdir -p "$out"

for file in "$netlist" "$def"; do
    if [ ! -f "$file" ]; then
        echo "ir-maps: FAIL, no $file"
        exit 1
    fi
done
if ! command -v magick > /dev/null; then
    echo "ir-maps: FAIL, the maps need ImageMagick's magick command"
    exit 1
fi

# ACTIVITY, POWER AND DROP
for workload in $workloads; do
    tools/verify/ir_activity.sh "$netlist" "$out/$workload" "$workload"
    rm -f "$out/$workload/${workload}_ir.rpt"
    if ! IR_DEF=$def IR_SAIF=$out/$workload/$workload.saif IR_WORKLOAD=$workload IR_OUT=$out/$workload \
        laypnr -exit scripts/ir_map.tcl > "$out/$workload/ir_map.log" 2>&1; then
        grep -v '^\[INFO' "$out/$workload/ir_map.log" | tail -8
        echo "ir-maps: FAIL, the $workload analysis failed, see $out/$workload/ir_map.log"
        exit 1
    fi
    grep '^ir-map:' "$out/$workload/ir_map.log"
done

# MAPS
# Both workloads share one colour scale per rail, rounded up to the next millivolt.
for net in VDD VSS; do
    scale=$(for workload in $workloads; do
        awk -v net=$net '$1 == "drop" && $2 == net && $3 == "scaled" { print $4 }' "$out/$workload/${workload}_ir.rpt"
    done | sort -g | tail -1)
    if [ -z "$scale" ]; then
        echo "ir-maps: FAIL, no scaled drop of $net in the reports"
        exit 1
    fi
    scale=$(awk "BEGIN { print int($scale) + 1 }")
    nominal=$( [ "$net" = VDD ] && echo 1.2 || echo 0.0 )
    for workload in $workloads; do
        power=$(awk '$1 == "scaled_power_mw" { print $2 }' "$out/$workload/${workload}_ir.rpt")
        basis=$(awk '$1 == "drop_power_mw" { print $2 }' "$out/$workload/${workload}_ir.rpt")
        python3 scripts/ir_plot.py "$out/$workload/${workload}_scaled_$net.csv" "$out/$workload/outline.txt" \
            "$out/ir_${workload}_$(echo $net | tr A-Z a-z).png" --net $net --nominal "$nominal" --scale-mv "$scale" \
            --title "$net drop, $workload workload at $power mW (1.25 times $basis mW), typical corner"
    done
done

# SUMMARY
printf '%-10s %9s %14s %11s %11s %11s %11s\n' workload power_mw drop_power_mw VDD_1x_mV VDD_1.25x_mV VSS_1x_mV \
    VSS_1.25x_mV
for workload in $workloads; do
    awk -v workload=$workload '
        $1 == "power_mw" { power = $2 }
        $1 == "drop_power_mw" { basis = $2 }
        $1 == "drop" { drop[$2 "," $3] = $4 }
        END { printf "%-10s %9.2f %14.2f %11.2f %11.2f %11.2f %11.2f\n", workload, power, basis, drop["VDD,plain"],
              drop["VDD,scaled"], drop["VSS,plain"], drop["VSS,scaled"] }' "$out/$workload/${workload}_ir.rpt"
done
