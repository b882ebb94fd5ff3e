# CLOCK LEAVES
# Sign-off holds every clock pin to 60 ps of slew at the typical corner. The
# tree builder sizes its leaves to the library's transition limit, which is
# far above that, and it builds the tree of each gated clock from that gate's
# registers alone. Where one gate's registers lie along the band, the
# builder's leaves of that gate span it: in run 2026-12-26-qm-trunk one
# BUFx12 drove 8 clock pins of u_admit's stage 4 over 60 um of x, and its far
# pins read 90 ps at TT after routing.
# Here each leaf of the built tree whose clock pins read over the limit at the
# slow corner on placement estimates, or whose sinks span more than
# CLOCK_LEAF_SPAN_UM (half-perimeter of their box), is split in two along the
# longer side of that box. The half that lies farther from the leaf buffer
# moves to a copy of that buffer, fed from the same net and placed at the
# half's centroid, and the buffer itself moves to the centroid of the half
# that it keeps. Every sink keeps the same number of buffers from the clock
# pin, so the tree's levels and balance stay as the builder made them. A leaf
# is split again while it still breaks either bound, up to
# CLOCK_LEAF_ROUNDS times.
set leaf_block [ord::get_db_block]
set leaf_units [$leaf_block getDbUnitsPerMicron]
set leaf_slew_limit $::env(CLOCK_LEAF_SLEW_PS)
set leaf_span_limit [expr { round($::env(CLOCK_LEAF_SPAN_UM) * $leaf_units) }]

# Leaf nets: nets driven by a buffer whose loads are all clock pins of
# registers or macros, besides the builder's dummy loads (clkload*), which
# stay on the leaf buffer when the leaf is split.
proc clock_leaf_nets {} {
  set block [ord::get_db_block]
  set leaves {}
  foreach net [$block getNets] {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" || ![string match {BUF*} [[[$driver getInst] getMaster] getName]] } {
      continue
    }
    set sinks 0
    set leaf 1
    foreach iterm [$net getITerms] {
      if { $iterm eq $driver } {
        continue
      }
      set master [[$iterm getInst] getMaster]
      set register [expr { [string match {SDF*} [$master getName]] || [string match {DFF*} [$master getName]] }]
      if { [string match {clkload*} [[$iterm getInst] getName]] } {
        continue
      }
      if { [$master isBlock] && [[$iterm getMTerm] getSigType] eq "CLOCK" || $register && [[$iterm getMTerm] getName] eq "CLK" } {
        incr sinks
      } else {
        set leaf 0
        break
      }
    }
    if { $leaf && $sinks > 1 } {
      lappend leaves $net
    }
  }
  return $leaves
}

proc clock_leaf_sinks { net } {
  set driver [$net getFirstOutput]
  set sinks {}
  foreach iterm [$net getITerms] {
    if { $iterm ne $driver && ![string match {clkload*} [[$iterm getInst] getName]] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc clock_leaf_span { sinks } {
  set xs {}
  set ys {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  return [list [expr { [lindex $xs end] - [lindex $xs 0] }] [expr { [lindex $ys end] - [lindex $ys 0] }]]
}

proc clock_leaf_worst_slew { sinks } {
  set worst 0
  foreach iterm $sinks {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr { max($worst, [get_property $pin slew_max]) }]
  }
  return $worst
}

proc clock_leaf_centroid { sinks } {
  set sum_x 0
  set sum_y 0
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] - x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr { $sum_x / [llength $sinks] }] [expr { $sum_y / [llength $sinks] }]]
}

# SINKS BESIDE TREE BUFFERS
# The builder can leave a register on a net of the tree that also feeds
# buffers of the next level. Such a register is clocked one buffer earlier
# than its neighbours: in run 2026-12-26-qm-scanfix three top registers on
# fourth-level nets (clknet_4_*__leaf_clk_regs) arrived at 381 to 388 ps at
# SS, against 407 ps and later for every other sink, and set the spread
# across the levels to 110 ps. Each such register moves to the nearest leaf
# that the same net feeds (a buffer whose loads are all clock pins), so that
# it has as many buffers from the clock pin as that leaf's registers. The
# splits below then hold the leaves that grew to the slew and span bounds.
proc clock_register_pin { iterm } {
  set master [[$iterm getInst] getMaster]
  return [expr { ([string match {SDF*} [$master getName]] || [string match {DFF*} [$master getName]]) \
    && [[$iterm getMTerm] getName] eq "CLK" }]
}

# Registers on nets that also feed a cell of the tree (a buffer, an inverter
# or a clock gate), as a list of {net register-pins tree-cell-pins}. A net
# that clocks a register is a net of the tree.
proc clock_mixed_nets {} {
  set mixed {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [$net getFirstOutput]
    if { $driver eq "NULL" } {
      continue
    }
    set registers {}
    set cells {}
    foreach iterm [$net getITerms] {
      if { $iterm eq $driver || ![$iterm isInputSignal] || [string match {clkload*} [[$iterm getInst] getName]] } {
        continue
      }
      if { [clock_register_pin $iterm] } {
        lappend registers $iterm
      } elseif { [regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]] } {
        lappend cells $iterm
      }
    }
    if { [llength $registers] > 0 && [llength $cells] > 0 } {
      lappend mixed [list $net $registers $cells]
    }
  }
  return $mixed
}

