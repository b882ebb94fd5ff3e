# CLOCK BALANCE ACROSS LEVELS
# The flops of a partition sit behind its own tree, whose insertion at the
# slow corner its view states as the min and max clock tree path of its clock
# pin. The tree builder balances the top's registers against that figure with
# chains of delay buffers, and overshoots. Every root-to-sink path of the top
# therefore loses the same number of delay stages, which moves the top's
# sinks towards the partitions' flops and keeps the builder's balance among
# them. Leaves whose sinks all come early then get delay buffers, and each
# partition clock pin gets delay buffers until the middle of its flops meets
# the median of the top's sinks. All figures are late arrivals at the slow
# corner.
# The top's sinks are aimed CLOCK_BALANCE_OFFSET_PS after the partitions'
# flops, since the extracted top tree comes that much earlier against the
# partitions than the estimate of this stage says.
set ::balance_corner slow
set balance_offset_ps $::env(CLOCK_BALANCE_OFFSET_PS)
set ::balance_clock core
set balance_half_ps $::env(CLOCK_BALANCE_HALF_PS)
set ::partition_master $::env(CLOCK_BALANCE_MASTER)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# PARTITION TREE
set handle [open $::env(CLOCK_BALANCE_LIB)]
set text [read $handle]
close $handle
set ::tree_path {}
foreach kind {min max} {
  set start [string first "${kind}_clock_tree_path" $text]
  if { $start < 0 || ![regexp -start $start {cell_rise\(scalar\)\s*.\s*values\("([-0-9.eE]+)"\)} $text -> value] } {
    utl::error FLW 940 "clock balance: no ${kind}_clock_tree_path rise in $::env(CLOCK_BALANCE_LIB)"
  }
  dict set ::tree_path $kind $value
}
set partition_middle [expr { ([dict get $::tree_path min] + [dict get $::tree_path max]) / 2.0 }]
puts [format "clock balance: partition tree %.1f to %.1f ps, middle %.1f ps" \
  [dict get $::tree_path min] [dict get $::tree_path max] $partition_middle]

# ARRIVALS
# Late rise arrival at a pin, in ps at the slow corner, or an empty string.
proc balance_arrival { pin } {
  set key [list $::balance_clock $::balance_corner rise]
  set edges [::clock_arrival::edges [lindex [$pin vertices] 0] rise max]
  if { ![dict exists $edges $key] } {
    return ""
  }
  return [expr { [dict get $edges $key] * 1e12 }]
}

proc balance_key { iterm } {
  return "[[$iterm getInst] getName] [[$iterm getMTerm] getName]"
}

# Every register, SRAM and partition clock pin of the clock, keyed by
# instance and pin name. Lockup latches are left out, since they close on
# the other phase.
proc balance_sinks { } {
  sta::worst_slack_cmd max
  set top {}
  set partitions {}
  foreach pin [sta::all_registers -clock_pins] {
    set cell [[[$pin instance] cell] name]
    if { [string match DLL* $cell] } {
      continue
    }
    set value [balance_arrival $pin]
    if { $value eq "" } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    set key [balance_key $iterm]
    set ::balance_iterm($key) $iterm
    if { $cell eq $::partition_master } {
      dict set partitions $key $value
    } else {
      dict set top $key $value
    }
  }
  if { [dict size $top] == 0 || [dict size $partitions] == 0 } {
    utl::error FLW 941 "clock balance: no sinks found at the top or at the partitions"
  }
  return [list $top $partitions]
}

proc balance_summary { label top partitions } {
  set values [lsort -real [dict values $top]]
  set count [llength $values]
  set low [lindex $values 0]
  set high [lindex $values end]
  puts [format "clock balance %s: top %d sinks %.1f to %.1f ps, median %.1f ps" $label $count \
    $low $high [lindex $values [expr { $count / 2 }]]]
  dict for {key value} $partitions {
    set first [expr { $value + [dict get $::tree_path min] }]
    set last [expr { $value + [dict get $::tree_path max] }]
    puts [format "clock balance %s: %s %.1f ps, its flops %.1f to %.1f ps" $label \
      [join $key /] $value $first $last]
    set low [expr { min($low, $first) }]
    set high [expr { max($high, $last) }]
  }
  puts [format "clock balance %s: both levels %.1f to %.1f ps, spread %.1f ps" $label \
    $low $high [expr { $high - $low }]]
}

