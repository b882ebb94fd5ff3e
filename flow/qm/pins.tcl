source $::env(WORK_HOME)/floorplan/outline.tcl

# Spread ports evenly along a die edge between two coordinates.
proc spread_pins {names layer edge from to} {
  lassign $::outline(die) die_x0 die_y0 die_x1 die_y1
  set step [expr {double($to - $from) / [llength $names]}]
  set index 0
  foreach name $names {
    set along [expr {$from + ($index + 0.5) * $step}]
    switch $edge {
      west { set location [list $die_x0 $along]; set size {0.192 0.032} }
      east { set location [list $die_x1 $along]; set size {0.192 0.024} }
      south { set location [list $along $die_y0]; set size {0.024 0.192} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc port_names {pattern} {
  return [lsort -dictionary [lmap port [get_ports $pattern] { get_full_name $port }]]
}

lassign $::outline(band) band_x0 band_y0 band_x1 band_y1
set band_inner [expr {($band_y1 - $band_y0) * 0.1}]

# WEST PORT
# The shadow buffer blocks M1 to M4 along the west edge, so the ingress pins are on M6.
spread_pins [port_names ing_*] M6 west [expr {$band_y0 + $band_inner}] [expr {$band_y1 - $band_inner}]

# EAST PORT
spread_pins [port_names egr_*] M4 east [expr {$band_y0 + $band_inner}] [expr {$band_y1 - $band_inner}]

# APB PORT, UNDER THE WEST STRIP
lassign $::outline(strip) strip_x0 strip_y0 strip_x1 strip_y1
spread_pins [concat pclk presetn [port_names apb_*]] M5 south [expr {$strip_x0 + 1}] [expr {$strip_x1 - 1}]

# CLOCK, RESET AND TEST, IN THE SOUTH CHANNEL
lassign $::outline(south_channel) channel_x0 channel_y0 channel_x1 channel_y1
set channel_mid [expr {($channel_x0 + $channel_x1) / 2}]
spread_pins clk M5 south [expr {$channel_mid - 0.5}] [expr {$channel_mid + 0.5}]
spread_pins [concat rst_n scan_en test_mode [port_names scan_in*]] M5 south [expr {$channel_x0 + 1}] [expr {$channel_mid - 1}]
spread_pins [port_names scan_out*] M5 south [expr {$channel_mid + 1}] [expr {$channel_x1 - 1}]

set unplaced {}
foreach term [[ord::get_db_block] getBTerms] {
  if {[$term getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$term getName]
  }
}
if {[llength $unplaced]} {
  utl::error FLW 4 "ports without a planned place: $unplaced"
}
