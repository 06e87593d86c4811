source [file join [file dirname [info script]] settings.tcl]
set step $::env(FLOW_HANDOFF_STEP)
set out $::env(FLOW_HANDOFF_DIR)

# LIBERTY CHECK
# A marked view is read back on its own, so that one the marking broke fails
# here and not in the integrator's timer.
if {$step eq "views"} {
  foreach lib $::env(FLOW_HANDOFF_VIEWS) { read_liberty $lib }
  puts "handoff: pass"
  exit
}

# PIN TABLE
if {$step eq "pins"} {
  read_db $build/final.odb
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows {}
  foreach term [$block getBTerms] {
    set shapes 0
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        if {[$box yMin] <= [$die yMin]} {
          set edge south
        } elseif {[$box yMax] >= [$die yMax]} {
          set edge north
        } elseif {[$box xMin] <= [$die xMin]} {
          set edge west
        } elseif {[$box xMax] >= [$die xMax]} {
          set edge east
        } else {
          set edge inside
        }
        set corners [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
          format %.3f [expr {double($value) / $dbu}]
        }]
        lappend rows [list [$term getName] [string tolower [$term getIoType]] [[$box getTechLayer] getName] {*}$corners $edge]
        incr shapes
      }
    }
    if {!$shapes} { error "handoff: pin [$term getName] has no shape" }
  }
  set channel [open $out/${level}_pins.csv w]
  puts $channel "pin,direction,layer,x_low,y_low,x_high,y_high,edge"
  foreach row [lsort -dictionary -index 0 $rows] { puts $channel [join $row ,] }
  close $channel
  puts "handoff: [llength $rows] pin shapes"
  puts "handoff: pass"
  exit
}

if {$step ni {func shift}} { error "handoff: no step $step" }

# LAYOUT
# Both corners, as in the flow from the clock tree on, so that each port
# budget counts from the register nearest the mean arrival at either.
define_corners slow fast
foreach lib $::env(FLOW_LIBS) { read_liberty -corner slow $lib }
foreach lib $::env(FLOW_HANDOFF_FAST_LIBS) { read_liberty -corner fast $lib }
read_db $build/final.odb
read_spef $build/final.spef

# CONSTRAINTS
# Read on the extracted wires, as at sign-off. The written file holds the
# mode's values and the chosen reference registers, so it needs neither the
# mode variable nor the sign-off procedures.
set clock_tree_built 1
set sdc_mode $step
source $sdc_file
write_sdc $out/${level}_$step.sdc
puts "handoff: pass"
