# Durazno-BB

Durazno-BB is the baseband of a four-antenna GNSS heading receiver in IHP SG13G2. It stores each epoch of
2-bit I/Q samples from one master and three slave antennas in SRAM, correlates 12 channel slots per
correlator engine against the stored epoch, closes the master carrier and code loops, forms single-difference
carrier phases on the three baselines and aids the slave carrier NCOs from a 9-state attitude filter. A host
reads and writes everything over SPI. The chip is one flat core of standard cells and nine SRAMs inside a
64-pad ring, timed at 102.4 MHz.

<img src="runs/routed.png" width="320" alt="Routed core of release 2.0 (run 12, make signoff of 95c3289): four epoch banks in the north band, five state banks in the two south rows, the south-east keep-out">

The design is **not signed off**: only SIGNOFF PASS signs off. Release 2.0 (tag `v2.0`, the layout flow of
95c3289) is a new layout of the function for lower power (goal: 28.0 mW at most), with register clock gates in
the RTL and a clock tree built for power. Its RTL also refers the single differences to the NCO phase through
tangent-weighted prompt sums, which hold at a data bit edge too (`ID` version 3). Its layout is run 12,
`make signoff` from a clean clone of 95c3289 at eight threads, which ran every stage in 4 h 40 min and gave
**SIGNOFF OPEN**: every check passed except the routing check's count of the 36 bond pads on TopMetal2, a
`tool:` row in `signoff/pending`. The kit's rules of space beside wide lines, which the sign-off command's DRC
does not report, find no place in its sealed GDS (`make check-wide-space`). Setup closes at +0.016 ns, hold at
+0.035 ns (func and shift, fast), every bank clock is 1.191 ns or more ahead of its registers, and the chip
draws **6.99 mW** on the workload. Release 1.2
(tag `v1.2`, 4865f5d) gave SIGNOFF OPEN with two pending rows and draws 35.45 mW.

## Targets and results

Release 2.0 rows give run 12: `make signoff` from a clean clone of 95c3289 at eight threads with an empty
build folder (every flow stage, `make eco`, the final report and GDS merge, `make gds`, `make views`,
`make -k own-checks` and `signoff run signoff/durazno_chip.toml --record`). Its figures are in
`runs/signoff.csv`, and the run is in the run record "Release 2.0: core ring space, make signoff of 95c3289". The wide-line
space check was added after run 12 started and was run by its target on run 12's sealed GDS. Rows that name
attempt 6 (the steps of `make signoff` at a8bf414, the RTL before the tangent sums) or attempt 5 keep those
runs' figures. Rows that name the release 1.2 verdict run (`make signoff NUM_CORES=8` from a clean clone of
c2c017e, 2 h 54 min) keep its figures. Where a figure comes from the release 1.1 layout as it stands in
release 1.2, the release 1.1 verdict run (`make signoff` from a clean clone of bdfd55e) gave the same value,
and the rows say so.

