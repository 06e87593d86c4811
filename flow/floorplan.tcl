source [file join [file dirname [info script]] settings.tcl]

read_views
# B0's slice starts from A0's stitched netlist, B0's top from A0's finished
# one without its layout cells (flow/b0_netlist.tcl).
read_verilog $::env(FLOW_NETLIST)
link_design $level
read_timing

set block [ord::get_db_block]

# A0's netlists still hold their taps, which the grid stage places anew.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tap_master} { odb::dbInst_destroy $inst }
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc master_area {master} {
  expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# SYNTHESIZED AREA
# Flops that take a scan flop after this stage are counted at the scan
# flop's size, so that utilization holds after the swap.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [master_area $master]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(.+)$} [$master getName] -> drive flavor]} {
    incr flops
    set name [$inst getName]
    if {![scan_skipped $name]} {
      set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
      set scan_growth [expr {$scan_growth + [master_area $scan_master] - $area}]
    }
  }
}
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, macros %.1f um2, flops %d" \
  $cell_area $scan_growth $macro_area $flops]

if {$level eq "mre_slice"} {

  # SLICE OUTLINE
  # A0 takes the fixed outline of the settings. The macro column must still
  # fit below the north edge once B0's strip is gone.
  if {$rev eq "a0"} {
    set sites $slice_sites
    set rows $slice_rows
    set die_height [expr {$rows * $row_height + 2 * $core_margin}]
    set strip_rows [expr {int(round($strip_share * $die_height / $row_height))}]
    set b0_core_top [expr {$core_margin + ($rows - $strip_rows) * $row_height}]
    if {$b0_core_top < $macro_ceiling + $macro_halo} {
      error "floorplan: B0's core top $b0_core_top um is below the macro column"
    }
  } else {
    source $build/../a0/outline.tcl
    set rows [expr {$rows - $strip_rows}]
  }
  set core_width [expr {$sites * $site_width}]
  set core_height [expr {$rows * $row_height}]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + 2 * $core_margin}]

} else {

  # TOP OUTLINE
  # Eight slices side by side along the north edge, the spine below them.
  set slice_master [$db findMaster mre_slice]
  set slice_width [expr {double([$slice_master getWidth]) / $dbu}]
  set slice_height [expr {double([$slice_master getHeight]) / $dbu}]
  set core_width [expr {8 * $slice_width + 7 * $slice_channel}]
  set sites [sites_of $core_width]
  set core_width [expr {$sites * $site_width}]
  set spine_height [expr {$spine_rows * $row_height}]
  set rows [expr {$spine_rows + [rows_of $slice_height]}]
  set core_height [expr {$rows * $row_height}]
  set die_width [expr {$core_width + 2 * $core_margin}]
  set die_height [expr {$core_height + $core_margin + $north_margin}]
  set strip_rows 0
  set core_area [expr {$core_width * $core_height}]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um, %d rows of %d sites" \
  $die_width $die_height $core_width $core_height $rows $sites]
if {$level eq "mre_slice"} {
  puts [format "floorplan: utilization %.1f%% at the scan netlist" \
    [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]]
}

# OUTLINE RECORD
set record [open $build/outline.tcl w]
puts $record "set sites $sites"
puts $record "set rows $rows"
puts $record "set strip_rows $strip_rows"
puts $record [format "set a0_cell_area %.3f" $cell_area]
puts $record [format "set a0_scan_growth %.3f" $scan_growth]
puts $record [format "set a0_macro_area %.3f" $macro_area]
close $record

save_stage 2_floorplan
