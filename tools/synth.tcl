proc env_words {name} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return {}
}

proc read_file_list {list} {
  set files {}
  set channel [open $list r]
  foreach line [split [read $channel] "\n"] {
    set line [string trim [regsub {//.*$|#.*$} $line ""]]
    if {$line eq ""} continue
    if {[file pathtype $line] eq "relative" && ![file exists $line]} {
      set line [file join [file dirname $list] $line]
    }
    lappend files $line
  }
  close $channel
  return $files
}

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
foreach lib [env_words SYNTH_LIBS] {
  read_liberty $lib
}
set_dont_use [env_words SYNTH_DONT_USE]

# SOURCES
set sources {}
foreach list [env_words SYNTH_FILE_LISTS] {
  lappend sources {*}[read_file_list $list]
}
foreach box [env_words SYNTH_BLACKBOXES] {
  read_rtl -blackbox $box
}
read_rtl -top $top {*}$sources

# REGISTERS
# Registers keep their RTL names and polarity, and constant or equal ones
# stay, so that the register check at sign-off can pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
set sdc_mode func
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# BUILD
synthesize -effort medium -stages $out/stages
report_results
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/synth.v
