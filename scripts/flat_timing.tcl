set check_name flat_timing
source [file join [file dirname [info script]] flat_design.tcl]

# REPORTS
report_parasitic_annotation
report_checks -path_delay max -group_path_count 3 -format full_clock_expanded -digits 1
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded -digits 1

# SLACK
set failures 0
foreach {side name} {max setup min hold} {
  set slack [sta::worst_slack -$side]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    puts "flat_timing: FAIL no $name path was timed at $corner $sdc_mode"
    exit 1
  }
  set total [sta::total_negative_slack -$side]
  puts [format "flat_timing: %s %s %s worst slack %.1f ps, total negative %.1f ps" $level $corner $sdc_mode $slack $total]
  if {$slack < 0} {
    puts [format "flat_timing: FAIL %s slack %.1f ps at %s %s" $name $slack $corner $sdc_mode]
    incr failures
  }
}

if {$failures} { exit 1 }
puts "flat_timing: pass"
