# Diagnostic: the worst setup paths of an ECO round's database, with the cells that each carries
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ROUTED_DB)
read_sdc $::env(FLOW_SDC)
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
foreach corner {slow fast} { read_spef -corner $corner $::env(ECO_DIR)/before/$corner.spef }
report_checks -path_delay max -path_group clk -group_path_count 1 -format full
report_checks -path_delay max -path_group clk -group_path_count 55 -endpoint_path_count 1 -format end
