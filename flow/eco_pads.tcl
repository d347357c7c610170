source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(ROUTED_DB)
set block [ord::get_db_block]

source [file join [file dirname [info script]] eco_common.tcl]
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] route_layers.tcl]

# FILL
remove_fill_cells

# PARASITICS
# The last round's extraction of this database. Extracting in this session would leave wires that the detailed
# router refuses (DRT-1010).
global_route -start_incremental
estimate_parasitics -placement
read_corner_spefs $::env(ECO_INPUT_SPEFS)

# PAD OUTPUTS
# An input pad drives its core net from the ring, and the rounds before leave such nets alone. A pad whose core
# pin breaks a limit gets a buffer at the nearest point of the core, 5 um inside its edge. The pins toward the
# board carry the board load and are judged against the pad's tables instead.
set core [$block getCoreArea]
set inset [ord::microns_to_dbu 5.0]
set drive_buffer [lindex [get_lib_cells */$::env(ECO_DRIVE_BUFFER)] 0]
set touched {}
set buffers {}
set violators $::env(ECO_DIR)/electrical.rpt
report_check_types -max_slew -max_capacitance -violators > $violators
set report [open $violators]
foreach line [split [read $report] "\n"] {
  if {![string match "*VIOLATED*" $line]} continue
  set pin [get_pins -quiet [lindex $line 0]]
  if {[llength $pin] == 0} continue
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {![[[$iterm getInst] getMaster] isPad] || ![$iterm isOutputSignal] || $net eq "NULL"} continue
  if {[llength [$net getBTerms]] > 0 || [lsearch -exact $touched [$net getName]] >= 0} continue
  lassign [$iterm getAvgXY] found x y
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset)}]
  set name [unused_name eco_pad_buffer]
  insert_buffer -buffer_cell $drive_buffer -net [get_nets -of_objects $pin] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] -buffer_name $name -net_name ${name}_net

  # The pad now drives the buffer alone, and the buffer drives the loads.
  set pad_net [$iterm getNet]
  lappend touched [$pad_net getName]
  foreach load [$pad_net getITerms] {
    if {![$load isInputSignal]} continue
    set buffer [$load getInst]
    lappend buffers $buffer
    foreach buffer_iterm [$buffer getITerms] {
      if {[$buffer_iterm isOutputSignal]} {
        lappend touched [[$buffer_iterm getNet] getName]
      }
    }
    puts [format "ECO pad output %s buffered by %s" [get_full_name $pin] [$buffer getName]]
  }
}
close $report
puts "ECO pad outputs buffered: [llength $buffers]"
report_state buffered

# Only the new buffers move in legalisation.
set others {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $buffers $inst] < 0} {
    lappend others $inst
  }
}
legalize_around $others

# ROUTING
foreach name $touched {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_pads_congestion.rpt
route_with_antenna_repair eco_pads

write_eco_database

# RESULT
report_state routed
report_check_types -max_slew -max_capacitance -violators