| Target | Bound | Result | Commit, run |
|---|---|---|---|
| `engine_rate` | at least 1.0 | 1 | release 1.2 verdict run (c2c017e), `build/signoff/full` |
| `read_latency_max` | at most 5 | 5 | same |
| `aiding_epochs` | at most 2 | 2 | same |
| `epoch_spare_cycles` | recorded | 465 (L = 1,024) | same |
| testbench runs | all pass, twelve runs and 40 s at most | release 2.0: 17 of 17 bench items, also on the synthesized and the final netlist (gatesim 24 of 24); the check's `rtl_simulation_s` read 33.3 s. Release 1.2: 11 of 11 | run 12 (95c3289); release 1.2 verdict run |
| `PPS_FALLING` and `ID` at the pins | checked | run `pps_edge`; the release 1.1 RTL and four wrong rules each fail it. The current RTL reads `ID` version 3 | release 1.2 verdict run; `tb/plan.rst` |
| single differences against the sky, 0 Hz and 3 kHz; a data bit edge at -320 Hz | within 0.09 cycle; within 0.05 cycle | largest error 0.0794 cycle at 0 Hz, 0.0504 at 3 kHz, 0.0159 in case `bit_edge_low` (run `baseline`). The RTL with the mean offset sums: 0.176 in `bit_edge_low`, failing | `make test-signoff NUM_CORES=4` at 3f73383; `tb/run.sh baseline` on the RTL of 219d36f with the bench of c1d65e8 |
| line / branch coverage | at least 90% | release 2.0: 99.04% / 98.55% with the two unit testbenches of `[[extra_bench]]`, 97.9% / 97.6% by the chip testbench alone (run 11, 5a65c00, the same RTL and bench). Release 1.2: 97.6% / 97.3% | run 12 (95c3289); release 1.2 verdict run |
| mutants, all / control | 85% / 70% | release 2.0: 90% (27 of 30) / 90% (18 of 20); the survivors are those of the draw on the RTL of 3b2490c, of which four change nothing at the pins and one only a case the pins cannot reach, which a host port unit testbench case catches (`tb/plan.rst`, Mutants). Release 1.2: **83%** (25 of 30) / 85% (17 of 20) | run 12 (95c3289); release 1.2 verdict run |
| DR-9 planted stall fails the bench | fails | fails (faults check) | release 1.2 verdict run; `make test-signoff` at 3f73383 |
| standard cells | about 33,000 (plan), 66,000 (size limit base) | **83,047** logic cells of the current RTL's netlist, buffers and ties aside (at most 99,000); 116,147 placed cells in release 2.0's final database; release 1.2: 74,241 | run 12 (95c3289), sign-off `size`; release 1.2 verdict run |
| `NUM_ENGINES` | 1 to 3, nearest 33,000 | 1 (74,338 / 93,511 / 111,620 cells for 1 / 2 / 3) | 5bf3e6a, `runs/2026-12-20-engine-count.rst` |
| die outline goal | 8,910,000 to 8,910,500 um2 | 8,910,225 um2 (2,985 um square) | release 1.2 verdict run |
| metal-only change | no cell added, removed, moved or resized; base layers as release 1.1 | `[frozen]` 10 of 10: cells added 0, removed 0, resized 0, moved 0, 67 nets rerouted; GDS comparison 0 of 20 base layers differ, 14 metal and via layers changed | same, `make gds-compare` |
| spare cells | about 1% | 135 clusters, 945 cells; 12 used by release 1.2, 933 left | same |
| ECO | one scripted stage | one round: 44 pins, 36 nets routed again, 0 route and 0 antenna violations | same, `make metal-eco` |
| setup, routed and extracted, every mode and corner | 0 ns | release 2.0: +0.016 ns (func, slow). Attempt 6: +0.114 ns. Release 1.2: +0.362 ns | run 12 (95c3289); attempt 6 (a8bf414); release 1.2 verdict run |
| hold, routed and extracted, every mode and corner | 0 ns | release 2.0: func +0.035 ns, shift +0.035 ns (fast). Attempt 6: shift -0.406 ns. Release 1.2: +0.016 ns | run 12 (95c3289); attempt 6 (a8bf414); release 1.2 verdict run |
| clock skew at port registers, release 2.0 | 0.5 ns (`clk`, func), 1.2 ns (shift) | passed at every corner in both modes: `clk` 0.417 ns in func (slow), 1.110 ns in shift (slow); `spi_sck` 0.880 ns against its own 2.4 ns | run 12 (95c3289) |
| clock-pin slew at typical, release 2.0 | 150 ps | 125.4 ps, none over. Attempt 6: 289.5 ps, 9 pins over | run 12 (95c3289); attempt 6 (a8bf414) |
| bank advance to the earliest register, routed (`make clock-report`) | 0.8 ns | every bank passes: 1.191 ns (AT) to 1.541 ns (EB1). Attempt 6: EB1 0.694, EB2 0.690, EB3 0.633 ns | run 12 (95c3289), own checks; attempt 6 (a8bf414) |
| hand-off views read back, release 2.0 | all | 44 of 44 | run 12 (95c3289), `make views` |
| recovery, removal, output budgets at the pin edge | 0 ns | met everywhere | release 1.2 verdict run |
| slew / capacitance / fanout (Liberty limits) | none over | none over | release 1.2 verdict run |
| clock skew at port registers | 0.5 ns (`clk`, func) | 0.179 ns | release 1.2 verdict run |
| clock-pin slew at typical | 150 ps | 96 ps | release 1.2 verdict run |
| `clk` register insertion, slow | recorded | 2.333 to 2.994 ns (spread 0.662 ns); banks 1.09 to 1.41 ns early | release 1.1 verdict run; release 1.2 verdict run, `make clock-report` |
| signal layers | Metal1 to Metal5 | release 2.0: 0 of 112,405 nets outside Metal1 to Metal5 (`make check-layers`); release 1.2: 0 of 97,452. The sign-off check counts the 36 bond-pad ports on TopMetal2 (`tool:` row) | run 12 (95c3289), own checks; release 1.2 verdict run |
| scan shift through every chain, final netlist | all chains | release 2.0: 4 of 4 (2,513 / 2,512 / 2,513 / 2,512 flops). Release 1.2: 4 of 4 (2,349 / 2,348 / 2,348 / 2,348) | run 12 (95c3289), `make own-checks`; release 1.2 verdict run |
| four-state reset simulation | no X at control outputs | release 2.0: 52 of 52 checks. Release 1.2: 52 of 52 | run 12 (95c3289); release 1.2 verdict run |
| hand-off views read back | all | 44 of 44; the damaged copy fails as it should | release 1.2 verdict run, `make views`, `make views-negative` |
| utilization, routed | recorded | release 2.0: 60.3% of the core (1.645 mm2 of cells). Release 1.1: 57.4% (59.1% with decaps) | run 12 (95c3289); release 1.1 verdict run |
| equivalence, RTL match, gate simulation | pass | pass, against the new RTL and its netlist | release 1.2 verdict run, `build/signoff/full` |
| crossings, structure, placement, grid, antenna, macros | pass | pass | same |
| power at the workload / IR drop | recorded / 3% per rail | 35.45 mW / 0.40% on VDD (4.83 mV), 0.39% on VSS | same |
| `power_mw` goal of release 2.0 | at most 28.0 mW | release 2.0: **6.99 mW** (6.985): clock 3.48, registers 2.30, logic 1.11, pads 0.07, banks 0.02 (integration notes, Power and IR drop); IR drop 0.28% (VDD), 0.19% (VSS). Attempt 6: 6.01 mW, of the RTL before the tangent sums. Release 1.2: 35.45 mW | run 12 (95c3289), split by `make board-timing` on its report; attempt 6 (a8bf414); release 1.2 verdict run |
| DRC, LVS, density | clean | release 2.0: sign-off's DRC 3 of 3, LVS 26 of 26; the kit's rules of space beside wide lines (M1.e, M1.f, Mn.e, Mn.f, TM2.bR; `make check-wide-space`) 0 places. Release 1.2: clean | run 12 (95c3289), `make check-wide-space` of d233899 on its sealed GDS; release 1.2 verdict run |

