# ECO ON THE ROUTED TOP
# Some setup and slew misses show only on the extracted routes. This round
# mends them on the routed database and routes again only what it touched.
# It reads the router's own database, which the make target keeps, so that
# it can be run again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# GLOBAL ROUTES
# The guides in the database give the global routes back. The level's layer
# adjustments hold for the new guides too.
source $::env(FASTROUTE_TCL)
if { [env_var_exists_and_non_empty PRE_GLOBAL_ROUTE_TCL] } {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
log_cmd global_route -start_incremental

# EXTRACTED PARASITICS
# The kit has one set of extraction rules, and each corner reads the same
# SPEF by name. No estimate is made first: estimates from these global routes
# stop repair_design (RSZ-0074, a route that misses a pin) and insert_buffer
# (a floating point exception in the placer).
proc read_extraction { name } {
  log_cmd extract_parasitics -ext_model_file $::env(RCX_RULES)
  log_cmd write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}
define_process_corner -ext_model_index 0 X
read_extraction 5_2_eco_before

# CHAIN INPUT DELAYS
# The functional SDC leaves the chain inputs untimed, so the level's test
# delays are added for hold at the first flop of each chain. They count only
# while the test ports are free.
if { [env_var_exists_and_non_empty FLOW_TEST_SDC] } {
  source $::env(FLOW_TEST_SDC)
}

# FIGURES
# Worst slack in the functional mode, hold with the test ports free, slew
# violators and the router's violations.
proc file_text { path } {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}
proc eco_figures { label drc_report } {
  set max_slack [sta::format_time [sta::worst_slack_cmd max] 2]
  set min_slack [sta::format_time [sta::worst_slack_cmd min] 2]
  set slew_report $::env(REPORTS_DIR)/5_2_eco_slew_$label.rpt
  report_check_types -max_slew -max_capacitance -violators > $slew_report
  set slew_violators [regexp -all -line {VIOLATED} [file_text $slew_report]]
  foreach port $::env(FLOW_SDC_FREE) {
    unset_case_analysis [get_ports $port]
  }
  set free_min_slack [sta::format_time [sta::worst_slack_cmd min] 2]
  foreach port $::env(FLOW_SDC_FREE) {
    set_case_analysis 0 [get_ports $port]
  }
  set drc_count [regexp -all -line {^\s*violation type:} [file_text $drc_report]]
  puts "eco $label: setup $max_slack ps, hold $min_slack ps (func), hold $free_min_slack ps (test ports free),\
    $slew_violators slew and cap violators, $drc_count routing violations"
}
eco_figures before $::env(REPORTS_DIR)/5_route_drc.rpt

# STATE BEFORE THE EDITS
# Place and master of every cell, and the pins of every signal net.
proc cell_state { inst } {
  return [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
proc net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set start_state {}
foreach inst [$block getInsts] {
  dict set start_state [$inst getName] [cell_state $inst]
}
set start_pins {}
foreach net [$block getNets] {
  if { [$net getSigType] ni {POWER GROUND} } {
    dict set start_pins [$net getName] [net_pins $net]
  }
}

# CHAIN INPUT BUFFERS
# Case analysis holds the chain inputs, so buffer_ports passes them by.
set units [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  if { ![string match {scan_in*} [$bterm getName]] } {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if { [llength $loads] == 1 && [string match {BUF*} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
    continue
  }
  set box [$bterm getBBox]
  set index [regsub -all {\D} [$bterm getName] ""]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name scan_in_buffer_$index -net_name scan_in_net_$index \
    -location [list [expr { double([$box xMin]) / $units }] [expr { double([$box yMin]) / $units }]]
  puts "eco: [$bterm getName] buffered by scan_in_buffer_$index"
}

# SLEW AND SETUP
# A net that repair changes loses its extracted parasitics (EST-0027) and is
# timed without its wire until it is routed again, so slew is repaired with
# margin. Setup repair sizes up loads, and slew is repaired once more after it.
log_cmd repair_design -slew_margin 20 -cap_margin 20 -verbose
log_cmd repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
log_cmd repair_design -slew_margin 20 -cap_margin 20 -verbose

# HOLD
# Shift paths are repaired with the test ports free, as the tree stage does.
# Most nets keep their extracted parasitics, so a few picoseconds of margin
# are enough.
set hold_margin 5
foreach port $::env(FLOW_SDC_FREE) {
  unset_case_analysis [get_ports $port]
}
log_cmd repair_timing -hold -hold_margin $hold_margin -verbose
foreach port $::env(FLOW_SDC_FREE) {
  set_case_analysis 0 [get_ports $port]
}

# LEGALIZE
# Only new and resized cells may move. The rest are locked for the placer and
# given back their status afterwards.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $start_state $name] } {
    continue
  }
  if { [lindex [dict get $start_state $name] 3] ne [[$inst getMaster] getName] } {
    continue
  }
  $inst setPlacementStatus LOCKED
  lappend locked $inst
}
set padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -global -left $padding -right $padding
log_cmd detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# WIRES OF CHANGED NETS
# A net loses its wires when its pins changed or when one of its cells is new,
# resized or moved. Global routing then gives it new guides.
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if { [$net getSigType] in {POWER GROUND} } {
    continue
  }
  if { ![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net] } {
    dict set touched $name $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_state $name] && [dict get $start_state $name] eq [cell_state $inst] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [expr { [llength [$block getInsts]] - [dict size $start_state] }] cells added,\
  [dict size $touched] nets to route again"
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# DETAILED ROUTING
# The router's settings are those of the route stage.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
log_cmd detailed_route -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze_eco.log -verbose 1 {*}$route_args
if { ![design_is_routed] } {
  utl::error FLW 950 "eco: nets left unrouted"
}

# FIGURES AFTER THE ROUND
read_extraction 5_2_eco_after
eco_figures after $::env(REPORTS_DIR)/5_2_eco_drc.rpt
orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
