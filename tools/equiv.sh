#!/bin/bash
set -euo pipefail
level=$1 netlist=$2 file_list=$3 liberty=$4 stages=$5 out=$6 threads=$7

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder with every input one level below.
mkdir -p "$out/in"
work=$(cd -P "$out" && pwd)
root=$(pwd)

# The scan outputs only exist as chains in the layout: both sides lose them.
mapfile -t sources < "$file_list"
gatesyn ref --top "$level" --lib "$liberty" --remove-port scan_out \
    -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${sources[@]/#/$root/}" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }
python3 - "$netlist" "$work/in/net.v" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
text = re.sub(r"\n\s*scan_out,", "", text, count=1)
text = re.sub(r",\s*\n\s*scan_out\);", ");", text, count=1)
text, count = re.subn(r"\boutput (\[\d+:0\] )?scan_out;", r"wire \1scan_out;", text)
if count != 1:
    sys.exit("equiv.sh: no scan_out port in the netlist")
open(sys.argv[2], "w").write(text)
PYTHON
rm -rf "$work/in/stages"
cp -r "$stages" "$work/in/stages"

cat > "$work/job.yaml" <<JOB
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: ['$liberty']
mode: replace
golden_x: free
coarse_cells: true
clock: ['core_clk']
constants: {scan_en: 0}
hints: ['in/stages']
threads: $threads
budget_wall_s: 1800
report_json: 'report.json'
log_file: 'equiv.log'
JOB
cd "$work"
eqcheck --config job.yaml > run.log 2>&1 && status=0 || status=$?
tail -5 run.log
exit $status