The cell count is well above the plan's estimate even with one engine: in the synthesis of c1d65e8 the
attitude engine holds 28,416 logic cells (planned 6,500), the correlator engine 22,760 (7,000) and the loop
engine 19,702 (4,500). The tangent sums took the correlator engine from 17,916 cells. No function was
cut or added to move the count.

## Release 2.0

Release 2.0 keeps the clock, the constraints, the outline and the pads of release 1.2, and the function and
interface apart from the single-difference mend below, and replaces every mask. The run record "Power analysis of release 1.2" splits release 1.2's 35.45 mW:
the clock tree takes 20.1 mW and the `clk` registers 13.0 mW, 27 mW of it in the free branch, whose 2,274
registers were clocked in every cycle and loaded in about 1% of them. Logic, banks and pads draw under 1.2 mW.
Release 2.0 therefore

- gates every register group of 8 bits or more that holds its value in most cycles (117 register gates in
  the crossbar, bank wrappers, host port, sample port and the three engines, "Durazno-BB specification",
  Clock gates), which in the RTL of 1ecf385 left 72 of the 9,125 `clk` register bits free and cut the clock
  edges at the registers on the workload from 3,191 to 346 a cycle;
- builds the tree for power (size-4 leaf buffers, size-8 stages, one size-16 root, no dummy loads, no
  insertion delay), moves each gate up its branch towards the free registers' arrival, and keeps each bank at
  least 0.8 ns ahead of the registers that feed it (specification, Clock tree);
- lists every gate's enable slack against its own clock (`make enable-timing`).

Release 2.0 also mends the single differences at a low carrier frequency (design review SD-1). They carried
the local oscillator's sector angle whenever a carrier stayed inside one sector over an epoch, up to 0.147
cycle at 0 Hz, and a data bit edge in such an epoch left up to 0.17 cycle with the strong flag set. Each engine
now sums, beside every prompt, its integrands weighted by the tangent of the NCO's offset from the oscillator
angle (the master's in CM word 7s+2 [63:32], each slave's in CS words 1 and 2 [31:20]), and the loop engine
turns the prompts by these sums before the residual, so that a data bit weights the correction as it weights
the prompt ("Durazno-BB specification", Correlator engine, Arithmetic, and Loop engine, Residuals and single
differences). The `ID` version is 3. The chip testbench's run `baseline` compares the single differences with
the simulated sky's true values at 0 Hz and at 3 kHz within 0.09 cycle, and in case `bit_edge_low` (-320 Hz, a
data bit edge 0.657 into a strong epoch) within 0.05 cycle, the 99th percentile of the same case's error at
3 kHz. The RTL with the mean offset sums fails `bit_edge_low` at 0.176 cycle.

The register gates of the engines, the loop engine and the attitude engine now take the free clock and the unit
gate's enable ANDed into their own (design review PR-1), and soft placement blockages keep cells out of the
channels between side-by-side banks and out of the epoch streets.

