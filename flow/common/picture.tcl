read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set units [expr { double([$block getDbUnitsPerMicron]) }]
set handle [open $::env(PICTURE_SHAPES) w]

proc box_line { handle kind box } {
  global units
  puts $handle [format "%s %.3f %.3f %.3f %.3f" $kind [expr { [$box xMin] / $units }] \
    [expr { [$box yMin] / $units }] [expr { [$box xMax] / $units }] [expr { [$box yMax] / $units }]]
}

# OUTLINE, MACROS, CELLS BY UNIT, PINS
box_line $handle die [$block getDieArea]
box_line $handle core [$block getCoreArea]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] } {
    box_line $handle macro [$inst getBBox]
  } elseif { [string match TAPCELL* [$master getName]] || [string match FILLER* [$master getName]] } {
    continue
  } elseif { [regexp {^(u_[a-z]+)[./]} [$inst getName] -> unit] } {
    box_line $handle $unit [$inst getBBox]
  } else {
    box_line $handle other [$inst getBBox]
  }
}
foreach bterm [$block getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    box_line $handle pin [$bterm getBBox]
  }
}
close $handle
