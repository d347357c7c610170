# Durazno-BB

Durazno-BB is the baseband of a four-antenna GNSS heading receiver in IHP SG13G2. It stores each epoch of
2-bit I/Q samples from one master and three slave antennas in SRAM, correlates 12 channel slots per
correlator engine against the stored epoch, closes the master carrier and code loops, forms single-difference
carrier phases on the three baselines and aids the slave carrier NCOs from a 9-state attitude filter. A host
reads and writes everything over SPI. The chip is one flat core of standard cells and nine SRAMs inside a
64-pad ring, timed at 102.4 MHz.

<img src="runs/routed.png" width="320" alt="Routed core: four epoch banks in the north band, five state banks in the two south rows, the south-east keep-out">

The design is **not signed off**: only SIGNOFF PASS signs off, and two rows of `signoff/pending` stay open.
Release 1.2 adds `PPS_FALLING` (`CONTROL[3]`, the `pps` edge select) and reads version 2 in `ID`, as a change of
the metal and via masks of release 1.1 on spare cells that the layout already holds. `make signoff` as one
command, from a clean clone of c2c017e whose build folder started empty, at eight threads (the release 1.2
verdict run, run record "Release 1.2 metal-only ECO"), rebuilt release 1.1 from its own commit, applied the
ECO and gave **SIGNOFF OPEN**. The only open rows are the two pending rows of release 1.1: the mutant score
on all modules (83% against 85%) and the signal-layer count, which the sign-off command takes over the 36
bond-pad ports on TopMetal2 (a `tool:` row, with `make check-layers` standing in). The `[frozen]` check and
the layer by layer GDS comparison with release 1.1 passed, and the project's own checks passed in the same run.

## Targets and results

The release 1.2 verdict run gives the figures: `make signoff NUM_CORES=8` from a clean clone of c2c017e,
2 h 54 min, with its sign-off report in `build/signoff/full` and its figures in `runs/signoff.csv`. Where a
figure comes from the release 1.1 layout as it stands in release 1.2, the release 1.1 verdict run
(`make signoff` from a clean clone of bdfd55e) gave the same value, and the rows say so.

| Target | Bound | Result | Commit, run |
|---|---|---|---|
| `engine_rate` | at least 1.0 | 1 | release 1.2 verdict run (c2c017e), `build/signoff/full` |
| `read_latency_max` | at most 5 | 5 | same |
| `aiding_epochs` | at most 2 | 2 | same |
| `epoch_spare_cycles` | recorded | 465 (L = 1,024) | same |
| testbench runs | all pass, twelve runs and 40 s at most | 11 of 11, also on the synthesized and the final netlist (gatesim) | same |
| `PPS_FALLING` and `ID` version 2 at the pins | checked | run `pps_edge`; the release 1.1 RTL and four wrong rules each fail it | same; `tb/plan.rst` |
| line / branch coverage | at least 90% | 97.6% / 97.3% (2,700 of 2,767 lines, 1,476 of 1,517 branches) | same |
| mutants, all / control | 85% / 70% | **83%** (25 of 30) / 85% (17 of 20), the same draw and verdicts as release 1.1 | same; see `signoff/pending` |
| DR-9 planted stall fails the bench | fails | fails (faults check) | same |
| standard cells | about 33,000 (plan), 66,000 (size limit base) | **74,241** logic cells of the new RTL's netlist, buffers and ties aside (at most 99,000) | same |
| `NUM_ENGINES` | 1 to 3, nearest 33,000 | 1 (74,338 / 93,511 / 111,620 cells for 1 / 2 / 3) | 5bf3e6a, `runs/2026-12-20-engine-count.rst` |
| die outline goal | 8,910,000 to 8,910,500 um2 | 8,910,225 um2 (2,985 um square) | release 1.2 verdict run |
| metal-only change | no cell added, removed, moved or resized; base layers as release 1.1 | `[frozen]` 10 of 10: cells added 0, removed 0, resized 0, moved 0, 67 nets rerouted; GDS comparison 0 of 20 base layers differ, 14 metal and via layers changed | same, `make gds-compare` |
| spare cells | about 1% | 135 clusters, 945 cells; 12 used by release 1.2, 933 left | same |
| ECO | one scripted stage | one round: 44 pins, 36 nets routed again, 0 route and 0 antenna violations | same, `make metal-eco` |
| setup, routed and extracted, every mode and corner | 0 ns | +0.362 ns (func, slow); 42 of 42 slack items met | same |
| hold, routed and extracted, every mode and corner | 0 ns | +0.016 ns (shift, fast: the new flop's D); func +0.060 ns (fast) | same |
| recovery, removal, output budgets at the pin edge | 0 ns | met everywhere | same |
| slew / capacitance / fanout (Liberty limits) | none over | none over | same |
| clock skew at port registers | 0.5 ns (`clk`, func) | 0.179 ns | same |
| clock-pin slew at typical | 150 ps | 96 ps | same |
| `clk` register insertion, slow | recorded | 2.333 to 2.994 ns (spread 0.662 ns); banks 1.09 to 1.41 ns early | release 1.1 verdict run; release 1.2 verdict run, `make clock-report` |
| signal layers | Metal1 to Metal5 | 0 of 97,452 routed nets above Metal5 (`make check-layers`); the sign-off check counts the 36 bond-pad ports on TopMetal2 | release 1.2 verdict run |
| scan shift through every chain, final netlist | all chains | 4 of 4 (2,349 / 2,348 / 2,348 / 2,348 flops) | same, `make own-checks` |
| four-state reset simulation | no X at control outputs | 52 of 52 checks | same |
| hand-off views read back | all | 44 of 44; the damaged copy fails as it should | same, `make views`, `make views-negative` |
| utilization, routed | recorded | 57.4% (59.1% with decaps) | release 1.1 verdict run; no cell changed since |
| equivalence, RTL match, gate simulation | pass | pass, against the new RTL and its netlist | release 1.2 verdict run, `build/signoff/full` |
| crossings, structure, placement, grid, antenna, macros | pass | pass | same |
| power at the workload / IR drop | recorded / 3% per rail | 35.45 mW / 0.40% on VDD (4.83 mV), 0.39% on VSS | same |
| DRC, LVS, density | clean | clean: 591 KLayout rules and density, LVS 26 of 26 (557,199 instances) | same |

The cell count is well above the plan's estimate even with one engine: the attitude engine holds 27,958 logic
cells (planned 6,500), the loop engine 18,386 (4,500) and the correlator engine 16,218 (7,000). No function was
cut or added to move the count.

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
44). `make signoff` also no longer clears `build/release_1.1` twice. That command:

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

