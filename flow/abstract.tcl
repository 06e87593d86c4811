source [file join [file dirname [info script]] settings.tcl]
open_stage $::env(FLOW_VIEW_STAGE)

# Every layer the block uses is closed over its whole outline, so the level
# above routes over it only on higher layers and reaches only the pins.
write_abstract_lef -bloat_occupied_layers $build/$level.lef
