FLOW_HOME ?= /opt/orfs/flow
OPENROAD ?= openroad

# Results repeat exactly only at a fixed thread count, so every full run uses eight.
NUM_CORES ?= 8

export TMPDIR ?= /tmp

FLOW_WORK = $(CURDIR)/build/flow
RESULTS = $(FLOW_WORK)/results/ihp-sg13g2/durazno_chip/base
LOGS = $(FLOW_WORK)/logs/ihp-sg13g2/durazno_chip/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) NUM_CORES=$(NUM_CORES)

.PHONY: congestion-rule synth floorplan place cts route finish eco own-checks signoff check-layers check-layers-negative check-wide-space check-wide-space-negative gpl grt gds bank-hold ci ci-checks check-floorplan check-floorplan-negative scan-sim scan-sim-negative report-timing enable-timing clock-tree clock-report clock-report-negative clock-trace port-skew bank-advance cell-count pad-list placed-image bank-slack clean \
        test test-generated test-model test-unit test-signoff signoff-early reset-xsim reset-xsim-negative \
        views views-readback views-negative board-timing

# FLOW
synth floorplan place cts route:
	$(ORFS) $@

# The timing ECO stands in for the flow's density fill step: the final report and the GDS read its database.
finish: route
	$(MAKE) eco
	$(ORFS) do-6_final.sdc do-6_report do-gds elapsed

gpl:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

grt:
	$(ORFS) $(RESULTS)/5_1_grt.odb

# CONGESTION RULE TRIAL
# A diagnostic: the antenna repair on a tree-stage database routed with a crowded window, with the flow's rule
# (KEEP_RULE=1) and with the stock command (KEEP_RULE=0). It judges nothing.
TRIAL_DB ?= $(RESULTS)/4_cts.odb
KEEP_RULE ?= 1

congestion-rule:
	rm -f $(LOGS)/congestion_rule_$(KEEP_RULE).log
	-$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/congestion_rule_trial.tcl RUN_LOG_NAME_STEM=congestion_rule_$(KEEP_RULE) \
	  TRIAL_DB=$(TRIAL_DB) KEEP_RULE=$(KEEP_RULE) > /dev/null
	grep "^TRIAL\|GRT-0232\|GRT-0115\|^Total " $(LOGS)/congestion_rule_$(KEEP_RULE).log || true
	grep -q "^TRIAL" $(LOGS)/congestion_rule_$(KEEP_RULE).log || echo "TRIAL keep_rule $(KEEP_RULE): repair_antennas did not end"

# GDS
# The streamed GDS gets the kit's seal ring and density fill in its top cell. The sign-off command judges density
# with the kit's rules. A metal-only revision names its release's sealed GDS in BASE_FILL_GDS, whose Activ and
# GatPoly fill it keeps.
BASE_FILL_GDS ?=
GDS_WORK = $(CURDIR)/build/gds
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

gds:
	mkdir -p $(GDS_WORK)
	rm -f $(GDS_WORK)/durazno_chip.gds
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r flow/seal_fill.py \
	  -rd input_gds=$(RESULTS)/6_final.gds -rd floorplan_def=$(RESULTS)/6_final.def \
	  -rd output_gds=$(GDS_WORK)/durazno_chip.gds -rd threads=4 $(if $(BASE_FILL_GDS),-rd base_fill_gds=$(BASE_FILL_GDS)) \
	  > $(GDS_WORK)/seal_fill.log 2>&1 || true
	grep "^seal ring\|^keep-out\|^Activ\|^FILL\|^wrote" $(GDS_WORK)/seal_fill.log
	test -s $(GDS_WORK)/durazno_chip.gds

# ECO
# Timing and electrical repair on the routed database, then an incremental route of the nets it touched. Each
# round extracts afresh, since the nets that a round changes are repaired against estimates only. The rounds stop
# once a round has routed with no setup, hold or core electrical miss, no bank short of its clock advance and no
# port register early, and shift hold needs nothing more. The shift-mode session runs once more after the last
# round, so that its database is judged like the others. A round can route worse than its repair estimated, so the
# result is the last round that routed clean and left no negative shift hold, or the last round when none did.
ROUTED_DB ?= $(RESULTS)/5_route.odb
ECO_DB ?= $(RESULTS)/6_1_fill.odb
ECO_DIR ?= $(FLOW_WORK)/eco
ECO_ROUNDS ?= 3
ECO_CLEAN = ^ECO routed setup wns [-0-9.]* ns tns [-0-9.]* ns, 0 endpoints, hold wns [-0-9.]* ns, 0 endpoints
# A round routed clean when its log ($(1)) shows no failing endpoint, no core pin over slew or capacitance, no clock
# pin over the slew bound, no bank short of the advance and no early port register. The rounds stop after such a
# round, and such a round is kept.
ECO_ROUTED_CLEAN = grep -q "$(ECO_CLEAN)" $(1) \
	&& grep -q "^ECO routed core pins over slew or capacitance: 0$$" $(1) \
	&& grep -q "^ECO routed clock pins over the slew bound: 0$$" $(1) \
	&& grep -q "^ECO routed banks short of the advance: 0$$" $(1) \
	&& grep -q "^ECO routed port registers early: 0$$" $(1)