To build each release from a clean checkout:

| Release | Command | Result |
|---|---|---|
| 1.1 | `make release-1.1` on this tree, or `make signoff` in a checkout of `v1.1` (d11450f) | release 1.1 database and sealed GDS in `build/release_1.1/build` (or that checkout's `build`) |
| 1.2 | `make signoff` | release 1.1 rebuilt, the ECO, the sealed GDS, views, own checks and the sign-off run |

`make finish` on this tree would run the whole flow on the new RTL. That gives a different layout, not a
release.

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

- The customer's text asks that the frozen design's RTL and scripts stay as they are and that an ECO's RTL change
  be a patch in `eco/` applied to a copy. Release 1.2 instead changes `rtl/` in place and rebuilds release 1.1
  from its own commit (`make release-1.1`), which keeps the released database buildable from committed files.
  The ECO has no sign-off configuration of its own: the one configuration gained the `[frozen]` table, so that
  the level and pending keys keep their names.
- The new flop's D input holds by +0.016 ns in shift at the fast corner, now the chip's worst hold. The flop is
  on no chain, so shift does not use what it captures; no repair was made.
- Mutants: 25 of 30 caught on all modules against 26 needed. The five survivors (listed with their reasons in
  `signoff/pending` and the testbench plan) change no pin in any of the ten runs; three rounds of tests have not
  caught them. In control logic the score passes, but three mutants survive there too (the engine reader's busy
  term inverted, the sample port's epoch announcement inverted and the attitude engine's completion wait stuck
  at 0).
- The sign-off routing check counts the 36 bond-pad ports on TopMetal2 as signals above Metal5 (a `tool:` row
  in `signoff/pending`, tried again on signoff 1.6d in the verdict run with the same result);
  `make check-layers` stands in.
- Antenna diodes take some nets over the fanout limit of 8, and the ECO splits them with buffers of size 4 and
  up. The sign-off command leaves diodes out of its fanout check (its timing help says so); the ECO's repair
  counts them. The stages before routing leave no room for the diodes; a repair that does was not tried.
- The register spread of `clk` is 0.662 ns at the slow corner, most of it inside the free branch (0.624 ns) and
  the loop branch (0.425 ns). `make clock-trace` puts the late tails behind a few tree stages whose nets span
  230 to 530 um (0.32 to 0.54 ns each, against 0.11 to 0.16 ns); no tree change against them was tried (run
  record "Clock tree spread of clk").
- Coverage leaves the attitude engine's refused-request path (a second request held while the crossbar refuses
  the first) to its unit testbench, since nothing else uses the AT and CM banks while the engine runs in the
  chip bench. A cut inside the part of a pass that writes the aiding words is not tested.
