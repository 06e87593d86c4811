#!/usr/bin/env bash
# Usage: scripts/pin_freeze_test.sh A0.def [work folder]
set -euo pipefail

reference=$1
checker="$(dirname "$0")/pin_freeze.tcl"
if [ $# -ge 2 ]; then
  work=$2
  mkdir -p "$work"
else
  work=$(mktemp -d)
  trap 'rm -rf "$work"' EXIT
fi
test -s "$reference" || { echo "pin_freeze_test: FAIL cannot read '$reference'"; exit 1; }

# BAD COPIES
# The first signal pin is moved one track along its edge (in y on the west
# edge, in x elsewhere) in one copy, and taken two metals up in the other.
awk -v out_moved="$work/moved.def" -v out_layer="$work/layer.def" -v out_pin="$work/pin.txt" '
function emit(moved_line, layer_line) {
  print moved_line > out_moved
  print layer_line > out_layer
}
/^DIEAREA/ { die_x0 = $3 }
/^TRACKS/ {
  for (i = 3; i < NF; i++) {
    if ($i == "STEP") pitch = $(i + 1)
    if ($i == "LAYER") track_layer = $(i + 1)
  }
  if (!(($2, track_layer) in step)) step[$2, track_layer] = pitch
}
/^PINS / { inside = 1 }
/^END PINS/ { inside = 0 }
inside && /^ *- / { name = $2; target = (done == 0 && / USE SIGNAL/) }
inside && target && / \+ LAYER / && layer == "" {
  match($0, /LAYER M[0-9]+/)
  layer = substr($0, RSTART + 6, RLENGTH - 6)
  for (i = 4; i < NF; i++) if ($i == "(") break
  box_x0 = $(i + 1) < $(i + 5) ? $(i + 1) : $(i + 5)
  other = "M" (substr(layer, 2) + 2)
  changed = $0
  sub("LAYER " layer, "LAYER " other, changed)
  emit($0, changed)
  next
}
inside && target && /\+ (PLACED|FIXED) \(/ && layer != "" {
  x = $4; y = $5
  if (x + box_x0 == die_x0) { y += step["Y", layer]; axis = "y" } else { x += step["X", layer]; axis = "x" }
  moved = $0
  sub(/\( -?[0-9]+ -?[0-9]+ \)/, "( " x " " y " )", moved)
  emit(moved, $0)
  printf "%s %s %s %s %s\n", name, layer, other, axis, (axis == "y" ? step["Y", layer] : step["X", layer]) > out_pin
  target = 0; done = 1
  next
}
{ emit($0, $0) }
' "$reference"

read -r pin layer other axis step < "$work/pin.txt" || { echo "pin_freeze_test: FAIL no signal pin in $reference"; exit 1; }
test "$step" -gt 0 || { echo "pin_freeze_test: FAIL no $layer track step in $reference"; exit 1; }
echo "pin_freeze_test: $pin on $layer moved $step in $axis, and taken to $other"

# RUNS
failures=0
run() {
  local label=$1 expected=$2 copy=$3 status=0
  tclsh "$checker" "$reference" "$copy" > "$work/$label.log" 2>&1 || status=$?
  if [ "$expected" = pass ] && [ $status -eq 0 ]; then
    echo "pin_freeze_test: $label passes, as expected"
  elif [ "$expected" = fail ] && [ $status -ne 0 ] && grep -qF "FAIL $pin moved" "$work/$label.log" \
    && grep -q ', 1 differ$' "$work/$label.log"; then
    echo "pin_freeze_test: $label fails on $pin alone, as expected"
  else
    echo "pin_freeze_test: FAIL $label should $expected (exit $status)"
    sed 's/^/  /' "$work/$label.log"
    failures=$((failures + 1))
  fi
}
run same pass "$reference"
run moved fail "$work/moved.def"
run layer fail "$work/layer.def"

if [ $failures -ne 0 ]; then exit 1; fi
echo "pin_freeze_test: pass"
