# ROUTED DATABASE
# Setup, hold and slew misses that only the extracted routes show are mended
# here. The router's own database is read, which the make target keeps, so
# that the stage can be run again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route_drt.odb 5_1_grt.sdc
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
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

# EXTRACTED PARASITICS
# The kit has one set of extraction rules, and each corner reads the same
# SPEF by name. A net that the ECO changes is timed on its placement estimate
# until it is routed again.
# The extractor keeps its network in the database, and a detailed routing in
# the same session then found over a million violations within a third of its
# first pass, against 520 without the extraction. Each database is therefore
# written first and extracted in a session of its own.
set extract_script [file join [file dirname [file normalize [info script]]] extract.tcl]
proc read_extraction { name odb } {
  set spef $::env(RESULTS_DIR)/$name.spef
  puts "eco: extracting $odb into $spef"
  exec env EXTRACT_ODB=$odb EXTRACT_SPEF=$spef $::env(OPENROAD_EXE) -no_init -no_splash -exit \
    $::extract_script >@ stdout 2>@ stderr
  foreach corner $::env(CORNERS) {
    log_cmd read_spef -corner $corner $spef
  }
  est::set_parasitics_src placement
}

# REPAIR
# A repair can leave the resizer on the old global routes, where the driver
# of a resized cell misses its pin and repair_design stops (RSZ-0074). The
# placement estimates are set again before every repair.
proc with_estimates { command args } {
  est::set_parasitics_src placement
  log_cmd $command {*}$args
}

# TEST PORTS
# The functional SDC holds the test ports by case analysis. Shift paths are
# repaired and reported with them free, as the tree stage does.
proc release_test_ports {} {
  foreach port $::env(FLOW_SDC_FREE) {
    unset_case_analysis [get_ports $port]
  }
}
proc hold_test_ports {} {
  foreach port $::env(FLOW_SDC_FREE) {
    set_case_analysis 0 [get_ports $port]
  }
}

# CHAIN INPUT DELAYS
# The functional SDC leaves the chain inputs untimed, so the level's test
# delays are added for hold at the first flop of each chain. They count only
# while the test ports are free.
if { [env_var_exists_and_non_empty FLOW_TEST_SDC] } {
  source $::env(FLOW_TEST_SDC)
}

# FIGURES
# Sign-off holds clock pins to 60 ps of slew at the typical corner, which the
# stage loads beside the slow and fast ones. The slow corner reads higher
# (71.2 ps at SS where sign-off read 51.5 ps at TT on run 2026-12-26-qm-make).
set clock_slew_limit 60
set clock_slew_corner typical
proc file_text { path } {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}
proc clock_pin_slew { pin } {
  array set keys [list -corner $::clock_slew_corner]
  set scenes [sta::parse_scenes_or_all keys]
  set slew 0
  foreach vertex [$pin vertices] {
    foreach edge {rise fall} {
      set slew [expr { max($slew, [$vertex slew_scenes_string $edge $scenes max 0 3]) }]
    }
  }
  return $slew
}
proc slow_clock_pins {} {
  set pins {}
  foreach pin [all_registers -clock_pins] {
    if { [clock_pin_slew $pin] > $::clock_slew_limit } {
      lappend pins $pin
    }
  }
  return $pins
}
proc open_chain_inputs {} {
  set ports {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { ![string match {scan_in*} [$bterm getName]] } {
      continue
    }
    set loads [[$bterm getNet] getITerms]
    if { [llength $loads] == 1 && [string match {BUF*} [[[[lindex $loads 0] getInst] getMaster] getName]] } {
      continue
    }
    lappend ports [$bterm getName]
  }
  return $ports
}
proc eco_figures { label drc_report } {
  set max_slack [sta::format_time [sta::worst_slack_cmd max] 2]
  set min_slack [sta::format_time [sta::worst_slack_cmd min] 2]
  set slew_report $::env(REPORTS_DIR)/5_2_eco_slew_$label.rpt
  report_check_types -max_slew -max_capacitance -violators > $slew_report
  set slew_violators [regexp -all -line {VIOLATED} [file_text $slew_report]]
  set clock_pins [llength [slow_clock_pins]]
  release_test_ports
  set free_min_slack [sta::format_time [sta::worst_slack_cmd min] 2]
  hold_test_ports
  set drc_count [regexp -all -line {^\s*violation type:} [file_text $drc_report]]
  set chain_inputs [llength [open_chain_inputs]]
  puts "eco $label: setup $max_slack ps, hold $min_slack ps (func), hold $free_min_slack ps (test ports free),\
    $slew_violators slew and cap violators, $clock_pins clock pins over $::clock_slew_limit ps at $::clock_slew_corner,\
    $drc_count routing violations, $chain_inputs chain inputs without a port buffer"
  return [dict create setup $max_slack hold $min_slack free_hold $free_min_slack slew $slew_violators \
    clock_pins $clock_pins drc $drc_count chain_inputs $chain_inputs]
}
proc eco_misses { figures } {
  set misses {}
  dict for {name value} $figures {
    if { $name in {setup hold free_hold} ? $value < 0 : $value > 0 } {
      lappend misses $name
    }
  }
  return $misses
}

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
proc record_state {} {
  set ::start_state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set ::start_state [$inst getName] [cell_state $inst]
  }
  set ::start_pins {}
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ni {POWER GROUND} } {
      dict set ::start_pins [$net getName] [net_pins $net]
    }
  }
}