eco:
	rm -rf $(ECO_DIR)
	input=$(ROUTED_DB); kept=""; \
	for round in $$(seq 1 $$(($(ECO_ROUNDS) + 1))); do \
	  dir=$(ECO_DIR)/round_$$round; \
	  mkdir -p $$dir; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_shift_hold.tcl RUN_LOG_NAME_STEM=6_1_eco_shift_$$round \
	    ROUTED_DB=$$input ECO_DIR=$$dir > /dev/null || exit 1; \
	  grep "^ECO shift hold endpoints" $(LOGS)/6_1_eco_shift_$$round.log || exit 1; \
	  if [ "$$kept" = "$$input" ] && awk '$$2 < 0 {found = 1} END {exit !found}' $$dir/shift_hold.txt; then \
	    kept=""; \
	  fi; \
	  if [ $$round -gt 1 ] && $(call ECO_ROUTED_CLEAN,$(LOGS)/6_1_eco_$$((round - 1)).log) \
	    && grep -q "^ECO shift hold endpoints below the margin: 0$$" $(LOGS)/6_1_eco_shift_$$round.log; then \
	    echo "ECO round $$((round - 1)) left nothing to repair"; \
	    break; \
	  fi; \
	  if [ $$round -gt $(ECO_ROUNDS) ]; then \
	    echo "ECO rounds used up, round $(ECO_ROUNDS) checked in shift mode"; \
	    break; \
	  fi; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_1_eco_$$round \
	    ROUTED_DB=$$input ECO_DB=$$dir/eco.odb ECO_DIR=$$dir > /dev/null || exit 1; \
	  grep "^ECO" $(LOGS)/6_1_eco_$$round.log | grep -v "^ECO \(renamed\|clock pin\|port register\)"; \
	  test -f $$dir/eco.odb || exit 1; \
	  input=$$dir/eco.odb; \
	  if $(call ECO_ROUTED_CLEAN,$(LOGS)/6_1_eco_$$round.log); then \
	    kept=$$input; \
	  fi; \
	done; \
	if [ -n "$$kept" ] && [ "$$kept" != "$$input" ]; then \
	  echo "ECO result: $$kept, the last round that routed clean"; \
	  input=$$kept; \
	fi; \
	echo "ECO database: $$input"; \
	cp $$input $(ECO_DB); \
	cp $${input%.odb}.sdc $(ECO_DB:.odb=.sdc)

# CHECKS
# Each check is judged by the summary line of its log, so a script that stops early fails too.
PLACED_DB ?= $(RESULTS)/3_place.odb

ci: gpl
	$(MAKE) ci-checks check-floorplan PLACED_DB=$(RESULTS)/3_3_place_gp.odb CHECK_CELLS=0

ci-checks:
	for mode in func shift; do \
	  rm -f $(LOGS)/ci_checks_$$mode.log; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/ci_checks.tcl RUN_LOG_NAME_STEM=ci_checks_$$mode \
	    CHECK_MODE=$$mode PLACED_DB=$(PLACED_DB) > /dev/null || true; \
	  grep "^FAIL\|^INFO\|^ci checks" $(LOGS)/ci_checks_$$mode.log; \
	  grep -q "^ci checks $$mode: all passed" $(LOGS)/ci_checks_$$mode.log || exit 1; \
	done

check-floorplan:
	rm -f $(LOGS)/check_floorplan.log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  PLACED_DB=$(PLACED_DB) > /dev/null || true
	grep "^PASS\|^FAIL\|^floorplan check" $(LOGS)/check_floorplan.log
	grep -q "^floorplan check: all passed" $(LOGS)/check_floorplan.log

