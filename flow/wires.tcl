source [file join [file dirname [info script]] settings.tcl]
open_previous 6_wires

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set tap_width [[$db findMaster $tap_master] getWidth]

proc output_term {inst} {
  foreach term [$inst getITerms] {
    if {[$term isOutputSignal]} { return $term }
  }
  return ""
}

proc load_terms {net} {
  lmap term [$net getITerms] { if {[$term isOutputSignal]} continue; set term }
}

proc is_wire_cell {inst} {
  regexp {^(bus_launch|bus_repeater|line_buffer|line_repeater)_} [$inst getName]
}

# SLICES AND CHANNELS
# Slices from west to east; channel k lies between slices k and k + 1.
set slices [lmap item [lsort -integer -index 1 [lmap inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "mre_slice"} continue
  list $inst [[$inst getBBox] xMin]
}]] { lindex $item 0 }]
set last_slice [expr {[llength $slices] - 1}]
set slice_bottom [[[lindex $slices 0] getBBox] yMin]
set channels [channel_boxes]

# LINK SELECTS
# The cells between the broadcast buses and a slice's link pins are that
# slice's two 4:1 selects. A cell that reaches the pins of one bit alone
# (lk0_X and lk1_X) joins that bit's group; the select decode reaches many
# bits and is left to the placer.
array set reach {}
set slice_index 0
foreach slice $slices {
  foreach term [$slice getITerms] {
    if {![$term isInputSignal] || [$term getNet] eq "NULL"} continue
    if {![regexp {^lk([01])_(.+)$} [[$term getMTerm] getName] -> link bit]} continue
    set seen [dict create]
    set stack [list [list [$term getNet] 0]]
    while {[llength $stack]} {
      lassign [lindex $stack end] net depth
      set stack [lrange $stack 0 end-1]
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || $depth > 6} continue
      set cell [$driver getInst]
      set master [$cell getMaster]
      if {[$master isSequential] || [$master isBlock] || [is_wire_cell $cell]} continue
      set name [$cell getName]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      lappend reach($name) [list $slice_index $bit $link]
      foreach input [$cell getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend stack [list [$input getNet] [expr {$depth + 1}]] }
      }
    }
  }
  incr slice_index
}

array set group_of {}
set groups [dict create]
foreach name [array names reach] {
  set keys [lsort -unique [lmap item $reach($name) { lrange $item 0 1 }]]
  if {[llength $keys] != 1} continue
  set links [lsort -unique [lmap item $reach($name) { lindex $item 2 }]]
  set link [expr {[llength $links] == 1 ? [lindex $links 0] : 0}]
  set group_of($name) [lindex $keys 0]
  dict lappend groups [lindex $keys 0] [list [$block findInst $name] $link]
}

# Pins of each group, west to east, from the slice's pin shapes.
proc pin_x {slice pin} {
  set term [$slice findITerm $pin]
  lassign [$term getAvgXY] found x y
  if {!$found} { error "wires: no shape for [$slice getName]/$pin" }
  return $x
}

# BUS NETS
# A bus bit is the net at a launch register's output, or behind its one
# inverter, that reaches the groups of several slices.
proc group_loads {net} {
  set found [dict create]
  foreach term [load_terms $net] {
    set name [[$term getInst] getName]
    if {[info exists ::group_of($name)]} {
      dict lappend found [lindex $::group_of($name) 0] $term
    } else {
      dict lappend found local $term
    }
  }
  return $found
}

set bus_bits {}
set building [expr {[$block findInst bus_launch_0] eq "NULL"}]
if {$building} {
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {![regexp {^g_ingress\[(\d)\]\.u_ingress\.(bus_|launch_(valid|beat|abort))} $name -> port]} continue
    set net [[output_term $inst] getNet]
    set candidates [list $net]
    foreach term [load_terms $net] {
      set cell [$term getInst]
      if {[[$cell getMaster] isSequential] || [llength [$cell getITerms]] > 4} continue
      set out [output_term $cell]
      if {$out ne "" && [$out getNet] ne "NULL"} { lappend candidates [$out getNet] }
    }
    foreach candidate $candidates {
      set loads [group_loads $candidate]
      set reached [dict keys [dict remove $loads local]]
      if {[llength $reached] < 2} continue
      set bit [lindex $group_of([[[lindex [dict get $loads [lindex $reached 0]] 0] getInst] getName]) 1]
      lappend bus_bits [list $candidate $port $bit $loads]
      break
    }
  }
}