| Attempt | Commit | Where it stopped |
|---|---|---|
| 1 | 756fc8b | global routing gave up one gated root's spacing rule per 30 rounds; stopped |
| 2 | f782c21 | 77 overflows; the repair on the global routes left five buffers it could not legalize (DPL-0036) |
| 3 | 3b2490c | 474 overflows around the street between EB2 and EB3; stopped after global routing |
| 4 | 152fc11 | no overflow; the repair on the global routes (1,054 buffers) left one buffer it could not legalize (DPL-0036) |
| 5 | c433839 | routed clean, setup +0.136 ns and hold +0.012 ns after three ECO rounds; stopped at the views read-back (22 tree buffers without a load); own checks and sign-off by hand: SIGNOFF FAIL on `clocks` only, 6.54 mW |
| 6 | a8bf414 | tree stage moves the clock muxes' test clock inputs and late port registers toward the mean and removes unloaded buffers; routed clean, views 44 of 44, port skew passes; SIGNOFF FAIL on shift hold only (-0.406 ns), clock slew open, 6.01 mW |
| 7 | c1d65e8 | the RTL with the tangent sums on attempt 6's flow; tree stage done (banks 0.975 to 1.231 ns ahead); stopped in the global-route repair at -1.119 ns setup, since its tree and ECO steps had been replaced and it could not end in the time available (run record "Tangent sums and the seventh layout of release 2.0") |
| 8 | 3f73383 | the loop engine's read data register, and the stage's incremental global routes keep `-allow_congestion`; tree stage banks 1.040 to 1.537 ns ahead, 2,930 hold buffers; the global-route stage's antenna repair stopped it with `GRT-0232` after 3 h 35 min in the stage, since `repair_antennas` clears the rule (run record "Global route stop and the eighth layout of release 2.0") |
| 9 | b7ec3c7 | `make signoff` from a clean clone, 4 h 12 min: the south pocket's blockage, diodes-only antenna repair and an ECO setup repair without buffer removal; no overflow, 0 route violations, two ECO rounds; SIGNOFF FAIL on `drc` (no fill over the south pocket), `clocks` (chain 0's head 0.677 ns early) and `slack` (two pending rows with nothing failing) |
| 10 | 2f328a7 | the steps after detailed routing on run 9's routed database: the ECO's port register chains and the fill's keep-out reader; SIGNOFF OPEN (the routing `tool:` row only) |
| 11 | 5a65c00 | `make signoff` from a clean clone, 4 h 20 min: every figure of run 9 up to the routed database and of run 10 after it; SIGNOFF OPEN (the routing `tool:` row only); the kit's TM2.bR fails at 2 places of the core ring |
| 12 | 95c3289 | `make signoff` from a clean clone, 4 h 40 min: the core ring's TopMetal2 bands 5.0 um apart; run 11's figures up to the tree stage, a new route from there; two ECO rounds; SIGNOFF OPEN (the routing `tool:` row only); wide-line space check 0 places. Release 2.0 |

