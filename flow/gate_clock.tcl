# GATED BRANCH ADVANCE
# The tree builder hangs each clock gate on a leaf of the bank tree and builds a full tree under it, so the gated
# registers see clk 0.5 to 0.8 ns after the free ones. Each gate moves up its branch of the bank tree to the stage
# that brings the mean of its registers closest to the mean of the free registers.
source [file join [file dirname [info script]] clock_latency.tcl]
set ::block [ord::get_db_block]

# Mean clk arrival over one register of every leaf net under a net
proc leaf_mean {net} {
  set sum 0.0
  set count 0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    set sampled 0
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {!$sampled && [[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] getType] ne "BLOCK"} {
        set pin [get_pins -quiet [$inst getName]/CLK]
        if {[llength $pin] == 0} continue
        set sum [expr {$sum + [clock_latency $pin slow]}]
        incr count
        set sampled 1
      }
    }
  }
  return [expr {$count ? $sum / $count : 0.0}]
}

set free_mean [leaf_mean [[[$::block findInst clkbuf_regs_0_clk] findITerm X] getNet]]

foreach inst [$::block getInsts] {
  if {![string match *slgcp* [[$inst getMaster] getName]]} continue
  set name [$inst getName]
  set clock_iterm [$inst findITerm CLK]
  set gated_net [[$inst findITerm GCLK] getNet]
  if {$gated_net eq "NULL"} continue
  set gated_mean [leaf_mean $gated_net]
  if {$gated_mean == 0.0} continue

  set before [clock_latency [get_pins $name/CLK] slow]
  set target [expr {$before - ($gated_mean - $free_mean)}]
  set best_net [nearest_branch_stage [get_pins $name/CLK] $target]

  if {$best_net ne [$clock_iterm getNet]} {
    $clock_iterm disconnect
    $clock_iterm connect $best_net
  }
  estimate_parasitics -placement
  set after [clock_latency [get_pins $name/CLK] slow]
  utl::info FLW 51 [format \
    "gate clock %s: free registers %.3f ns, gated registers %.3f ns, gate %.3f ns before, %.3f ns after, on %s" \
    $name [expr {$free_mean * 1e9}] [expr {$gated_mean * 1e9}] [expr {$before * 1e9}] [expr {$after * 1e9}] \
    [$best_net getName]]
}