proc balance_is_node { inst } {
  set name [[$inst getMaster] getName]
  return [expr { [string match BUF* $name] || [string match ICG* $name] }]
}

proc balance_loads { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] || ([$iterm getIoType] eq "INPUT") } {
      lappend loads $iterm
    }
  }
  return $loads
}

# Keys of every sink below a net of the tree.
proc balance_below { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set next {}
    foreach current $nets {
      foreach iterm [balance_loads $current] {
        set inst [$iterm getInst]
        if { [balance_is_node $inst] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
              lappend next [$output getNet]
            }
          }
        } else {
          lappend found [balance_key $iterm]
        }
      }
    }
    set nets $next
  }
  return $found
}

proc balance_bypass { inst } {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  foreach iterm [balance_loads $output] {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
lassign [balance_sinks] top partitions
balance_summary start $top $partitions

# PARTITION FLOPS
set sum 0.0
foreach value [dict values $partitions] {
  set sum [expr { $sum + $value + $partition_middle }]
}
set middle [expr { $sum / [dict size $partitions] }]
puts [format "clock balance: partition flops middle %.1f ps" $middle]

# DELAY CHAINS
# A chain is a run of delay buffers of the tree builder, each driving the
# next alone. Chains are shortened from the root down, each by what the
# chains above it have not yet taken from its sinks.
set ::sta_cells {}
foreach cell [get_cells *] {
  dict set ::sta_cells [[sta::sta_to_db_inst $cell] getName] $cell
}
proc balance_is_delay { inst } {
  return [regexp {(^|/)delaybuf_[0-9]+_} [$inst getName]]
}
proc balance_pin_arrival { inst pin_name } {
  set cell [dict get $::sta_cells [$inst getName]]
  foreach pin [get_pins -of_objects $cell] {
    if { [get_property $pin lib_pin_name] eq $pin_name } {
      return [balance_arrival $pin]
    }
  }
  return ""
}
set chains {}
foreach inst [$block getInsts] {
  if { ![balance_is_delay $inst] } {
    continue
  }
  set feed [[[$inst findITerm A] getNet] getFirstOutput]
  if { $feed ne "NULL" && [balance_is_delay [$feed getInst]] } {
    continue
  }
  set chain [list $inst]
  while { 1 } {
    set loads [balance_loads [[[lindex $chain end] findITerm Y] getNet]]
    if { [llength $loads] != 1 || ![balance_is_delay [[lindex $loads 0] getInst]] } {
      break
    }
    lappend chain [[lindex $loads 0] getInst]
  }
  set start [balance_pin_arrival [lindex $chain 0] A]
  set end [balance_pin_arrival [lindex $chain end] Y]
  if { $start eq "" || $end eq "" } {
    continue
  }
  lappend chains [list $start [expr { ($end - $start) / [llength $chain] }] $chain]
}
set values [lsort -real [dict values $top]]
set median [lindex $values [expr { [llength $values] / 2 }]]
set stage_sum 0.0
foreach item $chains {
  set stage_sum [expr { $stage_sum + [lindex $item 1] }]
}
set stage [expr { $stage_sum / max(1, [llength $chains]) }]
set wanted [expr { int(floor(($median - $middle - $balance_offset_ps) / $stage)) }]
puts [format "clock balance: top median %.1f ps against %.1f ps and %.1f ps of offset, %d stages of %.1f ps to remove" \
  $median $middle $balance_offset_ps $wanted $stage]
set taken {}
set removed 0
foreach item [lsort -real -index 0 $chains] {
  lassign $item start chain_stage chain
  set keys [balance_below [[[lindex $chain end] findITerm Y] getNet]]
  if { [llength $keys] == 0 } {
    continue
  }
  set above [expr { [dict exists $taken [lindex $keys 0]] ? [dict get $taken [lindex $keys 0]] : 0 }]
  set count [expr { min($wanted - $above, [llength $chain]) }]
  puts [format "clock balance: chain of %d from %s at %.1f ps, %d sinks, %d removed" \
    [llength $chain] [[lindex $chain 0] getName] $start [llength $keys] [expr { max($count, 0) }]]
  if { $count <= 0 } {
    continue
  }
  foreach inst [lrange $chain 0 [expr { $count - 1 }]] {
    balance_bypass $inst
  }
  incr removed $count
  foreach key $keys {
    dict set taken $key [expr { $above + $count }]
  }
}
set short 0
dict for {key value} $top {
  if { ![dict exists $taken $key] || [dict get $taken $key] < $wanted } {
    incr short
  }
}
puts "clock balance: $short of [dict size $top] sinks lose fewer than $wanted stages"
puts "clock balance: [llength $chains] delay chains, $removed delay buffers removed"
estimate_parasitics -placement
lassign [balance_sinks] top partitions
balance_summary chains $top $partitions

# EARLY LEAVES
# A leaf driver (buffer or clock gate) whose sinks all come early gets delay
# buffers ahead of its clock input, as long as its latest sink stays under
# the latest sink of the top.
set buffer_cell [lindex [get_lib_cells */$::env(CLOCK_BALANCE_BUFFER)] 0]
set step $::env(CLOCK_BALANCE_STEP_PS)
set padded 0
for { set round 1 } { $round <= 2 } { incr round } {
  set latest_top [tcl::mathfunc::max {*}[dict values $top]]
  set floor [expr { $latest_top - 2 * $balance_half_ps }]
  set sinks_of {}
  dict for {key value} $top {
    set driver [[$::balance_iterm($key) getNet] getFirstOutput]
    if { $driver eq "NULL" || ![balance_is_node [$driver getInst]] } {
      continue
    }
    set leaf 1
    foreach load [balance_loads [$::balance_iterm($key) getNet]] {
      if { [balance_is_node [$load getInst]] } {
        set leaf 0
      }
    }
    if { $leaf } {
      dict lappend sinks_of [$driver getInst] $key
    }
  }
  set count 0
  dict for {driver keys} $sinks_of {
    set values [lmap key $keys { dict get $top $key }]
    set earliest [tcl::mathfunc::min {*}$values]
    set latest [tcl::mathfunc::max {*}$values]
    set wanted [expr { int(ceil(($floor - $earliest) / $step - 0.5)) }]
    set room [expr { int(floor(($latest_top - $latest) / $step)) }]
    set buffers [expr { min($wanted, $room) }]
    if { $buffers <= 0 } {
      continue
    }
    set name [[$driver getMaster] getName]
    set input [expr { [string match ICG* $name] ? "CLK" : "A" }]
    lassign [$driver getLocation] x y
    set inst_name [$driver getName]
    for { set index 0 } { $index < $buffers } { incr index } {
      set label "clock_pad_[incr padded]"
      set cell [dict get $::sta_cells $inst_name]
      set pin ""
      foreach candidate [get_pins -of_objects $cell] {
        if { [get_property $candidate lib_pin_name] eq $input } {
          set pin $candidate
        }
      }
      insert_buffer -buffer_cell $buffer_cell -load_pins $pin \
        -location [list [expr { $x / double($units) }] [expr { $y / double($units) }]] \
        -buffer_name $label -net_name $label
    }
    incr count
  }
  puts "clock balance round $round: $count early leaves padded, $padded buffers in all"
  if { $count == 0 } {
    break
  }
  estimate_parasitics -placement
  lassign [balance_sinks] top partitions
}
balance_summary leaves $top $partitions

# PARTITION PINS
set values [lsort -real [dict values $top]]
set target [expr { [lindex $values [expr { [llength $values] / 2 }]] - $balance_offset_ps - $partition_middle }]
puts [format "clock balance: partition pins target %.1f ps" $target]
set added 0
for { set round 1 } { $round <= 8 } { incr round } {
  set short {}
  dict for {key value} $partitions {
    if { $value < $target - $::env(CLOCK_BALANCE_STEP_PS) / 2.0 } {
      lappend short [join $key /]
    }
  }
  if { [llength $short] == 0 } {
    break
  }
  foreach name $short {
    set pin [get_pins $name]
    set box [[sta::sta_to_db_pin $pin] getBBox]
    set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $units }]
    set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $units }]
    set label "clock_balance_[incr added]"
    insert_buffer -buffer_cell $buffer_cell -load_pins $pin -location [list $x $y] \
      -buffer_name $label -net_name $label
  }
  estimate_parasitics -placement
  lassign [balance_sinks] top partitions
}
foreach net [$block getNets] {
  if { [regexp {^clock_(balance|pad)_} [$net getName]] } {
    $net setSigType CLOCK
  }
}
puts "clock balance: $added buffers ahead of the partition clock pins"
detailed_placement
estimate_parasitics -placement
lassign [balance_sinks] top partitions
balance_summary end $top $partitions