# LAUNCH SLICES
# Each port's bus bits rise over the slice nearest the port's pins, at that
# slice's own group of the bit, so that the rise is also that slice's way
# down to its selects. Rising from the ingress units to the middle channel,
# the trunks added up to 221 crossings to a slice's edge (wires-5), and
# launched from the two middle slices they kept the launch registers' wires
# long in the spine (top20-1).
array set launch_slice {}
for {set port 0} {$port < 4} {incr port} {
  set sum 0.0
  set count 0
  foreach term [$block getBTerms] {
    if {![string match ig${port}_* [$term getName]]} continue
    set box [$term getBBox]
    set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    incr count
  }
  set middle [expr {$sum / max(1, $count)}]
  set nearest ""
  set index 0
  foreach slice $slices {
    set box [$slice getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2.0 - $middle)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set launch_slice($port) $index
    }
    incr index
  }
}
puts "wires: launch slices [lmap port {0 1 2 3} { set launch_slice($port) }] for ports 0 to 3"

# Bits are numbered along the groups of slice 0, then by port, so that the
# four ports' copies of a bit run at neighbouring heights.
set group_rank [dict create]
set rank 0
foreach key [lsort -integer -index 1 [lmap key [dict keys $groups] {
  lassign $key slice bit
  if {$slice != 0} continue
  list $bit [pin_x [lindex $slices 0] lk0_$bit]
}]] {
  dict set group_rank [lindex $key 0] $rank
  incr rank
}
set bus_bits [lsort -command {apply {{a b} {
  set order [expr {[dict get $::group_rank [lindex $a 2]] - [dict get $::group_rank [lindex $b 2]]}]
  expr {$order != 0 ? $order : [lindex $a 1] - [lindex $b 1]}
}}} $bus_bits]

# REPEATERS
# Each channel holds one repeater a bit, which drives the bus across the
# next slice outward and that slice's selects on the way. The launch buffer
# drives the launch slice's selects and the two channels beside it.
proc add_buffer {master name net_name input_net loads} {
  set cell [odb::dbInst_create $::block $master $name]
  set wire [odb::dbNet_create $::block $net_name]
  foreach term $loads {
    $term disconnect
    $term connect $wire
  }
  [$cell findITerm A] connect $input_net
  [$cell findITerm Y] connect $wire
  return $cell
}

proc slice_loads {loads slice} {
  expr {[dict exists $loads $slice] ? [dict get $loads $slice] : {}}
}

if {$building} {
  set repeater_master [$db findMaster $wire_repeater]
  set launch_master [$db findMaster $launch_buffer]
  set bit 0
  foreach item $bus_bits {
    lassign $item net port name loads
    set launch $launch_slice($port)
    set trunk [slice_loads $loads $launch]
    set next {}
    for {set channel 0} {$channel < $launch} {incr channel} {
      set cell [add_buffer $repeater_master bus_repeater_${channel}_$bit bus_span_${channel}_$bit $net \
        [concat [slice_loads $loads $channel] $next]]
      set next [list [$cell findITerm A]]
    }
    lappend trunk {*}$next
    set next {}
    for {set channel [expr {$last_slice - 1}]} {$channel >= $launch} {incr channel -1} {
      set cell [add_buffer $repeater_master bus_repeater_${channel}_$bit bus_span_${channel}_$bit $net \
        [concat [slice_loads $loads [expr {$channel + 1}]] $next]]
      set next [list [$cell findITerm A]]
    }
    lappend trunk {*}$next
    add_buffer $launch_master bus_launch_$bit bus_trunk_$bit $net $trunk
    incr bit
  }
}

set bus_repeaters {}
set launch_cells {}
foreach inst [$block getInsts] {
  if {[regexp {^bus_repeater_(\d+)_(\d+)$} [$inst getName] -> channel bit]} {
    lappend bus_repeaters [list $inst $channel $bit]
  } elseif {[regexp {^bus_launch_(\d+)$} [$inst getName] -> bit]} {
    lappend launch_cells [list $inst $bit]
  }
}
set bus_count [llength $launch_cells]
set bus_rows [expr {($bus_count + $bits_per_row - 1) / $bits_per_row}]
puts "wires: $bus_count bus bits, [llength $bus_repeaters] bus repeaters"

