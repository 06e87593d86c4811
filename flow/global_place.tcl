source [file join [file dirname [info script]] settings.tcl]
open_previous 7_global_place

# FIRST PLACEMENT
# Wire length only; it gives the scan stitch its locations.
global_placement -density $place_density
report_design_area

save_stage 7_global_place