# The check must reject a copy of the database with one bank turned R180 and one cell moved into the keep-out.
# This target passes only when the check reports both faults.
check-floorplan-negative:
	rm -f $(LOGS)/check_floorplan_faulty.log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/make_faulty_floorplan.tcl RUN_LOG_NAME_STEM=make_faulty_floorplan \
	  PLACED_DB=$(PLACED_DB) FAULTY_DB=$(FLOW_WORK)/faulty.odb > /dev/null
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_faulty \
	  PLACED_DB=$(FLOW_WORK)/faulty.odb FLOORPLAN_DB=$(RESULTS)/2_floorplan.odb > /dev/null || true
	grep "^FAIL\|^floorplan check" $(LOGS)/check_floorplan_faulty.log
	grep -q "^FAIL bank_orient_EB1" $(LOGS)/check_floorplan_faulty.log
	grep -q "^FAIL keepout_empty" $(LOGS)/check_floorplan_faulty.log

# Four-state run of the chip in Icarus, in which the outputs and the control state must stay 0 or 1 from reset on.
reset-xsim:
	bash tests/xsim/run.sh rtl

# The same run on a copy of the RTL whose irq register has lost its reset must report irq unknown.
reset-xsim-negative:
	bash tests/xsim/run.sh negative || true
	grep -q "^FAIL irq unknown during reset" build/reset_xsim/negative/run.log

# Shift through every scan chain of the final netlist in a gate simulation.
SCAN_NETLIST ?= $(RESULTS)/6_final.v
SCAN_SIM = $(CURDIR)/build/scan_sim

scan-sim:
	bash tests/scan/scan_sim.sh $(SCAN_NETLIST) $(SCAN_SIM)/final

# The check must reject a copy of the netlist with a flop cut out of chain 1 and one scan enable of chain 2 tied low,
# and still pass chains 0 and 3. This target passes only when the check reports exactly that.
scan-sim-negative:
	python3 tests/scan/scan_chains.py plant $(SCAN_NETLIST) $(SCAN_SIM)/faulty.v
	bash tests/scan/scan_sim.sh $(SCAN_SIM)/faulty.v $(SCAN_SIM)/faulty > $(SCAN_SIM)/faulty.log 2>&1 || true
	grep "^PASS\|^FAIL\|^scan sim" $(SCAN_SIM)/faulty.log
	grep -q "^FAIL chain 1" $(SCAN_SIM)/faulty.log
	grep -q "^FAIL chain 2" $(SCAN_SIM)/faulty.log
	grep -q "^FAIL coverage" $(SCAN_SIM)/faulty.log
	grep -q "^PASS chain 0" $(SCAN_SIM)/faulty.log
	grep -q "^PASS chain 3" $(SCAN_SIM)/faulty.log

report-timing:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=report_timing \
	  PLACED_DB=$(PLACED_DB) > /dev/null
	grep "^SUMMARY" $(LOGS)/report_timing.log

# Worst setup slack of every clock gate's enable against the gate's own clock pin. CLOCK_TREE_BUILT=1 after the
# tree stage.
ENABLE_LOG ?= enable_timing

enable-timing:
	rm -f $(LOGS)/$(ENABLE_LOG).log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/enable_timing.tcl RUN_LOG_NAME_STEM=$(ENABLE_LOG) \
	  PLACED_DB=$(PLACED_DB) > /dev/null || true
	grep "^ENABLE" $(LOGS)/$(ENABLE_LOG).log
	! grep -q "^ENABLE FAIL" $(LOGS)/$(ENABLE_LOG).log
	grep -q "^ENABLE gates" $(LOGS)/$(ENABLE_LOG).log

# Clock tree figures of a database: stages, cells by size and part, wire, insertion and spread per branch, slack
# and power at default activity. With GATE_ACTIVITY (the summary of tests/power/activity.sh for the same RTL) it
# adds the workload estimate. TREE_SPEF gives extracted parasitics, else the stage's own estimate is used.
TREE_DB ?= $(RESULTS)/4_cts.odb
TREE_SPEF ?=
TREE_LOG ?= clock_tree
GATE_ACTIVITY ?=
TREE_TABLE ?=

clock-tree:
	rm -f $(LOGS)/$(TREE_LOG).log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/clock_tree_report.tcl RUN_LOG_NAME_STEM=$(TREE_LOG) PLACED_DB=$(TREE_DB) \
	  SPEF_FILE=$(TREE_SPEF) GATE_ACTIVITY=$(GATE_ACTIVITY) TREE_TABLE=$(TREE_TABLE) CLOCK_TREE_BUILT=1 > /dev/null 2>&1 || true
	grep "^TREE" $(LOGS)/$(TREE_LOG).log
	! grep -q "^TREE FAIL" $(LOGS)/$(TREE_LOG).log
	grep -q "^TREE done" $(LOGS)/$(TREE_LOG).log