The flow of release 2.0, stage by stage (run records "Release 2.0: make signoff of 5a65c00" and "Release 2.0:
core ring space, make signoff of 95c3289"):

- Placement: soft blockages keep cells out of the channels between side-by-side banks, the epoch streets, and
  the south pocket from 80 um above the south row, where the ports of CM and CS1 stand, up to AT's halo. The
  loop engine then stands north of AT, and no net inside it crosses the bank (`doc/floorplan.rst`, Banks).
- Tree stage: each bank gets a clock buffer of its own, moved up its branch to 1.02 ns ahead of the earliest
  register that feeds the bank, and the stage stops (FLW-0056) if a bank ends under 0.92 ns. Each clock mux's
  test clock input and each late port register move up their branch toward the mean `clk` arrival
  (`flow/port_clock.tcl`), and buffers that drive nothing are removed (`flow/clock_dead.tcl`).
- Global and detailed route: every incremental global route and every antenna repair keeps the first route's
  `-allow_congestion`, and every antenna repair inserts diodes only (`flow/incremental_route.tcl`). In runs 9 and
  11 no route overflowed, so the rule had nothing to let through.
- ECO (`flow/eco.tcl`, up to three rounds): slew and capacitance repair; each flop clock pin over 0.18 ns at
  the slow corner gets a buffer; a bank under 0.92 ns moves up its branch; each port register whose
  arrival lies over 0.35 ns before the mean gets a chain of clock buffers; setup repair without buffer
  removal (which stopped it with `GRT-0703` on the routed database); hold repair; each shift hold endpoint
  gets the chain of delay cells that brings it to its margin. The rounds stop once a round has routed with
  none of these left.
- GDS: seal ring and fill, keeping the keep-out, the floorplan's one hard placement blockage, free of fill.

`make port-skew` lists the port registers of a mode against the mean; it is a diagnostic and judges nothing.

`make signoff` builds release 2.0 from a clean checkout: every flow stage from `rtl/`, the timing ECO rounds,
the final report, the sealed GDS, the views, the project's own checks and
`signoff run signoff/durazno_chip.toml --record`. The design review of the clocking plan is in
`doc/design_review.rst` (PR-1 to PR-9), with what is fixed and what stays open.

To build each release from a clean checkout:

| Release | Command | Result |
|---|---|---|
| 1.1 | `git checkout v1.1 && make signoff` (v1.1 is d11450f) | release 1.1 (d11450f), its views and its sign-off run |
| 1.2 | `git checkout v1.2 && make signoff` (v1.2 is 4865f5d) | release 1.1 rebuilt from d11450f, the metal ECO, the GDS comparison, views, own checks and the sign-off run |
| 2.0 | `git checkout v2.0 && make signoff` (the layout flow of 95c3289, run 12, with the own checks of d233899); `git checkout 95c3289 && make signoff` is run 12 itself | the whole flow from `rtl/`, views, own checks and the sign-off run |

The sign-off limits of this tree gained the power goal of release 2.0, and a checkout of `v1.1` or `v1.2`
carries its own limits. Run under the current limits, release 1.1 or 1.2 would count the power goal against
it (35.45 mW against 28.0).

## Release 1.2

Release 1.2 is the commit tagged `v1.2`. It is release 1.1 with `PPS_FALLING` and `ID` version 2, made in the
metal and via masks only: the base-layer masks of release 1.1, its Activ and GatPoly fill included, are reused.
Its figures come from the release 1.2 verdict run (`release-1.2-signoff-c2c017e` in `runs/runs.csv`),
`make signoff NUM_CORES=8` as one command on a clean clone of c2c017e with an empty build folder, whose report
is `build/signoff/full` of that checkout. The commits after c2c017e change no file that `make signoff` uses
for its result: they add `eco/find_terms.py`, fix the board notes' generator, renew documents and records,
and after the run take out two things the run still had. The ECO script no longer compares every cell with
release 1.1, which repeated the sign-off command's `[frozen]` check and only read the database (the trimmed
script writes the verdict run's ECO database byte for byte), and the
views' read-back again accepts no free tie output, as in release 1.1 (it passes on the verdict build, 44 of
44). `make signoff` also no longer clears `build/release_1.1` twice. The `make signoff` of a checkout of
`v1.2`:

1. rebuilds release 1.1 from the files of d11450f, the commit tagged `v1.1`, with that tree's own flow
   (`make release-1.1`: `git archive` into `build/release_1.1`, then its `make finish gds`);
2. synthesizes the new RTL, whose netlist is the sign-off configuration's `files.synth`;
3. connects twelve spare cells by `eco/pps_edge_spares.txt` and routes again only the nets whose pins changed
   (`make metal-eco`), then runs the flow's final report and GDS merge on that database;
4. seals and fills the GDS, keeping release 1.1's Activ and GatPoly fill, and compares it layer by layer with
   release 1.1's sealed GDS (`make gds-compare`, and `make gds-compare-negative`, in which a moved cell fails);
5. writes and reads back the views, runs the project's own checks, reports the rerouted nets and draws the ECO
   area (`make metal-eco-nets eco-image`);
6. runs `signoff run signoff/durazno_chip.toml --record`, whose `[frozen]` table starts from the rebuilt
   release 1.1 database.

The verdict was SIGNOFF OPEN; the `[frozen]` check passed with no cell added, removed, resized or moved and
67 nets rerouted, and the GDS comparison found 0 of 20 base layers changed and 14 metal and
via layers changed. The run record "Release 1.2 metal-only ECO" gives the map, the round, the timing before and
after at every mode and corner, each rerouted net's length and slack, the frozen figures and the GDS comparison.
The board timing sheet and the integration notes were regenerated from the run's report.

<img src="runs/eco_area.png" width="320" alt="ECO area of release 1.2: the twelve spare cells in use (magenta), unused spares (blue) and the 36 nets routed again (yellow)">

What is signed off: nothing, since only SIGNOFF PASS signs off and the two pending rows of release 1.1 stay
open. Every other check of the sign-off command passed, and so did the project's own checks. No `--release`
run was made on the verdict build, since it counts open rows as failures. The new register is a spare flop
without scan, on no chain; the integration notes say so.

## Release 1.1

Release 1.1 is the commit tagged `v1.1` (d11450f). Its figures come from its verdict run, `make signoff NUM_CORES=8` as
one command on a clean clone of bdfd55e with an empty build folder: every stage, the ECO, the final report,
the GDS with seal ring and fill, the views, the project's own checks (`make own-checks`) and
`signoff run signoff/durazno_chip.toml --record`, which gave SIGNOFF OPEN and wrote `runs/signoff.csv`. Its
report, `build/signoff/full` of that run, was the source of release 1.1's sign-off figures, board timing sheet
and integration notes. The run record "Closure make signoff run" gives its stages and summary lines.

