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
write_corner_spefs $::env(ECO_DIR)/before
read_corner_spefs $::env(ECO_DIR)/before

set margin $::env(ECO_SHIFT_HOLD_MARGIN)
set listed 0
set list_file [open $::env(ECO_DIR)/shift_hold.txt w]
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin] {
  set pin [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  puts $list_file "$pin $slack"
  puts "ECO shift hold $pin [format %.3f $slack] ns"
  incr listed
}
close $list_file
puts "ECO shift hold endpoints below the margin: $listed"
