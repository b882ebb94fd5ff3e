set here [file dirname [info script]]
source $here/bumps.tcl
source $here/partition_keepout.tcl
