# Diagnostic: on the routed database and the ECO round's extraction, list the hold endpoints below the ECO's
# hold margin with their setup slack, and report the paths through engine 0's local_enable[4].
source [file join [file dirname [info script]] round_session.tcl]
set margin $::env(ECO_HOLD_MARGIN)
set ends [find_timing_paths -path_delay min -slack_max $margin -group_path_count 100000 -endpoint_path_count 1]
puts "TRACE hold endpoints below $margin ns: [llength $ends]"
set holds {}
foreach end $ends {
  lappend holds [list [get_full_name [get_property $end endpoint]] [get_property $end slack]]
}
set rows {}
foreach item $holds {
  lassign $item name hold
  set setup_path [find_timing_paths -path_delay max -to [get_pins $name] -group_path_count 1]
  set setup [expr {[llength $setup_path] ? [get_property [lindex $setup_path 0] slack] : 1e9}]
  set need [expr {$margin - $hold}]
  lappend rows [list $name $hold $setup $need [expr {$setup - $need}]]
}
foreach row [lsort -real -index 4 $rows] {
  puts [format "TRACE %s hold %.3f setup %.3f needs %.3f setup after %.3f" {*}$row]
}
report_checks -path_delay min -through [get_pins -of_objects [get_cells -hierarchical {*engine[0]*local_enable[4]$_DFF_PN0_}] -filter {direction == output}] -format full_clock_expanded -fields {slew cap fanout}
report_checks -path_delay max -through [get_pins -of_objects [get_cells -hierarchical {*engine[0]*local_enable[4]$_DFF_PN0_}] -filter {direction == output}] -format full_clock_expanded
