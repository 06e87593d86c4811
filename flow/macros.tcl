source [file join [file dirname [info script]] settings.tcl]
open_previous 3_macros

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]

proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  set named [lsort -dictionary -index 0 [lmap inst $found { list [$inst getName] $inst }]]
  lmap item $named { lindex $item 1 }
}

proc size_of {inst} {
  set master [$inst getMaster]
  list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

proc on_row {y} {
  expr {$::core_y0 + int(ceil(($y - $::core_y0) / $::row_height - 1e-6)) * $::row_height}
}

proc on_site {x} {
  expr {$::core_x0 + int(floor(($x - $::core_x0) / $::site_width + 1e-6)) * $::site_width}
}

# The placer moves each macro by at most a track, so that its pins lie on
# the tracks of their layer and the router can reach them.
proc put {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] placed_x placed_y
  puts [format "macros: %-40s %-6s at %8.3f %8.3f" [$inst getName] $orient \
    [expr {double($placed_x) / $::dbu}] [expr {double($placed_y) / $::dbu}]]
}

if {$level eq "mre_slice"} {

  # SUM COLUMNS
  # Half 0 stands at the west edge and half 1 at the east edge, bank 0 below
  # bank 1, every pin edge facing the middle. The lower macros are flipped so
  # that both banks' read data pins meet at the column's middle, beside the
  # adder lanes.
  set sums [macros_of fakeram_256x128]
  if {[llength $sums] != 4} { error "macros: [llength $sums] sum SRAMs, 4 expected" }
  lassign [size_of [lindex $sums 0]] sum_width sum_height
  set lower_y [on_row $macro_floor]
  set upper_y [expr {[on_row [expr {$macro_ceiling - $sum_height}]] - $row_height}]
  set west_x $core_x0
  set east_x [on_site [expr {$core_x1 - $sum_width}]]
  foreach inst $sums {
    lassign [sum_half_bank [$inst getName]] half bank
    set x [expr {$half == 0 ? $west_x : $east_x}]
    set y [expr {$bank == 0 ? $lower_y : $upper_y}]
    set orient [dict get {0,0 R180 0,1 MY 1,0 MX 1,1 R0} $half,$bank]
    put $inst $x $y $orient
  }

  # TAG ROW
  # Two facing pairs at the south middle, pins toward each other across a
  # routing channel, backs toward the centre line.
  set tags [macros_of fakeram_32x46]
  if {[llength $tags] != 4} { error "macros: [llength $tags] tag SRAMs, 4 expected" }
  lassign [size_of [lindex $tags 0]] tag_width tag_height
  set middle [expr {($core_x0 + $core_x1) / 2.0}]
  set back_gap 1.0
  set channel 8.0
  set tag_x [list \
    [on_site [expr {$middle - $back_gap - 2 * $tag_width - $channel}]] \
    [on_site [expr {$middle - $back_gap - $tag_width}]] \
    [on_site [expr {$middle + $back_gap}]] \
    [on_site [expr {$middle + $back_gap + $tag_width + $channel}]]]
  foreach inst $tags x $tag_x orient {MY R0 MY R0} {
    put $inst $x $lower_y $orient
  }

} else {

  # SLICE ROW
  # A slice's pins lie on its own tracks, so they meet the top's only where
  # the slice's x is a multiple of the pitch of each vertical pin layer. The
  # slices therefore stand on a common multiple of those pitches and the
  # site width (0.432 um for M3 and M5). On the site grid alone, place_macro
  # moved them onto the M3 tracks of the link pins, and the M5 clock pin then
  # fell between the top's M5 tracks in seven slices of eight, where the
  # detailed router found no access to it.
  set slices [macros_of mre_slice]
  if {[llength $slices] != 8} { error "macros: [llength $slices] slices, 8 expected" }
  lassign [size_of [lindex $slices 0]] slice_width slice_height
  set slice_y [expr {$core_y0 + $spine_rows * $row_height}]

  set pitches [dict create]
  foreach mterm [[[lindex $slices 0] getMaster] getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer eq "NULL" || [$layer getDirection] ne "VERTICAL"} continue
        set tracks [[$block findTrackGrid $layer] getGridX]
        dict set pitches [$layer getName] [list [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
      }
    }
  }
  set grid [expr {round($site_width * $dbu)}]
  dict for {layer track} $pitches {
    set pitch [lindex $track 1]
    set a $grid
    set b $pitch
    while {$b} { lassign [list $b [expr {$a % $b}]] a b }
    set grid [expr {$grid / $a * $pitch}]
  }
  set core_x0_dbu [$core xMin]
  set first [expr {($core_x0_dbu + $grid - 1) / $grid * $grid}]
  set last [expr {([$core xMax] - [[[lindex $slices 0] getMaster] getWidth]) / $grid * $grid}]
  puts [format "macros: slices on a %.3f um grid for %s" [expr {double($grid) / $dbu}] [dict keys $pitches]]

  foreach inst $slices {
    if {![regexp {u_slice(\d)$} [$inst getName] -> index]} { error "macros: slice name [$inst getName]" }
    set x [expr {round(($core_x0 + $index * ($slice_width + $slice_channel)) * $dbu / $grid) * $grid}]
    set x [expr {min(max($x, $first), $last)}]
    put $inst [expr {double($x) / $dbu}] $slice_y R0
  }

  # PIN TRACKS
  foreach inst $slices {
    lassign [$inst getLocation] x y
    if {($x - $core_x0_dbu) % round($site_width * $dbu)} { error "macros: [$inst getName] is off the site grid" }
    foreach mterm [[$inst getMaster] getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer eq "NULL" || ![dict exists $pitches [$layer getName]]} continue
          lassign [dict get $pitches [$layer getName]] offset pitch
          if {($x + ([$box xMin] + [$box xMax]) / 2 - $offset) % $pitch} {
            error "macros: [$inst getName]/[$mterm getName] lies between the [$layer getName] tracks"
          }
        }
      }
    }
  }
}

save_stage 3_macros
