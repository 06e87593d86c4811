# SESSION
set level $::env(FLOW_LEVEL)
set rev $::env(FLOW_REV)
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_PLATFORM)
set sdc_file $::env(FLOW_SDC)
set sdc_mode flow                  ;# func with test_mode free at the top (constraints/mre_top.sdc)
set_thread_count $::env(FLOW_THREADS)
set dont_use_cells $::env(FLOW_DONT_USE)
source $::env(FLOW_TOOL_PROCS)

# KIT
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_R
set sram_masters {fakeram_256x128 fakeram_32x46}

# FLOORPLAN
set core_margin 1.08                  ;# 4 rows, 20 sites
set macro_halo 2.0
set row_min_width 14.0                ;# shorter rows beside macros get no tap
if {$level eq "mre_slice"} {
  # The outline stays at release 1.1's (99.684 x 197.640 um), because the
  # top's width and aspect goals hold the slice's row, so new logic raises
  # the utilization instead.
  set slice_sites 1806
  set slice_rows 724
  set macro_floor 14.0                ;# lowest macro edge, above the south band
  set macro_ceiling 186.0             ;# highest macro edge, inside B0
} else {
  set slice_channel 10.0
  # The locked outline: a 3.8:1 die of 869.67 x 228.69 um. The long wires
  # leave the spine and run over the slices (LONG WIRES below).
  set spine_rows 107                  ;# 28.89 um
  set north_margin 1.08
  set channel_inset 0.5               ;# channel rows stand this far from each slice
}
set strip_share 0.04                  ;# B0 loses this share of the slice height

# ROUTING
# The slice routes its signals on M5 and below and keeps M6 for its supply
# straps, so that the top can run long horizontal wires on M6 over the
# slices as well as in the spine.
if {$level eq "mre_slice"} {
  set top_layer M6
  set signal_top_layer M5
} else {
  set top_layer M7
  set signal_top_layer M7
}
set bottom_layer M2
# Detailed routing starts on M2 at both levels. Short router jogs on M1 at
# cell pins broke V0.M1.AUX.3 where an M1 wire met a cell's own V0 at
# another width, twice in the top's DRC sample of route-9 and once in the
# release 2.0 slice's first sign-off (s20-1).
set route_bottom_layer M2

# SCAN
set scan_chains_slice 8
set scan_chains_top 12
set top_core_chains {8 9 10}          ;# the top's clk_core flops, balanced
set top_apb_chain 11                  ;# the top's clk_apb flops
set scan_out_gate AND2x2_ASAP7_75t_R
set scan_skip_patterns {*.stage1$* *.stage2$*}   ;# sync_2ff stages stay plain flops

# PLACEMENT
set place_density 0.62

# CLOCK TREE
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
# The slice's own spread of register arrivals goes whole into the block's
# skew, where the derates below the branch point add about 45 ps to it, so
# the slice's tree is held tighter than the top's.
if {$level eq "mre_slice"} {
  set tree_skew 20.0                  ;# ps
} else {
  set tree_skew 40.0                  ;# ps, inside the nominal budgets with room for routing
}
set hold_margin 10.0                  ;# ps, for the fast corner
# The sign-off's extraction read the top's worst routed path 8.6 ps later
# than the routed repair's own (setup -7.1 ps against +1.5 ps, window
# match into the arbiter's link_free), so the top's last repair aims that
# much above zero and more. The slice met with room and keeps no margin.
if {$level eq "mre_top"} {
  set routed_setup_margin 15.0          ;# ps
} else {
  set routed_setup_margin 0.0
}
# A slice's clock pin is reached through one M5 track at the slice edge,
# where a net under the tree's wider rule takes three. At the top the rule is
# therefore kept to the upper half of the tree, off the nets into the slices.
if {$level eq "mre_top"} {
  set clock_ndr half
} else {
  set clock_ndr ""
}

