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

.PHONY: synth floorplan place cts route finish eco own-checks signoff check-layers check-layers-negative gpl grt gds bank-hold ci ci-checks check-floorplan check-floorplan-negative scan-sim scan-sim-negative report-timing clock-report clock-report-negative cell-count pad-list placed-image clean \
        test test-generated test-model test-unit test-signoff signoff-early reset-xsim reset-xsim-negative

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

# GDS
# The streamed GDS gets the kit's seal ring and density fill in its top cell. The sign-off command judges density
# with the kit's rules.
GDS_WORK = $(CURDIR)/build/gds
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

gds:
	mkdir -p $(GDS_WORK)
	rm -f $(GDS_WORK)/durazno_chip.gds
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) klayout -n sg13g2 -zz -r flow/seal_fill.py \
	  -rd input_gds=$(RESULTS)/6_final.gds -rd floorplan_def=$(RESULTS)/6_final.def \
	  -rd output_gds=$(GDS_WORK)/durazno_chip.gds -rd threads=4 > $(GDS_WORK)/seal_fill.log 2>&1 || true
	grep "^seal ring\|^keep-out\|^FILL\|^wrote" $(GDS_WORK)/seal_fill.log
	test -s $(GDS_WORK)/durazno_chip.gds

# ECO
# Timing and electrical repair on the routed database, then an incremental route of the nets it touched. Each
# round extracts afresh, since the nets that a round changes are repaired against estimates only. The rounds stop
# once a round has routed with no setup, hold or core electrical miss and shift hold needs nothing more.
ROUTED_DB ?= $(RESULTS)/5_route.odb
ECO_DB ?= $(RESULTS)/6_1_fill.odb
ECO_DIR ?= $(FLOW_WORK)/eco
ECO_ROUNDS ?= 3
ECO_CLEAN = ^ECO routed setup wns [-0-9.]* ns tns [-0-9.]* ns, 0 endpoints, hold wns [-0-9.]* ns, 0 endpoints

eco:
	rm -rf $(ECO_DIR)
	input=$(ROUTED_DB); \
	for round in $$(seq 1 $(ECO_ROUNDS)); do \
	  dir=$(ECO_DIR)/round_$$round; \
	  mkdir -p $$dir; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco_shift_hold.tcl RUN_LOG_NAME_STEM=6_1_eco_shift_$$round \
	    ROUTED_DB=$$input ECO_DIR=$$dir > /dev/null || exit 1; \
	  grep "^ECO shift hold endpoints" $(LOGS)/6_1_eco_shift_$$round.log || exit 1; \
	  if [ $$round -gt 1 ] && grep -q "$(ECO_CLEAN)" $(LOGS)/6_1_eco_$$((round - 1)).log \
	    && grep -q "^ECO routed core pins over slew or capacitance: 0$$" $(LOGS)/6_1_eco_$$((round - 1)).log \
	    && grep -q "^ECO shift hold endpoints below the margin: 0$$" $(LOGS)/6_1_eco_shift_$$round.log; then \
	    echo "ECO round $$((round - 1)) left nothing to repair"; \
	    break; \
	  fi; \
	  $(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_1_eco_$$round \
	    ROUTED_DB=$$input ECO_DB=$$dir/eco.odb ECO_DIR=$$dir > /dev/null || exit 1; \
	  grep "^ECO" $(LOGS)/6_1_eco_$$round.log | grep -v "^ECO \(renamed\|clock pin\|port register\)"; \
	  test -f $$dir/eco.odb || exit 1; \
	  input=$$dir/eco.odb; \
	done; \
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

cell-count:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/count_cells.tcl RUN_LOG_NAME_STEM=count_cells \
	  SYNTH_DB=$(RESULTS)/1_synth.odb > /dev/null
	grep "^CELLS\|^UNIT" $(LOGS)/count_cells.log

# DOCUMENTS
pad-list:
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/write_pad_list.tcl RUN_LOG_NAME_STEM=pad_list \
	  PLACED_DB=$(PLACED_DB) PAD_LIST=$(CURDIR)/doc/pads.rst > /dev/null

IMAGE ?= $(CURDIR)/runs/placed.png

placed-image:
	QT_QPA_PLATFORM=offscreen PLACED_DB=$(PLACED_DB) IMAGE=$(IMAGE) \
	  $(OPENROAD) -no_init -exit flow/placed_image.tcl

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

# SIGN-OFF
# Every stage from an empty flow folder, the GDS with seal ring and fill, the project's own checks and then the
# sign-off command in every mode and at every corner. The verdict is the last line of build/signoff/full.log.
own-checks: scan-sim scan-sim-negative reset-xsim reset-xsim-negative clock-report clock-report-negative \
            check-layers check-layers-negative

signoff:
	$(MAKE) clean
	$(MAKE) finish
	$(MAKE) gds
	$(MAKE) own-checks
	mkdir -p build/signoff
	signoff run signoff/durazno_chip.toml --out build/signoff/full -j $(NUM_CORES) > build/signoff/full.log 2>&1; \
	  status=$$?; grep -v "^ *note:" build/signoff/full.log | tail -n 60; exit $$status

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
