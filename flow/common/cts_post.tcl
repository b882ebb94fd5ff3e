source $::env(FLOW_COMMON)/flow_sdc.tcl

# SRAM CLOCK PINS
# Each SRAM gets a leaf buffer of its own beside its clock pins, fed from the
# net that feeds the nearest leaf of the ungated register tree. The SRAM is
# then clocked like the flops of that leaf, in every cycle, without the long
# leaf wire to the macro's edge.
proc ungated_tree_net { net } {
  for { set level 0 } { $level < 64 } { incr level } {
    if { [llength [$net getBTerms]] > 0 } {
      return 1
    }
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    if { ![string match {BUF*} [[$inst getMaster] getName]] } {
      return 0
    }
    set net [[$inst findITerm A] getNet]
  }
  return 0
}

set block [ord::get_db_block]
set leaves {}
foreach inst [$block getInsts] {
  if { ![string match {SDF*} [[$inst getMaster] getName]] } {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if { $net eq "NULL" || [dict exists $leaves [$net getName]] } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver eq "NULL" || ![ungated_tree_net $net] } {
    continue
  }
  dict set leaves [$net getName] [$driver getInst]
}
if { [dict size $leaves] == 0 } {
  utl::error FLW 933 "cts_post: no ungated leaf nets of the register tree found"
}

set sram_pins {}
foreach iterm $::detached_clock_pins {
  dict lappend sram_pins [$iterm getInst] $iterm
}
# The two clock pins of a register file load about 50 fF, so the buffer is
# the strongest that the kit has.
set buffer_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
set count 0
dict for {sram iterms} $sram_pins {
  set box [[lindex $iterms 0] getBBox]
  set pin_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set pin_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
  set best ""
  set best_distance 0
  dict for {name leaf_buffer} $leaves {
    lassign [$leaf_buffer getLocation] x y
    set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
    if { $best eq "" || $distance < $best_distance } {
      set best $leaf_buffer
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master "clock_sram_buffer_[incr count]"]
  set leaf [odb::dbNet_create $block "clock_sram_leaf_$count"]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $leaf
  foreach iterm $iterms {
    $iterm connect $leaf
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "cts_post: [$sram getName] on [$buffer getName], fed from [$feed getName]\
    beside leaf [$best getName] [expr { $best_distance / 1000.0 }] um away"
}
detailed_placement

# CONSTRAINTS
# Port delays now count from the mean arrival of the built tree.
set ::clock_tree_built 1
read_flow_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# BALANCE ACROSS LEVELS
# It reads arrivals under the functional SDC, as the repair that follows does.
if { [env_var_exists_and_non_empty CLOCK_BALANCE_TCL] } {
  source $::env(CLOCK_BALANCE_TCL)
}

# SCAN ORDER
if { [env_var_exists_and_non_empty SCAN_REORDER_TCL] } {
  source $::env(SCAN_REORDER_TCL)
  estimate_parasitics -placement
}

source $::env(FLOW_COMMON)/clock_report.tcl
clock_report

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement
report_tns
report_worst_slack -max
report_worst_slack -min
