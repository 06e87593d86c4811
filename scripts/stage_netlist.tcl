source [file join [file dirname [info script]] .. flow settings.tcl]
set stage $::env(CHECK_STAGE)
open_stage $stage

# The top is timed flat before it is routed, from its placement. The wires
# of that stage are estimated from where the cells stand, so the figures of
# such a run are estimates.
set out $build/checks
file mkdir $out
write_verilog $out/$stage.v
estimate_parasitics -placement -spef_file $out/$stage.spef
puts "stage_netlist: wrote $out/$stage.v and $out/$stage.spef"
