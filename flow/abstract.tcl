source [file join [file dirname [info script]] settings.tcl]
open_stage 9_place

# Every layer the slice uses is closed over its whole outline, so the top
# routes over it on M7 alone and reaches only the pins.
write_abstract_lef -bloat_occupied_layers $build/mre_slice.lef
