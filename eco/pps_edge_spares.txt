# Release 1.2 on the spare cells of release 1.1. Each line connects one pin to a net, after taking the pin off its
# old net. A net that release 1.1 lacks is made. Spare inputs that no line names stay on their tie cells. A cluster
# ties its flop and mux to one tie cell and its gates to the other, so no cluster gives up both of the first pair or
# all three gates, and every tie cell keeps a load.
# cell                            pin      net                                 function
#
# PPS_FALLING REGISTER (CONTROL[3])
spare_66_dff                      CLK      clknet_leaf_374_clk_core_regs       PPS_FALLING flop, clk leaf with 4 sinks
spare_66_dff                      RESET_B  u_core/u_host_port/net30186         rst_n, host port reset buffer with 5 loads
spare_66_dff                      D        u_core/u_host_port/pps_falling_next
spare_66_dff                      Q        u_core/u_host_port/pps_falling
spare_81_mux                      S        u_core/u_host_port/_0482_           write enable of CONTROL
spare_81_mux                      A0       u_core/u_host_port/pps_falling      hold
spare_81_mux                      A1       u_core/u_host_port/frame_data[3]    write_data[3]
spare_81_mux                      X        u_core/u_host_port/pps_falling_next
#
# PPS EVENT
# The release 1.1 gate _4596_ gives the inverted rising event. A second gate gives the inverted falling event, and
# PPS_FALLING picks one for the old event net.
u_core/u_host_port/_4596_         Y        u_core/u_host_port/pps_rise_n
spare_66_inv                      A        u_core/u_host_port/pps_sync
spare_66_inv                      Y        u_core/u_host_port/pps_sync_n
spare_66_nand                     A        u_core/u_host_port/pps_last
spare_66_nand                     B        u_core/u_host_port/pps_sync_n
spare_66_nand                     Y        u_core/u_host_port/pps_fall_n
spare_65_mux                      S        u_core/u_host_port/pps_falling
spare_65_mux                      A0       u_core/u_host_port/pps_rise_n
spare_65_mux                      A1       u_core/u_host_port/pps_fall_n
spare_65_mux                      X        u_core/u_host_port/_2088_           inverted event to IRQ_STATUS[2] and PPS_TIME
#
# CONTROL READ, bit 3
# A register read of CONTROL that no bank response overrides loads PPS_FALLING into the read word's bit 3.
spare_81_nand                     A        u_core/u_host_port/_0598_           register read
spare_81_nand                     B        u_core/u_host_port/_1210_           address is CONTROL
spare_81_nand                     Y        u_core/u_host_port/control_read_n
spare_81_nor                      A        u_core/u_host_port/control_read_n
spare_81_nor                      B        u_core/u_host_port/_0609_           bank response or reset status overrides
spare_81_nor                      Y        u_core/u_host_port/control_read
spare_67_mux                      S        u_core/u_host_port/control_read
spare_67_mux                      A0       u_core/u_host_port/_2633_           release 1.1 next state of port_data[3]
spare_67_mux                      A1       u_core/u_host_port/pps_falling
spare_67_mux                      X        u_core/u_host_port/port_data_3_next
u_core/u_host_port/req_wdata[3]$_DFF_PN0_ D u_core/u_host_port/port_data_3_next
#
# ID READ, version 1 to 2
# The same read of ID clears bit 8 and sets bit 9. The mux for bit 8 keeps its tied A1 as the 0.
spare_51_nand                     A        u_core/u_host_port/net28476         register read
spare_51_nand                     B        u_core/u_host_port/_0971_           address is ID
spare_51_nand                     Y        u_core/u_host_port/id_read_n
spare_51_nor                      A        u_core/u_host_port/id_read_n
spare_51_nor                      B        u_core/u_host_port/_0609_           bank response or reset status overrides
spare_51_nor                      Y        u_core/u_host_port/id_read
spare_51_mux                      S        u_core/u_host_port/id_read
spare_51_mux                      A0       u_core/u_host_port/_2662_           release 1.1 next state of port_data[8]
spare_51_mux                      X        u_core/u_host_port/port_data_8_next
u_core/u_host_port/req_wdata[8]$_DFF_PN0_ D u_core/u_host_port/port_data_8_next
spare_52_mux                      S        u_core/u_host_port/id_read
spare_52_mux                      A0       u_core/u_host_port/_2663_           release 1.1 next state of port_data[9]
spare_52_mux                      A1       u_core/u_host_port/id_read
spare_52_mux                      X        u_core/u_host_port/port_data_9_next
u_core/u_host_port/req_wdata[9]$_DFF_PN0_ D u_core/u_host_port/port_data_9_next