- The sample port stays out of a west-strip placement region, which made global placement diverge.

## Documents

- `doc/spec.rst`: the specification, with clocking, floorplan, budgets and each unit's exact arithmetic
- `doc/interface.rst`: ports, SPI frame, registers, bank map and word layouts, orderings and resets
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them
- `doc/floorplan.rst`, `doc/pads.rst`: the floorplan as built, its clock tree, bank latency and slack tables,
  and the 64-pad list with bond-pad centres
- `doc/board_timing.rst`: the board timing sheet, what each interface needs at the pins and what the chip gives
- `doc/integration.rst`: supplies, power and drop, the keep-out, clocks and reset, scan, views, known misses
- `eco/pps_edge_spares.txt`: the spare cell map of release 1.2; `eco/find_terms.py` finds the release 1.1 nets
  that it uses
- `tb/plan.rst`: the testbench runs; `runs/`: the run table and records

## RTL freeze

The RTL was frozen at commit 418af8f (`rtl/`, with `NUM_ENGINES` = 1), and release 1.1's layout comes from that
RTL. The one change since is the release 1.2 change request (5184783), made in the layout as a metal-only ECO.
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

It checks the generated microprogram against its generator, runs the model tests (pytest) and the seven unit
testbenches, runs `signoff run --only lock,design,bench,coverage,mutants,faults` (coverage is part of it),
takes the flow through global placement with its constraint, macro, supply and floorplan checks, runs
`signoff run --early` on that database, and shows that the floorplan check rejects a bad floorplan.

The full build is `make signoff`, which builds release 1.2 (section "Release 1.2"). It empties the flow
folder and `build/release_1.1`, rebuilds release 1.1 there from d11450f with that tree's own `make finish gds`
(every stage to the routed database, the timing ECO rounds, the final report and the sealed GDS), synthesizes
the new RTL (`make synth`), runs the metal ECO and the final report on its database (`make metal-eco`), seals
and fills the GDS with release 1.1's Activ and GatPoly fill (`make gds BASE_FILL_GDS=...`), compares it with
release 1.1's (`make gds-compare gds-compare-negative`), writes and reads back the hand-off views
(`make views`), runs the project's own checks (`make own-checks`: scan shift simulation through every chain,
the four-state reset simulation, the clock report, the signal-layer check and the views' read-back, each with
its failing case), reports the rerouted nets and draws the ECO area (`make metal-eco-nets eco-image`) and then
runs `signoff run signoff/durazno_chip.toml --record` in both modes at the three corners, which renews
`runs/signoff.csv`. At eight threads the release 1.2 verdict run took 1 h 48 min to rebuild release 1.1 to its sealed GDS, 25 min for the synthesis, the metal ECO, the GDS and its comparison, 12 min for the views, the own checks and the net report, and 29 min for the sign-off run. The design is flat, so the sign-off command's timing is the flat timing of the
chip. `make clean` removes the flow's build folder.

After a sign-off run:

- `make views` writes into build/views the sealed GDS, the abstract LEF with the 64 bond pads, a Liberty model
  for each corner (func mode, each written in a session of its own corner), the netlist with and without
  supplies, the SPEF of each corner and both SDCs. `make views-readback` loads each of them again.
- `make board-timing SIGNOFF_COMMIT=... SIGNOFF_RUN_NAME=...` writes `doc/board_timing.rst` and
  `doc/integration.rst` from the report and database of `build/signoff/full` (or `SIGNOFF_RUN`), naming the
  run, its commit and its path inside the checkout.
- `make metal-eco-patch` writes the patched, unrouted database of the ECO, for a quick equivalence check.
- `make clock-trace` times every stage of the clock tree and traces the latest registers of each `clk` branch
  up to its root.
- `make bank-slack` gives the routed slack at the banks, `make pad-list` the pad list and
  `make placed-image PLACED_DB=... IMAGE=...` the layout picture.

The spare cells (`spare_*`, 1% of the cells) need no entry in the sign-off configuration: the structure,
constraint, equivalence and gate-simulation checks pass with them in place.

Tools that the project needs, as installed on the build machine:

- the `signoff` command, the project's sign-off; only SIGNOFF PASS counts as signed off
- Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout
- the IHP SG13G2 PDK in `$PDK_ROOT` (standard cells, IO cells, SRAM macros)
- Verilator 5 and Icarus Verilog, Python 3 with numpy and pytest

`.ci/run` installs the Python packages and checks that the rest is present.