# The registers at the far end of every port path of one mode (func or shift) and their clk arrival against the
# mean, from a tree-stage or later database. TREE_SPEF gives extracted parasitics. A diagnostic: it judges nothing.
PORT_MODE ?= func
# PORT_LOG names the log, so that sessions on several databases can run side by side.
PORT_LOG ?= port_skew_$(PORT_MODE)
port-skew:
	rm -f $(LOGS)/$(PORT_LOG).log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/port_skew_report.tcl RUN_LOG_NAME_STEM=$(PORT_LOG) \
	  PLACED_DB=$(TREE_DB) SPEF_FILE=$(TREE_SPEF) PORT_MODE=$(PORT_MODE) CLOCK_TREE_BUILT=1 \
	  FLOW_SDC=$(CURDIR)/flow/durazno_chip_$(PORT_MODE).sdc > /dev/null 2>&1 || true
	grep "^PORT" $(LOGS)/$(PORT_LOG).log

# Every bank's clock advance on a tree-stage or later database (func, slow), against the earliest register that
# feeds it, with the slew and driver at its clock pin. TREE_SPEF gives extracted parasitics. A diagnostic: it judges
# nothing.
ADVANCE_LOG ?= bank_advance

bank-advance:
	rm -f $(LOGS)/$(ADVANCE_LOG).log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/bank_advance_report.tcl RUN_LOG_NAME_STEM=$(ADVANCE_LOG) \
	  PLACED_DB=$(TREE_DB) SPEF_FILE=$(TREE_SPEF) > /dev/null 2>&1 || true
	grep "^ADVANCE" $(LOGS)/$(ADVANCE_LOG).log
	grep -q "^ADVANCE done" $(LOGS)/$(ADVANCE_LOG).log

# Hold on every bank input at both corners, with the tree built.
BANK_DB ?= $(RESULTS)/4_cts.odb

bank-hold:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/bank_hold.tcl RUN_LOG_NAME_STEM=bank_hold \
	  PLACED_DB=$(BANK_DB) > /dev/null
	grep "^BANK" $(LOGS)/bank_hold.log

# Clock arrivals, bank clock advance and utilization on the routed database, in one session for each mode and corner.
# The four sessions run side by side on one thread each. Other targets may read ROUTED_DB with a default of their own,
# so the final database is the default for these two alone. Each session reads the SPEF beside its database.
clock-report clock-report-negative: ROUTED_DB = $(RESULTS)/6_final.odb
CLOCK_WORK = $(CURDIR)/build/clock_report
CLOCK_LOGS = $(CLOCK_WORK)/logs/ihp-sg13g2/durazno_chip/base
CLOCK_SESSIONS ?= func_slow func_fast shift_slow shift_fast
CLOCK_LOG ?= clock_report

clock-report:
	for session in $(CLOCK_SESSIONS); do \
	  rm -f $(CLOCK_LOGS)/$(CLOCK_LOG)_$$session.log; \
	  $(ORFS) run WORK_HOME=$(CLOCK_WORK) NUM_CORES=1 RUN_SCRIPT=$(CURDIR)/flow/clock_report.tcl \
	    RUN_LOG_NAME_STEM=$(CLOCK_LOG)_$$session CLOCK_SESSION=$$session ROUTED_DB=$(ROUTED_DB) \
	    SPEF_FILE=$(basename $(ROUTED_DB)).spef > /dev/null 2>&1 & \
	done; \
	wait
	sh flow/clock_summary.sh $(foreach session,$(CLOCK_SESSIONS),$(CLOCK_LOGS)/$(CLOCK_LOG)_$(session).log)

# The report must fail on a copy of the database with CM clocked from the leaf net of one of its registers.
# This target passes only when the report names that bank.
clock-report-negative:
	mkdir -p $(CLOCK_WORK)
	rm -f $(CLOCK_WORK)/faulty.odb $(CLOCK_WORK)/faulty.spef
	$(ORFS) run WORK_HOME=$(CLOCK_WORK) NUM_CORES=1 RUN_SCRIPT=$(CURDIR)/flow/make_faulty_clock.tcl \
	  RUN_LOG_NAME_STEM=make_faulty_clock ROUTED_DB=$(ROUTED_DB) FAULTY_DB=$(CLOCK_WORK)/faulty.odb > /dev/null
	test -f $(CLOCK_WORK)/faulty.spef
	! $(MAKE) --no-print-directory clock-report ROUTED_DB=$(CLOCK_WORK)/faulty.odb CLOCK_SESSIONS=func_slow \
	  CLOCK_LOG=clock_report_faulty
	grep -q "^FAIL bank_advance_CM" $(CLOCK_LOGS)/clock_report_faulty_func_slow.log