# LEGALIZE
# Only new and resized cells may move. The rest are locked for the placer and
# given back their status afterwards.
set padding $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_placement_padding -global -left $padding -right $padding
proc legalize {} {
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if { [$inst getPlacementStatus] ne "PLACED" || ![dict exists $::start_state $name] } {
      continue
    }
    if { [lindex [dict get $::start_state $name] 3] ne [[$inst getMaster] getName] } {
      continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
  log_cmd detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

# NETS TO ROUTE AGAIN
# A net loses its wires when its pins changed or when one of its cells is new,
# resized or moved. Global routing then gives it new guides. The nets that the
# router's last report names lose their wires too, so that detailed routing
# redoes them. Where a violation is against a supply, the signal net is the
# one rerouted.
proc changed_nets {} {
  set block [ord::get_db_block]
  set touched {}
  foreach net [$block getNets] {
    set name [$net getName]
    if { [$net getSigType] in {POWER GROUND} } {
      continue
    }
    if { ![dict exists $::start_pins $name] || [dict get $::start_pins $name] ne [net_pins $net] } {
      dict set touched $name $net
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if { [dict exists $::start_state $name] && [dict get $::start_state $name] eq [cell_state $inst] } {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net ne "NULL" && [$net getSigType] ni {POWER GROUND} } {
        dict set touched [$net getName] $net
      }
    }
  }
  return $touched
}
proc violation_nets { drc_report } {
  set block [ord::get_db_block]
  set nets {}
  foreach {- sources} [regexp -all -inline -line {^\s*srcs:(.*)$} [file_text $drc_report]] {
    foreach {- name} [regexp -all -inline {net:(\S+)} $sources] {
      set net [$block findNet $name]
      if { $net eq "NULL" } {
        utl::error FLW 951 "eco: net $name of $drc_report is not in the database"
      }
      if { [$net getSigType] ni {POWER GROUND} } {
        dict set nets $name $net
      }
    }
  }
  return $nets
}
proc destroy_wire { net } {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}

# DETAILED ROUTING
# The router's settings are those of the route stage. Where it stops with
# DRT-1231 (a pin without access point) on a net that was not touched, that
# net loses its wires too and the router runs again.
set route_args {}
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
proc route_again { round last_report } {
  set block [ord::get_db_block]
  set touched [changed_nets]
  set named [violation_nets $last_report]
  dict for {name net} $named {
    puts "eco: $name is named in [file tail $last_report]"
  }
  set touched [dict merge $touched $named]
  dict for {name net} $touched {
    destroy_wire $net
  }
  puts "eco round $round: [expr { [llength [$block getInsts]] - [dict size $::start_state] }] cells added,\
    [dict size $touched] nets to route again"
  log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt

  # The router walks the whole die in its first pass even with nothing to
  # route (about 20 minutes at the top), so a round without a changed net
  # keeps the last round's wires and report.
  if { [dict size $touched] == 0 } {
    puts "eco round $round: no net to route again, the router is not run"
    return $last_report
  }

  set drc_report $::env(REPORTS_DIR)/5_2_eco_${round}_drc.rpt
  for { set attempt 1 } { 1 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch {
      log_cmd detailed_route -output_drc $drc_report -output_maze $::env(RESULTS_DIR)/maze_eco_$round.log \
        -verbose 1 {*}$::route_args
    } message]
    set log [utl::teeStringEnd]
    if { !$failed } {
      break
    }
    set pins [regexp -all -inline {Pin (\S+) does not have access point} $log]
    if { $message ne "DRT-1231" || $pins eq {} || $attempt == 3 } {
      error $message
    }
    foreach {- pin} $pins {
      set iterm [$block findITerm $pin]
      if { $iterm eq "NULL" || [$iterm getNet] eq "NULL" } {
        utl::error FLW 952 "eco: pin $pin of DRT-1231 is not in the database"
      }
      puts "eco round $round: [[$iterm getNet] getName] loses its wires for DRT-1231 at $pin"
      destroy_wire [$iterm getNet]
    }
  }
  if { ![design_is_routed] } {
    utl::error FLW 950 "eco round $round: nets left unrouted"
  }
  return $drc_report
}

# NEED
# The edits run only where the extracted routes show a miss: negative setup or
# hold slack, a slew or capacitance violator, a clock pin over the limit, a
# routing violation or a chain input without its port buffer. Otherwise the
# router's database goes on to fill as it is. QM_ECO_FORCE=1 runs the edits
# in any case.
read_extraction 5_2_eco_before $::env(RESULTS_DIR)/5_2_route_drt.odb
set misses [eco_misses [eco_figures before $::env(REPORTS_DIR)/5_route_drc.rpt]]
if { $misses eq {} && ![env_var_equals QM_ECO_FORCE 1] } {
  puts "eco: no miss on the extracted routes, the router's database stands"
  file copy -force $::env(RESULTS_DIR)/5_2_route_drt.odb $::env(RESULTS_DIR)/5_2_eco.odb
  exit
}
puts "eco: misses: [expr { $misses eq {} ? {none, edits forced} : [join $misses {, }] }]"

# NON-DEFAULT RULES
# The tree builder gives its nets a rule of double spacing on M1 to M3, which
# the route stage meets. A second detailed routing of the routed database
# reads the wires that it left at those nets' pins beside the supply rails as
# spacing violations: with no edit at all, 1,147 after its first pass, 469 of
# the 561 nets named carrying the rule. With the rule taken off every net
# first, the same pass ended with none. The wires keep the spacing that they
# were routed with, and sign-off checks the deck's own spacing. Nets that the
# ECO adds or routes again get the default spacing.
set ndr_nets 0
foreach net [$block getNets] {
  if { [$net getNonDefaultRule] ne "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
puts "eco: non-default rule taken off $ndr_nets nets"

# ROUND 1
log_cmd global_route -start_incremental
record_state

# CHAIN INPUT BUFFERS
# Case analysis holds the chain inputs, so buffer_ports passes them by.
foreach port [open_chain_inputs] {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set box [$bterm getBBox]
  set index [regsub -all {\D} [$bterm getName] ""]
  insert_buffer -net [get_nets [$net getName]] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name scan_in_buffer_$index -net_name scan_in_net_$index \
    -location [list [expr { double([$box xMin]) / $units }] [expr { double([$box yMin]) / $units }]]
  puts "eco: [$bterm getName] buffered by scan_in_buffer_$index"
}

# CLOCK LEAVES
# The tree builder left leaves whose far sinks lie 40 um or more from their
# buffer, behind a long wire whose slew breaks the limit. On each such leaf
# the sinks farther out than half the distance to its nearest sink over the
# limit are taken, per side of the buffer, onto a new clock buffer at their
# centroid. A side with no sink over the limit stays as it is.
set clock_buffer BUFx4_ASAP7_75t_L
set leaves [lsort -unique [lmap pin [slow_clock_pins] { sta::sta_to_db_net [get_nets -of_objects $pin] }]]
set splits 0
foreach net $leaves {
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] - driver_x driver_y
  set sinks {}
  set nearest {}
  foreach iterm [$net getITerms] {
    if { $iterm eq $driver } {
      continue
    }
    lassign [$iterm getAvgXY] - x y
    set dx [expr { double($x - $driver_x) / $units }]
    set dy [expr { double($y - $driver_y) / $units }]
    set distance [expr { abs($dx) + abs($dy) }]
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set slew [get_property $pin slew_max]
    lappend sinks [list $pin $dx $dy $distance $slew]
    if { $slew > $clock_slew_limit && ($nearest eq {} || $distance < $nearest) } {
      set nearest $distance
    }
  }
  set sides {}
  foreach sink $sinks {
    lassign $sink pin dx dy distance slew
    if { $distance <= $nearest / 2 } {
      continue
    }
    if { abs($dx) >= abs($dy) } {
      set side [expr { $dx < 0 ? "west" : "east" }]
    } else {
      set side [expr { $dy < 0 ? "south" : "north" }]
    }
    dict lappend sides $side $sink
  }
  dict for {side group} $sides {
    set pins {}
    set worst 0
    set sum_x 0
    set sum_y 0
    foreach sink $group {
      lassign $sink pin dx dy distance slew
      lappend pins $pin
      set worst [expr { max($worst, $slew) }]
      set sum_x [expr { $sum_x + $dx }]
      set sum_y [expr { $sum_y + $dy }]
    }
    if { $worst <= $clock_slew_limit } {
      continue
    }
    set x [expr { double($driver_x) / $units + $sum_x / [llength $group] }]
    set y [expr { double($driver_y) / $units + $sum_y / [llength $group] }]
    incr splits
    insert_buffer -net [get_nets -of_objects [lindex $pins 0]] -load_pins $pins -buffer_cell $clock_buffer \
      -buffer_name clock_split_$splits -net_name clock_split_net_$splits -location [list $x $y]
    set split_net [sta::sta_to_db_net [get_nets -of_objects [lindex $pins 0]]]
    $split_net setSigType CLOCK
    puts [format "eco: clock split %d: %d sinks of %s on the %s side, up to %.1f ps at SS, moved to %s (%s) at (%.1f, %.1f) um" \
      $splits [llength $pins] [$net getName] $side $worst [[[$split_net getFirstOutput] getInst] getName] \
      $clock_buffer $x $y]
  }
}
puts "eco: $splits clock leaves split"

# SLEW AND SETUP
# Slew is repaired with margin, since changed nets are timed on estimates.
# Setup repair sizes up loads, and slew is repaired once more after it.
with_estimates repair_design -slew_margin 20 -cap_margin 20 -verbose
with_estimates repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -verbose
with_estimates repair_design -slew_margin 20 -cap_margin 20 -verbose

# HOLD
# Most nets keep their extracted parasitics, so a few picoseconds of margin
# are enough.
set hold_margin 5
release_test_ports
with_estimates repair_timing -hold -hold_margin $hold_margin -verbose
hold_test_ports

legalize
set round_report [route_again 1 $::env(REPORTS_DIR)/5_route_drc.rpt]
orfs_write_db $::env(RESULTS_DIR)/5_2_eco_1.odb

# ROUND 2
# Every net that the first round changed was timed on its placement estimate.
# Once routed and extracted, slew and hold are repaired again.
log_cmd global_route -start_incremental
read_extraction 5_2_eco_1 $::env(RESULTS_DIR)/5_2_eco_1.odb
eco_figures round_1 $round_report
record_state
with_estimates repair_design -slew_margin 20 -cap_margin 20 -verbose
release_test_ports
with_estimates repair_timing -hold -hold_margin $hold_margin -verbose
hold_test_ports
legalize
set round_report [route_again 2 $round_report]

# FIGURES AFTER THE ECO
orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
read_extraction 5_2_eco_after $::env(RESULTS_DIR)/5_2_eco.odb
eco_figures after $round_report