# ROUTE AND FILL
# The share of each layer kept in hand for detailed routing. At 25% the
# slice's input buffers left one edge over by a track beside the link pins,
# with free tracks there. The spine's horizontal wires pass on M2, M4 and M6
# alone, so the top keeps less in hand on the upper layers. While the
# spine's straps were on M5, their vias down to the rails took M4 tracks in
# every strap column, and at 10% on M4 a few of those columns stayed one
# track over. With M6 left to the top, the slice's horizontal wires pass on
# M2 and M4 alone, and at 20% one edge in the south band stayed a track
# over, so M4 and M5 keep less in hand.
if {$level eq "mre_slice"} {
  set layer_adjustments {M2-M3 0.20 M4-M5 0.12}
} else {
  set layer_adjustments {M2-M3 0.20 M4-M7 0.05}
}
# After the repairs the top's global route leaves a few gcell edges in the
# spine over by a single track, whatever the spine from 260 rows up, and the
# router reports free tracks at each (GRT-9010). With the port buffers open
# to design repair and the slice clock buffers it came to four such edges,
# on M4; with M4's reserve taken away, to three on M2 in another column, so
# the reserve stays. With a buffer at every slice clock pin, B0 left six in
# the middle of the spine. The detailed router clears them, and the routing
# check still has to find no marker, so six single tracks are let through to
# detailed routing. B0's slice of release 2.0 left two, at the west edge of
# the east sum macros, and takes the same allowance.
set overflow_allowance 6                   ;# tracks, each one on its own edge
# LONG WIRES
# The broadcast buses and the egress lines run on M6 over the slices and
# cross a slice's south edge on M7, which the slice leaves open. Their
# repeaters are locked at each bit's own height in the channel rows and
# their nets are held to M6 and M7, which keeps them over the slices. The
# spine's own nets stay below M7, clear of the edge's M7 tracks. The plan
# keeps the spine's M6 for its straps alone, but with the spine's nets on M2
# to M5 its middle stayed short of about 500 tracks across a column
# (top20-1 to top20-4, top20-10), so the spine's nets may take M6 between
# the straps. With M2-M5 here, global routing again finds no M6 capacity
# over the spine.
set long_wire_layers M6-M7
set spine_layers M2-M6
# With BUFx8 in the channels a stage took about 110 ps, and the far slices
# missed by 23 ps with four stages after the launch (top20-1).
set wire_repeater BUFx12f_ASAP7_75t_R
set launch_buffer BUFx12f_ASAP7_75t_R
set line_buffer BUFx6f_ASAP7_75t_R
set bits_per_row 3                    ;# bus bits a channel row, each on M6 at its row's height
set line_bits_per_row 1               ;# egress lines a channel row
set select_row_pairs 4                ;# rows of each slice's select band, by pairs

# Channels between neighbouring slices, west to east, the channel inset
# clear of both, from the slices' south edge to the core's top, in dbu.
proc channel_boxes {} {
  set block [ord::get_db_block]
  set inset [expr {round($::channel_inset * [$block getDbUnitsPerMicron])}]
  set slices [lsort -integer -index 0 [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mre_slice"} continue
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax]
  }]]
  set top [[$block getCoreArea] yMax]
  lmap west [lrange $slices 0 end-1] east [lrange $slices 1 end] {
    list [expr {[lindex $west 2] + $inset}] [lindex $west 1] [expr {[lindex $east 0] - $inset}] $top
  }
}

proc close_spine_m6 {} {
  if {$::spine_layers ne "M2-M5"} return
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set spine_top [expr {double([[$block getCoreArea] yMin]) / $dbu + $::spine_rows * $::row_height}]
  set_global_routing_region_adjustment [list 0 0 [expr {double([[$block getDieArea] xMax]) / $dbu}] $spine_top] \
    -layer M6 -adjustment 1.0
}

set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}

