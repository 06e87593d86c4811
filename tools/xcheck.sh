#!/bin/sh
set -eu

root=$(cd "$(dirname "$0")/.." && pwd)
work="$root/build/xcheck"
models="${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell"
# the clock gate, and the inverter and AND-OR of the reset bypass
cells="$models/asap7sc7p5t_SEQ_RVT_TT_220101.v $models/asap7sc7p5t_AO_RVT_TT_201020.v $models/asap7sc7p5t_INVBUF_RVT_TT_201020.v"
mkdir -p "$work"
cd "$root"

# an optional file list stands in for the design's own
if [ $# -ge 1 ]; then
  cp "$1" "$work/design.f"
else
  cat rtl/top/files.f rtl/slice/files.f | awk '!seen[$0]++' > "$work/design.f"
  echo sim/fakeram_32x46.v >> "$work/design.f"
  echo sim/fakeram_256x128.v >> "$work/design.f"
fi
{
  for file in $cells; do echo "-v $file"; done
  cat "$work/design.f" tb/files.f
} > "$work/files.f"

# four-state runs of the reset sequence; any unknown control output fails
status=0
for seed in 1 2; do
  log="$work/xcheck_seed$seed.log"
  poppy sim -nospecify --timescale 1ns/1ps --threads 4 -f "$work/files.f" --top mre_tb --seed "$seed" \
    +test=xcheck +period_ns=1.176 > "$log" 2>&1 || status=1
  if ! grep -q "^BENCH PASS" "$log" || grep -q "unknown" "$log"; then
    grep "ERROR\|rror" "$log" | head -5
    status=1
  fi
done

if [ "$status" -ne 0 ]; then
  echo "xcheck: FAIL (logs in $work)"
  exit 1
fi
echo "xcheck: PASS"
