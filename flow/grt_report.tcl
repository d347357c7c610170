source [file join [file dirname [info script]] connect.tcl]

# TIMING AT GLOBAL ROUTE
# The stage's last timing lines come from its setup repair, ahead of the hold buffers, the incremental route and
# the antenna repair. This is the figure that the routed chip is compared with.
puts [format "GRT setup wns %.3f ns tns %.1f ns, %d endpoints, hold wns %.3f ns, %d endpoints" \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::endpoint_violation_count max] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
  [sta::endpoint_violation_count min]]
puts [format "GRT slew %d, capacitance %d" [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
