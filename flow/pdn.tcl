# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The ring sits in the 50 um between the core and the pads and takes its supply from the eight VDD and eight VSS pads.
# Its two bands are 16 um wide and run the length of each side, so the kit's rule TM2.bR (5.0 um beside a
# TopMetal2 line over 5 um wide on a parallel run over 50 um) sets their space.
define_pdn_grid -name core_grid -voltage_domains CORE -pins {TopMetal1 TopMetal2}
add_pdn_ring -grid core_grid -layers {TopMetal1 TopMetal2} -widths 16.0 -spacings 5.0 -core_offsets 10.0 \
  -connect_to_pads
add_pdn_stripe -grid core_grid -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal1 -width 4.0 -pitch 150.0 -offset 40.0 -extend_to_core_ring
add_pdn_stripe -grid core_grid -layer TopMetal2 -width 4.0 -pitch 150.0 -offset 40.0 -extend_to_core_ring
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {TopMetal1 TopMetal2}

# BANK GRID
# VDD! covers only the lowest 38.8 um of each bank's Metal4 pins and VDDARRAY! the rest, so the Metal5 straps of
# each net repeat every 30 um to cross both bands.
define_pdn_grid -name bank_grid -macro -cells {RM_IHPSG13_1P_.*} -halo {2.0 2.0 2.0 2.0} \
  -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid bank_grid -layer Metal5 -width 2.0 -pitch 30.0 -offset 10.0
add_pdn_connect -grid bank_grid -layers {Metal4 Metal5}
add_pdn_connect -grid bank_grid -layers {Metal5 TopMetal1}
