source [file join [file dirname [info script]] settings.tcl]
open_previous 5_grid

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CHANNEL STRAPS
# At the top's pitch of 5.4 um one M3 strap pair falls in each 9 um channel,
# and each of its joins to an M6 strap is one stack of single cuts. The
# channels' repeaters drew 0.22 mA through each stack and dropped 10.1 mV
# (1.61%) at the foot of channel 5 (top-a0-2). Copies of the channel's pairs,
# with their rail vias, stacks and the stacks' fill, are added 2.736 um and
# 5.472 um to either side, inside the channel alone and clear of every other
# pair; the step is a multiple of the M3 and M5 track pitches, so the copies
# meet the tracks as the originals do.
proc channel_straps {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set m3 [$tech findLayer M3]
  set step [expr {round(2.736 * $dbu)}]
  set edge [expr {round(0.3 * $dbu)}]
  set near [expr {round(1.0 * $dbu)}]
  set catch [expr {round(0.05 * $dbu)}]
  set small [expr {round(0.2 * $dbu)}]
  set added 0
  foreach box [channel_boxes] {
    lassign $box left bottom right top
    # the channel's own straps run its whole height; short pieces that
    # pdngen adds for cut rails are left alone
    set straps {}
    foreach name {VDD VSS} {
      foreach wire [[$block findNet $name] getSWires] {
        foreach shape [$wire getWires] {
          if {[$shape isVia] || [$shape getTechLayer] ne $m3} continue
          set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
          set length [expr {min($top, [$shape yMax]) - max($bottom, [$shape yMin])}]
          if {$x > $left && $x < $right && $length > ($top - $bottom) / 2} {
            lappend straps [list $x $name $wire $shape]
          }
        }
      }
    }
    # a pair is a VDD strap and the VSS strap beside it
    set pairs {}
    foreach item $straps {
      lassign $item x name
      if {$name ne "VDD"} continue
      set partner ""
      foreach other $straps {
        if {[lindex $other 1] eq "VSS" && abs([lindex $other 0] - $x) < $near} { set partner $other }
      }
      if {$partner ne ""} { lappend pairs [list $item $partner] }
    }
    set taken [lmap item $straps { lindex $item 0 }]
    foreach pair $pairs {
      foreach k {-1 1 -2 2} {
        set shift [expr {$k * $step}]
        set xs [lmap item $pair { expr {[lindex $item 0] + $shift} }]
        set half [expr {([[lindex $pair 0 3] xMax] - [[lindex $pair 0 3] xMin]) / 2}]
        if {[tcl::mathfunc::min {*}$xs] - $half < $left + $edge} continue
        if {[tcl::mathfunc::max {*}$xs] + $half > $right - $edge} continue
        set clash 0
        foreach nx $xs {
          foreach c $taken { if {abs($c - $nx) < $near} { set clash 1 } }
        }
        if {$clash} continue
        lappend taken {*}$xs
        foreach item $pair { copy_strap $item $shift $bottom $top $catch $small }
        incr added
      }
    }
  }
  puts "grid: $added channel strap pairs added"
}

# Copies one strap, shifted, between bottom and top, with the vias and the
# small fill shapes that sit on it.
proc copy_strap {item shift bottom top catch small} {
  lassign $item x name wire strap
  set y0 [expr {max($bottom, [$strap yMin])}]
  set y1 [expr {min($top, [$strap yMax])}]
  odb::dbSBox_create $wire [$strap getTechLayer] [expr {[$strap xMin] + $shift}] $y0 \
    [expr {[$strap xMax] + $shift}] $y1 [$strap getWireShapeType]
  foreach shape [$wire getWires] {
    if {$shape eq $strap} continue
    if {[$shape isVia]} {
      lassign [$shape getViaXY] vx vy
      if {abs($vx - $x) > $catch || $vy < $y0 || $vy > $y1} continue
      set via [$shape getTechVia]
      if {$via eq "NULL"} { set via [$shape getBlockVia] }
      odb::dbSBox_create $wire $via [expr {$vx + $shift}] $vy [$shape getWireShapeType]
    } else {
      set cx [expr {([$shape xMin] + [$shape xMax]) / 2}]
      set cy [expr {([$shape yMin] + [$shape yMax]) / 2}]
      if {abs($cx - $x) > $catch || [$shape xMax] - [$shape xMin] > $small || $cy < $y0 || $cy > $y1} continue
      odb::dbSBox_create $wire [$shape getTechLayer] [expr {[$shape xMin] + $shift}] [$shape yMin] \
        [expr {[$shape xMax] + $shift}] [$shape yMax] [$shape getWireShapeType]
    }
  }
}

