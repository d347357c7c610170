# The SDC is read again once the tree is built, so that every path is timed with the propagated clock and the
# port paths with the tree's insertion delay from the clock pad.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# GATED BRANCHES
source [file join [file dirname $::env(POST_CTS_TCL)] gate_clock.tcl]

# BANK CLOCKS
source [file join [file dirname $::env(POST_CTS_TCL)] sram_clock.tcl]

# PORT REGISTERS AND TEST CLOCKS
source [file join [file dirname $::env(POST_CTS_TCL)] port_clock.tcl]

# FANOUT
source [file join [file dirname $::env(POST_CTS_TCL)] clock_fanout.tcl]

# UNLOADED BUFFERS
source [file join [file dirname $::env(POST_CTS_TCL)] clock_dead.tcl]
global_connect
estimate_parasitics -placement

repair_timing_helper
detailed_placement
global_connect

# The bank advance holds only once the fanout split and the legalization are done.
estimate_parasitics -placement
check_bank_advance
