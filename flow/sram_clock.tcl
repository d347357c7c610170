# BANK CLOCK ADVANCE
# A bank must see its clock at least 0.8 ns (slow corner) before the earliest register that feeds it, so that its
# clock-to-output covers the SRAM input hold of up to 1.05 ns. A bank that is later moves up its own branch of
# the tree to the nearest stage that gives that advance, never above a clock gate or a mux. A stage nearest the
# target could leave the bank 0.2 ns short, and the hold repair then crowded the bank pins with buffers. One that
# passed over full stages left a bank 1.6 ns early, and the read data then took the hold buffers.
set sram_advance 0.8e-9
set block [ord::get_db_block]

source [file join [file dirname [info script]] clock_latency.tcl]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set name [$inst getName]
  set clock_iterm [$inst findITerm A_CLK]

  # Registers that feed the bank
  set registers [get_fanin -to [get_pins $name/A_* -filter "direction == input"] -startpoints_only -only_cells -flat]
  # The earliest of them sets the hold.
  set arrivals {}
  foreach register $registers {
    set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
    if {[llength $clock_pin] == 0} continue
    set latency [clock_latency [lindex $clock_pin 0] slow]
    if {$latency > 0.0} {
      lappend arrivals $latency
    }
  }
  if {[llength $arrivals] == 0} continue
  set register_arrival [tcl::mathfunc::min {*}$arrivals]
  set target [expr {$register_arrival - $sram_advance}]

  set before [clock_latency [get_pins $name/A_CLK] slow]
  set best_net [advance_branch_stage [get_pins $name/A_CLK] $target]

  if {$best_net ne [$clock_iterm getNet]} {
    $clock_iterm disconnect
    $clock_iterm connect $best_net
  }
  estimate_parasitics -placement
  utl::info FLW 50 [format "bank clock %s: earliest register %.3f ns, bank %.3f ns before, %.3f ns after, on %s" $name \
    [expr {$register_arrival * 1e9}] [expr {$before * 1e9}] \
    [expr {[clock_latency [get_pins $name/A_CLK] slow] * 1e9}] [$best_net getName]]
}