# TAPS
# Rows are cut around the macros with a halo, and pieces too short for a
# tap are dropped.
tapcell -distance 25 -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# CHANNEL ROWS
# The channels between the slices are too narrow for rows beside the halo,
# so their rows are drawn here, each with a tap at both ends. They hold the
# long wires' repeaters and OR stages alone.
if {$level eq "mre_top"} {
  set site_master [[lindex [$block getRows] 0] getSite]
  set tap [[ord::get_db] findMaster $tap_master]
  set site_dbu [expr {round($site_width * $dbu)}]
  set row_dbu [expr {round($row_height * $dbu)}]
  set core [$block getCoreArea]
  set channel_rows 0
  set channel 0
  foreach box [channel_boxes] {
    lassign $box left bottom right top
    set x0 [expr {[$core xMin] + int(ceil(double($left - [$core xMin]) / $site_dbu)) * $site_dbu}]
    set sites [expr {($right - $x0) / $site_dbu}]
    set first [expr {($bottom - [$core yMin]) / $row_dbu}]
    set last [expr {($top - [$core yMin]) / $row_dbu}]
    for {set row $first} {$row < $last} {incr row} {
      set y [expr {[$core yMin] + $row * $row_dbu}]
      set orient [expr {$row % 2 ? "MX" : "R0"}]
      odb::dbRow_create $block "CHANNEL_${channel}_$row" $site_master $x0 $y $orient HORIZONTAL $sites $site_dbu
      foreach x [list $x0 [expr {$x0 + $sites * $site_dbu - [$tap getWidth]}]] {
        set cell [odb::dbInst_create $block $tap "TAP_CHANNEL_${channel}_${row}_$x"]
        $cell setOrient $orient
        $cell setLocation $x $y
        $cell setPlacementStatus LOCKED
      }
      incr channel_rows
    }
    incr channel
  }
  puts "grid: $channel_rows channel rows"
}

# SUPPLIES
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

if {$level eq "mre_slice"} {

  # SLICE GRID
  # M6 straps are the block pins. Only those below B0's north edge are drawn,
  # so that the top joins the same pins in both revisions; the M5 straps feed
  # the rows above them in A0.
  set core [$block getCoreArea]
  set core_y0 [expr {double([$core yMin]) / $dbu}]
  set core_y1 [expr {double([$core yMax]) / $dbu}]
  source $build/outline.tcl
  set b0_top [expr {$rev eq "a0" ? $core_y1 - $strip_rows * $row_height : $core_y1}]
  set m6_pitch 5.4
  set m6_offset 0.513
  set m6_sets [expr {int(floor(($b0_top - $core_y0 - $m6_offset - 0.768) / $m6_pitch)) + 1}]

  define_pdn_grid -name slice -voltage_domains CORE -pins M6
  add_pdn_stripe -grid slice -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid slice -layer M2 -width 0.018 -followpins
  add_pdn_stripe -grid slice -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
  add_pdn_stripe -grid slice -layer M6 -width 0.288 -spacing 0.096 -pitch $m6_pitch -offset $m6_offset \
    -number_of_straps $m6_sets
  add_pdn_connect -grid slice -layers {M1 M2}
  add_pdn_connect -grid slice -layers {M2 M5}
  add_pdn_connect -grid slice -layers {M5 M6}

  # SRAM GRIDS
  # The slice's M5 straps cross every macro and drop onto its M4 rails.
  define_pdn_grid -name sram -macro -cells $sram_masters -halo [list $macro_halo $macro_halo] \
    -voltage_domains CORE
  add_pdn_connect -grid sram -layers {M4 M5}

} else {

  # TOP GRID
  # M7 straps cover the whole block and are its supply pins. M3 and M6 feed
  # the spine's rows and the channels and stop at the slices, whose own M6
  # pins the M7 straps cross. V6 cuts are spread to 0.08 um to keep the kit's
  # V6 spacing.
  define_pdn_grid -name top -voltage_domains CORE -pins M7
  add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
  add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins

  # The rails are fed by M3 straps rather than M5. From M5 a via stack went
  # down through M4 at every rail and took about a third of M4's tracks in
  # each strap column, so the spine's global route overflowed in those
  # columns alone (366 tracks in top20-26). From M3 the stack passes M4 only
  # where the strap meets an M6 strap, one row of cuts on the M4 tracks.
  add_pdn_stripe -grid top -layer M3 -width 0.09 -spacing 0.072 -pitch 5.4 -offset 0.3

  # The M6 straps in the channels stand at the heights of the slices' own M6
  # pins, so that the channel rows that the long wires leave clear of straps
  # (wires.tcl) are clear over the slices too. At the spine's own offset
  # they stood 2.97 um off the slices' straps at 107 rows, 2.43 um at 185.
  set slice_y [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mre_slice"} continue
    [$inst getBBox] yMin
  }]]
  set m6_offset [expr {fmod(double($slice_y - [[$block getCoreArea] yMin]) / $dbu + $core_margin + 0.513, 5.4)}]
  add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset $m6_offset
  add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 5.4 -offset 2.0
  add_pdn_connect -grid top -layers {M1 M2}
  add_pdn_connect -grid top -layers {M2 M3}
  add_pdn_connect -grid top -layers {M3 M6} -max_rows 1 -ongrid {M4 M5}
  add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}

  # SLICE GRIDS
  define_pdn_grid -name slices -macro -cells mre_slice -voltage_domains CORE
  add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch {0.08 0.08}

  # The slice's abstract leaves M6 open between its own straps, so the top's
  # M6 straps would run across the slices and onto their pins. Obstructions
  # over the slices hold them back while the grid is drawn and are removed
  # after, so that signal wires may still pass there.
  set held {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "mre_slice"} continue
    set box [$inst getBBox]
    lappend held [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer M6] \
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

pdngen
if {$level eq "mre_top"} {
  foreach obstruction $held { odb::dbObstruction_destroy $obstruction }
  channel_straps
}
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 5_grid
