source $::env(WORK_HOME)/floorplan/outline.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CHANNEL ROWS
# Rows left between the partitions are too narrow to hold taps, and the channels are kept
# for the buses and the clock trunk, so their rows and end caps are removed.
set removed 0
foreach key {south_channel north_channel} {
  lassign [lmap value $::outline($key) { expr {round($value * $dbu)} }] x0 y0 x1 y1
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      odb::dbRow_destroy $row
      incr removed
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isEndCap] && [[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
      odb::dbInst_destroy $inst
    }
  }
}
puts "removed $removed channel rows"

# SHORT ROWS
set short 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] - [$box xMin] < 14 * $dbu} {
    incr short
  }
}
puts "rows under 14 um: $short of [llength [$block getRows]]"
