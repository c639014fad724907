#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

if [ $# -lt 3 ]; then
  echo 'usage: equivalence.sh BUILD_DIR "RTL FILES" "LIBERTY FILES" [synth|placed|routed]' >&2
  exit 2
fi
build=$1 rtl=$2 libs=$3 netlist=${4:-synth}

# eqcheck refuses links and inputs in its own folder: work in the real
# folder, with the inputs one level below
case $netlist in
  synth) work=$(realpath -m "$build/equivalence") ;;
  placed) work=$(realpath -m "$build/equivalence_place"); database=place.odb ;;
  routed) work=$(realpath -m "$build/equivalence_route"); database=downsize.odb ;;
  *) echo "equivalence: unknown netlist $netlist" >&2; exit 2 ;;
esac
rm -rf "$work"
mkdir -p "$work/in"
ref_options=""
job_options=""
if [ "$netlist" != synth ]; then
  # The placed and routed netlists carry the scan chains. Hold scan_en low,
  # take the chain outputs off both designs, and leave out the tap and
  # filler cells.
  echo "equivalence: writing the $netlist netlist from $database"
  echo "read_db $(realpath "$build/$database")
write_verilog $work/layout_full.v" > "$work/write.tcl"
  laypnr -no_init -no_splash -exit "$work/write.tcl" > "$work/write.log"
  python3 - "$work/layout_full.v" "$work/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, ports = re.subn(r"(\(|,)\s*scan_out\s*(,|\))", lambda m: m[1] if m[2] == "," else m[2], text, count=1)
text, outputs = re.subn(r"\boutput (\[7:0\] )?scan_out;", r"wire \1scan_out;", text, count=1)
if ports != 1 or outputs != 1:
    sys.exit("equivalence: scan_out not found in the placed netlist")
open(sys.argv[2], "w").write(text)
PY
  ref_options="--remove-port scan_out"
  job_options="constants: {scan_en: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_L', 'FILLER_ASAP7_75t_L', 'FILLERxp5_ASAP7_75t_L', 'FILLER_ASAP7_75t_SL', 'FILLERxp5_ASAP7_75t_SL']"
else
  cp "$build/synth.v" "$work/in/netlist.v"
  cp -r "$build/stages" "$work/in/stages"
  job_options="hints: ['in/stages']"
fi

# reference from the RTL, macros as boxes
echo "equivalence: writing the reference"
gatesyn ref --top btb $(for lib in $libs; do printf -- '--lib %s ' "$(realpath "$lib")"; done) \
  $ref_options --findings "$work/in/ref.findings" -o "$work/in/ref.v" $rtl

# the job
lib_list=$(for lib in $libs; do printf "'%s', " "$(realpath "$lib")"; done)
cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/netlist.v', 'in/ref.v.boxes']
verilog_design1_top: 'btb'
verilog_design2_top: 'btb'
liberty_files: [${lib_list%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'reg_clk']
control_rule: off
$job_options
report_json: 'report.json'
log_file: 'eqcheck.log'
threads: 8
budget_wall_s: 3600
JOB

echo "equivalence: running the checker on the $netlist netlist"
cd "$work"
status=0
eqcheck --config job.yaml || status=$?
case $status in
  0) echo "equivalence: PASS, the $netlist netlist equals the RTL" ;;
  1) echo "equivalence: FAIL, the $netlist netlist differs from the RTL"; exit 1 ;;
  *) echo "equivalence: FAIL, no answer (exit $status)"; exit 1 ;;
esac
