# One mode and one corner a session, as in the clock report
lassign [split $::env(NET_SESSION) _] check_mode check_corner
set flow_dir [file join [file dirname [info script]] .. flow]
set ::env(CORNERS) $check_corner
set ::env(FLOW_SDC) [file join $flow_dir durazno_chip_$check_mode.sdc]
set ::env(PLACED_DB) $::env(ROUTED_DB)
set ::env(CLOCK_TREE_BUILT) 1
source [file join $flow_dir timing_session.tcl]
set block [ord::get_db_block]

# NETS OF THE CHANGE
# Worst setup and hold slack through each net's driver
set list_file [open $::env(NET_LIST)]
set names [split [string trim [read $list_file]] "\n"]
close $list_file
set reported 0
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 84 "net $name is missing from $::env(ROUTED_DB)"
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {$driver eq ""} {
    utl::error FLW 85 "net $name has no driver"
  }
  set setup [get_property $driver slack_max]
  set hold [get_property $driver slack_min]
  puts [format "NET %s %s %s setup %s hold %s loads %d" $check_mode $check_corner $name \
    [expr {[string is double -strict $setup] ? [format %.3f $setup] : $setup}] \
    [expr {[string is double -strict $hold] ? [format %.3f $hold] : $hold}] [expr {[llength [$net getITerms]] - 1}]]
  incr reported
}
puts "metal eco nets $check_mode $check_corner: $reported nets reported"
