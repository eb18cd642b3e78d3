#!/bin/sh
# Usage: tools/verify/equiv.sh rtl|GOLDEN_NETLIST DB|NETLIST OUTDIR [swap]
# Proves a netlist of the flow equal to the RTL, or to an earlier netlist of the flow, with eqcheck. A database is
# written out as a netlist first. The optional fault turns one NAND gate of a copy of the netlist into a NOR; the check
# must then fail.
set -eu

golden=$1
input=$2
out=$3
fault=${4:-}
: "${PDK_ROOT:?PDK_ROOT must point at the process kit}"
: "${THREADS:=2}"
: "${BUILD_DIR:=build/ovc}"
: "${FILE_LIST:=rtl/files.f}"
: "${EQUIV_BUDGET:=3600}"
export THREADS BUILD_DIR
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
libraries="$kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
$kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
$kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib"
start=$(date +%s)

# eqcheck refuses paths through symbolic links and inputs in its working folder, so it runs in the resolved output
# folder with every input one folder below.
mkdir -p "$out"
work=$(cd "$out" && pwd -P)
rm -rf "$work/in" "$work/report.json" "$work/eqcheck.log"
mkdir -p "$work/in"

# NETLIST
case $input in
    *.odb)
        VERIFY_DB=$input VERIFY_NETLIST=$work/in/layout.v laypnr -exit tools/verify/write_netlist.tcl > "$work/netlist.log" 2>&1 || {
            tail -5 "$work/netlist.log"
            echo "equiv: no netlist written from $input"
            exit 1
        }
        netlist=$work/in/layout.v
        ;;
    *)
        netlist=$input
        ;;
esac

# The stitched chains drive scan_out, which the RTL and the synthesized netlist tie low, so the port comes off both
# designs.
python3 tools/verify/drop_port.py "$netlist" "$work/in/net.v" --port scan_out

case $fault in
    "") ;;
    swap)
        perl -0pi -e 's/^(\s*)sg13g2_nand2_1(\s++)(?!spare_)/${1}sg13g2_nor2_1$2/m or die "no NAND gate\n"' "$work/in/net.v"
        ;;
    *)
        echo "equiv: unknown fault $fault"
        exit 2
        ;;
esac

# REFERENCE
library_options=""
for library in $libraries; do
    library_options="$library_options --lib $library"
done
if [ "$golden" = rtl ]; then
    sources=$(grep -v '^\s*\(#\|//\|$\)' "$FILE_LIST")
else
    sources=$golden
fi
gatesyn ref --top ovc $library_options --remove-port scan_out --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" --threads "$THREADS" $sources > "$work/ref.log" 2>&1 || {
    tail -5 "$work/ref.log"
    echo "equiv: no reference written"
    exit 1
}

# UNKNOWN VALUES
# Where the RTL gives x (an undriven net, a read past the end of an array, a case without default), the netlist may
# hold any value, so such an x must count as don't care. Otherwise every x of the reference must be matched whatever
# it holds.
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case) ' "$work/in/findings.txt" > "$work/unknowns.txt"; then
    golden_x=dont_care
    echo "equiv: the reference holds unknown values, so golden_x is dont_care:"
    sed 's/^/    /' "$work/unknowns.txt"
    grep '^warning' "$work/in/findings.txt" | grep -v 'scan_out is left out' | sed 's/^/    /' || true
fi

# HINTS
# The stages of the synthesis run guide the search from the RTL. Hard links save the copy where the build lies on
# the same disk.
hints=""
if [ "$golden" = rtl ]; then
    cp -al "$BUILD_DIR/stages" "$work/in/stages" 2>/dev/null || cp -r "$BUILD_DIR/stages" "$work/in/stages"
    hints="hints: ['in/stages']"
fi

# JOB
# Both clocks are listed and the scan controls held off. With two clocks the pulse rule is off, so glitches and
# crossings are left to the timing and crossing checks.
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'ovc'"
    echo "verilog_design2_top: 'ovc'"
    echo "liberty_files: [$(echo $libraries | sed "s/\([^ ]*\)/'\1'/g; s/ /, /g")]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: ['clk_core', 'clk_axi']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0, test_mode: 0}"
    [ -z "$hints" ] || echo "$hints"
    echo "threads: $THREADS"
    echo "budget_wall_s: $EQUIV_BUDGET"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$work/job.yaml"

# CHECK
status=0
(cd "$work" && timeout $((EQUIV_BUDGET + 600)) eqcheck --config job.yaml) > "$work/run.log" 2>&1 || status=$?
seconds=$(($(date +%s) - start))
grep -e 'Verdict' -e 'Found difference' -e 'diagnosis' "$work/run.log" | cut -c1-300 | head -12 || true
if [ "$status" -ne 0 ]; then
    echo "equiv: FAIL (exit $status) after $seconds s, see $work/run.log"
    exit 1
fi
echo "equiv: pass in $seconds s"