What is signed off: nothing, since only SIGNOFF PASS signs off and two rows of `signoff/pending` stay open.
Every other check of the sign-off command passed in the verdict run, and the project's own checks passed. A
`--release` run was not made on the verdict build: it counts open rows as failures, as it did on the fixed-ECO
build of release 1.0 (SIGNOFF FAIL on mutants, routing and the `record` comparison with 967bbbe, which the
verdict run has now replaced).

Release 1.0 (tag `v1.0`) had the same chip from the fixed-ECO run; its figures equal the verdict run's. The
commits between bdfd55e and d11450f add a report target that no stage of `make signoff` uses
(`make clock-trace`, e7e1678) and change documents, records, `runs/signoff.csv` and the wording of the two
pending rows, so the flow inputs of the two commits are the same.

## Known issues

Misses that the sign-off command does not report are kept in `signoff/known_issues` under their names, and the
integration notes repeat them. The list is empty. The sign-off command's DRC does not run the kit's TM2.bR.
Under KLayout 0.30.8 the kit's deck did not report a test pair of TopMetal2 lines that breaks TM2.bR, and it
writes M1.e, M1.f, Mn.e and Mn.f in the same form, so `make check-wide-space` (in the own checks) runs these
rules on the sealed GDS. It found
0 places in run 12's GDS. The core ring's two TopMetal2 bands, 16 um wide, stand 5.0 um apart
(`flow/pdn.tcl`).

## Open items

- Release 2.0 layout: the tree stage's hold repair added 549 buffers in runs 9, 11 and 12 for 2,296 hold endpoints. The
  register gates hang on the free clock (PR-1), but the trunk stages near the free registers' arrival fill up
  at seven or eight loads, so many gates stop 0.5 to 1 ns late, and the register arrivals spread over about
  2.1 ns (`clk`, func, slow: 2.201 to 4.301 ns in run 11's clock report). The chains are stitched before the
  tree, so neighbouring flops can sit in groups whose clocks arrive far apart (PR-3). Gated groups are spread
  over their unit, so some leaf nets span 200 to 960 um (PR-4). No check compares the function of release
  2.0 with release 1.2 cycle by cycle (PR-5), two enables with one term left out pass every chip bench run
  (PR-6), and nothing compares constraints, pads and outline with release 1.2 (PR-7).
- Engine 0's gated branch reaches its registers at about 2.7 ns against the `clk` mean of 3.45 ns, so the head
  of scan chain 0 (`tangent_acc[104]`) lies 0.68 ns before the mean after the tree, and the ECO gives it a
  chain of size-2 clock buffers (six in run 11, seven in run 12). The tree stage's port clock step cannot move it, since no stage of its
  branch lies later.
- The ECO's first round took setup from +0.084 ns to -0.712 ns in runs 9 to 11, and the second round mended
  it (+0.097 ns). In run 12 the first round took it from +0.041 ns to -0.147 ns, and the second round ended at
  +0.016 ns, the sign-off figure, on a path into engine 0's buffer data gate (`scan_slot[2]` to
  `u_buffer_data_gate`). Traced on run 11's databases (run record "Release 2.0: make signoff of 5a65c00"): hold
  paths from engine 0's `local_enable[4]` to `slot_busy[*]` launch on the engine's gated branch (2.35 ns,
  slow) and capture behind the busy gate on the free branch (4.18 ns), and miss the ECO's 0.06 ns hold margin
  by up to 0.18 ns. The hold repair, which runs with `-allow_setup_violations`, puts three 0.64 to 0.68 ns
  delay cells on the first gates after `local_enable[4]`, which a 9.5 ns path to the engine's buffer data
  gate shares, and that path then misses setup by 0.71 ns. Every hold endpoint below the margin had at least
  1.68 ns of setup at its own pin. A repair that checks setup or puts the delay at the endpoints, or a busy
  gate moved up its branch, was not tried.
- Every antenna repair inserts diodes only, because a timing repair read back from a global-route database
  with the repair's jumpers stopped with `GRT-0183`. That is a workaround from one read-back test, not a traced
  cause. A stricter copy of the kit's antenna deck, which does not count a driver that only a higher metal
  joins, listed 0 items on run 11's and on run 12's sealed GDS; it was not run on a layout known to break it.
- At a low carrier frequency the single differences of a strong epoch with a data bit edge are as accurate
  as an exact NCO wipe-off of the same 2-bit samples, but not yet as accurate as at 3 kHz: over 300 noise
  draws of case `bit_edge_low` 10.7% exceed 0.05 cycle at -320 Hz, with mean errors up to 0.031 cycle, and
  none at 3 kHz, while the signal before the quantizer gives 0.011 cycle rms at both. The 2-bit quantization
  at this low noise level causes it, not the oscillator.
  The model test over twenty low-carrier skies stays a listed expected failure at 0.051 cycle against 0.05
  (design review SD-1; model run record, "Data bit edge at a low carrier").