# SLICE CLOCK
# The slice's view gives the clock tree path behind its clock pin as a
# table over the pin's slew. A slice's latest register is the pin's late
# arrival plus that path, derated like every cell delay on the late side.
proc view_arc {view} {
  set channel [open $view r]
  set text [read $channel]
  close $channel
  set table {max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"\)}
  if {![regexp $table $text -> template values]} { error "no clock tree path in $view" }
  set axis [format {lu_table_template\(%s\)\s*\{\s*variable_1 : input_net_transition;\s*index_1\("([^"]+)"\)} $template]
  if {![regexp $axis $text -> index]} { error "no slew axis for $template in $view" }
  return [list [split $index ,] [split $values ,]]
}

proc arc_at {arc slew} {
  lassign $arc index values
  set last [expr {[llength $index] - 1}]
  for {set i 0} {$i < $last - 1} {incr i} {
    if {$slew <= [lindex $index [expr {$i + 1}]]} break
  }
  lassign [lrange $index $i [expr {$i + 1}]] x0 x1
  lassign [lrange $values $i [expr {$i + 1}]] y0 y1
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

set late_derate 1.05
proc slice_latest {slice} {
  set pin [get_pins $slice/clk_core]
  return [expr {[get_property $pin arrival_max_rise] + $::late_derate * [arc_at $::slice_arc [get_property $pin slew_max]]}]
}

proc read_views {} {
  foreach lef $::env(FLOW_LEFS) { read_lef $lef }
  foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
}

# Clock wires are estimated at M5's resistance, since the tree is routed
# on M5 and above, not at the platform's mean of all layers. The extraction
# rules then bring the estimates close to the extracted layout.
proc read_timing {} {
  uplevel #0 [list source $::sdc_file]
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  set_extraction_rules_file -flow $::platform/rcx_patterns.rules
}

# SCAN ENABLE
# The timer computes no slew behind a constant, so with scan_en held the
# repairs never saw the top's routed enable tree, where one BUFx2 drove 20
# SE pins at 381 ps against the 320 ps limit (the sign-off run's electrical
# check). The top's repairs on global and routed wires therefore free the
# enable, which also brings the shift paths' hold into the repair. Shift
# times its paths at 10 ns (constraints/mre_top.sdc), so the enable's paths
# and those into the chains' scan inputs keep no setup check there. Timed at
# the functional period, they set the last repair's worst slack (-2.27 to
# -2.71 ns in top20-24 and top20-25), and it mended no functional path. The
# slice's enable tree meets the limit as it is.
proc free_scan_enable {} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -setup -from [get_ports scan_en]
  set_false_path -setup -to [concat [get_pins -quiet */SI] [get_pins -quiet u_slice*/scan_in*]]
}

# From the clock tree on, a session holds the slow and the fast corner, so
# that hold is repaired where it is tightest. Behind the tree the port
# budgets count from the mean register arrival, so the constraints are read
# with the tree in place.
proc open_stage {stage {building ""}} {
  if {$building eq ""} { set building $stage }
  set tree [lsearch -exact $::stages 10_cts]
  if {[lsearch -exact $::stages $building] >= $tree && $::env(FLOW_FAST_LIBS) ne ""} {
    define_corners slow fast
    foreach lib $::env(FLOW_LIBS) { read_liberty -corner slow $lib }
    foreach lib $::env(FLOW_FAST_LIBS) { read_liberty -corner fast $lib }
  } else {
    foreach lib $::env(FLOW_LIBS) { read_liberty $lib }
  }
  read_db $::build/$stage.odb
  set ::clock_tree_built [expr {[lsearch -exact $::stages $stage] >= $tree}]
  read_timing

  # B0 keeps A0's scan netlist, so its repairs may size, buffer and clone
  # but rebuild no logic.
  if {$::rev ne "a0"} { keep_logic }

  # The top's repairs leave out the router's cures of crosstalk among the
  # slices (tools/README.rst), which no sign-off limit asks for and which
  # added some 18,000 buffers to the spine on global routes.
  if {$::level eq "mre_top"} { skip_noise_cures }
}

# Port buffers are kept from timing repair, which would take them out where
# they cost time. Design repair may still size them and buffer the wire from
# them to the pin: kept whole, a few drove up to 108 fF of wire to the south
# edge, over the slew and capacitance limits.
proc repair_design_and_ports {} {
  set buffers [get_cells -quiet port_buffer*]
  if {[llength $buffers]} { unset_dont_touch $buffers }
  repair_design
  if {[llength $buffers]} { set_dont_touch $buffers }
}

# B0 starts from A0's stitched netlist, so it has no swap or stitch. The top
# builds its long wires ahead of the first placement.
if {$rev eq "a0"} {
  set stages {2_floorplan 3_macros 4_pins 5_grid 6_scan_swap 7_global_place 8_scan_stitch 9_place
    10_cts 11_global_route 12_route 13_finish}
} else {
  set stages {2_floorplan 3_macros 4_pins 5_grid 7_global_place 9_place 10_cts 11_global_route 12_route 13_finish}
}
if {$level eq "mre_top"} {
  set stages [linsert $stages [lsearch -exact $stages 7_global_place] 6_wires]
}

proc open_previous {stage} {
  open_stage [lindex $::stages [expr {[lsearch -exact $::stages $stage] - 1}]] $stage
}

proc save_stage {stage} {
  write_db $::build/$stage.odb
  write_def $::build/$stage.def
}

proc scan_skipped {name} {
  foreach pattern $::scan_skip_patterns {
    if {[string match $pattern $name]} { return 1 }
  }
  return 0
}

# The clock port that reaches a flop, through buffers, inverters and gates.
proc clock_root {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    foreach term [$net getBTerms] {
      if {[$term getIoType] eq "INPUT"} { return [$term getName] }
    }
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver $term }
    }
    if {$driver eq ""} { return "" }
    set inst [$driver getInst]
    set next [$inst findITerm CLK]
    if {$next eq "NULL"} { set next [$inst findITerm A] }
    if {$next eq "NULL"} { return "" }
    set iterm $next
  }
  return ""
}

proc rows_of {length} {
  expr {int(ceil($length / $::row_height - 1e-6))}
}

proc sites_of {length} {
  expr {int(ceil($length / $::site_width - 1e-6))}
}

# Half and bank of a sum SRAM from its instance name.
proc sum_half_bank {name} {
  set name [string map {\\ {}} $name]
  if {[regexp {bank\[?_?(\d)\]?.*half\[?_?(\d)\]?} $name -> bank half]} {
    return [list $half $bank]
  }
  if {[regexp {g_sum\[(\d)\]} $name -> index]} {
    return [list [expr {$index / 2}] [expr {$index % 2}]]
  }
  error "no half and bank in sum SRAM name $name"
}
