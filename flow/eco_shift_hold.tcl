source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] eco_common.tcl]
set_thread_count $::env(NUM_CORES)
read_db $::env(ROUTED_DB)
rename_clashing_nets

# The flow times functional mode only. In shift, every clock mux passes clk, so the synchronizer inputs behind
# the smp_clk and spi_sck branches become clk paths with a hold check.
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
write_corner_spefs $::env(ECO_DIR)/before
# The delay cells tried below get placement estimates on their own nets. Every other net keeps its extraction.
estimate_parasitics -placement
read_corner_spefs $::env(ECO_DIR)/before

# SHIFT HOLD ENDPOINTS
set margin $::env(ECO_SHIFT_HOLD_MARGIN)
set endpoints {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
  lappend endpoints [list [get_full_name [get_property $path endpoint]] [get_property $path slack]]
}

# DELAY CHAINS
# One delay cell a round left the SPI request registers behind the request gate 0.4 ns short after three rounds,
# since they lacked over 1 ns. Each endpoint therefore gets the chain that brings it to the margin here, in shift
# mode, and the ECO round inserts the same cells in the same order. The long cell goes in only while the endpoint
# lacks more than it adds at the slow corner, so that no functional path takes more delay than shift needs.
set short_cell [lindex [get_lib_cells */$::env(ECO_DELAY_CELL)] 0]
set long_cell [lindex [get_lib_cells */$::env(ECO_LONG_DELAY_CELL)] 0]
set longest_chain 8
set listed 0
set still_short 0
set list_file [open $::env(ECO_DIR)/shift_hold.txt w]
foreach endpoint $endpoints {
  lassign $endpoint name slack
  set pin [get_pins -quiet $name]
  set chain {}
  set reached $slack
  while {[llength $pin] > 0 && $reached < $margin && [llength $chain] < $longest_chain} {
    set cell [expr {$margin - $reached > $::env(ECO_LONG_DELAY) ? $long_cell : $short_cell}]
    buffer_beside $cell eco_shift_trial [sta::sta_to_db_pin $pin] -load_pins $pin
    lappend chain [get_name $cell]
    set reached [get_property $pin slack_min]
  }
  puts $list_file [concat $name $slack $chain]
  puts [format "ECO shift hold %s %.3f ns, %d delay cells, %.3f ns with them" $name $slack [llength $chain] $reached]
  incr listed
  if {$reached < $margin} {
    incr still_short
  }
}
close $list_file
puts "ECO shift hold endpoints below the margin: $listed"
puts "ECO shift hold endpoints still below it with their chains: $still_short"
