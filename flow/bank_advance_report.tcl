# Every bank's clock advance on one database, func mode at the slow corner, with the wire figures that explain it:
# the slew at the bank's clock pin and the cell that drives it. A diagnostic: it judges nothing.
set ::env(CORNERS) slow
set ::env(FLOW_SDC) [file join [file dirname [info script]] durazno_chip_func.sdc]
set ::env(CLOCK_TREE_BUILT) 1
source [file join [file dirname [info script]] timing_session.tcl]
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] bank_advance.tcl]
puts "ADVANCE database $::env(PLACED_DB) parasitics [expr {$::env(SPEF_FILE) ne "" ? $::env(SPEF_FILE) : "estimated"}]"

dict for {label inst} $::fp(banks) {
  set figures [bank_clock_figures $inst slow]
  if {$figures eq ""} {
    puts "ADVANCE $label no clk arrival or no feeding register"
    continue
  }
  set clock_pin [get_pins [$inst getName]/A_CLK]
  set driver [[net_driver [[$inst findITerm A_CLK] getNet]] getInst]
  puts [format "ADVANCE %-4s advance %s ns  bank %s  earliest %s  mean %s  slew %.3f  driver %s (%s)  earliest register %s" \
    $label [format_ns [dict get $figures advance]] [format_ns [dict get $figures bank]] \
    [format_ns [dict get $figures earliest]] [format_ns [dict get $figures mean]] \
    [get_property $clock_pin slew_max] [string map {\\ {}} [$driver getName]] [[$driver getMaster] getName] \
    [string map {\\ {}} [dict get $figures earliest_pin]]]
}
puts "ADVANCE done"
