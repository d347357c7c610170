# CONGESTION RULE TRIAL
# Reads a tree-stage database, makes a crowded window over the south row of state banks, where attempt 8 of
# release 2.0 overflowed, routes it globally with overflow allowed, and repairs antennas once. KEEP_RULE=1 sources
# incremental_route.tcl first, as the flow does; KEEP_RULE=0 runs the stock repair_antennas, which clears the
# rule. Both insert diodes only, as the flow does. It times the repair and reports whether it ended.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(TRIAL_DB)
read_sdc [file rootname $::env(TRIAL_DB)].sdc
source [file join [file dirname [info script]] route_layers.tcl]
set window {1000 700 1300 1000}
set_global_routing_region_adjustment $window -layer Metal2 -adjustment 0.95
set_global_routing_region_adjustment $window -layer Metal3 -adjustment 0.95
global_route -congestion_iterations 5 -allow_congestion -verbose
if {$::env(KEEP_RULE)} {
  source [file join [file dirname [info script]] incremental_route.tcl]
}
set start [clock seconds]
if {$::env(KEEP_RULE)} {
  set diodes [repair_antennas -iterations 1]
} else {
  set diodes [repair_antennas -diode_only -iterations 1]
}
puts "TRIAL keep_rule $::env(KEEP_RULE): repair_antennas ended, $diodes diodes, [expr {[clock seconds] - $start}] s"
