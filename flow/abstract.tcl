source [file join [file dirname [info script]] settings.tcl]
open_stage $::env(FLOW_VIEW_STAGE)

# Every layer the block uses is closed over its whole outline, so the level
# above routes over it only on higher layers and reaches only the pins.
set lef $build/$level.lef
write_abstract_lef -bloat_occupied_layers $lef

# OPEN LAYERS
# Above its signal layers the slice holds only its supply straps, which the
# abstract gives as pins. The blanket obstruction on those layers is taken
# out, so that the top routes over the slice between the straps.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set highest [[$tech findLayer $signal_top_layer] getRoutingLevel]
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING"} continue
  if {[$layer getRoutingLevel] <= $highest} continue
  if {[$layer getRoutingLevel] > [[$tech findLayer $top_layer] getRoutingLevel]} continue
  lappend open_layers [$layer getName]
}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
    if {[$decoder getLayer] ne "NULL" && [[$decoder getLayer] getName] in $open_layers} {
      error "abstract: net [$net getName] has wire on [[$decoder getLayer] getName], which the abstract leaves open"
    }
  }
}
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  foreach pin [$term getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] in $open_layers} {
        error "abstract: pin [$term getName] lies on [[$box getTechLayer] getName], which the abstract leaves open"
      }
    }
  }
}

set channel [open $lef r]
set text [read $channel]
close $channel
set opened {}
foreach layer $open_layers {
  set pattern "\n    LAYER $layer ;\n     RECT  0 0 \[0-9.\]+ \[0-9.\]+ ;"
  if {[regsub $pattern $text "" text]} { lappend opened $layer }
}
set channel [open $lef w]
puts -nonewline $channel $text
close $channel
puts "abstract: open over the block on [join $opened {, }]"
