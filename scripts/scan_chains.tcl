set def_file $::env(CHECK_DEF)
set out_file $::env(CHECK_CHAINS)
if {![file readable $def_file]} {
  puts "scan_chains: FAIL cannot read '$def_file'"
  exit 1
}
foreach lef $::env(FLOW_LEFS) { read_lef $lef }
read_def $def_file
set block [ord::get_db_block]
set level [$block getName]

# SLICE CHAINS
# At the top, each pass through a slice adds that slice's chain, as its own
# trace gave it.
set slice_chains [dict create]
if {$level eq "mre_top"} {
  set slice_file $::env(CHECK_SLICE_CHAINS)
  if {![file readable $slice_file]} {
    puts "scan_chains: FAIL cannot read '$slice_file'"
    exit 1
  }
  set channel [open $slice_file r]
  while {[gets $channel line] >= 0} {
    lassign $line chain length inverted
    dict set slice_chains $chain [list $length $inverted]
  }
  close $channel
}

# The places a chain net leads to, past buffers, inverters and the AND with
# test_mode before each scan output. Each stop carries the inversions met
# on the way.
proc stops {net inverted depth} {
  set found {}
  if {$depth > 64} { return $found }
  foreach term [$net getBTerms] {
    if {[string match scan_out* [$term getName]]} { lappend found [list port [$term getName] $inverted] }
  }
  foreach term [$net getITerms] {
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    set pin [[$term getMTerm] getName]
    if {[string match SDFH* $master] && $pin eq "SI"} {
      lappend found [list flop $inst $inverted]
    } elseif {$master eq "mre_slice" && [string match scan_in* $pin]} {
      lappend found [list slice $inst $pin $inverted]
    } elseif {[regexp {^(BUF|HB|INV|CKINVDC|AND2)} $master -> kind] && [$term isInputSignal]} {
      set next [[$inst findITerm Y] getNet]
      if {$next eq "NULL"} continue
      set flip [expr {$kind in {INV CKINVDC} ? !$inverted : $inverted}]
      lappend found {*}[stops $next $flip [expr {$depth + 1}]]
    }
  }
  return $found
}

set chain_count [expr {$level eq "mre_slice" ? 8 : 12}]
set failures 0
set lines {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set term [$block findBTerm "scan_in\[$chain\]"]
  if {$term eq "NULL"} {
    puts "scan_chains: FAIL no port scan_in\[$chain\]"
    exit 1
  }
  set net [$term getNet]
  set length 0
  set inverted 0
  set state open
  while {$net ne "NULL"} {
    set found [stops $net $inverted 0]
    if {[llength $found] != 1} {
      set state "open with [llength $found] ways on at [$net getName]"
      break
    }
    set found [lindex $found 0]
    switch [lindex $found 0] {
      port {
        set state [expr {[lindex $found 1] eq "scan_out\[$chain\]" ? "closed" : "crossed to [lindex $found 1]"}]
        set inverted [lindex $found 2]
        break
      }
      flop {
        incr length
        set inverted [expr {![lindex $found 2]}]
        set net [[[lindex $found 1] findITerm QN] getNet]
      }
      slice {
        lassign $found - inst pin inverted
        set index [regsub {.*\[(\d+)\]} $pin {\1}]
        if {![dict exists $slice_chains $index]} {
          set state "open at [$inst getName]/$pin"
          break
        }
        lassign [dict get $slice_chains $index] inner inner_inverted
        incr length $inner
        set inverted [expr {$inverted ^ $inner_inverted}]
        set net [[$inst findITerm "scan_out\[$index\]"] getNet]
      }
    }
  }
  puts "scan_chains: $level chain $chain $state, $length flops, [expr {$inverted ? "inverting" : "not inverting"}]"
  if {$state ne "closed"} {
    puts "scan_chains: FAIL chain $chain is $state"
    incr failures
  }
  lappend lines "$chain $length $inverted"
}

if {$failures} { exit 1 }
set channel [open $out_file w]
puts $channel [join $lines "\n"]
close $channel
puts "scan_chains: pass"