# EGRESS LINES
# A line output of every slice of a half meets the others at one OR stage,
# which feeds the half's merge register. The OR stages stand in the channel
# under the merge, and the lines of the outer slices of a half take a
# repeater in the channel they pass. Each line also takes a buffer under its
# pin, where it rises. The slice drives its line outputs through a BUFx3 and
# 20 fF of its own wire, which meets the slew limit up to about 46 fF, and
# the lines over the slices came to 48 to 68 fF: 1,236 pins broke the limit
# on global routes, up to 544 ps (top20-27).
set merge_channel {1 5}
set passed {0 {} {} 2 4 {} {} 6}
set lines [dict create]
set slice_index 0
foreach slice $slices {
  set line 0
  foreach term [$slice getITerms] {
    if {![$term isOutputSignal] || ![string match so_* [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} continue
    set loads [load_terms [$term getNet]]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    while {[is_wire_cell [$load getInst]]} {
      set load [lindex [load_terms [[output_term [$load getInst]] getNet]] 0]
    }
    set cell [$load getInst]
    if {[[$cell getMaster] isSequential] || [llength [$cell getITerms]] < 4} continue
    dict lappend lines [$cell getName] [list $slice_index $line $term $load]
    incr line
  }
  incr slice_index
}

set or_cells {}
set line_nets {}
set line_repeaters {}
set line_buffers {}
foreach name [dict keys $lines] {
  set inputs [dict get $lines $name]
  if {[llength [lsort -unique [lmap item $inputs { lindex $item 0 }]]] < 2} continue
  set line [lindex $inputs 0 1]
  set half [expr {[lindex $inputs 0 0] * 2 / [llength $slices]}]
  lappend or_cells [list [$block findInst $name] [lindex $merge_channel $half] $line]
  foreach item $inputs {
    lassign $item slice line term load
    set channel [lindex $passed $slice]
    if {$channel ne ""} {
      set repeater [$block findInst line_repeater_${channel}_$line]
      if {$repeater eq "NULL"} {
        set repeater [add_buffer [$db findMaster $wire_repeater] line_repeater_${channel}_$line line_span_${channel}_$line \
          [$term getNet] [list $load]]
      }
      lappend line_repeaters [list $repeater $channel $line]
      lappend line_nets [[$repeater findITerm Y] getNet]
    }
    set buffer [$block findInst line_buffer_${slice}_$line]
    if {$buffer eq "NULL"} {
      set buffer [add_buffer [$db findMaster $line_buffer] line_buffer_${slice}_$line line_rise_${slice}_$line \
        [$term getNet] [load_terms [$term getNet]]]
    }
    lappend line_buffers [list $buffer $slice $term]
    lappend line_nets [[$buffer findITerm Y] getNet]
  }
}
puts "wires: [llength $or_cells] OR stages, [llength $line_repeaters] line repeaters, [llength $line_buffers] line buffers, [llength $line_nets] line nets"

# CHANNEL PLACES
# Placed by wire length, the repeaters crowded into the lowest part of each
# channel, where their wires could not leave it on M6 (wires-1). Each bus
# bit therefore takes a row of its own height in every channel, a few bits a
# row, and the lines stand above the buses. The wires then run straight on
# M6 at that height. Over the slices beside a merge channel a line's row
# carries two of its nets, the outer slice's span and the inner slice's own
# line, so the lines take a row each. At three a row they asked for six of a
# row's four M6 tracks there, and the global route sent the rest through the
# spine (a line of slice 1 ran 285 um and reached its OR stage at 371 ps in
# top20-29).
set channel_cells [dict create]
foreach item $bus_repeaters {
  lassign $item cell channel bit
  dict lappend channel_cells $channel [list $cell [expr {$bit / $bits_per_row}]]
}
foreach item [concat $line_repeaters $or_cells] {
  lassign $item cell channel line
  dict lappend channel_cells $channel [list $cell [expr {$bus_rows + $line / $line_bits_per_row}]]
}

proc row_orient {y} {
  expr {(($y - [$::core yMin]) / $::row_dbu) % 2 ? "MX" : "R0"}
}

proc lock_at {cell x y} {
  $cell setOrient [row_orient $y]
  $cell setLocation $x $y
  $cell setPlacementStatus LOCKED
}

# Rows under the M6 straps hold no wire cells. A bit there left its row on
# M7 at every repeater and slice edge: the global routes of the buses ran
# 1.38 times their bounding boxes (1.16 clear of the straps), and a stage
# took up to 151 ps against 92 ps placed (top20-13 and top20-22).
set m6 [[ord::get_db_tech] findLayer M6]
set straps {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box getTechLayer] eq $m6 && [$box dx] > [$box dy]} { lappend straps $box }
    }
  }
}
set track [expr {round(0.064 * $dbu)}]

