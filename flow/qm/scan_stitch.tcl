source [file join $::env(QM_ROOT) flow common scan.tcl]

# Clock port behind a flop, through clock gates and buffers.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 11 "scan: no clock source for [$inst getName]"
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

# DOMAINS
# Chain 0 takes the top's own flops: the pclk segment first, then the core
# segment behind a lockup latch, so that scan_out[0] follows a core flop and
# no pclk register reaches a core-timed port. Chains 1 to 4 run through the
# partitions in the RTL.
set core_flops {}
set apb_flops {}
foreach flop [scan_flops] {
  switch [clock_port $flop] {
    clk { lappend core_flops $flop }
    pclk { lappend apb_flops $flop }
    default { utl::error FLW 12 "scan: [$flop getName] is clocked from neither clk nor pclk" }
  }
}

# CORE FLOPS INTO THE BAND
# Every leaf of the register tree is in the band. A core flop that global
# placement pulls towards the APB or reset pins, far below the band, would hang
# on a leaf that reaches out to it and arrive about 30 ps after every other sink.
# Such flops are moved to the nearest point of the band before legalization.
source $::env(WORK_HOME)/floorplan/outline.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::outline(band) band_x0 band_y0 band_x1 band_y1
set band_low [expr {round(($band_y0 + 1.0) * $dbu)}]
set band_high [expr {round(($band_y1 - 1.0) * $dbu)}]
set far [expr {round(5.0 * $dbu)}]
set moved 0
foreach flop $core_flops {
  lassign [$flop getLocation] x y
  if {$y < $band_low - $far} {
    $flop setLocation $x $band_low
  } elseif {$y > $band_high + $far} {
    $flop setLocation $x $band_high
  } else {
    continue
  }
  puts "scan_stitch: [$flop getName] moved into the band from [expr {$y / double($dbu)}] um"
  incr moved
}
puts "scan_stitch: $moved core flops moved into the band"

# ORDER AND STITCH
set start [[[$block findBTerm {scan_in[0]}] getBBox] xMin]
set strip [expr {5 * [$block getDbUnitsPerMicron]}]
set apb_order [scan_order $apb_flops $start $strip]
set core_order [scan_order $core_flops [[[lindex $apb_order end] getBBox] xMin] $strip]
set core_order [scan_keep_off_end $core_order *meta*]
scan_stitch {scan_in[0]} {scan_out[0]} [list $apb_order $core_order]
