source [file join [file dirname [info script]] settings.tcl]
open_previous 7_global_place

set block [ord::get_db_block]

# B0'S TOP
# B0's spine and channels stand where A0's do, since the strip comes off
# the north edge, and B0's top netlist is A0's finished one without its
# layout cells. Each cell therefore takes its place in A0's finished layout
# in place of a first placement, which keeps the places that A0's repairs
# rebuilt its cones for. The long wires' cells keep the wire stage's places.
proc copy_places {def} {
  set orients {N R0 S R180 FN MY FS MX W R90 E R270 FW MYR90 FE MXR90}
  set ceiling [[$::block getCoreArea] yMax]
  set channel [open $def r]
  set inside 0
  set copied 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^COMPONENTS } $line]} { set inside 1; continue }
    if {[regexp {^END COMPONENTS} $line]} break
    if {!$inside} continue
    if {![regexp {^\s*-\s+(\S+)\s+\S+\s+(?:\+\s+SOURCE\s+\S+\s+)?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)} $line -> name status x y orient]} continue
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "global_place: A0's cell $name is not in B0" }
    if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] eq "LOCKED"} continue
    if {$y + [[$inst getMaster] getHeight] > $ceiling} { error "global_place: A0's cell $name stands above B0's core" }
    $inst setOrient [dict get $orients $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr copied
  }
  close $channel
  set open [lmap inst [$::block getInsts] { if {[$inst isPlaced]} continue; $inst getName }]
  if {[llength $open]} {
    error "global_place: [llength $open] cells have no place in A0's layout, such as [lrange $open 0 5]"
  }
  puts "global_place: $copied cells at A0's places"
}

if {$rev eq "b0" && $level eq "mre_top"} {
  copy_places [file rootname $::env(FLOW_NETLIST)].def
} else {
  # FIRST PLACEMENT
  # Wire length only; it gives the scan stitch its locations. B0's slice
  # starts from A0's stitched netlist, so its scan-in pins are held off their
  # nets for this placement, as A0's were before its stitch. With them on,
  # the chains pulled neighbouring flops together, and B0's slice took 1,645
  # more hold buffers on scan-in pins than A0's.
  set scan_links {}
  if {$rev eq "b0"} {
    foreach inst [$block getInsts] {
      set pin [$inst findITerm SI]
      if {$pin eq "NULL" || [$pin getNet] eq "NULL"} continue
      lappend scan_links $pin [$pin getNet]
      $pin disconnect
    }
  }
  global_placement -density $place_density
  foreach {pin net} $scan_links {
    $pin connect $net
  }
}
report_design_area

save_stage 7_global_place