- Coverage by the chip testbench alone, which is what binds at a `--release` run, is 97.9% of lines and
  97.6% of branches on the current RTL (run 11's sign-off run), against release 1.2's 97.58% and 97.30%. The
  new points are halves of blocks that the gates split. Two unit testbenches in the sign-off configuration
  (`[[extra_bench]]`) cover them, and with them a normal run reads 99.04% and 98.54% (`make test-signoff` at
  3f73383).
- The attitude engine pulses `epoch_complete` twice for one epoch when `ATT_ENABLE` is cleared in the cycle
  that ends a pass (found by its unit testbench, present in release 1.2 too). The host sees the same IRQ bit
  and `last_epoch`. It is not fixed, and the unit testbench reports that case without failing it.
- The host and sample port unit testbenches need Verilator's `--x-initial-edge` and drive two inputs on the
  falling edge, since gated registers would otherwise see a race with the testbench at the first edge.
- Antenna diodes take some nets over the fanout limit of 8, and the ECO splits them with buffers of size 4 and
  up. The stages before routing leave no room for the diodes; a repair that does was not tried.
- The gate-level power estimate of the workload with our own tools was not finished. The tree-stage estimate
  (`make clock-tree` with `GATE_ACTIVITY`) is correlated with the sign-off figure on release 1.2 (3.5% low).
- The sign-off routing check counts the 36 bond-pad ports on TopMetal2 as signals above Metal5 (a `tool:` row
  in `signoff/pending`); `make check-layers` stands in.
- `make check-wide-space` covers the kit's rules of space beside wide lines only. Its negative case lays one
  line that breaks TM2.bR; no negative case breaks M1.e, M1.f, Mn.e or Mn.f, which run the same code. Whether
  the kit's deck misses other rules under KLayout 0.30.8 was not examined.
- The sample port stays out of a west-strip placement region, which made global placement diverge.

## Documents

- `doc/spec.rst`: the specification, with clocking, floorplan, budgets and each unit's exact arithmetic
- `doc/interface.rst`: ports, SPI frame, registers, bank map and word layouts, orderings and resets
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them
- `doc/floorplan.rst`, `doc/pads.rst`: the floorplan as built, its clock tree, bank latency and slack tables,
  and the 64-pad list with bond-pad centres
- `doc/board_timing.rst`: the board timing sheet, what each interface needs at the pins and what the chip gives
- `doc/integration.rst`: supplies, power and drop, the keep-out, clocks and reset, scan, views, known misses
- `eco/`: release 1.2's metal-only change, outside the build and CI. `eco/pps_edge_spares.txt` is its spare cell
  map, `eco/find_terms.py` finds the release 1.1 nets that it uses, and `eco/release_1_2.mk` holds the targets
  `release-1.1`, `metal-eco`, `metal-eco-nets`, `metal-eco-patch`, `eco-image`, `gds-compare` and
  `gds-compare-negative` with their scripts beside it. No target of the Makefile includes them. They run at
  `v1.2` (4865f5d), whose `make signoff` uses them from its own `flow/` folder
- `tb/plan.rst`: the testbench runs; `runs/`: the run table and records; `runs/trace/`: the two diagnostic
  scripts of the ECO round trace in the run record "Release 2.0: make signoff of 5a65c00" and the reader of
  the core ring's TopMetal2 space (`ring_check.tcl`), which no target runs; `runs/power/`: the workload's
  register activity of releases 1.2 and 2.0, written by `tests/power/activity.sh`

## RTL freeze

The RTL was frozen at commit 418af8f (`rtl/`, with `NUM_ENGINES` = 1), and release 1.1's layout comes from that
RTL. The changes since are the release 1.2 change request (5184783), made in the layout as a metal-only ECO,
the power recovery change request of release 2.0 (1ecf385), the register clock gates, the mend of the
single differences at low carrier frequency (757c185 correlator engine, 94a94e5 loop engine, 19909cd `ID`
version 3), from a failing test case against the simulated sky, and the register gates hung on the free clock
(7501a89), from design review finding PR-1, and the loop engine's read data register (d73de64), from the
global-route timing of attempt 7 and of the tree trial on its placement (run record "Tangent sums and the
seventh layout of release 2.0").
An RTL change needs a reason from a change request, a report, a review finding or a failing test, and the
reason goes in its commit message.

The 52% start utilization gave the outline below, which is a locked goal of the sign-off limits
(`die_area_um2` between 8,910,000 and 8,910,500 um2):

| Outline | Value | Source |
|---|---|---|
| core side (`CORE_SIDE`) | 2,245 um; as built 2,244.48 x 2,241.54 um | `flow/config.mk`, floorplan note |
| die side | 2,985 um | `flow/config.mk` |
| `core_area_um2` | 5.0311e6 | release 1.2 verdict run, `build/signoff/full` |
| `die_area_um2` | 8.9102e6 | same |

## Building and testing

The test command, which CI runs on a clean checkout, is

    make test

It checks the generated microprogram against its generator, runs the model tests (pytest) and the unit
testbenches, runs `signoff run --only lock,design,bench,coverage,mutants,faults` (coverage is part of it, with
the two unit testbenches of the configuration's `[[extra_bench]]` entries), takes the flow through global
placement with its constraint, macro, supply and floorplan checks, runs `signoff run --early` on that
database, and shows that the floorplan check rejects a bad floorplan. On the build machine a CI rehearsal
(`.ci/run` in a clean clone, empty HOME) took 26 min at e5075c7 beside a global-route stage on eight threads,
32 min at 2f328a7 beside an ECO round and a sign-off run, 29 min at 5a65c00 beside the
placement and tree stage of run 11, 26 min at d233899 beside the tree stage of run 12, and 31 min at a4e56a5 beside the stricter antenna deck.

The full build is `make signoff`, which builds release 2.0 (section "Release 2.0"). It empties the flow
folder, runs every stage from `rtl/` to the routed database, the timing ECO rounds and the final report
(`make finish`), seals and fills the GDS (`make gds`), writes and reads back the hand-off views
(`make views`), runs the project's own checks (`make own-checks`: scan shift simulation through every chain,
the four-state reset simulation, the clock report, the signal-layer check, the kit's rules of space beside
wide lines on the sealed GDS and the views' read-back, each with its failing case; their log is
`build/signoff/own_checks.log`, and a failure there fails the target after the sign-off run) and then runs `signoff run signoff/durazno_chip.toml --record` in both modes at the three
corners, which renews `runs/signoff.csv`. The design is flat, so the sign-off command's timing is the flat
timing of the chip. At eight threads it took 4 h 40 min for 95c3289 (run 12), of which the views and the sign-off run took
about an hour after the sealed GDS. `make clean` removes the flow's build folder. Each release builds from its tag (section "Release 2.0"); a clone without the tags
checks out the commits that the release table names.

For the power work:

- `tests/power/activity.sh [COMMIT]` simulates the workload on the RTL and counts, for every register group
  and clock gate, the cycles in which it loads or passes the clock (build/activity).
- `make clock-tree TREE_DB=... [TREE_SPEF=...] [GATE_ACTIVITY=build/activity/work/summary.txt]` reports the
  tree's stages, cells, wire, insertion and power, and the workload estimate of the clock network and the
  `clk` registers.
- `make enable-timing PLACED_DB=... [CLOCK_TREE_BUILT=1]` lists the clock gates' enable slack.
- `tests/power/power_split.py INSTANCES.tsv TREE.tsv` splits a sign-off power table by class, stage and unit.

After a sign-off run:

- `make views` writes into build/views the sealed GDS, the abstract LEF with the 64 bond pads, a Liberty model
  for each corner (func mode, each written in a session of its own corner), the netlist with and without
  supplies, the SPEF of each corner and both SDCs. `make views-readback` loads each of them again.
- `make board-timing SIGNOFF_COMMIT=... SIGNOFF_RUN_NAME=...` writes `doc/board_timing.rst` and
  `doc/integration.rst` from the report and database of `build/signoff/full` (or `SIGNOFF_RUN`), naming the
  run, its commit and its path inside the checkout.
- `make clock-trace` times every stage of the clock tree and traces the latest registers of each `clk` branch
  up to its root.
- `make bank-slack` gives the routed slack at the banks, `make pad-list` the pad list and
  `make placed-image PLACED_DB=... IMAGE=...` the layout picture.

For the global router's congestion rule, `make congestion-rule [TRIAL_DB=...] [KEEP_RULE=0]` repairs antennas on
a tree-stage database routed with a crowded window, with the flow's rule or (`KEEP_RULE=0`) with the stock
command, and prints how it ended. It judges nothing.

The spare cells (`spare_*`, 1% of the cells) need no entry in the sign-off configuration: the structure,
constraint, equivalence and gate-simulation checks pass with them in place.

Tools that the project needs, as installed on the build machine:

- the `signoff` command, the project's sign-off; only SIGNOFF PASS counts as signed off
- Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout
- the IHP SG13G2 PDK in `$PDK_ROOT` (standard cells, IO cells, SRAM macros)
- Verilator 5 and Icarus Verilog, Python 3 with numpy and pytest

`.ci/run` installs the Python packages and checks that the rest is present.
