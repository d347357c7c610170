source [file join [file dirname [info script]] decap.tcl]
# The stage's antenna repair after detailed routing keeps the global route's congestion rule.
source [file join [file dirname [info script]] incremental_route.tcl]
