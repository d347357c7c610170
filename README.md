# Durazno-BB

Durazno-BB is the baseband of a four-antenna GNSS heading receiver in IHP SG13G2. It stores each epoch of
2-bit I/Q samples from one master and three slave antennas in SRAM, correlates 12 channel slots per
correlator engine against the stored epoch, closes the master carrier and code loops, forms single-difference
carrier phases on the three baselines and aids the slave carrier NCOs from a 9-state attitude filter. A host
reads and writes everything over SPI. The chip is one flat core of standard cells and nine SRAMs inside a
64-pad ring, timed at 102.4 MHz.

<img src="runs/routed.png" width="320" alt="Routed core: four epoch banks in the north band, five state banks in the two south rows, the south-east keep-out">

The design is **not signed off**: only SIGNOFF PASS signs off. The latest signed-off figures are those of
release 1.2 (`v1.2`), which gave **SIGNOFF OPEN** with two pending rows and draws 35.45 mW on the workload.
Release 2.0 is a new layout of the function for lower power (goal: 28.0 mW at most), with register clock
gates in the RTL and a clock tree built for power. Its RTL also refers the single differences to the NCO phase
through tangent-weighted prompt sums, which hold at a data bit edge too (`ID` version 3), and hangs the register
gates on the free clock. The last complete layout, release 2.0's sixth attempt (the steps of `make signoff` at
a8bf414, section "Release 2.0"), is of the RTL before the tangent sums. It routed clean, read back all 44 views
and gave **SIGNOFF FAIL** on one check, `slack`: shift-mode hold misses by 0.406 ns on 18 endpoints. Clock pin
slew at typical (9 pins over 150 ps) stays open on its pending row, `make clock-report` fails on three banks'
advance, and it draws **6.01 mW** on the workload. The current RTL has no complete layout: attempt 8
(`make signoff` at 3f73383, section "Release 2.0") stopped in global routing with `GRT-0232`, in the stage's
antenna repair. Its placement had spread the loop engine over both sides of the AT bank, and the nets between
the sides, clock nets among them, were routed round the bank; a soft blockage over the south pocket now keeps
global placement out of it (e5075c7, run record "Route detours round AT, and placement trials for release
2.0"). A staged run of that change on attempt 8's synthesis went through global routing in 29 minutes with no
overflow and through detailed routing with 0 violations, and then stopped in the first round of the timing ECO
with `GRT-0703` in its setup repair. The antenna repair's jumpers are the likely cause: a timing repair read
back from the global-route database failed with them and ran through without them, so the flow's antenna
repairs now insert diodes only; the ECO has not yet run on such a database. No `make signoff` of the current tree has yet run to its end.
The targets table gives the release 2.0 figures of attempt 6 where it has them, and the RTL figures of the
current tree.

## Targets and results

The release 2.0 run (attempt 6) is `make place` in a clean clone of ccb9b53, then, in the same folder at
a8bf414 (whose synthesis, floorplan and placement inputs are the same), the steps of `make signoff` after its
clean: `make finish`, `make gds`, `make views`, `make -k own-checks` and `signoff run
signoff/durazno_chip.toml --record` with the pending file of 75e2ffa. Its figures are in `runs/signoff.csv`
and the run record "Single differences, bank clock and the third layout of release 2.0" (attempt 6). Rows that
name attempt 5 (`make signoff` from a clean clone of c433839) keep that run's figures. Rows that name the release 1.2 verdict run (`make signoff NUM_CORES=8` from a clean
clone of c2c017e, 2 h 54 min) keep its figures. Where a
figure comes from the release 1.1 layout as it stands in release 1.2, the release 1.1 verdict run
(`make signoff` from a clean clone of bdfd55e) gave the same value, and the rows say so.

