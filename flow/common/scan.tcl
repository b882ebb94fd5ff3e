# FLOP SWAP
# Done by odb edits, since scan_replace crashes on ASAP7. Every DFFHQN becomes
# the SDFH of the same drive and threshold, which has QN alone, so a chain
# inverts at each stage. SE joins the scan enable at once and SI stays open
# until the chain is stitched.
proc scan_swap_flops { enable_port } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  if { $enable_net == "NULL" } {
    utl::error FLW 901 "scan: port $enable_port has no net"
  }

  set swapped 0
  foreach inst [$block getInsts] {
    set old_master [[$inst getMaster] getName]
    if { ![regexp {^DFFHQNx([0-9])_ASAP7_75t_([A-Z]+)$} $old_master -> drive vt] } {
      continue
    }
    set master [$db findMaster "SDFHx${drive}_ASAP7_75t_${vt}"]
    if { $master == "NULL" } {
      utl::error FLW 902 "scan: no SDFHx${drive}_ASAP7_75t_${vt} for [$inst getName]"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set origin [$inst getOrigin]
    set status [$inst getPlacementStatus]
    $inst rename "${name}_unscanned"
    set scan [odb::dbInst_create $block $master $name]
    dict for {pin net} $nets {
      if { $net != "NULL" } {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    odb::dbInst_destroy $inst
    if { $status != "NONE" } {
      $scan setOrigin {*}$origin
      $scan setPlacementStatus $status
    }
    incr swapped
  }
  utl::info FLW 903 "scan: $swapped flops swapped to SDFH"
  return $swapped
}

# CHAIN ORDER
# Vertical strips walked up and down in turn, from the strip nearest the
# chain's start, so each link is short and the chain returns to the pin edge
# when the strip count is even.
proc scan_order { flops start_x strip_width } {
  set located {}
  foreach inst $flops {
    set box [$inst getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
    lappend located [list $inst $x $y]
  }
  if { [llength $located] == 0 } {
    return {}
  }
  set xs [lmap item $located { lindex $item 1 }]
  set low [tcl::mathfunc::min {*}$xs]
  set high [tcl::mathfunc::max {*}$xs]
  set strips [expr { max(1, int(ceil(double($high - $low + 1) / $strip_width))) }]
  if { $strips % 2 } {
    incr strips
  }
  set width [expr { double($high - $low + 1) / $strips }]

  set buckets [lrepeat $strips {}]
  foreach item $located {
    set index [expr { min($strips - 1, int(([lindex $item 1] - $low) / $width)) }]
    lset buckets $index [concat [lindex $buckets $index] [list $item]]
  }
  if { abs($start_x - $high) < abs($start_x - $low) } {
    set buckets [lreverse $buckets]
  }

  set order {}
  set upward 1
  foreach bucket $buckets {
    set sorted [lsort -integer -index 2 [lsort -integer -index 1 $bucket]]
    if { !$upward } {
      set sorted [lreverse $sorted]
    }
    foreach item $sorted {
      lappend order [lindex $item 0]
    }
    set upward [expr { !$upward }]
  }
  return $order
}

# NET HELPERS
# Port buffers may sit between a scan port and the chain: follow single-input
# buffers from the port to the net that the chain uses.
proc scan_port_net { port } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  while { 1 } {
    set next ""
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if { [$iterm isInputSignal] && [regexp {^BUFx} [$master getName]] } {
        set next [[[$iterm getInst] findITerm Y] getNet]
      }
    }
    if { $next == "" || $next == "NULL" } {
      return $net
    }
    set net $next
  }
}

proc scan_output_net { inst pin } {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if { $net == "NULL" } {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block "[$inst getName]_${pin}_scan"]
    $iterm connect $net
  }
  return $net
}

# The scan output is tied low in the RTL. Find the tie net behind any port
# buffers, move the sink there onto the chain's last net, and drop the tie.
proc scan_drive_port { port net } {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set sink $bterm
  set sink_net [$bterm getNet]
  while { 1 } {
    set driver ""
    foreach iterm [$sink_net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver [$iterm getInst]
      }
    }
    if { $driver == "" } {
      utl::error FLW 904 "scan: $port has no driver to replace"
    }
    set name [[$driver getMaster] getName]
    if { [regexp {^BUFx} $name] } {
      set sink [$driver findITerm A]
      set sink_net [$sink getNet]
      continue
    }
    if { ![regexp {^TIE(LO|HI)x} $name] } {
      utl::error FLW 905 "scan: $port is driven by $name, not a tie"
    }
    break
  }
  $sink disconnect
  $sink connect $net
  if { [llength [$sink_net getITerms]] == 1 && [llength [$sink_net getBTerms]] == 0 } {
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $sink_net
  }
}

# STITCH
# Segments are lists of flops in shift order, one clock domain each. A
# low-transparent lockup latch on the launching clock joins two segments.
proc scan_stitch { in_port out_port segments {latch_master DLLx1_ASAP7_75t_L} } {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set net [scan_port_net $in_port]
  set length 0
  set latches 0
  set previous ""

  foreach segment $segments {
    if { $previous != "" && [llength $segment] > 0 } {
      set clock_net [[$previous findITerm CLK] getNet]
      set latch [odb::dbInst_create $block [$db findMaster $latch_master] \
        "scan_lockup_[incr latches]_[$block getName]"]
      [$latch findITerm CLK] connect $clock_net
      [$latch findITerm D] connect $net
      set net [scan_output_net $latch Q]
      $latch setOrigin {*}[$previous getOrigin]
      $latch setPlacementStatus PLACED
    }
    foreach flop $segment {
      [$flop findITerm SI] connect $net
      set net [scan_output_net $flop QN]
      set previous $flop
      incr length
    }
  }

  scan_drive_port $out_port $net
  utl::info FLW 906 "scan: $in_port to $out_port through $length flops and $latches lockup latches"
  return $length
}

# A chain must not end on a synchronizer's first stage, whose output may be
# metastable for part of the cycle: the last other flop goes to the end.
proc scan_keep_off_end { order pattern } {
  for { set index [expr { [llength $order] - 1 }] } { $index >= 0 } { incr index -1 } {
    set flop [lindex $order $index]
    if { ![string match $pattern [$flop getName]] } {
      return [concat [lreplace $order $index $index] [list $flop]]
    }
  }
  return $order
}

proc scan_flops { } {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [string match SDFH* [[$inst getMaster] getName]] } {
      lappend flops $inst
    }
  }
  return $flops
}
