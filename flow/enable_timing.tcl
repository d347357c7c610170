source [file join [file dirname [info script]] timing_session.tcl]

# CLOCK GATE ENABLES
# The gate's own clock pin is the reference of its enable check. Once the tree is built that pin sits above the
# gate's registers, so an enable has less of the cycle than a register input beside it.
set gates [get_cells -hierarchical -filter "ref_name =~ sg13g2_*lgcp*"]
if {[llength $gates] == 0} {
  puts "ENABLE FAIL no clock gate found"
  exit 1
}
set enable_pins {}
foreach gate $gates {
  lappend enable_pins [get_pins [get_full_name $gate]/GATE]
}

set timed 0
set worst 1e9
set worst_pin ""
set below 0
foreach pin $enable_pins {
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack > 1e6} continue
  incr timed
  if {$slack < $worst} {
    set worst $slack
    set worst_pin [get_full_name $pin]
  }
  if {$slack < 1.0} {
    incr below
  }
}
if {$timed != [llength $enable_pins]} {
  puts [format "ENABLE FAIL %d of %d enables untimed" [expr {[llength $enable_pins] - $timed}] [llength $enable_pins]]
  exit 1
}
puts [format "ENABLE gates %d, worst setup slack %.3f ns at %s, %d below 1 ns" \
  [llength $gates] $worst $worst_pin $below]

# PATHS
report_checks -corner slow -path_delay max -to $enable_pins -group_path_count 20 -format end
report_checks -corner slow -path_delay max -to $enable_pins -fields {fanout} -digits 3
report_checks -corner fast -path_delay min -to $enable_pins -group_path_count 5 -format end
