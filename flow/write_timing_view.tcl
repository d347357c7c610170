set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)

# LIBRARIES
# Every session loads the views of one corner only. With several corners loaded, the model of the fast corner
# was written with slow delays.
set io_corner [dict get {
  slow_1p08V_125C slow_1p08V_3p0V_125C
  typ_1p20V_25C typ_1p2V_3p3V_25C
  fast_1p32V_m40C fast_1p32V_3p6V_m40C
} $corner]
# The banks' fast view is characterized at -55 C. It is the only fast view there is.
set bank_corner [string map {m40C m55C} $corner]

read_liberty $::env(PLATFORM_DIR)/lib/sg13g2_stdcell_$corner.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_$io_corner.lib
foreach lef $::env(ADDITIONAL_LEFS) {
  set bank [file rootname [file tail $lef]]
  if {[string match RM_IHPSG13_* $bank]} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${bank}_$bank_corner.lib
  }
}

# DESIGN
read_db $::env(VIEWS_DB)
read_sdc $views/durazno_chip_func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
# The SPEF divider is |, since the flat names hold slashes. The reader matches names with its own divider, so
# that is set to | while the file is read.
sta::set_path_divider |
read_spef $views/durazno_chip_$corner.spef
sta::set_path_divider /
report_parasitic_annotation

# MODEL
puts "VIEWS $corner setup wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ns,\
  hold wns [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ns"
write_timing_model -library_name durazno_chip_$corner -cell_name durazno_chip $views/durazno_chip_$corner.lib