set leaf_leaves [clock_leaf_nets]
set moved_registers 0
set stranded_registers 0
foreach entry [clock_mixed_nets] {
  lassign $entry net registers cells
  # The leaves among the net's loads.
  set leaf_buffers {}
  foreach iterm $cells {
    set inst [$iterm getInst]
    if { ![string match {BUF*} [[$inst getMaster] getName]] } {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if { $output ne "NULL" && [lsearch -exact $leaf_leaves $output] >= 0 } {
      lappend leaf_buffers $inst
    }
  }
  if { [llength $leaf_buffers] == 0 } {
    incr stranded_registers [llength $registers]
    puts "clock sinks: [llength $registers] registers on [$net getName] beside [llength $cells] tree cells and no leaf buffer; left"
    continue
  }
  foreach iterm $registers {
    lassign [$iterm getAvgXY] - pin_x pin_y
    set best ""
    set best_distance 0
    foreach inst $leaf_buffers {
      lassign [$inst getLocation] x y
      set distance [expr { abs($x - $pin_x) + abs($y - $pin_y) }]
      if { $best eq "" || $distance < $best_distance } {
        set best $inst
        set best_distance $distance
      }
    }
    set leaf [[$best findITerm Y] getNet]
    $iterm disconnect
    $iterm connect $leaf
    incr moved_registers
    puts [format "clock sinks: %s from %s to leaf %s (%s) %.1f um away" \
      [[$iterm getInst] getName] [$net getName] [$leaf getName] [[$best getMaster] getName] \
      [expr { double($best_distance) / $leaf_units }]]
  }
}
puts "clock sinks: $moved_registers registers moved from nets beside tree buffers to a leaf, $stranded_registers left"
if { $stranded_registers > 0 } {
  utl::error FLW 936 "clock sinks: $stranded_registers registers beside tree cells without a leaf buffer on their net"
}

set leaf_splits 0
set leaf_count 0
for { set round 1 } { $round <= $::env(CLOCK_LEAF_ROUNDS) } { incr round } {
  estimate_parasitics -placement
  set round_splits 0
  foreach net [clock_leaf_nets] {
    set sinks [clock_leaf_sinks $net]
    if { [llength $sinks] < 2 } {
      continue
    }
    lassign [clock_leaf_span $sinks] span_x span_y
    set slew [clock_leaf_worst_slew $sinks]
    if { $slew <= $leaf_slew_limit && $span_x + $span_y <= $leaf_span_limit } {
      continue
    }
    # Cut along the longer side, at the median sink.
    set axis [expr { $span_x >= $span_y ? 1 : 2 }]
    set ordered [lsort -integer -index 1 [lmap iterm $sinks { list $iterm [lindex [$iterm getAvgXY] $axis] }]]
    set half [expr { [llength $ordered] / 2 }]
    set low [lmap item [lrange $ordered 0 [expr { $half - 1 }]] { lindex $item 0 }]
    set high [lmap item [lrange $ordered $half end] { lindex $item 0 }]
    set driver [$net getFirstOutput]
    set buffer [$driver getInst]
    lassign [$buffer getLocation] buffer_x buffer_y
    lassign [clock_leaf_centroid $low] low_x low_y
    lassign [clock_leaf_centroid $high] high_x high_y
    set low_distance [expr { abs($low_x - $buffer_x) + abs($low_y - $buffer_y) }]
    set high_distance [expr { abs($high_x - $buffer_x) + abs($high_y - $buffer_y) }]
    if { $low_distance > $high_distance } {
      set moved $low
      set kept $high
      lassign [list $low_x $low_y $high_x $high_y] moved_x moved_y kept_x kept_y
    } else {
      set moved $high
      set kept $low
      lassign [list $high_x $high_y $low_x $low_y] moved_x moved_y kept_x kept_y
    }
    incr leaf_splits
    incr round_splits
    set name clock_leaf_copy_$leaf_splits
    set copy [odb::dbInst_create $leaf_block [$buffer getMaster] $name]
    set copy_net [odb::dbNet_create $leaf_block ${name}_net]
    $copy_net setSigType CLOCK
    [$copy findITerm A] connect [[$buffer findITerm A] getNet]
    [$copy findITerm Y] connect $copy_net
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $copy_net
    }
    $copy setLocation $moved_x $moved_y
    $copy setPlacementStatus PLACED
    $buffer setLocation $kept_x $kept_y
    puts [format "clock leaves round %d: %s (%s) drove %d pins over %.1f x %.1f um, up to %.1f ps at SS; %d moved to %s at (%.1f, %.1f) um" \
      $round [$net getName] [[$buffer getMaster] getName] [llength $sinks] \
      [expr { double($span_x) / $leaf_units }] [expr { double($span_y) / $leaf_units }] $slew \
      [llength $moved] $name [expr { double($moved_x) / $leaf_units }] [expr { double($moved_y) / $leaf_units }]]
  }
  puts "clock leaves round $round: $round_splits leaves split"
  if { $round_splits == 0 } {
    break
  }
  detailed_placement
}
estimate_parasitics -placement
set leaf_over 0
set leaf_worst 0
foreach net [clock_leaf_nets] {
  set sinks [clock_leaf_sinks $net]
  set slew [clock_leaf_worst_slew $sinks]
  set leaf_worst [expr { max($leaf_worst, $slew) }]
  if { $slew > $leaf_slew_limit } {
    incr leaf_over
  }
}
puts [format "clock leaves: %d splits; %d leaves still over %.0f ps at SS on estimates, worst leaf %.1f ps" \
  $leaf_splits $leaf_over $leaf_slew_limit $leaf_worst]
set mixed_left 0
foreach entry [clock_mixed_nets] {
  incr mixed_left [llength [lindex $entry 1]]
}
puts "clock sinks: $mixed_left registers beside tree cells after the splits"
if { $mixed_left > 0 } {
  utl::error FLW 937 "clock sinks: $mixed_left registers still share a net with tree cells"
}
