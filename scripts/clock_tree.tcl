set check_name clock_tree
source [file join [file dirname [info script]] flat_design.tcl]
set failures 0

proc fail {text} {
  puts "clock_tree: FAIL $text"
  incr ::failures
}

# LIMITS
set block_insertion 595.0
set block_skew 100.0
set slice_insertion 350.0
set slice_skew 80.0

# CLOCK TREE
# Each sink is traced back to the clock port through the nets of the tree.
# A node is the driving pin of a tree net, or the clock pin of a slice where
# the net enters it, and keeps its early and late arrival for the CRPR credit.
set root [get_ports clk_core]
set parent_of_net [dict create]

proc node_above {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} { return "" }
  set key [get_full_name $net]
  if {[dict exists $::parent_of_net $key]} { return [dict get $::parent_of_net $key] }
  set node ""
  foreach term [get_pins -quiet -of_objects $net] {
    if {[get_property $term direction] eq "output" && ![get_property $term is_hierarchical]} { set node $term }
  }
  if {$node eq ""} {
    set node [get_pins -quiet $key]
    if {$node eq "" || ![get_property $node is_hierarchical]} {
      set node [get_ports -quiet -of_objects $net]
      if {$node eq ""} { error "no driver on clock net $key" }
    }
  }
  dict set ::parent_of_net $key $node
  return $node
}

# The input of a tree cell that carries the clock on.
proc input_of {node} {
  if {[get_property $node is_hierarchical]} { return $node }
  set cell [get_cells -of_objects $node]
  set inputs [get_pins -of_objects $cell -filter "direction == input"]
  if {[llength $inputs] == 1} { return [lindex $inputs 0] }
  foreach term $inputs {
    if {[get_property $term is_clock]} { return $term }
  }
  error "no clock input on [get_full_name $cell]"
}

set nodes [dict create]
proc add_node {node} {
  set name [get_full_name $node]
  if {[dict exists $::nodes $name]} { return $name }
  if {[get_property $node is_port]} {
    dict set ::nodes $name [list "" 0.0 0.0]
    return $name
  }
  set above [add_node [node_above [input_of $node]]]
  dict set ::nodes $name [list $above [get_property $node arrival_max_rise] [get_property $node arrival_min_rise]]
  return $name
}

