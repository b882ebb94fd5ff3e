source $::env(WORK_HOME)/floorplan/outline.tcl

# Feed points of each bump: every strap of the bump's net on M9 that passes
# under its pad, one point for each strap width along the pad's height. M9 is
# thin, so the whole pad must feed its straps, not its centre alone.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::outline(die) die_x0 die_y0 die_x1 die_y1
set pitch $::bump(pitch)
set half_pad [expr {$::bump(pad) / 2.0}]

proc straps {net_name} {
  set block [ord::get_db_block]
  set found {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend found [list [$box xMin] [$box xMax]]
    }
  }
  return $found
}

set out [open $::env(WORK_HOME)/floorplan/bumps.toml w]
puts $out "\[power\]"
set columns [expr {int(($die_x1 - $die_x0) / $pitch)}]
set rows [expr {int(($die_y1 - $die_y0) / $pitch)}]
set margin_x [expr {($die_x1 - $die_x0 - ($columns - 1) * $pitch) / 2.0}]
set margin_y [expr {($die_y1 - $die_y0 - ($rows - 1) * $pitch) / 2.0}]
foreach {net shift} {VDD 0.0 VSS 0.5} {
  set points {}
  set bumps 0
  for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {$margin_x + ($column + $shift) * $pitch}]
      set y [expr {$margin_y + ($row + $shift) * $pitch}]
      if {$x > $die_x1 - $half_pad || $y > $die_y1 - $half_pad} continue
      set fed 0
      foreach strap [lsort -unique [straps $net]] {
        lassign $strap low high
        set centre [expr {($low + $high) / 2.0 / $dbu}]
        if {abs($centre - $x) > $half_pad} continue
        set step [expr {($high - $low) / double($dbu)}]
        for {set along [expr {$step / 2.0 - $half_pad}]} {$along < $half_pad} {set along [expr {$along + $step}]} {
          lappend points [format {["M9", %.3f, %.3f]} $centre [expr {$y + $along}]]
        }
        set fed 1
      }
      incr bumps $fed
    }
  }
  if {$bumps == 0} {
    utl::error FLW 21 "no $net strap under any bump"
  }
  puts $out "sources.$net = \[[join $points {, }]\]"
  puts "$net: $bumps bumps at $pitch um, [llength $points] feed points"
}
close $out
