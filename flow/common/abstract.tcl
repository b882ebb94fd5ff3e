# DESIGN AT ONE CORNER
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

# CONSTRAINTS
# The clock port's driving cell would be counted into every arc of the
# model, so the views are written from the SDC without it.
set source [open $::env(ABSTRACT_SDC)]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s.*\[get_ports\s+clk\]}]
if { [llength $kept] != [llength $lines] - 1 } {
  utl::error FLW 930 "abstract: expected one clock driver line in $::env(ABSTRACT_SDC)"
}
set views_sdc $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_views.sdc
set handle [open $views_sdc w]
puts $handle [join $kept "\n"]
close $handle

# PARASITICS
# A routed partition is timed with its extracted parasitics and its built
# tree, so the views carry its insertion delay. A placed one has ideal clocks,
# and a synthesized one no wires, since the top's synthesis reads only its ports.
set routed [file exists $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).spef]
set ::clock_tree_built $routed
read_sdc $views_sdc
if { $routed } {
  set_propagated_clock [all_clocks]
  read_spef $::env(RESULTS_DIR)/$::env(ABSTRACT_STAGE).spef
} elseif { $::env(ABSTRACT_STAGE) eq "3_place" } {
  estimate_parasitics -placement
} elseif { $::env(ABSTRACT_STAGE) ne "1_synth" } {
  utl::error FLW 934 "abstract: no parasitics for $::env(ABSTRACT_STAGE)"
}
report_clock_latency

# VIEWS
# One corner a session, so that no view takes another corner's
# clock-to-output.
set corner [string tolower $::env(ABSTRACT_CORNER)]
write_timing_model -library_name $::env(DESIGN_NAME)_$corner \
  $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME)_$corner.lib
if { $::env(ABSTRACT_LEF) } {
  write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_DIR)/$::env(DESIGN_NAME).lef
}
