set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set macro [[ord::get_db] findMaster fakeregfile_128x64]
set clearance [expr { [$macro getWidth] + round($halo_x * $units) }]
set span_low [expr { [$core xMin] + $clearance }]
set span_high [expr { [$core xMax] - $clearance }]

# BUSES BY PREFIX
# Every pin is on the bottom edge, which faces the band in the placed copies,
# between the macro stacks. Each bus gets its own stretch, sized by its pin
# count, in this order from the inner corner (bottom right of the master):
# clock, unlink, link write and pool, lookup and decrement, status, then
# the static and test pins.
set order {clk ul ur ud ec lw fp lk rs dc st cfg rst part scan test}
set groups [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  regexp {^([a-z]+)} $name -> prefix
  if { $prefix ni $order } {
    utl::error FLW 920 "pins: $name has no place in the bus order"
  }
  dict lappend groups $prefix $name
}
set total 0
dict for {prefix names} $groups {
  incr total [llength $names]
}

# STRETCHES, RIGHT TO LEFT
set high $span_high
set step [expr { double($span_high - $span_low) / $total }]
foreach prefix $order {
  if { ![dict exists $groups $prefix] } {
    continue
  }
  set names [lsort -dictionary [dict get $groups $prefix]]
  set low [expr { round($high - $step * [llength $names]) }]
  set_io_pin_constraint -pin_names $names \
    -region "bottom:[expr { double($low) / $units }]-[expr { double($high) / $units }]"
  if { [llength $names] > 1 } {
    set_io_pin_constraint -pin_names $names -group -order
  }
  set high $low
}

place_pins -hor_layers M4 -ver_layers M5 \
  -min_distance 2 -min_distance_in_tracks
