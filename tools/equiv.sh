#!/usr/bin/env bash
# Proves a layout netlist equal to the RTL with eqcheck.
# Usage: tools/equiv.sh NETLIST OUT RTL_FILES...
# eqcheck refuses paths through links and inputs in its working folder, so the
# job runs in the real folder of OUT with its inputs one folder below.
set -euo pipefail

netlist=$1
out=$2
shift 2

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
srams=$(realpath "$BUILD"/lib/sky130_sram_*.lib)
stages=$(realpath "$BUILD/synth_stages")

mkdir -p "$out/in"
out=$(realpath "$out")
rm -f "$out"/in/* "$out"/report.json "$out"/eqcheck.log

# Reference without the scan outputs, which the RTL ties low
lib_words=""
for lib in $cells $srams; do lib_words="$lib_words --lib $lib"; done
gatesyn ref --top burwell_vd $lib_words --remove-port scan_out \
    --findings "$out/in/findings.txt" -o "$out/in/ref.v" "$@" > "$out/ref.log" 2>&1

# Candidate with the scan outputs made inner wires
python3 - "$netlist" "$out/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, body = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
body, count = re.subn(r"\boutput\s+(\[7:0\]\s+)?scan_out\s*;", r"wire \1scan_out;", body, count=1)
if count != 1:
    sys.exit("equiv.sh: no scan_out output in " + sys.argv[1])
open(sys.argv[2], "w").write(head + ";" + body)
PY

# Job
libraries=$(for lib in $cells $srams; do printf "'%s', " "$lib"; done)
{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/netlist.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: 'burwell_vd'"
    echo "verilog_design2_top: 'burwell_vd'"
    echo "liberty_files: [${libraries%, }]"
    echo "mode: replace"
    echo "golden_x: free"
    echo "coarse_cells: true"
    echo "clock: ['clk', 'ring_clk']"
    echo "control_rule: off"
    echo "constants: {scan_en: 0, test_mode: 0}"
    echo "hints: ['$stages']"
    echo "threads: ${THREADS:-4}"
    echo "budget_wall_s: ${EQUIV_BUDGET:-1800}"
    echo "report_json: 'report.json'"
    echo "log_file: 'eqcheck.log'"
} > "$out/job.yaml"

cd "$out"
set +e
eqcheck --config job.yaml > run.log 2>&1
status=$?
set -e
tail -n 5 run.log
case $status in
    0) echo "equivalence: PASS" ;;
    1) echo "equivalence: FAIL (not equivalent)" ;;
    2) echo "equivalence: FAIL (no answer within the budget)" ;;
    *) echo "equivalence: FAIL (exit $status)" ;;
esac
exit $status