# Trace of the clk tree on the routed database (func, slow): arrivals of each branch in 0.1 ns bins, the latest
# leaf buffers with the stages above them, and the slowest tree stages. It reruns the clock report first.
clock-trace: ROUTED_DB = $(RESULTS)/6_final.odb
clock-trace:
	rm -f $(CLOCK_LOGS)/clock_trace.log
	$(ORFS) run WORK_HOME=$(CLOCK_WORK) NUM_CORES=1 RUN_SCRIPT=$(CURDIR)/flow/clock_trace.tcl \
	  RUN_LOG_NAME_STEM=clock_trace CLOCK_SESSION=func_slow ROUTED_DB=$(ROUTED_DB) \
	  SPEF_FILE=$(basename $(ROUTED_DB)).spef > /dev/null 2>&1 || true
	grep "^TRACE\|^  STAGE\|^SLOWSTAGE\|^clock trace" $(CLOCK_LOGS)/clock_trace.log
	grep -q "leaves traced$$" $(CLOCK_LOGS)/clock_trace.log

cell-count:
	rm -f $(LOGS)/count_cells.log
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/count_cells.tcl RUN_LOG_NAME_STEM=count_cells \
	  SYNTH_DB=$(RESULTS)/1_synth.odb > /dev/null
	grep "^CELLS\|^UNIT" $(LOGS)/count_cells.log

# BANK SLACK
# Setup and hold at every bank's pins, on its read data and on its request and return routes, from the routed
# database. The flow's extraction is scaled as sign-off scales it (capacitance 1.12 slow, 0.88 fast), and each
# corner gets a session of its own on one thread. The scaled copies keep the extraction's time stamp, which the
# session compares with the database.
BANK_SLACK_DB ?= $(RESULTS)/6_final.odb
BANK_SLACK_SPEF = $(basename $(BANK_SLACK_DB)).spef
BANK_SLACK_WORK = $(CURDIR)/build/bank_slack
BANK_SLACK_LOGS = $(BANK_SLACK_WORK)/logs/ihp-sg13g2/durazno_chip/base

bank-slack:
	mkdir -p $(BANK_SLACK_WORK)
	for corner in slow:1.12 fast:0.88; do \
	  sed "s/^\*C_UNIT .*/*C_UNIT $${corner#*:} PF/" $(BANK_SLACK_SPEF) > $(BANK_SLACK_WORK)/$${corner%:*}.spef; \
	  touch -r $(BANK_SLACK_SPEF) $(BANK_SLACK_WORK)/$${corner%:*}.spef; \
	done
	for corner in slow fast; do \
	  rm -f $(BANK_SLACK_LOGS)/bank_slack_$$corner.log; \
	  $(ORFS) run WORK_HOME=$(BANK_SLACK_WORK) NUM_CORES=1 RUN_SCRIPT=$(CURDIR)/flow/bank_slack.tcl \
	    RUN_LOG_NAME_STEM=bank_slack_$$corner BANK_CORNER=$$corner ROUTED_DB=$(BANK_SLACK_DB) \
	    SPEF_FILE=$(BANK_SLACK_WORK)/$$corner.spef > /dev/null 2>&1 & \
	done; \
	wait
	python3 flow/bank_slack_table.py $(BANK_SLACK_LOGS)/bank_slack_slow.log $(BANK_SLACK_LOGS)/bank_slack_fast.log \
	  > $(BANK_SLACK_WORK)/bank_slack.rst
	cat $(BANK_SLACK_WORK)/bank_slack.rst

# DOCUMENTS
# The package drawing takes the bond pads of the final database.
pad-list: PLACED_DB = $(RESULTS)/6_final.odb

pad-list:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_pad_list.tcl RUN_LOG_NAME_STEM=pad_list \
	  PLACED_DB=$(PLACED_DB) PAD_LIST=$(CURDIR)/doc/pads.rst > /dev/null

IMAGE ?= $(CURDIR)/runs/placed.png

placed-image:
	QT_QPA_PLATFORM=offscreen PLACED_DB=$(PLACED_DB) IMAGE=$(IMAGE) \
	  $(OPENROAD) -no_init -exit flow/placed_image.tcl

# The board timing sheet and the integration notes take their figures from one sign-off run: its report, a timing
# session on its database and parasitics for each mode and corner, and a read of its database for the keep-out.
# SIGNOFF_COMMIT names the commit that the run was made at.
SIGNOFF_RUN ?= $(CURDIR)/build/signoff/full
SIGNOFF_COMMIT ?=
SIGNOFF_RUN_NAME ?=
BOARD_WORK = $(CURDIR)/build/board_timing
BOARD_SESSIONS = func_slow func_fast shift_slow shift_fast

