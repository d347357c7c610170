# BANK CLOCK ADVANCE
# A bank must see its clock about 0.8 ns (slow corner) before the registers that feed it, so that their
# clock-to-output covers the SRAM input hold of up to 1.05 ns. A bank that is later moves up its own branch of
# the tree to the stage closest to that, never above a clock gate or a mux.
set sram_advance 0.8e-9
set block [ord::get_db_block]

source [file join [file dirname [info script]] clock_latency.tcl]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} continue
  set name [$inst getName]
  set clock_iterm [$inst findITerm A_CLK]

  # Registers that feed the bank
  set registers [get_fanin -to [get_pins $name/A_* -filter "direction == input"] -startpoints_only -only_cells -flat]
  set sum 0.0
  set count 0
  foreach register $registers {
    set clock_pin [get_pins -quiet [get_full_name $register]/CLK]
    if {[llength $clock_pin] == 0} continue
    set sum [expr {$sum + [clock_latency [lindex $clock_pin 0] slow]}]
    incr count
  }
  if {$count == 0} continue
  set register_arrival [expr {$sum / $count}]
  set target [expr {$register_arrival - $sram_advance}]

  set before [clock_latency [get_pins $name/A_CLK] slow]
  set best_net [nearest_branch_stage [get_pins $name/A_CLK] $target]

  if {$best_net ne [$clock_iterm getNet]} {
    $clock_iterm disconnect
    $clock_iterm connect $best_net
  }
  estimate_parasitics -placement
  utl::info FLW 50 [format "bank clock %s: registers %.3f ns, bank %.3f ns before, %.3f ns after, on %s" $name \
    [expr {$register_arrival * 1e9}] [expr {$before * 1e9}] \
    [expr {[clock_latency [get_pins $name/A_CLK] slow] * 1e9}] [$best_net getName]]
}
