# The session that both trace scripts share: the database ROUTED_DB with the flow SDC (FLOW_SDC), propagated
# clocks, and the extraction that the ECO round in ECO_DIR wrote before its repair, read as the ECO reads it
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ROUTED_DB)
read_sdc $::env(FLOW_SDC)
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] ../../flow/eco_common.tcl]
read_corner_spefs $::env(ECO_DIR)/before
