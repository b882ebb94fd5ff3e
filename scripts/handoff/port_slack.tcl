proc fail {message} {
    puts "PORT ERROR [string map {\n { }} $message]"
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

set mode $::env(PORT_MODE)
set corner $::env(PORT_CORNER)
set out $::env(PORT_OUT)

# The kit's Liberty warns about timing groups on output ports for every corner.
suppress_message STA 1212

# PHYSICAL VIEWS
# The SDC's mean clock arrival leaves out the sinks on block masters (the SRAMs
# and the partition), as the sign-off does, and it finds them in the LEF.
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef [need $platform/lef/asap7_tech_1x_201209.lef]
foreach threshold {L R SL} { read_lef [need $platform/lef/asap7sc7p5t_28_${threshold}_1x_220121a.lef] }
read_lef [need $platform/lef/fakeregfile_128x64.lef]
read_lef [need $platform/lef/fakeram7_2048x39.lef]
read_lef [need $::env(PORT_PART_LEF)]

# LIBRARIES
source [file join [file dirname [info script]] kit_liberty.tcl]
set libraries [kit_liberty $platform/lib/NLDM $corner $out]
lappend libraries [need $::env(PORT_PART_LIBERTY)]

if {[catch {
    foreach library $libraries { read_liberty $library }
    read_verilog [need $::env(PORT_NETLIST)]
    link_design $::env(PORT_TOP)
} message]} { fail $message }

# PARASITICS
# The SPEF has '|' as its divider and keeps the '/' of flattened names
# unescaped. They match the netlist's escaped names only while the path
# divider is '/', so the divider is left as it is.
read_spef [need $::env(PORT_SPEF)]

# A driver without parasitics is allowed only where nothing loads its net, as on
# unused inputs and unread macro outputs.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) partially unannotated} $annotation -> partial]} { fail "no annotation report" }
if {$partial > 0} { fail "$partial drivers have parasitics for only some of their loads" }
set unloaded 0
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
        fail "the loaded driver $name has no parasitics"
    }
    incr unloaded
}

# CONSTRAINTS
# The SDC counts port budgets from the built tree's mean arrival, and is read
# from the project's root as the sign-off reads it. It also sets the 5% OCV
# derate and the SRAMs' 10%.
set ::clock_tree_built 1
cd $::env(PORT_ROOT)
foreach sdc $::env(PORT_SDC) {
    if {[catch { source [need $sdc] } message]} { fail "$sdc: $message" }
}
set_propagated_clock [all_clocks]

# PORT GROUPS
# A group is NAME=PATTERN[,PATTERN]. Inputs are timed from the group's ports and
# outputs to them.
proc worst {name direction side through ports} {
    set paths [find_timing_paths -path_delay $side $through $ports -sort_by_slack \
                   -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} { fail "group $name: no $side path is timed at its $direction" }
    set path [lindex $paths 0]
    set points "[get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]"
    list [ps [get_property $path slack]] $points
}

if {[llength $::env(PORT_GROUPS)] == 0} { fail "no port group is given" }
set groups {}
foreach group $::env(PORT_GROUPS) {
    lassign [split $group =] name patterns
    if {[llength [split $group =]] != 2 || $name eq "" || $patterns eq ""} { fail "$group is not NAME=PATTERN" }
    set inputs {}
    set outputs {}
    foreach pattern [split $patterns ,] {
        if {[llength [get_ports -quiet $pattern]] == 0} { fail "group $name: $pattern matches no port" }
        lappend inputs {*}[get_ports -quiet $pattern -filter "direction == input"]
        lappend outputs {*}[get_ports -quiet $pattern -filter "direction == output"]
    }
    lappend groups [list $name $inputs $outputs]
}

puts "PORT $mode $corner unannotated drivers $unloaded, none loaded"
puts "PORT $mode $corner every path setup [ps [worst_slack -max]] hold [ps [worst_slack -min]] ps"

foreach group $groups {
    lassign $group name inputs outputs
    set figures {}
    set points {}
    foreach direction {inputs outputs} through {-from -to} {
        set ports [set $direction]
        if {[llength $ports] == 0} {
            lappend figures "no $direction"
            continue
        }
        set slacks {}
        foreach side {max min} check {setup hold} {
            lassign [worst $name $direction $side $through $ports] slack ends
            lappend slacks "$check $slack"
            lappend points "$direction $check [join $ends { to }]"
        }
        lappend figures "$direction [join $slacks { }]"
    }
    puts "PORT $mode $corner $name [join $figures {, }] ps"
    foreach line $points { puts "PORT $mode $corner $name $line" }
}
puts "PORT done"