proc free_rows {x0 y0 x1 y1} {
  set rows {}
  for {set row 0} {$y0 + ($row + 1) * $::row_dbu <= $y1} {incr row} {
    set low [expr {$y0 + $row * $::row_dbu - $::track}]
    set high [expr {$y0 + ($row + 1) * $::row_dbu + $::track}]
    set free 1
    foreach box $::straps {
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $low && [$box yMin] < $high} { set free 0; break }
    }
    if {$free} { lappend rows $row }
  }
  return $rows
}

dict for {channel items} $channel_cells {
  lassign [lindex $channels $channel] x0 y0 x1 y1
  set first [expr {[$core xMin] + int(ceil(double($x0 - [$core xMin]) / $site_dbu)) * $site_dbu + $tap_width}]
  set usable [free_rows $x0 $y0 $x1 $y1]
  set rows [dict create]
  foreach item $items {
    dict lappend rows [lindex $item 1] [lindex $item 0]
  }
  set highest 0
  dict for {index cells} $rows {
    if {$index >= [llength $usable]} { error "wires: channel $channel has [llength $usable] rows clear of the straps" }
    set row [lindex $usable $index]
    set y [expr {$y0 + $row * $row_dbu}]
    set widths [lmap cell $cells { [$cell getMaster] getWidth }]
    set free [expr {$x1 - $tap_width - $first - [tcl::mathop::+ {*}$widths]}]
    if {$free < 0} { error "wires: row $row of channel $channel is too short for [llength $cells] cells" }
    set gap [expr {($free / ([llength $cells] + 1) / $site_dbu) * $site_dbu}]
    set x [expr {$first + $gap}]
    foreach cell $cells width $widths {
      lock_at $cell $x $y
      set x [expr {$x + $width + $gap}]
    }
    set highest [expr {max($highest, $row + 1)}]
  }
  puts [format "wires: channel %d, %d cells in rows up to %.1f um above the spine" $channel [llength $items] \
    [expr {double($highest) * $row_dbu / $dbu}]]
}

# CHANNEL BLOCKAGES
# The channel rows hold the repeaters and OR stages alone. A fence of locked
# cells alone stopped the timed placement once its repairs put a buffer into
# the fence, and the placement check fails locked cells under a hard
# blockage, so the channels take soft blockages.
foreach box $channels {
  [odb::dbBlockage_create $block {*}$box] setSoft
}

# SELECT BANDS
# Each slice's select groups stand in a band of spine rows under the slice,
# spread along it in the order of their pins, so that each bit comes down
# once and the bits of a slice share its M7 tracks evenly. The stretch above
# the line output pins is left to the lines, which rise there, in the share
# of the tracks that they need. Each group keeps its link 0 cells above its
# link 1 cells, so that a bus bit reaches both on one track.
set halo [expr {round($macro_halo * $dbu)}]
set band_top [expr {[$core yMin] + (($slice_bottom - $halo - [$core yMin]) / $row_dbu) * $row_dbu}]
set slice_lines [llength [lsearch -all -index 1 $or_cells [lindex $merge_channel 0]]]
set line_share [expr {double($slice_lines) / ($slice_lines + $bus_count)}]

array set taken {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  if {[$box yMin] >= $slice_bottom} continue
  lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
}

# The free place nearest x in a row, for a cell of the given width, within
# the span x0 to x1.
proc nearest_free {y x width x0 x1} {
  if {![info exists ::taken($y)]} { set ::taken($y) {} }
  set x [expr {[$::core xMin] + int(round(double($x - [$::core xMin]) / $::site_dbu)) * $::site_dbu}]
  for {set step 0} {$step < ($x1 - $x0) / $::site_dbu} {incr step} {
    foreach candidate [list [expr {$x + $step * $::site_dbu}] [expr {$x - $step * $::site_dbu}]] {
      if {$candidate < $x0 || $candidate + $width > $x1} continue
      set clear 1
      foreach span $::taken($y) {
        lassign $span a b
        if {$candidate < $b && $a < $candidate + $width} { set clear 0; break }
      }
      if {$clear} { return $candidate }
    }
  }
  return ""
}

