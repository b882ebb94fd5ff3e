set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set gap [expr { round($halo_y * $units) }]

# MACROS BY ROLE
set names {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "fakeregfile_128x64" } {
    lappend names [$inst getName]
  }
}
set counts [lmap name [lsort [lsearch -all -inline -glob $names u_count*]] { $block findInst $name }]
set links [lmap name [lsort [lsearch -all -inline -glob $names u_link*]] { $block findInst $name }]
if { [llength $counts] != 2 || [llength $links] != 4 || [llength $names] != 6 } {
  utl::error FLW 911 "macros: expected 2 count and 4 link macros among [llength $names]"
}

# STACKS
# Two stacks of three against the side edges, pins facing the logic between
# them (MY on the left, R0 on the right). The flow-count pair sits at the
# bottom, beside the partition pins, with the link macros above it. The
# keep-out around each macro is the row cut of the tapcell step.
set left [list [lindex $counts 0] [lindex $links 0] [lindex $links 1]]
set right [list [lindex $counts 1] [lindex $links 2] [lindex $links 3]]
set master [[lindex $counts 0] getMaster]
set width [$master getWidth]
set height [$master getHeight]

foreach stack [list $left $right] orient {MY R0} {
  if { $orient eq "MY" } {
    set x [$core xMin]
  } else {
    set x [expr { [$core xMax] - $width }]
  }
  set y [$core yMin]
  foreach inst $stack {
    place_macro -macro_name [$inst getName] \
      -location [list [expr { double($x) / $units }] [expr { double($y) / $units }]] \
      -orientation $orient
    $inst setPlacementStatus FIRM
    set y [expr { $y + $height + $gap }]
  }
}