| Target | Bound | Result | Commit, run |
|---|---|---|---|
| `engine_rate` | at least 1.0 | 1 | release 1.2 verdict run (c2c017e), `build/signoff/full` |
| `read_latency_max` | at most 5 | 5 | same |
| `aiding_epochs` | at most 2 | 2 | same |
| `epoch_spare_cycles` | recorded | 465 (L = 1,024) | same |
| testbench runs | all pass, twelve runs and 40 s at most | release 1.2: 11 of 11, also on the synthesized and the final netlist (gatesim). Current RTL: 12 of 12 in 33.3 s (the check's `rtl_simulation_s`, four threads beside a layout run; 42 and 45 s in earlier runs of other RTL on a busier machine) | release 1.2 verdict run; current RTL: `make test-signoff NUM_CORES=4` at 3f73383 |
| `PPS_FALLING` and `ID` at the pins | checked | run `pps_edge`; the release 1.1 RTL and four wrong rules each fail it. The current RTL reads `ID` version 3 | release 1.2 verdict run; `tb/plan.rst` |
| single differences against the sky, 0 Hz and 3 kHz; a data bit edge at -320 Hz | within 0.09 cycle; within 0.05 cycle | largest error 0.0794 cycle at 0 Hz, 0.0504 at 3 kHz, 0.0159 in case `bit_edge_low` (run `baseline`). The RTL with the mean offset sums: 0.176 in `bit_edge_low`, failing | `make test-signoff NUM_CORES=4` at 3f73383; `tb/run.sh baseline` on the RTL of 219d36f with the bench of c1d65e8 |
| line / branch coverage | at least 90% | release 1.2: 97.6% / 97.3%. Current RTL: 99.04% / 98.54% with the two unit testbenches of `[[extra_bench]]`, 97.9% / 97.6% by the chip testbench alone | release 1.2 verdict run; current RTL: `make test-signoff` at 3f73383 |
| mutants, all / control | 85% / 70% | release 1.2: **83%** (25 of 30) / 85% (17 of 20). Current RTL: 90% (27 of 30) / 90% (18 of 20); the five survivors are those of the draw on the RTL of 3b2490c, of which four change nothing at the pins and one only a case the pins cannot reach, which a host port unit testbench case catches (`tb/plan.rst`, Mutants) | release 1.2 verdict run; current RTL: `make test-signoff` at 3f73383 |
| DR-9 planted stall fails the bench | fails | fails (faults check) | release 1.2 verdict run; `make test-signoff` at 3f73383 |
| standard cells | about 33,000 (plan), 66,000 (size limit base) | **83,047** logic cells of the current RTL's netlist, buffers and ties aside (at most 99,000); 83,237 before the loop engine's read data register (attempt 7), 77,503 before the tangent sums (attempt 6); release 1.2: 74,241 | `make cell-count` on the synthesis of attempt 8 (3f73383); release 1.2 verdict run |
| `NUM_ENGINES` | 1 to 3, nearest 33,000 | 1 (74,338 / 93,511 / 111,620 cells for 1 / 2 / 3) | 5bf3e6a, `runs/2026-12-20-engine-count.rst` |
| die outline goal | 8,910,000 to 8,910,500 um2 | 8,910,225 um2 (2,985 um square) | release 1.2 verdict run |
| metal-only change | no cell added, removed, moved or resized; base layers as release 1.1 | `[frozen]` 10 of 10: cells added 0, removed 0, resized 0, moved 0, 67 nets rerouted; GDS comparison 0 of 20 base layers differ, 14 metal and via layers changed | same, `make gds-compare` |
| spare cells | about 1% | 135 clusters, 945 cells; 12 used by release 1.2, 933 left | same |
| ECO | one scripted stage | one round: 44 pins, 36 nets routed again, 0 route and 0 antenna violations | same, `make metal-eco` |
| setup, routed and extracted, every mode and corner | 0 ns | release 2.0: +0.114 ns (func, slow). Release 1.2: +0.362 ns | release 2.0 run (attempt 6, a8bf414); release 1.2 verdict run |
| hold, routed and extracted, every mode and corner | 0 ns | release 2.0: func +0.060 ns, **shift -0.406 ns** (slow; -0.235 typical, -0.125 fast; 18 endpoints, host port SPI frame to request registers); pending. Attempt 5: +0.012 ns. Release 1.2: +0.016 ns | release 2.0 run (attempt 6, a8bf414); attempt 5 (c433839); release 1.2 verdict run |
| clock skew at port registers, release 2.0 | 0.5 ns (`clk`, func), 1.2 ns (shift) | passed at every corner in both modes: `clk` 0.439 ns in func (slow; 0.061 ns to spare), 0.848 ns in shift (slow); `spi_sck` 0.889 ns against its own 2.4 ns (the figure `port_skew_ns`). Attempt 5: 0.838 ns (func), 1.788 ns (shift), failing | release 2.0 run (attempt 6, a8bf414); attempt 5 (c433839) |
| clock-pin slew at typical, release 2.0 | 150 ps | **289.5 ps**, 9 of 9,676 pins over; pending. Attempt 5: 318.9 ps, 27 pins | same two runs |
| bank advance to the earliest register, routed (`make clock-report`) | 0.8 ns | **EB1 0.694, EB2 0.690, EB3 0.633 ns**; the other banks 0.846 to 1.016 ns | release 2.0 run (attempt 6, a8bf414), read again at 3537d51 (run record "Bank clock advance from the tree to the final database") |
| hand-off views read back, release 2.0 | all | 44 of 44. Attempt 5: 38 of 41 (22 tree buffers without a load) | same, `make views`; attempt 5 (c433839) |
| recovery, removal, output budgets at the pin edge | 0 ns | met everywhere | release 1.2 verdict run |
| slew / capacitance / fanout (Liberty limits) | none over | none over | release 1.2 verdict run |
| clock skew at port registers | 0.5 ns (`clk`, func) | 0.179 ns | release 1.2 verdict run |
| clock-pin slew at typical | 150 ps | 96 ps | release 1.2 verdict run |
| `clk` register insertion, slow | recorded | 2.333 to 2.994 ns (spread 0.662 ns); banks 1.09 to 1.41 ns early | release 1.1 verdict run; release 1.2 verdict run, `make clock-report` |
| signal layers | Metal1 to Metal5 | 0 of 97,452 routed nets above Metal5 (`make check-layers`); the sign-off check counts the 36 bond-pad ports on TopMetal2 | release 1.2 verdict run |
| scan shift through every chain, final netlist | all chains | 4 of 4 (2,349 / 2,348 / 2,348 / 2,348 flops); release 2.0: 4 of 4 (2,419 / 2,418 / 2,418 / 2,418 shift cycles) | release 1.2 verdict run and release 2.0 run (attempt 6, a8bf414), `make own-checks` |
| four-state reset simulation | no X at control outputs | 52 of 52 checks; release 2.0: 52 of 52 | release 1.2 verdict run and release 2.0 run (attempt 6, a8bf414) |
| hand-off views read back | all | 44 of 44; the damaged copy fails as it should | release 1.2 verdict run, `make views`, `make views-negative` |
| utilization, routed | recorded | 57.4% (59.1% with decaps) | release 1.1 verdict run; no cell changed since |
| equivalence, RTL match, gate simulation | pass | pass, against the new RTL and its netlist | release 1.2 verdict run, `build/signoff/full` |
| crossings, structure, placement, grid, antenna, macros | pass | pass | same |
| power at the workload / IR drop | recorded / 3% per rail | 35.45 mW / 0.40% on VDD (4.83 mV), 0.39% on VSS | same |
| `power_mw` goal of release 2.0 | at most 28.0 mW | release 2.0: **6.01 mW** (clock 3.13, registers 1.99, logic 0.81, pads 0.07, banks 0.02); IR drop 0.11%. Attempt 5: 6.54 mW. Release 1.2: 35.45 mW | release 2.0 run (attempt 6, a8bf414); attempt 5 (c433839); release 1.2 verdict run |
| DRC, LVS, density | clean | release 2.0: clean, DRC 3 of 3, LVS 26 of 26. Release 1.2: clean (591 KLayout rules and density, LVS 26 of 26) | release 2.0 run (attempt 6, a8bf414); release 1.2 verdict run |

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

Two faults were mended in the same tree before the third layout (run record "Single differences, bank clock
and the third layout of release 2.0"):

- The single differences carried the local oscillator's sector angle whenever a carrier stayed inside one
  sector over an epoch, up to 0.147 cycle at 0 Hz, and a data bit edge in such an epoch left up to 0.17 cycle
  with the strong flag set (design review SD-1). Each engine now sums, beside every prompt, its integrands
  weighted by the tangent of the NCO's offset from the oscillator angle (the master's in CM word 7s+2 [63:32],
  each slave's in CS words 1 and 2 [31:20]), and the loop engine turns the prompts by these sums before the
  residual, so that a data bit weights the correction as it weights the prompt ("Durazno-BB specification",
  Correlator engine, Arithmetic, and Loop engine, Residuals and single differences). The `ID` version is 3.
  The chip testbench's run `baseline` compares the single differences with the simulated sky's true values at
  0 Hz and at 3 kHz within 0.09 cycle, and in case `bit_edge_low` (-320 Hz, a data bit edge 0.657 into a
  strong epoch) within 0.05 cycle, the 99th percentile of the same case's error at 3 kHz. The RTL with the
  mean offset sums fails `bit_edge_low` at 0.176 cycle.
- The bank clock step could leave a bank short of its 0.8 ns advance without saying so. It now repeats until
  every bank is at least 0.9 ns ahead at the tree stage, and the stage stops (FLW-0056), naming the bank, if
  one ends under 0.8 ns after the repair and legalization. In attempt 4 the banks ended 0.904 to 1.171 ns
  ahead.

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

dbdbb33 widens the legalizer's search in the global-route stage, and attempt 5 then went through. Attempt 6
adds two tree-stage steps (`flow/port_clock.tcl`: each clock mux's test clock input and each late port
register move up their branch toward the mean clk arrival; `flow/clock_dead.tcl`: buffers that drive nothing
are removed) and counts the routed clock pins over the ECO's slew bound in each round. Its misses are shift
hold (18 endpoints, -0.406 ns), 9 clock pins' slew at typical, and three banks' routed advance under 0.8 ns.
Release 2.0 is not tagged, since its verdict is FAIL. `make port-skew` lists the port registers of a mode
against the mean; it is a diagnostic and judges nothing.

The flow has changed since attempt 6's commit (a8bf414), and no complete run has used the changes below yet.
Attempt 8 used the first two and the incremental-route part of the third, up to global routing; the staged
run of e5075c7 (run record "Route detours round AT, and placement trials for release 2.0") used the first
four through global and detailed routing, and its ECO stopped in the first round; the last has run in one
global-route stage of it:

- The ECO puts on each shift hold endpoint the chain of delay cells that brings it to its margin in one
  round, reads the flop clock pins over its slew bound before any net changes, bounds that slew at 0.18 ns at
  the slow corner, and checks shift hold once more after the last round. On a copy of attempt 6's routed
  database it ended in two rounds with shift hold at +0.073, +0.053 and +0.023 ns (slow, typical, fast),
  functional hold +0.042 ns, setup +0.117 ns and the worst register clock pin at 145.7 ps at typical, all as
  sign-off's `slack` and `clocks` checks read them (run record "Shift hold and clock pin slew in the timing ECO").
- The tree step gives each bank a clock buffer of its own and moves it to 1.02 ns ahead of the earliest
  register that feeds the bank, the flow stops under 0.92 ns, and the ECO moves a bank that falls under
  0.92 ns on the routed wires (run record "Bank clock advance from the tree to the final database"). On
  attempt 7's placement the new tree stage ended every bank 1.108 to 1.421 ns ahead, and its func port
  registers lay -0.258 to +0.486 ns from the mean, against -0.404 to +0.521 ns on attempt 7's own tree stage
  (`make port-skew`, estimated parasitics). The ECO's bank move ran one round on attempt 6's database, where
  it lifted every bank over 0.95 ns but took the func port register skew from 0.440 to 0.471 ns (bound 0.5).
- Every incremental global route and every antenna repair, in the global-route stage, the detailed-route stage
  and the ECO, keeps the first route's `-allow_congestion` (`flow/incremental_route.tcl`). The detailed router
  takes what overflow is left, and the sign-off DRC judges the result. Attempt 8 used the part for the
  incremental routes only (3f73383). The antenna repairs' part (c151104) has run only in `make
  congestion-rule` on attempt 8's tree-stage database with a crowded window (7,056 tracks over): the repair
  ended in 39 s with it, and had not ended after 40 minutes without it.
- A soft blockage keeps global placement out of the south pocket, from 80 um above the south row, where the
  ports of CM and CS1 stand, up to AT's halo (e5075c7). The loop engine then stands north of AT, and no net
  inside it crosses the bank (`doc/floorplan.rst`, Banks).
- Every antenna repair inserts diodes only, no jumpers (`flow/incremental_route.tcl`), since a timing repair
  on a database read back after the jumpers stopped with `GRT-0183`. It has run in one global-route stage of
  the staged run (728 diodes, 3 nets left to the detailed-route stage's repair).

`make signoff` builds release 2.0 from a clean checkout: every flow stage from `rtl/`, the timing ECO rounds,
the final report, the sealed GDS, the views, the project's own checks and
`signoff run signoff/durazno_chip.toml --record`. The design review of the clocking plan is in
`doc/design_review.rst` (PR-1 to PR-9), with what is fixed and what stays open.

To build each release from a clean checkout:

| Release | Command | Result |
|---|---|---|
| 1.1 | `git checkout v1.1 && make signoff` | release 1.1 (d11450f), its views and its sign-off run |
| 1.2 | `git checkout v1.2 && make signoff` | release 1.1 rebuilt from d11450f, the metal ECO, the GDS comparison, views, own checks and the sign-off run |
| 2.0 | `make signoff` on this tree (no tag yet: no layout of the current tree has a verdict) | the whole flow from `rtl/`, views, own checks and the sign-off run |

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

## Open items

- Release 2.0 layout: the hold repair at the tree stage still adds about 1,600 to 1,800 buffers, most of them
  on scan inputs. The register gates now hang on the free clock (PR-1), but the trunk stages near the free
  registers' arrival fill up at seven or eight loads, so many gates stop 0.5 to 1 ns late, and the register
  arrivals spread over about 2.4 ns. The chains are stitched before the tree, so neighbouring flops can sit in
  groups whose clocks arrive far apart (PR-3). Gated groups are spread over their unit, so some leaf nets
  span 200 to 960 um (PR-4). No check compares the function of release 2.0 with release 1.2 cycle by cycle
  (PR-5), two enables with one term left out pass every chip bench run (PR-6), and nothing compares
  constraints, pads and outline with release 1.2 (PR-7).
- Global routing of the release 2.0 attempts crowds the bank channels: the 20 um channel between CS2 and CS3
  above the keep-out, and the 100 um street between EB2 and EB3 that the lower epoch banks' wires cross to
  their pins in the epoch channel. The flow puts soft placement blockages over both (attempt 4); section
  "Release 2.0" gives what that attempt reached.
- Release 2.0 (attempt 6, a8bf414): shift-mode hold misses by 0.406 ns on 18 endpoints, from the host port's
  SPI frame registers, clocked at about 2.30 ns in test mode, to request registers behind a clock gate at about
  4.05 ns. The ECO gave each listed endpoint one delay cell a round, and three rounds were not enough. Nine
  register clock pins were over 150 ps at typical, because the ECO read each pin's slew while it buffered the
  others on the same leaf net, which then read on a placement estimate. The ECO of 0737ff3 mends both, shown
  on a copy of attempt 6's routed database only (run record "Shift hold and clock pin slew in the timing
  ECO"). EB1, EB2 and EB3 end 0.694, 0.690 and 0.633 ns ahead of their earliest registers once routed
  (`make clock-report`'s bound is 0.8 ns), after the ECO's bank clock slew buffers took 0.19 to 0.32 ns from
  them. The tree step now builds those buffers itself and aims at 1.02 ns, and the ECO moves a short bank up
  its branch. Only the tree step has run on a real placement (run records "Bank clock advance from the tree to
  the final database" and "Tangent sums and the seventh layout of release 2.0"). Sign-off has no check that
  fails on the bank advance itself, so it cannot stand in `signoff/pending`, where a row with nothing failing
  under it fails the run. It stands here and in the targets table.
- Route detours round AT (attempt 8, 3f73383; run record "Route detours round AT, and placement trials for
  release 2.0"). AT leaves only east-west Metal5 over its 784 um, and attempt 8's placer had put 4,511 of the
  loop engine's cells south of it, so 363 nets across AT, clock nets of the loop's gated branches and of the
  `clk` trunk among them, were routed round its east end. A global route of attempt 8's tree database without
  the stage's repairs read setup -6.583 ns and hold -2.230 ns, where the same database read +0.030 and +0.006 ns
  with estimated wires; `scan_out[3]`'s launch clock and the capture clock of `u_loop/rate_difference[87]` ran
  through such nets. A soft blockage over the south pocket (e5075c7) keeps every loop cell north of AT. On
  attempt 8's synthesis it gave 549 hold buffers at the tree stage (2,930) and a first route with no overflow,
  8,911,483 um of wire (9,170,445), setup -4.235 ns on 166 endpoints and hold -1.600 ns on 920. The
  staged run of e5075c7 then went through the global-route stage in 29 minutes with no overflow after any route
  (setup -0.425 ns on 12 endpoints, hold -0.439 ns on 36 at its end; attempt 8 stopped after 3 h 35 min) and
  through detailed routing with 0 violations, 6,977,512 um of wire; its ECO stopped in the first round's setup
  repair with `GRT-0703`. A timing repair read back from the global-route database stopped with `GRT-0183`
  when the antenna repair had put jumpers into the routes, and ran through when it had put diodes only, which
  the flow's antenna repairs now do (`flow/incremental_route.tcl`); no ECO has run on such a database yet.
  Attempt 8's tree-stage hold repair ran mostly inside the attitude engine, between registers on different
  gated branches (PR-3); its doubling against attempt 7 was not traced, since attempt 7's tree database was
  not kept.
- At a low carrier frequency the single differences of a strong epoch with a data bit edge are as accurate
  as an exact NCO wipe-off of the same 2-bit samples, but not yet as accurate as at 3 kHz: over 300 noise
  draws of case `bit_edge_low` 10.7% exceed 0.05 cycle at -320 Hz, with mean errors up to 0.031 cycle, and
  none at 3 kHz, while the signal before the quantizer gives 0.011 cycle rms at both. The 2-bit quantization
  at this low noise level causes it, not the oscillator.
  The model test over twenty low-carrier skies stays a listed expected failure at 0.051 cycle against 0.05
  (design review SD-1; model run record, "Data bit edge at a low carrier").
- Coverage by the chip testbench alone, which is what binds at a `--release` run, is 97.7% of lines and
  97.0% of branches on the RTL of 3b2490c, against release 1.2's 97.58% and 97.30%. The new points are halves
  of blocks that the gates split. Two unit testbenches in the sign-off configuration (`[[extra_bench]]`) cover
  them, and with them a normal run reads 98.97% and 98.33% (`make test-signoff` at 3b2490c).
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
- `tb/plan.rst`: the testbench runs; `runs/`: the run table and records; `runs/power/`: the workload's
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
database, and shows that the floorplan check rejects a bad floorplan. On the build machine it took 23 min
beside a global-route stage on eight threads (CI rehearsal at 483f79e, empty HOME), 27 min at 0a3369d, and
26 min at e5075c7 beside a global-route stage on eight threads.

The full build is `make signoff`, which builds release 2.0 (section "Release 2.0"). It empties the flow
folder, runs every stage from `rtl/` to the routed database, the timing ECO rounds and the final report
(`make finish`), seals and fills the GDS (`make gds`), writes and reads back the hand-off views
(`make views`), runs the project's own checks (`make own-checks`: scan shift simulation through every chain,
the four-state reset simulation, the clock report, the signal-layer check and the views' read-back, each with
its failing case; their log is `build/signoff/own_checks.log`, and a failure there fails the target after the
sign-off run) and then runs `signoff run signoff/durazno_chip.toml --record` in both modes at the three
corners, which renews `runs/signoff.csv`. The design is flat, so the sign-off command's timing is the flat
timing of the chip. `make clean` removes the flow's build folder. Releases 1.1 and 1.2 build from their tags
(section "Release 2.0").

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