proc take {cell x y} {
  lappend ::taken($y) [list $x [expr {$x + [[$cell getMaster] getWidth]}]]
  lock_at $cell $x $y
}

set group_cells {}
set group_x [dict create]
set slice_index 0
foreach slice $slices {
  set box [$slice getBBox]
  set x0 [expr {[$box xMin] + $tap_width}]
  set x1 [expr {[$box xMax] - $tap_width}]
  set line_pins [lmap term [$slice getITerms] {
    if {![$term isOutputSignal] || ![string match so_* [[$term getMTerm] getName]]} continue
    lindex [$term getAvgXY] 1
  }]
  set line_middle [expr {([tcl::mathfunc::min {*}$line_pins] + [tcl::mathfunc::max {*}$line_pins]) / 2.0}]
  set zone [expr {$line_share * ($x1 - $x0)}]
  set spans [list [list $x0 [expr {$line_middle - $zone / 2}]] [list [expr {$line_middle + $zone / 2}] $x1]]
  set length [tcl::mathop::+ {*}[lmap span $spans { expr {[lindex $span 1] - [lindex $span 0]} }]]

  set keys [lsort -real -index 1 [lmap key [dict keys $groups] {
    lassign $key owner bit
    if {$owner != $slice_index} continue
    list $key [expr {([pin_x $slice lk0_$bit] + [pin_x $slice lk1_$bit]) / 2.0}]
  }]]
  set step [expr {$length / [llength $keys]}]
  set index 0
  set misplaced 0
  foreach item $keys {
    set key [lindex $item 0]
    set along [expr {($index + 0.5) * $step}]
    lassign [lindex $spans 0] a b
    set x [expr {$along < $b - $a ? $a + $along : [lindex $spans 1 0] + $along - ($b - $a)}]
    set pair [expr {$index % $select_row_pairs}]
    foreach link {0 1} {
      set y [expr {$band_top - (2 * $pair + $link + 1) * $row_dbu}]
      set cells [lmap entry [dict get $groups $key] { if {[lindex $entry 1] != $link} continue; lindex $entry 0 }]
      set width [tcl::mathop::+ 0 {*}[lmap cell $cells { [$cell getMaster] getWidth }]]
      set place [nearest_free $y [expr {round($x - $width / 2.0)}] $width $x0 $x1]
      if {$place eq ""} { error "wires: no room for group $key in slice $slice_index" }
      if {abs($place - ($x - $width / 2.0)) > 2 * $dbu} { incr misplaced }
      foreach cell $cells {
        take $cell $place $y
        set place [expr {$place + [[$cell getMaster] getWidth]}]
        lappend group_cells $cell
      }
    }
    dict set group_x $key $x
    incr index
  }
  puts [format "wires: slice %d, %d select groups from %.1f um, lines' stretch %.1f um wide, %d groups over 2 um from their place" \
    $slice_index [llength $keys] [expr {double($x0) / $dbu}] [expr {$zone / $dbu}] $misplaced]
  incr slice_index
}

# LINE BUFFERS
# In the band's stretch under the line output pins, each as near its pin as
# the rows allow, the higher row first where two are as near.
set band_rows [expr {2 * $select_row_pairs}]
set line_buffers [lsort -real -index 3 [lmap item $line_buffers {
  lassign $item buffer slice term
  lappend item [lindex [$term getAvgXY] 1]
}]]
set misplaced 0
foreach item $line_buffers {
  lassign $item buffer slice term x
  set box [[lindex $slices $slice] getBBox]
  set width [[$buffer getMaster] getWidth]
  set x [expr {round($x - $width / 2.0)}]
  set best ""
  for {set row 0} {$row < $band_rows} {incr row} {
    set y [expr {$band_top - ($row + 1) * $row_dbu}]
    set place [nearest_free $y $x $width [expr {[$box xMin] + $tap_width}] [expr {[$box xMax] - $tap_width}]]
    if {$place eq ""} continue
    set cost [expr {abs($place - $x) + $row * $row_dbu}]
    if {$best eq "" || $cost < [lindex $best 2]} { set best [list $place $y $cost] }
  }
  if {$best eq ""} { error "wires: no room for [$buffer getName]" }
  if {abs([lindex $best 0] - $x) > 2 * $dbu} { incr misplaced }
  take $buffer {*}[lrange $best 0 1]
}
puts "wires: [llength $line_buffers] line buffers under their pins, $misplaced over 2 um from theirs"

