# Absolute boxes of a pin shape, for the eight DEF orientations.
proc place_box {orient x y box} {
  lassign $box x0 y0 x1 y1
  switch $orient {
    N  { set corners [list $x0 $y0 $x1 $y1] }
    S  { set corners [list [expr {-$x0}] [expr {-$y0}] [expr {-$x1}] [expr {-$y1}]] }
    FN { set corners [list [expr {-$x0}] $y0 [expr {-$x1}] $y1] }
    FS { set corners [list $x0 [expr {-$y0}] $x1 [expr {-$y1}]] }
    W  { set corners [list [expr {-$y0}] $x0 [expr {-$y1}] $x1] }
    E  { set corners [list $y0 [expr {-$x0}] $y1 [expr {-$x1}]] }
    FW { set corners [list $y0 $x0 $y1 $x1] }
    FE { set corners [list [expr {-$y0}] [expr {-$x0}] [expr {-$y1}] [expr {-$x1}]] }
    default { error "unknown orientation $orient" }
  }
  lassign $corners a b c d
  list [expr {$x + min($a, $c)}] [expr {$y + min($b, $d)}] [expr {$x + max($a, $c)}] [expr {$y + max($b, $d)}]
}

# {design die pins}, where pins maps each name to its sorted shapes. The
# reader is kept apart from the one in flow/pins.tcl that copies A0's pins
# into B0, so that a fault in that copy is not repeated here.
proc read_pins {def_file} {
  if {![file readable $def_file]} {
    puts "pin_freeze: FAIL cannot read '$def_file'"
    exit 1
  }
  set channel [open $def_file r]
  set design ""
  set die {}
  set pins [dict create]
  set inside 0
  while {[gets $channel line] >= 0} {
    if {!$inside} {
      regexp {^DESIGN\s+(\S+)\s*;} $line -> design
      if {[regexp {^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
      }
      if {[regexp {^PINS\s+\d+} $line]} { set inside 1 }
      continue
    }
    if {[string match "END PINS*" $line]} { set inside 2; break }
    if {[regexp {^\s*-\s+(\S+)} $line -> name]} {
      set boxes {}
      dict set pins $name {}
    }
    if {[regexp {\+ LAYER (\S+)(?: \+ \S+ \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
      lappend boxes [list $layer $x0 $y0 $x1 $y1]
    }
    if {[regexp {\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line -> x y orient]} {
      set shapes [dict get $pins $name]
      foreach box $boxes {
        lappend shapes [list [lindex $box 0] {*}[place_box $orient $x $y [lrange $box 1 end]]]
      }
      dict set pins $name [lsort $shapes]
      set boxes {}
    }
  }
  close $channel
  if {$design eq "" || ![llength $die] || $inside != 2 || ![dict size $pins]} {
    puts "pin_freeze: FAIL no design, die or pins read from $def_file"
    exit 1
  }
  dict for {name shapes} $pins {
    if {![llength $shapes]} {
      puts "pin_freeze: FAIL $name in $def_file has no placed shape"
      exit 1
    }
  }
  list $design $die $pins
}

# The frozen pins: every pin of the slice, and the pins of the top that
# touch its south or west edge.
proc frozen {design die pins} {
  if {$design eq "mre_slice"} { return [dict keys $pins] }
  lassign $die dx0 dy0
  set names {}
  dict for {name shapes} $pins {
    foreach shape $shapes {
      lassign $shape layer x0 y0
      if {$y0 == $dy0 || $x0 == $dx0} { lappend names $name; break }
    }
  }
  return $names
}

lassign $argv a0_file b0_file
lassign [read_pins $a0_file] a0_design a0_die a0_pins
lassign [read_pins $b0_file] b0_design b0_die b0_pins
if {$a0_design ne $b0_design} {
  puts "pin_freeze: FAIL $a0_file holds $a0_design, $b0_file holds $b0_design"
  exit 1
}

# COMPARE
set names [lsort -unique [concat [frozen $a0_design $a0_die $a0_pins] [frozen $b0_design $b0_die $b0_pins]]]
set differences 0
foreach name $names {
  if {![dict exists $a0_pins $name] || ![dict exists $b0_pins $name]} {
    set text "$name is in one revision only"
  } elseif {[dict get $a0_pins $name] ne [dict get $b0_pins $name]} {
    # Name the first shape that differs, since a supply pin has many.
    set a0_shapes [dict get $a0_pins $name]
    set b0_shapes [dict get $b0_pins $name]
    set a0_shape none
    set b0_shape none
    foreach shape $a0_shapes {
      if {$shape ni $b0_shapes} { set a0_shape "{$shape}"; break }
    }
    foreach shape $b0_shapes {
      if {$shape ni $a0_shapes} { set b0_shape "{$shape}"; break }
    }
    set text "$name moved: $a0_shape in A0, $b0_shape in B0"
  } else {
    continue
  }
  incr differences
  if {$differences <= 20} { puts "pin_freeze: FAIL $text" }
}
if {$differences > 20} { puts "pin_freeze: FAIL and [expr {$differences - 20}] more" }
puts "pin_freeze: $a0_design, [llength $names] frozen pins compared, $differences differ"
if {$differences} { exit 1 }
puts "pin_freeze: pass"
