source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]

source [file join [file dirname [info script]] eco_common.tcl]
rename_clashing_nets

read_sdc $::env(FLOW_SDC)
# The helpers measure the mean clock arrival only once the tree is declared built.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] route_layers.tcl]

# FILL
remove_fill_cells

# POWER GRID
source [file join [file dirname [info script]] snap_rails.tcl]

# PARASITICS
# Timing is repaired against the extracted wires at sign-off's corner scaling. The placement estimate comes first
# only so that the nets the repair changes are estimated again. Global routes cannot serve, because the routed
# database keeps none for many pins. The incremental route must start before the estimate, again for EST-0104.
source [file join [file dirname [info script]] incremental_route.tcl]
global_route -start_incremental
estimate_parasitics -placement
read_corner_spefs $::env(ECO_DIR)/before

report_state extracted

# CLOCK PINS OVER THE SLEW BOUND
# The pins are read here, on the extracted wires, before any step below changes a net. A buffer put on a leaf net
# leaves that net with a placement estimate, which read its other pins far lower than routed (0.488 ns extracted,
# 0.159 ns estimated), so pins read one by one during the insertion were passed over.
set slow_clock_pins [clock_pins_over_slew $::env(ECO_CLOCK_SLEW)]

# Each net's pins with their cells and places, to find the nets whose wires no longer fit after the repair
proc net_signatures {} {
  set signatures [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation] \
        [[$iterm getMTerm] getName]]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

proc cell_masters {} {
  set masters [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# REPAIR
set nets_before [net_signatures]
set masters_before [cell_masters]

# Antenna diodes take nets over the fanout limit of 8, and repair_design splits them with its weakest buffer,
# whatever the path's slack. A size-1 buffer there cost 0.7 ns once routed and a delay cell 1.6 ns, so only
# buffers of size 4 and up may serve this repair.
set weak_buffers [get_lib_cells [lmap name $::env(ECO_WEAK_BUFFERS) {string cat */ $name}]]
set_dont_use $weak_buffers
repair_design
unset_dont_use $weak_buffers

# DRIVERS
# repair_design judges each net by its placement estimate, so it leaves the nets whose routes detour. The driver of
# every net that still breaks a slew or capacitance limit on the extracted wires takes the next drive strength. A
# driver without one, a bank output among them, gets a buffer beside its pin instead. The net is routed again.
# An input pad drives its core net from the ring, so its buffer goes to the nearest point of the core, 5 um inside
# the edge. The pad pins toward the board carry the board load and are judged against the pad's tables instead.
set violators $::env(ECO_DIR)/electrical.rpt
report_check_types -max_slew -max_capacitance -violators > $violators
set drivers [dict create]
set bank_clock_pins [dict create]
set report [open $violators]
foreach line [split [read $report] "\n"] {
  if {![string match "*VIOLATED*" $line]} continue
  set pin [get_pins -quiet [lindex $line 0]]
  if {[llength $pin] == 0} continue
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {$net eq "NULL"} continue
  if {[$net getSigType] eq "CLOCK"} {
    if {[[[[sta::sta_to_db_pin $pin] getInst] getMaster] isBlock]} {
      dict set bank_clock_pins [get_full_name $pin] $pin
    }
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set drivers [$net getName] [list $iterm [get_nets -of_objects $pin]]
    }
  }
}
close $report

set drive_buffer [lindex [get_lib_cells */$::env(ECO_DRIVE_BUFFER)] 0]
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 5.0]
set upsized 0
set buffered 0
set pads_buffered 0
dict for {name driver} $drivers {
  lassign $driver iterm sta_net
  set inst [$iterm getInst]
  set master [$inst getMaster]
  if {[$master isPad]} {
    if {[llength [[$iterm getNet] getBTerms]] > 0} continue
    lassign [$iterm getAvgXY] found x y
    set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
    set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
    set buffer_name [unused_name eco_pad_buffer]
    insert_buffer -buffer_cell $drive_buffer -net $sta_net \
      -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $buffer_name \
      -net_name ${buffer_name}_net
    puts "ECO pad output [$inst getName]/[[$iterm getMTerm] getName] buffered at the core edge"
    incr pads_buffered
    continue
  }
  set candidate NULL
  if {![$master isBlock] && [regexp {^(.*)_(\d+)$} [$master getName] -> family strength]} {
    foreach stronger {2 4 8 16} {
      if {$stronger > $strength && $candidate eq "NULL"} {
        set candidate [[ord::get_db] findMaster ${family}_$stronger]
      }
    }
  }
  if {$candidate ne "NULL"} {
    $inst swapMaster $candidate
    incr upsized
    continue
  }
  buffer_beside $drive_buffer eco_drive_buffer $iterm -net $sta_net
  incr buffered
}
puts "ECO nets over slew or capacitance: [dict size $drivers], drivers upsized $upsized, buffered $buffered,\
  pad outputs buffered $pads_buffered"

