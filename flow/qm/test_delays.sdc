# CHAIN INPUT DELAYS FOR THE FLOW'S TEST REPAIR
# Only the minimum delays of the shift SDC are given, since the flow times
# the chains at the functional period, where the shift mode's maximum delays
# do not apply.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival pclk] -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}[at_mean_arrival core] -min 0 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
