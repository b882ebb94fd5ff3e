# The kit's Liberty of one corner, as the flow's corners and the flat checks
# read it. The SEQ files are read from a copy without the condition on the clock
# gate's CLK to GCLK arc, since OpenSTA passes no clock edge through that arc
# while SE is held at 1.
proc kit_liberty {nldm corner out} {
    file mkdir $out
    set libraries {}
    foreach threshold {LVT RVT SLVT} {
        foreach {group ending} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SEQ 220123.lib SIMPLE 211120.lib.gz} {
            set path [need $nldm/asap7sc7p5t_${group}_${threshold}_${corner}_nldm_$ending]
            if {$group eq "SEQ"} {
                set handle [open $path]
                set text [read $handle]
                close $handle
                set count [regsub -all -line {^([ \t]*)when : "\(ENA\) \+ \(!ENA \* SE\)";$} $text {\1} text]
                if {$count == 0} { fail "$path has no clock gate condition to drop" }
                set path $out/[file tail $path]
                set handle [open $path w]
                puts -nonewline $handle $text
                close $handle
            }
            lappend libraries $path
        }
    }
    # The SRAM macros have a typical view only.
    lappend libraries [need $nldm/fakeregfile_128x64.lib] [need $nldm/fakeram7_2048x39.lib]
}
