# BANK CLOCK ADVANCE
# A bank must see clk at least 0.8 ns (slow corner) before the earliest register that feeds it, so that its
# clock-to-output covers the SRAM input hold of up to 1.05 ns. The tree step, the ECO and the clock report all take
# the advance from here.
# The tree step and the ECO aim 0.12 ns higher, since their figures rest on estimated wires. On the final database
# of release 2.0 the placement estimate read EB3 at 0.745 ns and the final extraction at 0.633 ns, the largest drop
# of the nine banks.
set ::bank_advance_min 0.8e-9
set ::bank_routing_allowance 0.12e-9

source [file join [file dirname [info script]] clock_latency.tcl]

proc banks {} {
  return [lmap inst [[ord::get_db_block] getInsts] {
    expr {[[$inst getMaster] getType] eq "BLOCK" ? $inst : [continue]}
  }]
}

# The registers that feed a bank are the clk flops among the start points of its inputs. The clock pin is left
# out, so that a register driving a clock mux select is not counted.
proc bank_registers {name} {
  if {[info exists ::bank_registers($name)]} {
    return $::bank_registers($name)
  }
  set inputs {}
  foreach pin [get_pins $name/A_* -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ne "A_CLK"} {
      lappend inputs $pin
    }
  }
  set registers {}
  foreach cell [get_fanin -to $inputs -startpoints_only -only_cells -flat] {
    set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
    if {[llength $clock_pin] != 1} continue
    if {"clk" ni [lmap clock [get_property $clock_pin clocks] {get_name $clock}]} continue
    lappend registers $clock_pin
  }
  set ::bank_registers($name) $registers
  return $registers
}

# Clock figures of a bank at one corner, in seconds: bank, earliest, mean, advance, with count and earliest_pin.
# Empty when the bank has no clk at its clock pin or no register feeding it.
proc bank_clock_figures {inst {corner slow}} {
  set name [$inst getName]
  set clock_pin [get_pins $name/A_CLK]
  if {"clk" ni [lmap clock [get_property $clock_pin clocks] {get_name $clock}]} {
    return {}
  }
  set registers [bank_registers $name]
  if {[llength $registers] == 0} {
    return {}
  }
  set sum 0.0
  set earliest ""
  foreach register $registers {
    set arrival [clock_latency $register $corner]
    set sum [expr {$sum + $arrival}]
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
      set earliest_pin [get_full_name $register]
    }
  }
  set bank [clock_latency $clock_pin $corner]
  return [dict create bank $bank earliest $earliest earliest_pin $earliest_pin count [llength $registers] \
    mean [expr {$sum / [llength $registers]}] advance [expr {$earliest - $bank}]]
}

# The pin that takes a bank's clock from the tree: the input of the bank's own clock buffer, or the bank's clock
# pin where it has none
proc bank_clock_input {inst} {
  set clock_iterm [$inst findITerm A_CLK]
  set net [$clock_iterm getNet]
  set driver [net_driver $net]
  if {$driver eq "NULL" || [net_loads $net] != 1} {
    return $clock_iterm
  }
  set buffer [$driver getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    return $clock_iterm
  }
  return [lindex [lmap iterm [$buffer getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
}

# Moves a bank's clock input up its own branch, through buffers only, to the nearest stage at which the bank comes
# TARGET seconds ahead of its earliest register. The delay from the input to the bank pin is taken as it is now, so
# the wire to the new stage is seen only when the figures are read again. With ROOM set, a stage must have a place
# left under the fanout limit of 8. Returns the new net, or "" when no stage serves.
# A net whose pins change loses its parasitics and is timed without wire until it is estimated again, which made
# every register below a moved bank's stage look up to 0.8 ns early. Both nets are estimated at once.
proc advance_bank {inst target room} {
  set figures [bank_clock_figures $inst slow]
  set input [bank_clock_input $inst]
  set input_pin [get_pins [[$input getInst] getName]/[[$input getMTerm] getName]]
  set stages [branch_stages $input_pin]
  set below [expr {[dict get $figures bank] - [lindex $stages 0 1]}]
  foreach stage [lrange $stages 1 end] {
    lassign $stage net arrival
    if {$room && [net_loads $net] >= 8} continue
    if {$arrival + $below <= [dict get $figures earliest] - $target} {
      set old_net [$input getNet]
      $input disconnect
      $input connect $net
      foreach changed [list $old_net $net] {
        set driver [net_driver $changed]
        est::estimate_parasitic_net [get_nets -of_objects \
          [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
      }
      return $net
    }
  }
  return ""
}

proc format_ns {seconds} {
  return [format %.3f [expr {$seconds * 1e9}]]
}
