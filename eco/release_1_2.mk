# Release 1.2's metal-only change, kept with its spare map. No target of the Makefile includes this file, and it
# runs as it stands at v1.2 (4865f5d), whose make signoff builds release 1.1 and applies the change.
.PHONY: release-1.1 metal-eco metal-eco-patch metal-eco-nets eco-image gds-compare gds-compare-negative

# RELEASE 1.1
# Release 1.2 is a metal-only change of release 1.1, so the release 1.1 database is rebuilt from that commit's own
# files and flow, in a folder of its own. The tag v1.1 names the same commit.
RELEASE_1_1 = d11450f3fe63dc99d62f7feed14a5d1c50bdb4f2
RELEASE_1_1_DIR = $(CURDIR)/build/release_1.1
RELEASE_1_1_RESULTS = $(RELEASE_1_1_DIR)/build/flow/results/ihp-sg13g2/durazno_chip/base

release-1.1:
	rm -rf $(RELEASE_1_1_DIR)
	mkdir -p $(RELEASE_1_1_DIR)
	git archive $(RELEASE_1_1) | tar -x -C $(RELEASE_1_1_DIR)
	$(MAKE) --no-print-directory -C $(RELEASE_1_1_DIR) finish gds NUM_CORES=$(NUM_CORES)
	sha1sum $(RELEASE_1_1_RESULTS)/6_final.odb $(RELEASE_1_1_DIR)/build/gds/durazno_chip.gds

# METAL ECO
# The spare cells of release 1.1 take the change in eco/pps_edge_spares.txt. Only the nets whose pins changed are
# routed again, and the flow's final report and GDS then read the result as its fill stage. The constraints are
# those of release 1.1.
SPARE_MAP ?= $(CURDIR)/eco/pps_edge_spares.txt
METAL_ECO_DIR = $(FLOW_WORK)/metal_eco

metal-eco:
	rm -rf $(METAL_ECO_DIR)
	mkdir -p $(METAL_ECO_DIR) $(RESULTS)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/metal_eco.tcl RUN_LOG_NAME_STEM=6_1_metal_eco \
	  RELEASE_DB=$(RELEASE_1_1_RESULTS)/6_final.odb SPARE_MAP=$(SPARE_MAP) ECO_DB=$(RESULTS)/6_1_fill.odb \
	  ECO_DIR=$(METAL_ECO_DIR) > /dev/null || true
	grep "^METAL ECO \(pins\|antenna\|done\)" $(LOGS)/6_1_metal_eco.log
	grep -q "^METAL ECO done" $(LOGS)/6_1_metal_eco.log
	cp $(RELEASE_1_1_RESULTS)/6_final.sdc $(RESULTS)/6_1_fill.sdc
	cp $(RELEASE_1_1_RESULTS)/6_final.sdc $(RESULTS)/6_final.sdc
	$(ORFS) do-6_report do-gds elapsed

# Routed length and worst slack of every net that the ECO routed again, in one session for each mode and corner
NET_WORK = $(METAL_ECO_DIR)/nets
NET_LOGS = $(NET_WORK)/logs/ihp-sg13g2/durazno_chip/base

metal-eco-nets:
	for session in $(CLOCK_SESSIONS); do \
	  rm -f $(NET_LOGS)/nets_$$session.log; \
	  $(ORFS) run WORK_HOME=$(NET_WORK) NUM_CORES=1 RUN_SCRIPT=$(CURDIR)/eco/metal_eco_nets.tcl \
	    RUN_LOG_NAME_STEM=nets_$$session NET_SESSION=$$session ROUTED_DB=$(RESULTS)/6_final.odb \
	    SPEF_FILE=$(RESULTS)/6_final.spef NET_LIST=$(METAL_ECO_DIR)/touched_nets.txt > /dev/null 2>&1 & \
	done; \
	wait
	python3 eco/net_lengths.py $(RESULTS)/6_final.def $(METAL_ECO_DIR)/touched_nets.txt
	grep -h "^NET \|^metal eco nets" $(foreach session,$(CLOCK_SESSIONS),$(NET_LOGS)/nets_$(session).log)
	test $$(cat $(foreach session,$(CLOCK_SESSIONS),$(NET_LOGS)/nets_$(session).log) | grep -c "^metal eco nets") -eq 4

# The ECO area: spares in use, unused spares and the nets routed again
ECO_IMAGE ?= $(CURDIR)/build/eco_area.png

eco-image:
	rm -f $(ECO_IMAGE)
	QT_QPA_PLATFORM=offscreen FINAL_DB=$(RESULTS)/6_final.odb SPARE_MAP=$(SPARE_MAP) \
	  NET_LIST=$(METAL_ECO_DIR)/touched_nets.txt IMAGE=$(ECO_IMAGE) $(OPENROAD) -gui -no_init eco/eco_image.tcl \
	  > $(METAL_ECO_DIR)/eco_image.log 2>&1
	grep "^ECO IMAGE" $(METAL_ECO_DIR)/eco_image.log
	test -s $(ECO_IMAGE)

# The unrouted, patched database alone, for an equivalence check ahead of routing
metal-eco-patch:
	mkdir -p $(METAL_ECO_DIR)
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/eco/metal_eco.tcl RUN_LOG_NAME_STEM=6_1_metal_eco_patch \
	  RELEASE_DB=$(RELEASE_1_1_RESULTS)/6_final.odb SPARE_MAP=$(SPARE_MAP) ECO_DIR=$(METAL_ECO_DIR) \
	  PATCH_DB=$(METAL_ECO_DIR)/patched.odb > /dev/null
	grep "^METAL ECO \(pins\|patched\)" $(LOGS)/6_1_metal_eco_patch.log

# GDS COMPARISON
# Every layer but the metals and vias, fill included, must equal release 1.1's. The changed metal and via layers
# are listed with their area of change.
OLD_GDS ?= $(RELEASE_1_1_DIR)/build/gds/durazno_chip.gds
NEW_GDS ?= $(GDS_WORK)/durazno_chip.gds
GDS_COMPARE = $(CURDIR)/build/gds_compare

gds-compare:
	mkdir -p $(GDS_COMPARE)
	$(PYTHON_EXE) eco/compare_gds.py compare $(OLD_GDS) $(NEW_GDS) > $(GDS_COMPARE)/compare.log 2>&1 || true
	grep "^LAYER .* changed\|^ERROR\|^gds compare" $(GDS_COMPARE)/compare.log
	grep -q "^gds compare: PASS" $(GDS_COMPARE)/compare.log

# The comparison must fail on a copy of the new GDS with one standard cell moved by a site, naming base layers.
gds-compare-negative:
	mkdir -p $(GDS_COMPARE)
	$(PYTHON_EXE) eco/compare_gds.py move-cell $(NEW_GDS) $(GDS_COMPARE)/moved_cell.gds > $(GDS_COMPARE)/move_cell.log 2>&1
	$(PYTHON_EXE) eco/compare_gds.py compare $(NEW_GDS) $(GDS_COMPARE)/moved_cell.gds > $(GDS_COMPARE)/negative.log 2>&1 \
	  || true
	grep "^LAYER .* changed\|^gds compare" $(GDS_COMPARE)/negative.log
	grep -q "^gds compare: FAIL, [1-9][0-9]* of [0-9]* base layers differ" $(GDS_COMPARE)/negative.log
	rm -f $(GDS_COMPARE)/moved_cell.gds
