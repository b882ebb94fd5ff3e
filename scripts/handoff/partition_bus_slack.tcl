proc fail {message} {
    puts "PARTITION ERROR [string map {\n { }} $message]"
    exit 1
}

proc need {path} {
    if {![file isfile $path]} { fail "missing $path" }
    return $path
}

proc ps {value} {
    if {![string is double -strict $value] || abs($value) > 1e6} { fail "no finite figure ($value)" }
    format %+.1f $value
}

set corner $::env(PARTITION_CORNER)

# The kit's Liberty warns about timing groups on output ports for every corner.
suppress_msg 1212

# LIBRARIES AND NETLIST
source [file join [file dirname [info script]] kit_liberty.tcl]
set libraries [kit_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM $corner $::env(PARTITION_OUT)]
if {[catch {
    foreach library $libraries { read_liberty $library }
    read_verilog [need $::env(PARTITION_NETLIST)]
    link_design -no_black_boxes $::env(PARTITION_NAME)
} message]} { fail $message }
set_cmd_units -time ps

# PARASITICS
if {[catch { read_spef [need $::env(PARTITION_SPEF)] } message]} { fail $message }

# A driver without parasitics is allowed only where nothing loads its net, as on
# unconnected outputs and the unread test_mode pin.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated} $annotation -> unannotated]} { fail "no annotation report" }
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} { fail "no annotation report" }
set loaded {}
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} continue
    if {[set pin [get_pins -quiet $name]] ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        fail "unannotated driver $name is not in the netlist"
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
        lappend loaded $name
    }
}
puts "PARTITION $corner unannotated drivers $unannotated, loaded [llength $loaded], partial $partial"
if {[llength $loaded] > 0} { fail "[llength $loaded] loaded drivers have no parasitics, such as [lindex $loaded 0]" }
if {$partial > 0} { fail "$partial drivers have parasitics for only some of their loads" }

# CONSTRAINTS
# The SDC counts port budgets from the built tree's mean arrival, and is read
# from the project's root as the sign-off reads it.
set ::clock_tree_built 1
cd $::env(PARTITION_ROOT)
foreach sdc $::env(PARTITION_SDC) {
    if {[catch { source [need $sdc] } message]} { fail "$sdc: $message" }
}
set_propagated_clock [all_clocks]

# Under sta the mean arrival also counts the register files' clock pins, which
# the sign-off's OpenROAD session leaves out as block masters. The reference
# register is printed, so that a move of it shows.
if {[array size ::clock_arrival::chosen] != 1} { fail "the SDC sets no port budget against a reference register" }
regsub {^[^,]*,} [lindex [array names ::clock_arrival::chosen] 0] {} reference
puts "PARTITION $corner budgets against $reference"

# BUSES
# A bus is NAME=PATTERN[,PATTERN] of the partition's ports. Its inputs are timed
# from the ports and its outputs to them.
if {[llength $::env(PARTITION_BUSES)] == 0} { fail "no bus is given" }
set buses {}
foreach bus $::env(PARTITION_BUSES) {
    lassign [split $bus =] name patterns
    if {[llength [split $bus =]] != 2 || $name eq "" || $patterns eq ""} { fail "$bus is not NAME=PATTERN" }
    set inputs {}
    set outputs {}
    foreach pattern [split $patterns ,] {
        if {[llength [get_ports -quiet $pattern]] == 0} { fail "bus $name: $pattern matches no port" }
        lappend inputs {*}[get_ports -quiet $pattern -filter "direction == input"]
        lappend outputs {*}[get_ports -quiet $pattern -filter "direction == output"]
    }
    lappend buses [list $name $inputs $outputs]
}

foreach bus $buses {
    lassign $bus name inputs outputs
    set figures {}
    set points {}
    foreach side {max min} check {setup hold} {
        set worst ""
        foreach ports [list $inputs $outputs] through {-from -to} {
            if {[llength $ports] == 0} continue
            set paths [find_timing_paths -path_delay $side $through $ports -sort_by_slack \
                           -group_path_count 1 -endpoint_path_count 1]
            if {[llength $paths] == 0} continue
            # The path objects are freed by the next search, so they are read at once.
            set path [lindex $paths 0]
            set slack [ps [get_property $path slack]]
            if {$worst eq "" || $slack < [lindex $worst 0]} {
                set worst [list $slack [get_full_name [get_property $path startpoint]] \
                               [get_full_name [get_property $path endpoint]]]
            }
        }
        if {$worst eq ""} { fail "bus $name: no $check path is timed at its ports" }
        lassign $worst slack start end
        lappend figures "$check $slack"
        lappend points "$check $start to $end"
    }
    puts "PARTITION $corner $name [join $figures { }] ps"
    foreach line $points { puts "PARTITION $corner $name $line" }
}
puts "PARTITION done"