board-timing:
	test -n "$(SIGNOFF_COMMIT)" && test -n "$(SIGNOFF_RUN_NAME)"
	rm -rf $(BOARD_WORK)
	mkdir -p $(BOARD_WORK)
	for session in $(BOARD_SESSIONS); do \
	  $(ORFS) run WORK_HOME=$(BOARD_WORK) NUM_CORES=1 RUN_SCRIPT=$(CURDIR)/flow/board_timing.tcl \
	    RUN_LOG_NAME_STEM=board_timing_$$session BOARD_SESSION=$$session SIGNOFF_RUN=$(SIGNOFF_RUN) \
	    BOARD_TIMING_OUT=$(BOARD_WORK)/$$session.tsv > /dev/null || exit 1; \
	done
	$(ORFS) run WORK_HOME=$(BOARD_WORK) NUM_CORES=1 RUN_SCRIPT=$(CURDIR)/flow/keepout_report.tcl \
	  RUN_LOG_NAME_STEM=keepout FINAL_DB=$(SIGNOFF_RUN)/layout/final.odb KEEPOUT_OUT=$(BOARD_WORK)/keepout.tsv > /dev/null
	python3 flow/board_notes.py board-timing $(SIGNOFF_RUN) $(BOARD_WORK) --commit $(SIGNOFF_COMMIT) \
	  --run-name $(SIGNOFF_RUN_NAME) > $(BOARD_WORK)/board_timing.rst
	python3 flow/board_notes.py integration $(SIGNOFF_RUN) $(BOARD_WORK)/keepout.tsv --commit $(SIGNOFF_COMMIT) \
	  --run-name $(SIGNOFF_RUN_NAME) --scan $(SCAN_SIM)/final/chains.json \
	  --eco-logs $(LOGS) > $(BOARD_WORK)/integration.rst
	cp $(BOARD_WORK)/board_timing.rst doc/board_timing.rst
	cp $(BOARD_WORK)/integration.rst doc/integration.rst

# Signal wires stay on Metal1 to Metal5. The chip's ports are its bond pads on TopMetal2, so only routed wires count.
FINAL_DEF ?= $(RESULTS)/6_final.def

check-layers:
	python3 flow/check_signal_layers.py $(FINAL_DEF)

# A copy of the routed DEF with one segment of the first routed net raised to TopMetal1 must fail.
check-layers-negative:
	mkdir -p build/check_layers
	awk '/^NETS / {nets = 1} nets && !done && /^ *\+ ROUTED Metal/ {print; print "      NEW TopMetal1 ( 1000000 1000000 ) ( * 1010000 )"; done = 1; next} {print}' \
	  $(FINAL_DEF) > build/check_layers/raised.def
	! python3 flow/check_signal_layers.py build/check_layers/raised.def > build/check_layers/raised.log
	cat build/check_layers/raised.log
	grep -q "^FAIL .* routed on TopMetal1" build/check_layers/raised.log

# The kit's rules of space beside wide lines (M1.e, M1.f, Mn.e, Mn.f, TM2.bR) on the sealed GDS. Under KLayout
# 0.30.8 the kit's deck misses a pair of lines that breaks TM2.bR, and the sign-off command's DRC does not run it.
check-wide-space:
	$(PYTHON_EXE) flow/check_wide_space.py durazno_chip $(GDS_WORK)/durazno_chip.gds

# The sealed GDS with one 16 um line laid 4 um inside the core ring's south band must fail at that line.
WIDE_SPACE_NEGATIVE = $(CURDIR)/build/check_wide_space

check-wide-space-negative:
	mkdir -p $(WIDE_SPACE_NEGATIVE)
	$(PYTHON_EXE) flow/make_faulty_ring.py $(GDS_WORK)/durazno_chip.gds durazno_chip $(WIDE_SPACE_NEGATIVE)/line.gds \
	  > $(WIDE_SPACE_NEGATIVE)/line.log
	! $(PYTHON_EXE) flow/check_wide_space.py --rule TM2.bR durazno_chip $(GDS_WORK)/durazno_chip.gds \
	  $(WIDE_SPACE_NEGATIVE)/line.gds \
	  > $(WIDE_SPACE_NEGATIVE)/check.log
	cat $(WIDE_SPACE_NEGATIVE)/line.log $(WIDE_SPACE_NEGATIVE)/check.log
	grep -q "^line place TM2.bR (" $(WIDE_SPACE_NEGATIVE)/line.log
	grep -qF "$$(sed -n 's/^line //p' $(WIDE_SPACE_NEGATIVE)/line.log)" $(WIDE_SPACE_NEGATIVE)/check.log

