source [file join [file dirname [info script]] settings.tcl]

# B0'S TOP NETLIST
# A0's repairs rebuild logic cones of the top's window match and arbiter on
# the way to timing closure, and B0's repairs may not, since B0 keeps A0's
# netlist. B0's top therefore starts from A0's finished netlist with the
# cells that only its layout needs taken out: fill and taps, the clock
# trees, the hold and repair buffers and the port buffers, all of which
# B0's stages put in again. The long wires' launch cells, repeaters and line
# buffers stay, since B0's wire stage finds them by name and places them
# anew. What remains is A0's stitched netlist, scan chains included, with
# A0's cell sizes and rebuilt cones; the sign-off proves B0's final netlist
# equal to A0's stitched one.
if {$rev ne "a0" || $level ne "mre_top"} {
  error "b0_netlist: runs on A0's top only"
}
open_stage 13_finish
set block [ord::get_db_block]

proc count_cells {} {
  llength [$::block getInsts]
}
set before [count_cells]

# Fill and taps.
set physical 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $tap_master || $master in $filler_cells} {
    odb::dbInst_destroy $inst
    incr physical
  }
}

# The cells that the layout stages insert by name and keep from changes.
set inserted_patterns {port_buffer* slice_clock* top_clock_delay* sram_clock* clkbuf*}
proc layout_cell {name} {
  foreach pattern $::inserted_patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}
proc wire_cell {name} {
  regexp {^(bus_launch|bus_repeater|line_buffer|line_repeater)_} $name
}
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[wire_cell $name]} {
    $inst setDoNotTouch 1
    incr kept
  } elseif {[layout_cell $name]} {
    $inst setDoNotTouch 0
  }
}

# Every other buffer goes, those of the clock trees too.
remove_buffers

# Nothing that a layout stage inserts may be left.
set left {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[layout_cell $name]} { lappend left $name }
}
foreach name $left {
  set inst [$block findInst $name]
  set line "b0_netlist: left $name [[$inst getMaster] getName] dont_touch [$inst isDoNotTouch]"
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net eq "NULL"} continue
    append line " [[$term getMTerm] getName] [$net getName] ([llength [$net getITerms]] cell pins, [llength [$net getBTerms]] ports)"
  }
  puts $line
}
if {[llength $left]} {
  error "b0_netlist: [llength $left] layout cells left, such as [lrange $left 0 4]"
}
puts [format "b0_netlist: %d cells before, %d fill and taps removed, %d wire cells kept, %d cells written" \
  $before $physical $kept [count_cells]]
write_verilog $build/rebuilt.v
write_def $build/rebuilt.def