# PORT REGISTERS
# Sign-off allows the registers on port paths 0.5 ns about their mean clock arrival, each read midway between its
# early and late arrival. A register more than ECO_PORT_SKEW before the mean gets a chain of clock buffers in
# front of its clock pin, one for each ECO_PORT_STEP that it lacks, since one buffer adds only 0.10 to 0.16 ns.
# The routed reading below keeps the rounds going while a register is still early.
source [file join [file dirname [info script]] clock_latency.tcl]
proc port_registers {} {
  # Chain heads behind a clock mux belong to smp_clk or spi_sck in this mode and are left alone.
  set registers {}
  foreach port [get_ports {irq scan_out*}] {
    foreach path [find_timing_paths -to $port -path_delay max -corner slow -group_path_count 1] {
      if {[get_name [get_property $path startpoint_clock]] ne "clk"} continue
      lappend registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]]
    }
  }
  foreach port [get_ports {scan_in*}] {
    foreach path [find_timing_paths -from $port -path_delay max -corner slow -group_path_count 1] {
      if {[get_name [get_property $path endpoint_clock]] ne "clk"} continue
      lappend registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
    }
  }
  return $registers
}

proc register_clock_arrival {register} {
  return [expr {[clock_latency [get_pins $register/CLK] slow] * 1e9}]
}

set mean [mean_clock_arrival clk slow]
set clock_buffer [lindex [get_lib_cells */$::env(ECO_CLOCK_BUFFER)] 0]
set moved 0
foreach register [port_registers] {
  set clock_pin [get_pins $register/CLK]
  set arrival [register_clock_arrival $register]
  puts [format "ECO port register %s arrival %.3f ns, mean %.3f ns" [get_full_name $clock_pin] $arrival $mean]
  set lacking [expr {$mean - $::env(ECO_PORT_SKEW) - $arrival}]
  if {$lacking > 0} {
    set count [expr {min(int(ceil($lacking / $::env(ECO_PORT_STEP))), $::env(ECO_PORT_BUFFERS))}]
    for {set index 0} {$index < $count} {incr index} {
      buffer_beside $clock_buffer eco_port_clock [sta::sta_to_db_pin $clock_pin] -load_pins $clock_pin
    }
    puts [format "ECO port register %s lacks %.3f ns, %d clock buffers" [get_full_name $clock_pin] $lacking $count]
    incr moved
  }
}
puts "ECO port registers clocked later: $moved"

# CLOCK PIN SLEW
# A flop far out on its leaf net gets a buffer of its own beside it. The banks keep their clock advance.
foreach item $slow_clock_pins {
  lassign $item clock_pin slew
  puts [format "ECO clock pin %s slew %.3f ns" [get_full_name $clock_pin] $slew]
  buffer_beside $clock_buffer eco_clock_slew [sta::sta_to_db_pin $clock_pin] -load_pins $clock_pin
}
puts "ECO clock pins given a buffer for slew: [llength $slow_clock_pins]"

# BANK CLOCKS
# A bank clock pin over its own limit gets a buffer beside it too. The buffer takes the slow ramp of the wire and
# cost release 2.0's banks 0.19 to 0.32 ns of their advance. Every bank short of the advance with the routing
# allowance then moves its clock input up its own branch to the nearest stage with a place left under the fanout
# limit. A bank without a buffer gets one before it moves, since the new stage lies farther away. The figures of a
# moved net are estimated, so the move is read again and repeated up to three times.
dict for {name clock_pin} $bank_clock_pins {
  buffer_beside $clock_buffer eco_bank_clock [sta::sta_to_db_pin $clock_pin] -load_pins $clock_pin
}
puts "ECO bank clock pins given a buffer for slew: [dict size $bank_clock_pins]"