# SINKS
# Every flop and SRAM clock pin of clk_core; clock gates are nodes of the tree.
set sinks [dict create]
foreach pin [all_registers -clock clk_core -clock_pins] {
  if {[get_property [get_cells -of_objects $pin] is_clock_gate]} continue
  set late [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  if {$late eq "" || $early eq ""} {
    fail "[get_full_name $pin] has no clock arrival"
    continue
  }
  dict set sinks [get_full_name $pin] [list [add_node [node_above $pin]] $late $early]
}
if {[dict size $sinks] == 0} {
  puts "clock_tree: FAIL no clk_core sinks found"
  exit 1
}

# SKEW
# The worst pair is late at one sink against early at another, less the
# early-late difference at the last node that the two share. The largest
# such figure is found per node from the latest and earliest sink of each
# branch below it.
proc skew_of {names} {
  set children [dict create]
  foreach name $names {
    lassign [dict get $::sinks $name] node late early
    dict lappend children $node [list $late $early]
  }
  set pending [dict keys $children]
  while {[llength $pending]} {
    set node [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set above [lindex [dict get $::nodes $node] 0]
    if {$above eq "" || [dict exists $children $above]} {
      if {$above ne ""} { dict lappend children $above [list node $node] }
      continue
    }
    dict set children $above [list [list node $node]]
    lappend pending $above
  }
  set worst [list 0.0 ""]
  set summary [summarize [lindex [dict keys [dict filter $::nodes script {key value} { expr {[lindex $value 0] eq ""} }]] 0] $children worst]
  return $worst
}

proc summarize {node children worstVar} {
  upvar $worstVar worst
  set items {}
  foreach item [expr {[dict exists $children $node] ? [dict get $children $node] : {}}] {
    if {[lindex $item 0] eq "node"} {
      lappend items [summarize [lindex $item 1] $children worst]
    } else {
      lappend items $item
    }
  }
  set items [lmap item $items { expr {[llength $item] ? $item : [continue]} }]
  if {![llength $items]} { return {} }
  set by_late [lsort -real -decreasing -index 0 $items]
  set by_early [lsort -real -increasing -index 1 $items]
  if {[llength $items] > 1} {
    set first_late [lindex $by_late 0 0]
    set first_early [lindex $by_early 0 1]
    if {[lindex $by_late 0] ne [lindex $by_early 0]} {
      set spread [expr {$first_late - $first_early}]
    } else {
      set spread [expr {max($first_late - [lindex $by_early 1 1], [lindex $by_late 1 0] - $first_early)}]
    }
    lassign [dict get $::nodes $node] above node_late node_early
    set skew [expr {$spread - ($node_late - $node_early)}]
    if {$skew > [lindex $worst 0]} { set worst [list $skew $node] }
  }
  return [list [lindex $by_late 0 0] [lindex $by_early 0 1]]
}

proc insertion_of {names {start 0.0}} {
  set most 0.0
  set far ""
  foreach name $names {
    set late [expr {[lindex [dict get $::sinks $name] 1] - $start}]
    if {$late > $most} { set most $late; set far $name }
  }
  list $most $far
}

# BLOCK
# The limits are read in every session, at both corners and in both modes.
set names [dict keys $sinks]
lassign [insertion_of $names] insertion far
lassign [skew_of $names] skew common
puts [format "clock_tree: %s %s, %s %d sinks, insertion %.1f ps (%s), skew %.1f ps (below %s)" \
  $corner $sdc_mode $level [llength $names] $insertion $far $skew $common]
set flops [lmap name $names { expr {[string match */clk $name] ? [continue] : $name} }]
puts [format "clock_tree: %s skew among flops alone %.1f ps" $level [lindex [skew_of $flops] 0]]
# The spread of arrivals from the clock port, for the top's own sinks and
# for each slice, shows which side of the balance a skew comes from.
foreach group [concat [list top] $slices] {
  set members [lmap name $names {
    set inside [expr {$group eq "top" ? ![string match u_slice*/* $name] : [string match $group/* $name]}]
    expr {$inside ? $name : [continue]}
  }]
  if {![llength $members]} continue
  set lates [lmap name $members { lindex [dict get $sinks $name] 1 }]
  set earlies [lmap name $members { lindex [dict get $sinks $name] 2 }]
  set total 0.0
  foreach late $lates { set total [expr {$total + $late}] }
  set mean [expr {$total / [llength $lates]}]
  set flop_lates [lmap name $members { expr {[string match */clk $name] ? [continue] : [lindex [dict get $sinks $name] 1]} }]
  puts [format "clock_tree: %s late arrivals from the clock port: flops %.1f to %.1f ps, all sinks %.1f to %.1f ps, mean %.1f ps; earliest early arrival %.1f ps" \
    $group [tcl::mathfunc::min {*}$flop_lates] [tcl::mathfunc::max {*}$flop_lates] \
    [tcl::mathfunc::min {*}$lates] [tcl::mathfunc::max {*}$lates] $mean [tcl::mathfunc::min {*}$earlies]]
}
set limits [expr {$level eq "mre_top" ? [list $block_insertion $block_skew] : [list $slice_insertion $slice_skew]}]
if {$insertion > [lindex $limits 0]} { fail [format "%s insertion %.1f ps over %.0f ps" $level $insertion [lindex $limits 0]] }
if {$skew > [lindex $limits 1]} { fail [format "%s skew %.1f ps over %.0f ps" $level $skew [lindex $limits 1]] }

# SLICES
foreach slice $slices {
  set pin [get_pins $slice/clk_core]
  set start [get_property $pin arrival_max_rise]
  set names [lsearch -all -inline -glob [dict keys $sinks] $slice/*]
  if {![llength $names]} { fail "$slice has no sinks"; continue }
  lassign [insertion_of $names $start] insertion far
  lassign [skew_of $names] skew common
  puts [format "clock_tree: %s %d sinks, insertion %.1f ps from its pin (at %.1f ps), skew %.1f ps" \
    $slice [llength $names] $insertion $start $skew]
  set flops [lmap name $names { expr {[string match */clk $name] ? [continue] : $name} }]
  set srams [lmap name $names { expr {[string match */clk $name] ? $name : [continue]} }]
  set sram_lates [lmap name $srams { expr {[lindex [dict get $sinks $name] 1] - $start} }]
  puts [format "clock_tree: %s flops alone: skew %.1f ps; %d SRAM clock pins from %.1f to %.1f ps after the pin" \
    $slice [lindex [skew_of $flops] 0] [llength $srams] [tcl::mathfunc::min {*}$sram_lates] [tcl::mathfunc::max {*}$sram_lates]]
  if {$insertion > $slice_insertion} { fail [format "%s insertion %.1f ps over %.0f ps" $slice $insertion $slice_insertion] }
  if {$skew > $slice_skew} { fail [format "%s skew %.1f ps over %.0f ps" $slice $skew $slice_skew] }
}

# CLOCK SLEW
# The limit is read from the constraints as written, since the timer keeps
# no clock-path transition limit apart from the data limit.
set constraints [open $::env(CHECK_SDC) r]
set slew_limit ""
foreach line [split [read $constraints] "\n"] {
  if {[regexp {^\s*set_max_transition\s+(.*-clock_path.*)$} $line -> words]} {
    if {![regexp {(?:^|\s)([0-9.]+)(?:\s|$)} $words -> slew_limit]} {
      puts "clock_tree: FAIL cannot read the clock slew limit in: $line"
      exit 1
    }
  }
}
close $constraints
if {$slew_limit eq ""} {
  puts "clock_tree: $corner $sdc_mode, no clock-path slew limit in the constraints"
} else {
  set tree_pins [dict keys $sinks]
  dict for {name value} $nodes {
    set node [get_pins -quiet $name]
    if {$node eq "" || [get_property $node is_hierarchical]} continue
    lappend tree_pins $name [get_full_name [input_of $node]]
  }
  set worst 0.0
  set over 0
  foreach name $tree_pins {
    set slew [get_property [get_pins $name] slew_max]
    if {$slew > $worst} { set worst $slew; set worst_pin $name }
    if {$slew > $slew_limit} { incr over }
  }
  puts [format "clock_tree: %s %s, clock slew at most %.1f ps (%s) on %d pins, limit %s ps" \
    $corner $sdc_mode $worst $worst_pin [llength $tree_pins] $slew_limit]
  if {$over} { fail "$over clock pins over $slew_limit ps at $corner $sdc_mode" }
}

if {$failures} {
  puts "clock_tree: $failures failures"
  exit 1
}
puts "clock_tree: pass"
