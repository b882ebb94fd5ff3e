# DESIGN
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl

set failures 0
proc fail { message } {
  global failures
  puts "FAIL: $message"
  incr failures
}

# SDC OBJECTS
# Each query that the SDC makes must find something. One mode's SDC is read
# a session, since constraints cannot be unloaded.
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command sdc_checked_$command
  proc $command { args } [string map [list COMMAND $command] {
    set found [sdc_checked_COMMAND {*}$args]
    if { [llength $found] == 0 && "-quiet" ni $args } {
      fail "COMMAND $args matches nothing"
    }
    return $found
  }]
}
source $::env(CHECK_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $command {}
  rename sdc_checked_$command $command
}

# ENDPOINTS
# With scan_en held at 1 (shift), OpenSTA passes no clock edge through an
# ICG whose SE is high, so registers behind a gate lose their clock and the
# paths from or to them look unconstrained, while signoff times them. In
# that mode an unconstrained endpoint is excused only when the register
# that captures it, or every register that launches into it, is gated.
proc clock_gated { inst } {
  set net [[$inst findITerm CLK] getNet]
  while { $net != "NULL" } {
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      return 0
    }
    set master [[$driver getMaster] getName]
    if { [string match ICG* $master] } {
      return 1
    }
    if { ![regexp {^(BUF|CLKBUF|HB)} $master] } {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

estimate_parasitics -placement
set block [ord::get_db_block]
set excused 0
foreach problem [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set message [lindex $problem 0]
  set objects [lrange $problem 1 end]
  if { $::env(CHECK_GATED_SHIFT) && [string match "*unconstrained endpoints*" $message] } {
    set left {}
    foreach name $objects {
      set pin [get_pins $name]
      if { [clock_gated [sta::sta_to_db_inst [get_cells -of_objects $pin]]] } {
        incr excused
        continue
      }
      set launch [get_fanin -to $pin -startpoints_only -flat]
      set gated [llength $launch]
      foreach start $launch {
        if { [get_property $start is_port]
             || ![clock_gated [sta::sta_to_db_inst [get_cells -of_objects $start]]] } {
          set gated 0
        }
      }
      if { $gated } {
        incr excused
      } else {
        lappend left $name
      }
    }
    set objects $left
    if { [llength $objects] == 0 } {
      continue
    }
  }
  fail "$message [lrange $objects 0 9]"
}
if { $excused } {
  puts "note: $excused endpoints are unclocked in OpenSTA only because their clock gates are held open"
}

# MACROS
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  set box [$inst getBBox]
  lappend macros $inst
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$inst getOrient] ni {R0 MY MX R180} } {
    fail "macro $name is in [$inst getOrient]"
  }
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
       || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid || $y % $grid } {
    fail "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    set a [$first getBBox]
    set b [$second getBBox]
    if { $first ne $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
         && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}

# SUPPLIES
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] ne $type } {
      incr open_pins
      if { $open_pins <= 10 } {
        fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
      }
    }
  }
}
foreach net [$block getNets] {
  if { [$net getSigType] in {POWER GROUND} } {
    if { [catch { check_power_grid -net [$net getName] } message] } {
      fail "power grid of [$net getName]: $message"
    }
  }
}

puts "checks: $::env(CHECK_SDC) on $::env(CHECK_STAGE), $failures failures, [llength $macros] macros, $open_pins open supply pins"
if { $failures } {
  exit 1
}