# LAUNCH BUFFERS
# Below the band of the launch slice, under the group that the buffer feeds.
set launch_rows 8
foreach item $launch_cells {
  set cell [lindex $item 0]
  set key ""
  foreach term [load_terms [[$cell findITerm Y] getNet]] {
    set name [[$term getInst] getName]
    if {[info exists group_of($name)]} { set key $group_of($name) }
  }
  if {$key eq ""} { error "wires: [$cell getName] drives no select group" }
  set box [[lindex $slices [lindex $key 0]] getBBox]
  set width [[$cell getMaster] getWidth]
  set x [expr {round([dict get $group_x $key] - $width / 2.0)}]
  set best ""
  for {set row 0} {$row < $launch_rows} {incr row} {
    set y [expr {$band_top - (2 * $select_row_pairs + $row + 1) * $row_dbu}]
    set place [nearest_free $y $x $width [expr {[$box xMin] + $tap_width}] [expr {[$box xMax] - $tap_width}]]
    if {$place ne "" && ($best eq "" || abs($place - $x) < abs([lindex $best 0] - $x))} { set best [list $place $y] }
  }
  if {$best eq ""} { error "wires: no room for [$cell getName]" }
  take $cell {*}$best
}

# LAYERS
# The nets behind the launch buffers, line buffers and repeaters are held to
# M6 and M7 and kept from repair, which in wires-1 buffered 16,000 of them
# and pulled them back into the spine. Their cells are sized for them and
# kept as placed.
set long_nets $line_nets
foreach item [concat $bus_repeaters $launch_cells] {
  lappend long_nets [[[lindex $item 0] findITerm Y] getNet]
}
set long_nets [lsort -unique $long_nets]
set kept [concat [lmap item [concat $bus_repeaters $launch_cells $line_repeaters $line_buffers $or_cells] { lindex $item 0 }] \
  $group_cells]

# The kept cells take LVT, because no repair may size them. With RVT, the
# links to the far slices missed by up to 54 ps on routed wires, in the
# repeater and select stages alone (top20-23).
foreach cell $kept {
  set master [[$cell getMaster] getName]
  if {![string match *_ASAP7_75t_R $master]} continue
  set faster [$db findMaster [string range $master 0 end-1]L]
  if {$faster ne "NULL"} { $cell swapMaster $faster }
}
set_dont_touch [get_cells [lmap cell $kept { $cell getName }]]
set held [get_nets [lmap net $long_nets { $net getName }]]
net_layers $held $long_wire_layers
set_dont_touch $held

# The spine's own nets keep below M7, so that the edge's M7 tracks are left
# to the long wires (wires-3 and wires-4). Clock nets keep the tree's own
# layers, and the OR stages' outputs, which come down their channel to the
# merge registers, keep every layer: on M3 and M5 alone the channel's mouth
# was 36 tracks short with a spine of 260 rows.
array set off_spine {}
foreach net $long_nets { set off_spine([$net getName]) 1 }
foreach item $or_cells { set off_spine([[[[lindex $item 0] findITerm Y] getNet] getName]) 1 }
set spine_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [info exists off_spine([$net getName])]} continue
  set clock 0
  foreach term [$net getITerms] {
    if {[[$term getMTerm] getSigType] eq "CLOCK" || [[$term getMTerm] getName] in {CLK clk clk_core}} { set clock 1; break }
  }
  if {!$clock} { lappend spine_nets [$net getName] }
}
set spine_found [get_nets -quiet $spine_nets]
net_layers $spine_found $spine_layers
puts "wires: [llength $long_nets] nets held to $long_wire_layers, [llength $spine_found] of [llength $spine_nets] spine nets to $spine_layers"
puts "wires: [llength $kept] cells kept, [llength $group_cells] of them in select groups"

set channel [open $build/long_nets.txt w]
foreach net $long_nets { puts $channel [$net getName] }
close $channel

save_stage 6_wires