# VIEWS
# Hand-off views of the final database: the GDS that sign-off judged, the abstract, a timing model of each corner in
# func, both netlists, the SPEF of each corner as sign-off extracts it, and the constraints of both modes. Each
# timing model is written in a session that loads its own corner alone.
VIEWS_DIR ?= $(CURDIR)/build/views
VIEWS_NEGATIVE = $(CURDIR)/build/views_negative
VIEW_CORNERS = slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_ORFS = $(ORFS) run WORK_HOME=$(VIEWS_DIR)/work VIEWS_DIR=$(VIEWS_DIR) VIEWS_DB=$(VIEWS_DIR)/work/durazno_chip.odb
VIEWS_LOGS = $(VIEWS_DIR)/work/logs/ihp-sg13g2/durazno_chip/base
VIEWS_DIE_SIDE = 2985
PYTHON_EXE ?= python3

views:
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR)/work
	cp $(GDS_WORK)/durazno_chip.gds $(VIEWS_DIR)/durazno_chip.gds
	cp flow/durazno_chip_func.sdc flow/durazno_chip_shift.sdc $(VIEWS_DIR)/
	$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/flow/write_views.tcl RUN_LOG_NAME_STEM=write_views \
	  FINAL_DB=$(RESULTS)/6_final.odb VIEWS_WORK=$(VIEWS_DIR)/work > /dev/null
	grep "^VIEWS" $(VIEWS_LOGS)/write_views.log
	for corner in $(VIEW_CORNERS); do \
	  $(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/flow/write_timing_view.tcl RUN_LOG_NAME_STEM=timing_view_$$corner \
	    VIEW_CORNER=$$corner > /dev/null || exit 1; \
	  grep "^VIEWS" $(VIEWS_LOGS)/timing_view_$$corner.log; \
	done
	$(MAKE) --no-print-directory views-readback

# Every view is read back by the tool that uses it. The verdict is the summary line of each log.
views-readback:
	mkdir -p $(VIEWS_DIR)/work
	rm -f $(VIEWS_LOGS)/read_views.log $(VIEWS_DIR)/work/read_gds_view.log
	$(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/flow/read_views.tcl RUN_LOG_NAME_STEM=read_views > /dev/null 2>&1 || true
	$(PYTHON_EXE) flow/read_gds_view.py $(VIEWS_DIR)/durazno_chip.gds durazno_chip $(VIEWS_DIE_SIDE) \
	  > $(VIEWS_DIR)/work/read_gds_view.log 2>&1 || true
	cat $(VIEWS_LOGS)/read_views.log $(VIEWS_DIR)/work/read_gds_view.log | grep "^PASS\|^FAIL\|^views"
	echo "views: $$(cat $(VIEWS_LOGS)/read_views.log $(VIEWS_DIR)/work/read_gds_view.log | grep -c "^PASS") passed," \
	  "$$(cat $(VIEWS_LOGS)/read_views.log $(VIEWS_DIR)/work/read_gds_view.log | grep -c "^FAIL") failed"
	grep -q "^views readback: all passed" $(VIEWS_LOGS)/read_views.log
	grep -q "^views gds: all passed" $(VIEWS_DIR)/work/read_gds_view.log

# The read-back must reject a copy of the views whose abstract has lost the pin scan_in[2], whose typical timing
# model holds the slow one under the typical name and whose fast model is cut short. It must still pass the slow
# model. This target passes only when it reports exactly that.
views-negative:
	rm -rf $(VIEWS_NEGATIVE)
	mkdir -p $(VIEWS_NEGATIVE)
	ln -s $(VIEWS_DIR)/durazno_chip* $(VIEWS_NEGATIVE)/
	rm $(VIEWS_NEGATIVE)/durazno_chip.lef $(VIEWS_NEGATIVE)/durazno_chip_*.lib
	cp $(VIEWS_DIR)/durazno_chip_slow_1p08V_125C.lib $(VIEWS_NEGATIVE)/
	sed s/durazno_chip_slow_1p08V_125C/durazno_chip_typ_1p20V_25C/ $(VIEWS_DIR)/durazno_chip_slow_1p08V_125C.lib \
	  > $(VIEWS_NEGATIVE)/durazno_chip_typ_1p20V_25C.lib
	awk '/^  PIN scan_in\[2\]$$/ {skip = 1} !skip {print} /^  END scan_in\[2\]$$/ {skip = 0}' \
	  $(VIEWS_DIR)/durazno_chip.lef > $(VIEWS_NEGATIVE)/durazno_chip.lef
	head -c 8000 $(VIEWS_DIR)/durazno_chip_fast_1p32V_m40C.lib > $(VIEWS_NEGATIVE)/durazno_chip_fast_1p32V_m40C.lib
	! $(MAKE) --no-print-directory views-readback VIEWS_DIR=$(VIEWS_NEGATIVE)
	grep -q "^FAIL lef_pins" $(VIEWS_NEGATIVE)/work/logs/ihp-sg13g2/durazno_chip/base/read_views.log
	grep -q "^FAIL netlist_lef_ports" $(VIEWS_NEGATIVE)/work/logs/ihp-sg13g2/durazno_chip/base/read_views.log
	grep -q "^FAIL liberty_corner_typ_1p20V_25C" $(VIEWS_NEGATIVE)/work/logs/ihp-sg13g2/durazno_chip/base/read_views.log
	grep -q "^FAIL liberty_corner_order" $(VIEWS_NEGATIVE)/work/logs/ihp-sg13g2/durazno_chip/base/read_views.log
	grep -q "^FAIL liberty_read_fast_1p32V_m40C" $(VIEWS_NEGATIVE)/work/logs/ihp-sg13g2/durazno_chip/base/read_views.log
	grep -q "^PASS liberty_read_slow_1p08V_125C" $(VIEWS_NEGATIVE)/work/logs/ihp-sg13g2/durazno_chip/base/read_views.log
	grep -q "^views gds: all passed" $(VIEWS_NEGATIVE)/work/read_gds_view.log

# SIGN-OFF
# Every stage from an empty flow folder, the GDS with seal ring and fill, the hand-off views, the project's own
# checks and then the sign-off command in every mode and at every corner, which renews runs/signoff.csv. The
# verdict is the last line of build/signoff/full.log.
own-checks: scan-sim scan-sim-negative reset-xsim reset-xsim-negative clock-report clock-report-negative \
            check-layers check-layers-negative check-wide-space check-wide-space-negative views-negative

# Release 2.0: the whole flow from rtl/, the GDS, the views, the own checks and the sign-off run. Releases 1.1
# and 1.2 build from their own tags with their own make signoff. The own checks read the final database beside the
# sign-off run, on four threads of their own. A failed own check still lets the sign-off run go ahead, and then
# fails the target.
OWN_CHECK_CORES ?= 4
SIGNOFF_CORES ?= 11

signoff:
	$(MAKE) clean
	$(MAKE) finish
	$(MAKE) gds
	$(MAKE) views
	mkdir -p build/signoff
	{ $(MAKE) -k own-checks NUM_CORES=$(OWN_CHECK_CORES) > build/signoff/own_checks.log 2>&1; \
	  echo "own checks: exit status $$?" >> build/signoff/own_checks.log; } & \
	signoff run signoff/durazno_chip.toml --record --out build/signoff/full -j $(SIGNOFF_CORES) > build/signoff/full.log 2>&1; \
	  status=$$?; wait; \
	  grep "^PASS\|^FAIL\|passed\|failed\|^own checks" build/signoff/own_checks.log | tail -n 40; \
	  grep -v "^ *note:" build/signoff/full.log | tail -n 60; \
	  grep -q "^own checks: exit status 0$$" build/signoff/own_checks.log || { echo "own checks failed"; exit 1; }; \
	  exit $$status

# TESTS
# The repository's test command: generated files, model, unit benches, the sign-off command's function checks, the
# flow through global placement with its checks, and the sign-off command's early run on that database.
GENERATED = $(CURDIR)/build/generated

test: test-generated test-model test-unit test-signoff ci signoff-early
	$(MAKE) check-floorplan-negative PLACED_DB=$(RESULTS)/3_3_place_gp.odb

test-generated:
	mkdir -p $(GENERATED)
	python3 rtl/attitude_program.py $(GENERATED)/attitude_program.sv > /dev/null
	cmp $(GENERATED)/attitude_program.sv rtl/attitude_program.sv
	python3 rtl/oscillator_tangent.py $(GENERATED)/oscillator_tangent.sv > /dev/null
	cmp $(GENERATED)/oscillator_tangent.sv rtl/oscillator_tangent.sv

test-model:
	python3 -m pytest -q model/tests

test-unit:
	bash tests/unit/run_all.sh

test-signoff:
	signoff run signoff/durazno_chip.toml --only lock,design,bench,coverage,mutants,faults --out build/signoff/test -j $(NUM_CORES)

signoff-early:
	signoff run signoff/durazno_chip.toml --early $(RESULTS)/3_3_place_gp.odb -j $(NUM_CORES)

clean:
	rm -rf $(FLOW_WORK)
