# One chain through every flop of the partition, all on clk.
source [file join [file dirname [info script]] .. common scan.tcl]

set block [ord::get_db_block]
set start [[[$block findBTerm scan_in] getBBox] xMin]
set strip [expr { 5 * [$block getDbUnitsPerMicron] }]
set order [scan_order [scan_flops] $start $strip]
set order [scan_keep_off_end $order *meta*]
scan_stitch scan_in scan_out [list $order]
