# PARTITION KEEP-OUT
# The partition's abstract obstructs M1 to M5 over its core only, and leaves
# its die margin open. Top wires on those layers must not enter a partition,
# so each copy gets a routing obstruction over its whole outline on M1 to M5,
# except the strip along its pin edge that holds its pins. The obstructions
# are added after the grid, since pdngen would not drop vias onto the
# partition's supply pins inside them.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set keepout_layers {M1 M2 M3 M4 M5}
set copies 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] ne "qmb"} continue
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set x1 [$box xMax]
  set y1 [$box yMax]

  # Pin edge and pin depth
  set south 0
  set north 0
  set depth 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set pin [$iterm getBBox]
    if {[$pin yMin] == $y0} {
      incr south
      set depth [expr {max($depth, [$pin yMax] - $y0)}]
    } elseif {[$pin yMax] == $y1} {
      incr north
      set depth [expr {max($depth, $y1 - [$pin yMin])}]
    } else {
      utl::error FLW 50 "[$inst getName]/[[$iterm getMTerm] getName] is on neither the north nor the south edge"
    }
  }
  if {$south > 0 && $north > 0 || $depth == 0} {
    utl::error FLW 51 "[$inst getName] has pins on both edges or none ($south south, $north north)"
  }
  if {$south > 0} {
    set y0 [expr {$y0 + $depth}]
  } else {
    set y1 [expr {$y1 - $depth}]
  }

  foreach layer $keepout_layers {
    odb::dbObstruction_create $block [$tech findLayer $layer] $x0 $y0 $x1 $y1
  }
  incr copies
  puts "keep-out over [$inst getName] on $keepout_layers, pin strip [expr {$depth / double([$block getDbUnitsPerMicron])}] um on the [expr {$south > 0 ? "south" : "north"}] edge"
}
if {$copies != 4} {
  utl::error FLW 52 "expected four partition copies, found $copies"
}
