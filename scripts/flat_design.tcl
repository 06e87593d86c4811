# SESSION
set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set sdc_mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "func"}]
set ::env(SIGNOFF_MODE) $sdc_mode
set_thread_count $::env(FLOW_THREADS)

proc need_file {path} {
  if {$path eq "" || ![file readable $path] || [file size $path] == 0} {
    puts "$::check_name: FAIL cannot read '$path'"
    exit 1
  }
  return $path
}

# LIBRARIES
foreach lib $::env(FLOW_LIBS) { read_liberty [need_file $lib] }

# NETLISTS
read_verilog [need_file $::env(CHECK_SLICE_NETLIST)]
if {$level eq "mre_top"} {
  read_verilog [need_file $::env(CHECK_TOP_NETLIST)]
}
link_design $level
set slices [lsort [lmap cell [get_cells -quiet u_slice*] { get_full_name $cell }]]
if {$level eq "mre_top" && [llength $slices] != 8} {
  puts "$check_name: FAIL the top links [llength $slices] slices, not 8"
  exit 1
}

# PARASITICS
# The constraints set the boundary loads, and a load set after the SPEF is
# timed wrongly until the SPEF is read again, so the files are read on both
# sides of the SDC.
proc read_parasitics {} {
  set slice_spef [need_file $::env(CHECK_SLICE_SPEF)]
  if {$::level eq "mre_top"} {
    foreach slice $::slices { read_spef -path $slice $slice_spef }
    read_spef [need_file $::env(CHECK_TOP_SPEF)]
  } else {
    read_spef $slice_spef
  }
}
read_parasitics

# CONSTRAINTS
set ::clock_tree_built 1
source [need_file $::env(CHECK_SDC)]
set_propagated_clock [all_clocks]
read_parasitics
