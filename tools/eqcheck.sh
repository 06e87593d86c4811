#!/bin/bash
set -euo pipefail
top=$1
netlist=$2
stages=$3
work=$(realpath -m "$4")
libs=$5
lists=$6

# The checker refuses inputs in its own folder and paths through a link.
rm -rf "$work"
mkdir -p "$work/in"
sources=$(sed -e 's|//.*||' -e 's|#.*||' $lists)
gatesyn ref --top "$top" $(printf -- '--lib %s ' $libs) --remove-port scan_out \
  --findings "$work/in/findings.txt" -o "$work/in/ref.v" $sources > "$work/ref.log" 2>&1

# The scan outputs come off a copy of the netlist as well.
python3 - "$netlist" "$work/in/net.v" "$top" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
start = text.index('module ' + sys.argv[3])
head_end = text.index(';', start)
head = re.sub(r',\s*scan_out\b', '', text[start:head_end])
body = re.sub(r'\boutput\s+(\[[^\]]+\]\s*)?scan_out\s*;', r'wire \1scan_out;', text[head_end:], count=1)
open(sys.argv[2], 'w').write(text[:start] + head + body)
PY
cp -r "$stages" "$work/in/stages"

{
  echo "input_paths:"
  echo "  - ['in/ref.v', 'in/ref.v.boxes']"
  echo "  - ['in/net.v', 'in/ref.v.boxes']"
  echo "verilog_design1_top: '$top'"
  echo "verilog_design2_top: '$top'"
  echo "liberty_files: [$(printf "'%s', " $libs | sed 's/, $//')]"
  echo "mode: replace"
  echo "golden_x: free"
  echo "coarse_cells: true"
  echo "clock: ['clk_core']"
  echo "constants: {scan_en: 0}"
  echo "hints: ['in/stages']"
  echo "budget_wall_s: 1200"
  echo "threads: 8"
  echo "report_json: report.json"
  echo "log_file: eqcheck.log"
} > "$work/job.yaml"

cd "$work"
eqcheck --config job.yaml > run.log 2>&1

# Only a written verdict of equivalence passes.
grep -Eq '"verdict": *"EQUIVALENT"' report.json || { echo "eqcheck: no equivalence verdict in $work/report.json"; exit 1; }
