source [file join [file dirname [info script]] settings.tcl]
open_previous 8_scan_stitch

set block [ord::get_db_block]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_net {name} {
  set term [$::block findBTerm $name]
  if {$term eq "NULL"} { error "scan_stitch: no port $name" }
  return [$term getNet]
}

# Orders flops in a loop that leaves and returns along one edge: out along
# the lower (or western) half, back along the other.
proc snake {flops axis} {
  if {![llength $flops]} { return {} }
  set along [expr {$axis eq "x" ? 0 : 1}]
  set across [expr {1 - $along}]
  set keyed [lmap flop $flops { list $flop {*}[centre $flop] }]
  set keyed [lsort -integer -index [expr {$across + 1}] $keyed]
  set half [expr {[llength $keyed] / 2}]
  set out [lsort -integer -increasing -index [expr {$along + 1}] [lrange $keyed 0 [expr {$half - 1}]]]
  set back [lsort -integer -decreasing -index [expr {$along + 1}] [lrange $keyed $half end]]
  lmap item [concat $out $back] { lindex $item 0 }
}

# The end of a chain reaches scan_out[k] through an AND with test_mode, so
# that the output stays low in functional mode. Where the RTL passes
# scan_in[k] on to scan_out[k], those loads move to the end of the chain.
# Where it ties scan_out[k] low, the tie gives way to the gate.
proc finish_chain {index tail_net tail_loads} {
  if {[llength $tail_loads]} {
    foreach term $tail_loads {
      $term disconnect
      $term connect $tail_net
    }
    return
  }
  set out_net [free_from_tie "scan_out\[$index\]"]
  set gate [odb::dbInst_create $::block [[ord::get_db] findMaster $::scan_out_gate] "scan_out_gate_$index"]
  [$gate findITerm A] connect $tail_net
  [$gate findITerm B] connect [port_net test_mode]
  [$gate findITerm Y] connect $out_net
  foreach term [$tail_net getITerms] {
    if {[$term isOutputSignal]} {
      lassign [[$term getInst] getLocation] x y
      $gate setLocation $x $y
      $gate setPlacementStatus PLACED
    }
  }
}

# True where scan_out[k] already reads the net through its gate.
proc scan_out_reads {index net} {
  foreach term [[port_net "scan_out\[$index\]"] getITerms] {
    if {![$term isOutputSignal]} continue
    foreach input [[$term getInst] getITerms] {
      if {[$input isInputSignal] && [$input getNet] eq $net} { return 1 }
    }
  }
  return 0
}

# Frees an output port from the tie that holds it low: the port moves to a
# net of its own, and the tie and buffers left without loads go.
proc free_from_tie {name} {
  set port [$::block findBTerm $name]
  set net [$port getNet]
  $port disconnect
  while {$net ne "NULL" && [llength [$net getITerms]] <= 1 && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach term [$net getITerms] {
      if {[$term isOutputSignal]} { set driver [$term getInst] }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {![string match TIELO* $master] && ![string match BUF* $master]} {
      error "scan_stitch: $name is driven by [$driver getName], not by a tie"
    }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
  set fresh [odb::dbNet_create $::block [string map {[ _ ] {}} $name]_gated]
  $port connect $fresh
  return $fresh
}

# Loads of scan_in[k] other than the chain, which the chain's end takes over.
proc pass_through_loads {index} {
  set loads {}
  foreach term [[port_net "scan_in\[$index\]"] getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] getName] eq "mre_slice"} continue
    lappend loads $term
  }
  return $loads
}

# Threads one chain of flops from scan_in[k] and returns the net of its end.
proc stitch {index flops} {
  set tail_loads [pass_through_loads $index]
  set net [port_net "scan_in\[$index\]"]
  foreach flop $flops {
    [$flop findITerm SI] connect $net
    set net [[$flop findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $::block "[$flop getName]__scan"]
      [$flop findITerm QN] connect $net
    }
  }
  finish_chain $index $net $tail_loads
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend flops $inst }
}

if {$level eq "mre_slice"} {

  # SLICE CHAINS
  # Eight vertical bands of equal count, each a loop from the south edge.
  set chains $scan_chains_slice
  set keyed [lsort -integer -index 1 [lmap flop $flops { list $flop {*}[centre $flop] }]]
  set total [llength $keyed]
  for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set band [lmap item [lrange $keyed $first $last] { lindex $item 0 }]
    stitch $chain [snake $band y]
    puts "scan_stitch: chain $chain holds [llength $band] flops"
  }

} else {

  # SLICE CHAINS
  # Chain k enters slice 0 from the west pins and runs through the eight
  # slices in order.
  set slices {}
  for {set index 0} {$index < 8} {incr index} {
    lappend slices [$block findInst u_slice$index]
  }
  for {set chain 0} {$chain < 8} {incr chain} {
    set tail_loads [pass_through_loads $chain]
    set net [port_net "scan_in\[$chain\]"]
    foreach slice $slices {
      [$slice findITerm "scan_in\[$chain\]"] connect $net
      set out [$slice findITerm "scan_out\[$chain\]"]
      set net [$out getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$slice getName]_scan_out_$chain"]
        $out connect $net
      }
    }
    if {![llength $tail_loads] && [scan_out_reads $chain $net]} continue
    finish_chain $chain $net $tail_loads
  }

  # OWN CHAINS
  # The top's clk_core flops are cut into three bands of equal count across
  # the spine's height, one chain each, and its clk_apb flops form one more.
  # Every chain is a loop out from the west edge along the spine and back.
  set core_flops {}
  set apb_flops {}
  foreach flop $flops {
    switch [clock_root [$flop findITerm CLK]] {
      clk_core { lappend core_flops $flop }
      clk_apb { lappend apb_flops $flop }
      default { error "scan_stitch: no clock port for [$flop getName]" }
    }
  }
  set keyed [lsort -integer -index 2 [lmap flop $core_flops { list $flop {*}[centre $flop] }]]
  set total [llength $keyed]
  set bands [llength $top_core_chains]
  for {set part 0} {$part < $bands} {incr part} {
    set chain [lindex $top_core_chains $part]
    set first [expr {$part * $total / $bands}]
    set last [expr {($part + 1) * $total / $bands - 1}]
    set band [lmap item [lrange $keyed $first $last] { lindex $item 0 }]
    stitch $chain [snake $band x]
    puts "scan_stitch: chain $chain holds [llength $band] clk_core flops"
  }
  stitch $top_apb_chain [snake $apb_flops x]
  puts "scan_stitch: chain $top_apb_chain holds [llength $apb_flops] clk_apb flops"
}

global_connect

save_stage 8_scan_stitch
write_verilog $build/stitched.v
