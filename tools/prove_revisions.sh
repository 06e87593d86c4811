#!/bin/bash
set -euo pipefail
top=$1
golden=$2
candidate=$3
work=$(realpath -m "$4")
libs=$5
clocks=$6

# The checker refuses inputs in its own folder and paths through a link.
rm -rf "$work"
mkdir -p "$work/in"
cp "$golden" "$work/in/a0.v"
cp "$candidate" "$work/in/b0.v"
real_libs=""
for lib in $libs; do real_libs="$real_libs --lib $(realpath "$lib")"; done
clock_options=""
for clock in $clocks; do clock_options="$clock_options --clock $clock"; done

# B0 keeps A0's register names, so the registers are compared one to one.
cd "$work"
eqcheck in/a0.v in/b0.v --top "$top" $real_libs --paired $clock_options \
  --const scan_en=0 --threads 8 --wall 1800 --report report.json --log eqcheck.log > run.log 2>&1 \
  || { echo "eqcheck: exit $?, see $work/run.log"; exit 1; }
grep -Eq '"verdict": *"EQUIVALENT"' report.json || { echo "eqcheck: no equivalence verdict in $work/report.json"; exit 1; }
