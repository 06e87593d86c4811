source [file join [file dirname [info script]] settings.tcl]
open_previous 7_global_place

# FIRST PLACEMENT
# Wire length only; it gives the scan stitch its locations. B0 starts from
# A0's stitched netlist, so its scan-in pins are held off their nets for this
# placement, as A0's were before its stitch. With them on, the chains pulled
# neighbouring flops together, and B0's slice took 1,645 more hold buffers on
# scan-in pins than A0's.
set block [ord::get_db_block]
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
report_design_area

save_stage 7_global_place