source [file join [file dirname [info script]] bank_advance.tcl]
set bank_target [expr {$::bank_advance_min + $::bank_routing_allowance}]
set banks_moved 0
set banks_short 0
foreach inst [banks] {
  for {set pass 1} {$pass <= 3} {incr pass} {
    set figures [bank_clock_figures $inst slow]
    if {$figures eq "" || [dict get $figures advance] >= $bank_target} break
    set clock_iterm [$inst findITerm A_CLK]
    if {[bank_clock_input $inst] eq $clock_iterm} {
      set clock_pin [get_pins [$inst getName]/A_CLK]
      buffer_beside $clock_buffer eco_bank_clock $clock_iterm -load_pins $clock_pin
    }
    set old_net [[[bank_clock_input $inst] getNet] getName]
    set net [advance_bank $inst $bank_target 1]
    if {$net eq ""} break
    puts [format "ECO bank %s advance %s ns, clock input moved from %s to %s" [$inst getName] \
      [format_ns [dict get $figures advance]] $old_net [$net getName]]
    incr banks_moved
  }
  set figures [bank_clock_figures $inst slow]
  if {$figures eq "" || [dict get $figures advance] < $bank_target} {
    incr banks_short
  }
  if {$figures ne ""} {
    puts [format "ECO bank %s advance %s ns (estimated for moved nets)" [$inst getName] \
      [format_ns [dict get $figures advance]]]
  }
}
puts "ECO bank clock moves: $banks_moved, banks short of [format_ns $bank_target] ns: $banks_short"
if {$banks_moved > 0} {
  source [file join [file dirname [info script]] clock_dead.tcl]
}

# TIMING
# No buffer removal. Removing a buffer merges its two nets, and the global router then joins their routes at the
# buffer's pins. On the routed database it found no segment ending at such a pin, and the merge stopped the setup
# repair at its first endpoint with GRT-0703, an error that only the router's net merge raises.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence "sizeup,swap,buffer,clone" \
  -repair_tns 100
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -allow_setup_violations

# SHIFT HOLD
# Each endpoint that the shift-mode session listed takes the delay cells tried there, in the same order
set delayed 0
set list_file [open $::env(ECO_DIR)/shift_hold.txt]
foreach line [split [read $list_file] "\n"] {
  set pin [get_pins -quiet [lindex $line 0]]
  if {[llength $pin] == 0} continue
  foreach cell_name [lrange $line 2 end] {
    buffer_beside [lindex [get_lib_cells */$cell_name] 0] eco_shift_delay [sta::sta_to_db_pin $pin] -load_pins $pin
    incr delayed
  }
}
close $list_file
puts "ECO delay cells for shift hold: $delayed"

report_state repaired

# Only new and resized cells may move in legalisation, so that every other cell keeps its wires.
set unchanged {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters_before $name] && [dict get $masters_before $name] eq [[$inst getMaster] getName]} {
    lappend unchanged $inst
  }
}
legalize_around $unchanged

set rerouted 0
dict for {name pins} [net_signatures] {
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq $pins && ![dict exists $drivers $name]} {
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "ECO nets to route again: $rerouted"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
report_state global_route

# ROUTING
route_with_antenna_repair eco

write_eco_database

# RESULT
report_state routed
report_core_electrical routed
# Clock pins over the ECO's own clock slew bound on the routed wires: the next round buffers them, and a round
# leaves nothing to repair only with none.
set over_slew [clock_pins_over_slew $::env(ECO_CLOCK_SLEW)]
foreach item $over_slew {
  lassign $item clock_pin slew
  puts [format "ECO routed clock pin %s slew %.3f ns" [get_full_name $clock_pin] $slew]
}
puts "ECO routed clock pins over the slew bound: [llength $over_slew]"

# Banks short of the advance with the routing allowance on the routed wires: the next round moves them.
set banks_short 0
foreach inst [banks] {
  set figures [bank_clock_figures $inst slow]
  if {$figures eq "" || [dict get $figures advance] < $bank_target} {
    incr banks_short
  }
  if {$figures ne ""} {
    puts [format "ECO routed bank %s advance %s ns, earliest register %s" [$inst getName] \
      [format_ns [dict get $figures advance]] [dict get $figures earliest_pin]]
  }
}
puts "ECO routed banks short of the advance: $banks_short"

# Port registers still more than ECO_PORT_SKEW before the mean on the routed wires: the next round moves them.
set mean [mean_clock_arrival clk slow]
set early_ports 0
foreach register [port_registers] {
  set arrival [register_clock_arrival $register]
  if {$arrival < $mean - $::env(ECO_PORT_SKEW)} {
    puts [format "ECO routed port register %s/CLK arrival %.3f ns, mean %.3f ns" $register $arrival $mean]
    incr early_ports
  }
}
puts "ECO routed port registers early: $early_ports"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
