set limit 28.0
set failures 0

# Physical cells and macros are not logic cells, so they are not counted.
set physical {FILLER* TAPCELL* DECAP* fakeram* mre_slice}

proc count_cells {def_file} {
  if {![file readable $def_file]} {
    puts "slvt_share: FAIL cannot read '$def_file'"
    exit 1
  }
  set channel [open $def_file r]
  set inside 0
  set cells 0
  set slvt 0
  set slices 0
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      if {[regexp {^COMPONENTS\s+\d+} $line]} { set inside 1 }
      continue
    }
    if {[string match "END COMPONENTS*" $line]} { set inside 2; break }
    if {![regexp {^\s*-\s+\S+\s+(\S+)} $line -> master]} continue
    if {$master eq "mre_slice"} { incr slices }
    set skip 0
    foreach pattern $::physical {
      if {[string match $pattern $master]} { set skip 1 }
    }
    if {$skip} continue
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
  }
  close $channel
  if {$inside != 2 || $cells == 0} {
    puts "slvt_share: FAIL no cells read from $def_file"
    exit 1
  }
  list $cells $slvt $slices
}

proc judge {name cells slvt} {
  set share [expr {100.0 * $slvt / $cells}]
  puts [format "slvt_share: %s %d of %d cells SLVT, %.2f%%" $name $slvt $cells $share]
  if {$share > $::limit} {
    puts [format "slvt_share: FAIL %s SLVT share %.2f%% over %.0f%%" $name $share $::limit]
    incr ::failures
  }
}

lassign $argv slice_def top_def
lassign [count_cells $slice_def] slice_cells slice_slvt
lassign [count_cells $top_def] top_cells top_slvt slices
if {$slices != 8} {
  puts "slvt_share: FAIL $top_def places $slices slices, not 8"
  exit 1
}
judge mre_slice $slice_cells $slice_slvt
judge mre_top $top_cells $top_slvt
judge block [expr {$top_cells + $slices * $slice_cells}] [expr {$top_slvt + $slices * $slice_slvt}]

if {$failures} { exit 1 }
puts "slvt_share: pass"
