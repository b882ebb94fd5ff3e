source $::env(WORK_HOME)/floorplan/outline.tcl

set block [ord::get_db_block]

# Place one macro at its planned spot and fix it.
proc place_planned {inst key} {
  lassign $::place($key) x y orient
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  puts "placed [$inst getName] ([[$inst getMaster] getName]) at $x $y $orient"
}

# PARTITIONS
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "qmb"} {
    lappend partitions $inst
  }
}
if {[llength $partitions] != 4} {
  utl::error FLW 1 "expected four qmb instances, found [llength $partitions]"
}
foreach inst $partitions {
  place_planned $inst [$inst getName]
}

# HEAD AND TAIL TABLES
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  if {[string match "u_head*" [$inst getName]]} {
    place_planned $inst head
  } elseif {[string match "u_tail*" [$inst getName]]} {
    place_planned $inst tail
  } else {
    utl::error FLW 2 "no planned place for [$inst getName]"
  }
}

# SHADOW BUFFER
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_2048x39"} {
    place_planned $inst shadow
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isFixed]} {
    utl::error FLW 3 "macro [$inst getName] was left to the macro placer"
  }
}
