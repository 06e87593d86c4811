source [file join [file dirname [info script]] settings.tcl]
open_previous 4_pins

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] { lappend names [get_full_name $port] }
  }
  return $names
}

# A group of ports on one stretch of an edge, given as shares of its length.
proc pin_group {edge from to patterns} {
  set length [expr {$edge in {top bottom} ? $::die_width : $::die_height}]
  set begin [format %.3f [expr {$from * $length}]]
  set end [format %.3f [expr {$to * $length}]]
  set names [port_names $patterns]
  set_io_pin_constraint -pin_names $names -region $edge:$begin-$end
  set_io_pin_constraint -pin_names $names -group -order
}

# CLOCK PIN
# At mid-edge in both revisions; the die keeps its width.
place_pin -pin_name clk_core -layer M5 -location [list [expr {$die_width / 2.0}] 0] -force_to_die_boundary
if {$level eq "mre_top"} {
  place_pin -pin_name rst_core_n -layer M5 -location [list [expr {$die_width / 2.0 + 2.0}] 0] -force_to_die_boundary
}

if {$rev ne "a0"} {

  # FROZEN PINS
  # Every pin of B0 takes A0's shapes exactly, read from A0's pin stage. The
  # south and west edges stay put, so the shapes keep their coordinates.
  # Placed again by name, the pins came out 1 nm deeper than A0's.
  set tech [ord::get_db_tech]
  set channel [open $build/../a0/4_pins.def r]
  set inside 0
  set copied 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> units] && $units != [$tech getDbUnitsPerMicron]} {
      error "pins: A0's pins are in $units units a micron"
    }
    if {[regexp {^PINS } $line]} { set inside 1; continue }
    if {[regexp {^END PINS} $line]} break
    if {!$inside} continue
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} { set boxes {} }
    if {[regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
      lappend boxes [list $layer $x0 $y0 $x1 $y1]
    }
    if {[regexp {\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
      if {$orient ne "N"} { error "pins: $name stands in orientation $orient in A0" }
      set term [$block findBTerm $name]
      if {$term eq "NULL"} { error "pins: A0's pin $name is not in B0" }
      foreach pin [$term getBPins] { odb::dbBPin_destroy $pin }
      set pin [odb::dbBPin_create $term]
      foreach box $boxes {
        lassign $box layer x0 y0 x1 y1
        odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
      }
      $pin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : "PLACED"}]
      incr copied
    }
  }
  close $channel
  if {$copied != [llength [$block getBTerms]]} {
    error "pins: $copied of [llength [$block getBTerms]] pins found in A0's pin stage"
  }

} elseif {$level eq "mre_slice"} {

  # SOUTH EDGE
  # The two links' pins alternate bit by bit, so that both selects of a bit
  # sit together under the slice and each bus bit comes down once. The first
  # half of the bits lies west of the clock and the rest east of it, around
  # the line output and the control group.
  set link_pins {}
  foreach name {valid data[*] source[*] beat[*] set[*] tag[*] window[*] mask[*] port[*] txid[*] abort credit} {
    foreach pin0 [port_names lk0_$name] pin1 [port_names lk1_$name] {
      lappend link_pins $pin0 $pin1
    }
  }
  set link_half [expr {[llength $link_pins] / 2}]
  pin_group bottom 0.03 0.33 [lrange $link_pins 0 [expr {$link_half - 1}]]
  pin_group bottom 0.35 0.48 {so_valid so_data[*] so_beat[*] so_set[*] so_tag[*] so_window[*] so_req so_grant}
  pin_group bottom 0.52 0.65 {rst_core_n st_* sw_* scan_en test_mode scan_in[*] scan_out[*]}
  pin_group bottom 0.67 0.97 [lrange $link_pins $link_half end]
  place_pins -hor_layers M4 -ver_layers {M3 M5} -min_distance 2 -min_distance_in_tracks \
    -exclude left:* -exclude right:* -exclude top:* -write_pin_placement $build/pins.tcl

} else {

  # SOUTH EDGE
  # Ingress ports and their credit returns stand at the two ends of the
  # middle third, ports 0 and 1 at its west end and 2 and 3 at its east end,
  # beside their units. The middle of the spine holds the window table and
  # the window match, whose wires leave no room for the port nets there
  # (top20-3). A port's 198 pins take 20 um, so that ports 0 and 1 face
  # slice 2 and ports 2 and 3 slice 5, where their buses rise. Each egress
  # port sits under its merge, at the slice boundary 1/2 or 5/6.
  set slice_pitch [expr {($die_width - 2 * $core_margin + $slice_channel) / 8.0}]
  set merge0 [expr {($core_margin + 2 * $slice_pitch - $slice_channel / 2.0) / $die_width}]
  set merge1 [expr {($core_margin + 6 * $slice_pitch - $slice_channel / 2.0) / $die_width}]
  set third [expr {1.0 / 3.0}]
  set port_share [expr {22.0 / $die_width}]
  foreach port {0 1 2 3} from [list $third [expr {$third + $port_share}] \
    [expr {2 * $third - 2 * $port_share}] [expr {2 * $third - $port_share}]] {
    set split [expr {$from + 20.0 / $die_width}]
    pin_group bottom $from $split "ig${port}_*"
    pin_group bottom $split [expr {$from + 21.5 / $die_width}] "cr${port}_*"
  }
  foreach merge [list $merge0 $merge1] port {0 1} {
    pin_group bottom [expr {$merge - 0.04}] [expr {$merge + 0.04}] "eg${port}_*"
  }
  # WEST EDGE
  # APB, its clock and reset, and the scan ports stay beside the spine, at
  # most 39 um up and below the halo of slice 0, next to the APB slave at
  # the west end of the spine.
  set spine_top [expr {$core_margin + $spine_rows * $row_height - $macro_halo}]
  set west_top [expr {min(39.0, $spine_top) / $die_height}]
  pin_group left [expr {2.0 / $die_height}] [expr {0.7 * $west_top}] {apb_*}
  pin_group left [expr {0.7 * $west_top}] $west_top {clk_apb rst_apb_n scan_en test_mode scan_in[*] scan_out[*]}
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 2 -min_distance_in_tracks \
    -exclude right:* -exclude top:* -exclude left:[format %.3f [expr {$west_top * $die_height + 1.0}]]-[format %.3f $die_height] \
    -write_pin_placement $build/pins.tcl
}

save_stage 4_pins
