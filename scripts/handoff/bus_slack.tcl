proc fail {message} {
    puts "BUS ERROR [string map {\n { }} $message]"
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

set here [file dirname [file normalize [info script]]]
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)

# FLAT DESIGN
# The flat check's session reads the kit and the flat netlist, places
# the partition's parasitics on every copy, checks the annotation and reads the
# SDC. It times nothing for a report of another name.
source [file join $here kit_liberty.tcl]
set ::env(FLAT_LIBERTY) [kit_liberty $::env(FLOW_HOME)/platforms/asap7/lib/NLDM $corner $::env(FLAT_OUT)]
foreach name {FLAT_NETLISTS FLAT_TOP_SPEF FLAT_PART_SPEF} {
    foreach path $::env($name) { need $path }
}
set ::env(FLAT_REPORT) buses
source [file join $here .. signoff flat_session.tcl]
proc fail {message} {
    puts "BUS ERROR [string map {\n { }} $message]"
    exit 1
}
set_cmd_units -time ps

# BUSES
# A bus is NAME=PATTERN[,PATTERN] of partition pins, and it is timed through
# those pins on every copy.
if {[llength $::env(FLAT_BUSES)] == 0} { fail "no bus is given" }
set buses {}
foreach bus $::env(FLAT_BUSES) {
    lassign [split $bus =] name patterns
    if {[llength [split $bus =]] != 2 || $name eq "" || $patterns eq ""} { fail "$bus is not NAME=PATTERN" }
    set pins {}
    foreach pattern [split $patterns ,] {
        foreach copy $copies {
            set found [get_pins -quiet [get_full_name $copy]/$pattern]
            if {[llength $found] == 0} { fail "bus $name: $pattern matches no pin of [get_full_name $copy]" }
            lappend pins {*}$found
        }
    }
    lappend buses [list $name $pins]
}

foreach bus $buses {
    lassign $bus name pins
    set figures {}
    set points {}
    foreach side {max min} check {setup hold} {
        set paths [find_timing_paths -path_delay $side -through $pins -sort_by_slack \
                       -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} { fail "bus $name: no $check path is timed through its pins" }
        set path [lindex $paths 0]
        lappend figures "$check [ps [get_property $path slack]]"
        lappend points "$check [get_full_name [get_property $path startpoint]] to [get_full_name [get_property $path endpoint]]"
    }
    puts "BUS $mode $corner $name [join $figures { }] ps"
    foreach line $points { puts "BUS $mode $corner $name $line" }
}
puts "BUS done"
