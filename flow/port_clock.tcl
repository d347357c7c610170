# PORT REGISTERS AND TEST CLOCKS
# Sign-off holds the registers on port paths within 0.5 ns (func) and 1.2 ns (shift) of the mean clk arrival over
# all registers, at every corner. Two steps of the tree stage serve that.
#
# Test clocks. In test mode each clock mux passes clk to the sample or SPI registers. The tree builder hangs the
# mux's clk input on a leaf, so those registers, the sample capture and SPI registers on port paths among them,
# saw clk about 1 ns after the mean in shift, and spi_miso's register, a falling-edge one, 1.8 ns after it once
# routed. The mux's clk input moves up its own branch, through buffers only, to the stage that brings the mean of
# the mux's rising-edge registers closest to the mean of all clk registers. The mux's delay and the subtree under
# it are read from the functional clock, which takes the same arcs from the mux output down. Functional mode
# does not time the clk input, so this changes no functional path.
#
# Late port registers. A register on a port path of this session (func, with scan_en free) that sees clk more than
# PORT_TOLERANCE after the mean moves its clock pin up its own branch to the stage nearest the mean. A register
# that comes early is left to the timing ECO, which delays it with a buffer.
source [file join [file dirname [info script]] clock_latency.tcl]
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set port_tolerance 0.15e-9
set clock_muxes {u_core/u_smp_clock_mux/u_cell smp_clk u_core/u_spi_clock_mux/u_cell spi_sck}

