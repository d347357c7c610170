FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_ROOT := $(patsubst %/,%,$(dir $(FLOW_DIR)))

export DESIGN_NAME = durazno_chip
export DESIGN_NICKNAME = durazno_chip
export PLATFORM = ihp-sg13g2

# SOURCES
export SYNTH_HDL_FRONTEND = slang
RTL_DIR ?= $(PROJECT_ROOT)/rtl
export VERILOG_FILES = $(RTL_DIR)/durazno_pkg.sv \
                       $(filter-out $(RTL_DIR)/durazno_pkg.sv,$(sort $(wildcard $(RTL_DIR)/*.sv)))
export FUNC_SDC = $(FLOW_DIR)/durazno_chip_func.sdc
export SDC_FILE = $(FLOW_DIR)/durazno_chip_flow.sdc
export FLOW_SDC = $(SDC_FILE)

# MACROS
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist \
        RM_IHPSG13_1P_256x64_c2_bm_bist \
        RM_IHPSG13_1P_256x32_c2_bm_bist
export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lef/$(m).lef)
export ADDITIONAL_GDS = $(foreach m,$(SRAMS),$(SRAM_DIR)/gds/$(m).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_typ_1p20V_25C.lib)
# The SRAM fast view is characterized at -55 C, the cells at -40 C. It is the only fast view there is.
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(SRAM_DIR)/lib/$(m)_fast_1p32V_m55C.lib)

# CORNERS
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# SYNTHESIS
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
# Without the generic ABC pass of the fine stage, synthesis takes 2.5 minutes instead of 11 and the placed paths
# are shorter. The run record of the synthesis script has the figures.
export SYNTH_ARGS = -noabc
export ABC_CLOCK_PERIOD_IN_PS = 9765
# The attitude microprogram is a 512-word case table. Yosys takes it for a memory and maps it to logic.
export SYNTH_MEMORY_MAX_BITS = 36864
# Input pads look like buffers to ABC and the resizer.
export DONT_USE_CELLS += sg13g2_IOPad*

# FLOORPLAN
# The core side holds the floorplanned cells and the banks at the target utilization. The die adds the core ring
# gap, the IO ring and the bond pads with the seal ring on each side.
export CORE_SIDE ?= 2245
export TARGET_UTILIZATION = 52
export IO_RING_DEPTH = 180
export IO_OUTER_MARGIN = 140
export CORE_RING_GAP = 50
CORE_OFFSET := $(shell echo "$(IO_OUTER_MARGIN) + $(IO_RING_DEPTH) + $(CORE_RING_GAP)" | bc)
CORE_END := $(shell echo "$(CORE_OFFSET) + $(CORE_SIDE)" | bc)
DIE_SIDE := $(shell echo "$(CORE_END) + $(CORE_OFFSET)" | bc)
export DIE_AREA = 0 0 $(DIE_SIDE) $(DIE_SIDE)
export CORE_AREA = $(CORE_OFFSET) $(CORE_OFFSET) $(CORE_END) $(CORE_END)
export KEEPOUT_FRACTION = 0.2
export KEEPOUT_ROW_CLEARANCE = 20
export WEST_STRIP = 250
export EPOCH_CHANNEL = 120
export EPOCH_STREET = 100
export MACRO_ROW_GAP = 20
export SOUTH_STREET_MIN = 290
export FOOTPRINT_TCL = $(FLOW_DIR)/pad_ring.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export MACRO_PLACE_HALO = 20 20
# Global placement keeps out of the south pocket above this band over the south row (macros.tcl).
export POCKET_PORT_BAND = 80
export TAPCELL_TCL = $(FLOW_DIR)/rows.tcl
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/snap_rails.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# PLACEMENT
export DONT_BUFFER_PORTS = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/connect.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/connect.tcl
export PLACE_DENSITY ?= 0.60

# Every stage estimates wires with the layer figures of the routed and extracted chip.
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl
# Long nets on size-1 drivers passed the Liberty slew limit of 2.5 ns on their estimate and routed at 2.5 to
# 4.6 ns, so repair aims at 1 ns.
export SLEW_MARGIN = 60
export CAP_MARGIN = 20

# The metrics report of every stage takes about three minutes at this size. The flow's own reports replace it.
export SKIP_REPORT_METRICS = 1

# CLOCK TREE
export PRE_CTS_TCL = $(FLOW_DIR)/spare_cells.tcl
# The tree is built for power (clocking section of the specification): leaf clusters of up to eight sinks within
# 100 um on size-4 buffers, size-8 buffers for the stages above them at most 100 um apart, a size-16 root, and no
# insertion delay balanced across the clock gates, which gate_clock.tcl then moves up their branches. The roots of
# the 120 gated subtrees get no double-spacing rule, since global routing otherwise gave up one such rule at a
# time, each after another 30 rounds, where it was left with overflows.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -distance_between_buffers 100 -sink_clustering_size 8 \
                  -dont_use_dummy_load -buf_list sg13g2_buf_8 -root_buf sg13g2_buf_16 \
                  -sink_clustering_buffer sg13g2_buf_4 -sink_clustering_max_diameter 100 -no_insertion_delay \
                  -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/clock.tcl
# Each bank's own clock buffer takes a slow ramp off a long wire. Size 2 is as fast there as size 8 and loads the
# wire with less than a third of the input capacitance.
export BANK_CLOCK_BUFFER = sg13g2_buf_2
export HOLD_SLACK_MARGIN = 0.03
# Routed and extracted setup lands within -0.14 to +0.08 ns of the global-route estimate.
export SETUP_SLACK_MARGIN = 0.15

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route.tcl
# The gated subtrees add clock wire across each unit, and the power trials of release 2.0 ended global routing
# with a few dozen overflows in the north band, which stops the stock flow. The detailed router takes them, and
# the sign-off DRC judges the result. The stage's incremental routes keep the same rule (incremental_route.tcl).
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt_report.tcl

# ECO
# The repair on the routed database reads capacitance scaled as at sign-off. Nets it changes are estimated, so
# setup aims a little above zero.
export ECO_SETUP_MARGIN = 0.1
# The stage's own hold margin of 0.03 ns left nothing at sign-off.
export ECO_HOLD_MARGIN = 0.06
# Shift hold is read with sign-off's parasitics and needs only a small margin. Its misses are mostly clk paths
# that exist only in test mode, so they get delay cells. The long cell adds about 0.5 ns at the slow corner.
export ECO_SHIFT_HOLD_MARGIN = 0.02
export ECO_DELAY_CELL = sg13g2_dlygate4sd1_1
export ECO_LONG_DELAY_CELL = sg13g2_dlygate4sd3_1
export ECO_LONG_DELAY = 0.5
export ECO_CLOCK_BUFFER = sg13g2_buf_2
export ECO_DRIVE_BUFFER = sg13g2_buf_4
export ECO_WEAK_BUFFERS = sg13g2_buf_1 sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export ECO_PORT_SKEW = 0.35
# A size-2 clock buffer beside a register's clock pin added 0.10 to 0.16 ns on release 2.0's routed database.
export ECO_PORT_STEP = 0.1
export ECO_PORT_BUFFERS = 8
# Sign-off allows 150 ps at a register clock pin at the typical corner. On release 2.0's attempt 6 the typical
# slew of the pins near the bound was 0.50 to 0.82 times the slow one, so the ECO aims at 0.18 ns at slow.
export ECO_CLOCK_SLEW = 0.18
export SHIFT_SDC = $(FLOW_DIR)/durazno_chip_shift.sdc

# ROUTING
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_detail_route.tcl
# Decaps are left out of the fill, where they break M1.b.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