# Mean slow-corner latency of CLOCK_NAME's EDGE over the registers under NET, through tree buffers and inverters,
# or "" when none sees that edge. A register sees the falling edge only if it is clocked on it.
proc subtree_mean {net clock_name edge} {
  set sum 0.0
  set count 0
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$inst getMaster] getType] ne "BLOCK"} {
        set clock_pin [get_pins [$inst getName]/CLK]
        if {$edge eq "fall" && [clock_latency $clock_pin slow $clock_name rise] != 0.0} continue
        set latency [clock_latency $clock_pin slow $clock_name $edge]
        if {$latency == 0.0} continue
        set sum [expr {$sum + $latency}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

set mean [expr {[mean_clock_arrival clk slow] * 1e-9}]
utl::info FLW 61 [format "port clock: mean clk arrival %.3f ns over all registers" [expr {$mean * 1e9}]]

# The clk arrival (EDGE) that a pin moved onto a stage of a branch would see, for a stage of branch_stages: its
# driver's output for a stage above the pin's own net, where branch_stages reads the driver's input.
proc stage_arrival {stage index edge} {
  lassign $stage net rise_arrival stage_pin
  if {$index == 0} {
    return [clock_latency $stage_pin slow clk $edge]
  }
  set driver [net_driver $net]
  set inst [$driver getInst]
  return [clock_latency [get_pins [$inst getName]/[[$driver getMTerm] getName]] slow clk $edge]
}

# The stage of PIN's branch, with room for one more load or the pin's own, whose arrival lies nearest TARGET, as
# {net arrival}.
proc nearest_stage {pin target} {
  set best {}
  set index 0
  foreach stage [branch_stages $pin] {
    set net [lindex $stage 0]
    if {$index == 0 || [net_loads $net] < $::gate_fanout_limit} {
      set arrival [stage_arrival $stage $index rise]
      if {[llength $best] == 0 || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
        set best [list $net $arrival]
      }
    }
    incr index
  }
  return $best
}

# TEST CLOCKS
# For each stage of the branch, the registers' arrivals are the stage's own plus what the mux and the subtree add,
# for the rising-edge registers and, where the mux has any, for the falling-edge ones; the clk pad passes a
# falling edge about 1 ns slower at the slow corner. The stage taken is the one whose worse register group lies
# nearest the mean.
foreach {mux clock_name} $clock_muxes {
  set test_pin [get_pins $mux/A1]
  set test_iterm [sta::sta_to_db_pin $test_pin]
  set output_net [[sta::sta_to_db_pin [get_pins $mux/X]] getNet]
  set groups {}
  foreach edge {rise fall} {
    set at_input [clock_latency [get_pins $mux/A0] slow $clock_name $edge]
    set below [subtree_mean $output_net $clock_name $edge]
    if {$below eq "" || $at_input == 0.0} continue
    lappend groups $edge [expr {$below - $at_input}]
  }
  if {[llength $groups] == 0} {
    utl::error FLW 62 "port clock: $mux has no $clock_name arrival at its input or its registers"
  }
  set best_net ""
  set best_cost 0.0
  set best_text ""
  set index -1
  foreach stage [branch_stages $test_pin] {
    incr index
    set net [lindex $stage 0]
    if {$index > 0 && [net_loads $net] >= $::gate_fanout_limit} continue
    set cost 0.0
    set text {}
    foreach {edge through} $groups {
      set arrival [expr {[stage_arrival $stage $index $edge] + $through - $mean}]
      set cost [expr {max($cost, abs($arrival))}]
      lappend text [format "%s %+.3f" $edge [expr {$arrival * 1e9}]]
    }
    if {$best_net eq "" || $cost < $best_cost} {
      set best_net $net
      set best_cost $cost
      set best_text [join $text ", "]
    }
  }
  if {$best_net ne [$test_iterm getNet]} {
    $test_iterm disconnect
    $test_iterm connect $best_net
  }
  utl::info FLW 63 [format "port clock: %s test clock input on %s, its registers from the mean in test mode: %s ns" \
    $mux [$best_net getName] $best_text]
}
estimate_parasitics -placement

# LATE PORT REGISTERS
set port_registers [dict create]
foreach port [get_ports {irq scan_out*}] {
  foreach path [find_timing_paths -to $port -path_delay max -corner slow -group_path_count 1] {
    if {[get_name [get_property $path startpoint_clock]] ne "clk"} continue
    dict set port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
  }
}
foreach port [get_ports {scan_in*}] {
  foreach path [find_timing_paths -from $port -path_delay max -corner slow -group_path_count 1] {
    if {[get_name [get_property $path endpoint_clock]] ne "clk"} continue
    dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
  }
}
set advanced 0
set gates_moved 0
# The arrival a move gives is estimated from the stage alone, so the step reads the arrivals again and repeats once.
for {set pass 1} {$pass <= 2} {incr pass} {
  foreach register [dict keys $port_registers] {
    set clock_pin [get_pins $register/CLK]
    set clock_iterm [sta::sta_to_db_pin $clock_pin]
    set arrival [clock_latency $clock_pin slow]
    set late [expr {$arrival - $mean}]
    set note "kept"
    if {$late > $port_tolerance} {
      lassign [nearest_stage $clock_pin $mean] best_net expected
      set note "no earlier stage with room on its branch"
      if {$best_net ne [$clock_iterm getNet]} {
        $clock_iterm disconnect
        $clock_iterm connect $best_net
        set note [format "on %s at about %+.3f ns" [$best_net getName] [expr {($expected - $mean) * 1e9}]]
        incr advanced
      } else {
        set expected $arrival
      }
      # Still late at the top of a gated branch: the gate moves up its own branch by what is left.
      set gate [net_driver $best_net]
      set gated [expr {$gate ne "NULL" && [string match *slgcp* [[[$gate getInst] getMaster] getName]]}]
      if {$expected - $mean > $port_tolerance && $gated} {
        set gate_inst [$gate getInst]
        set gate_pin [get_pins [$gate_inst getName]/CLK]
        set gate_before [clock_latency $gate_pin slow]
        lassign [nearest_stage $gate_pin [expr {$gate_before - ($expected - $mean)}]] gate_net gate_expected
        set gate_iterm [sta::sta_to_db_pin $gate_pin]
        if {$gate_net ne [$gate_iterm getNet]} {
          $gate_iterm disconnect
          $gate_iterm connect $gate_net
          append note [format ", its gate %s on %s, %.3f ns earlier" [$gate_inst getName] [$gate_net getName] \
            [expr {($gate_before - $gate_expected) * 1e9}]]
          incr gates_moved
        }
      }
    }
    utl::info FLW 64 [format "port clock: pass %d, %s %+.3f ns from the mean, %s" $pass $register \
      [expr {$late * 1e9}] $note]
  }
  estimate_parasitics -placement
}
utl::info FLW 65 "port clock: [dict size $port_registers] port registers, $advanced moved up their branch,\
  $gates_moved gates moved"
