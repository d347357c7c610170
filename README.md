# Durazno-BB

Durazno-BB is the baseband of a four-antenna GNSS heading receiver in IHP SG13G2. It stores each epoch of
2-bit I/Q samples from one master and three slave antennas in SRAM, correlates 12 channel slots per
correlator engine against the stored epoch, closes the master carrier and code loops, forms single-difference
carrier phases on the three baselines and aids the slave carrier NCOs from a 9-state attitude filter. A host
reads and writes everything over SPI. The chip is one flat core of standard cells and nine SRAMs inside a
64-pad ring, timed at 102.4 MHz.

<img src="runs/routed.png" width="320" alt="Routed core: four epoch banks in the north band, five state banks in the two south rows, the south-east keep-out">

The design is **not signed off**: only SIGNOFF PASS signs off, and two rows of `signoff/pending` stay open.
`make signoff` as one command, from a clean clone of bdfd55e whose build folder started empty, at eight threads
(the verdict run, run record "Closure make signoff run"), rebuilt the chip from synthesis to the sealed GDS and
gave **SIGNOFF OPEN**: 27 checks passed, and the only open rows are the two pending rows. They are the mutant
score on all modules (83% against 85%) and the signal-layer count, which the sign-off command takes over the 36
bond-pad ports on TopMetal2 (a `tool:` row, with `make check-layers` standing in). The project's own checks
passed in the same run.

## Targets and results

The verdict run gives the figures: `make signoff NUM_CORES=8` from a clean clone of bdfd55e, 3 h 17 min,
with its sign-off report in `build/signoff/full` and its figures in `runs/signoff.csv`. Two runs came before
it: the closure run (`make signoff` at 2d57e39, which stopped at the views after an ECO fault) and the
fixed-ECO run (the fixed ECO at a965745 on the closure run's routed database). The verdict run repeated the
closure run's tree database byte for byte, its global-route log and its figures before the ECO, and the
fixed-ECO run's ECO lines, bank slack tables and layout picture exactly.

| Target | Bound | Result | Commit, run |
|---|---|---|---|
| `engine_rate` | at least 1.0 | 1 | verdict run (bdfd55e), `build/signoff/full` |
| `read_latency_max` | at most 5 | 5 | same |
| `aiding_epochs` | at most 2 | 2 | same |
| `epoch_spare_cycles` | recorded | 465 (L = 1,024) | same |
| testbench runs | all pass | 10 of 10, also on the synthesized and the final netlist (gatesim) | same |
| line / branch coverage | at least 90% | 97.6% / 97.3% | same |
| mutants, all / control | 85% / 70% | **83%** (25 of 30) / 85% (17 of 20) | same; see `signoff/pending` |
| DR-9 planted stall fails the bench | fails | fails (faults check) | same |
| standard cells | about 33,000 (plan), 66,000 (size limit base) | **74,213** logic cells, buffers and ties aside (at most 99,000) | same |
| `NUM_ENGINES` | 1 to 3, nearest 33,000 | 1 (74,338 / 93,511 / 111,620 cells for 1 / 2 / 3) | 5bf3e6a, `runs/2026-12-20-engine-count.rst` |
| die outline goal | 8,910,000 to 8,910,500 um2 | 8,910,225 um2 (2,985 um square) | verdict run |
| spare cells | about 1% | 135 clusters, 945 cells, 1.02% of 92,663 cells at the tree stage, all in the final database | verdict run |
| global route, end of stage | recorded | setup -0.095 ns on 21 endpoints, hold +0.012 ns, 0 overflow | verdict run |
| routed and extracted setup before the ECO | no worse than -0.3 ns | +0.358 ns, hold +0.004 ns | verdict run, ECO round 1 |
| ECO | one scripted stage, small repairs | 3 rounds, each routed within 7 ps of its estimate; +0.363 ns after the last | verdict run |
| setup, routed and extracted, every mode and corner | 0 ns | +0.363 ns (func, slow); 42 of 42 slack items met | verdict run, `build/signoff/full` |
| hold, routed and extracted, every mode and corner | 0 ns | +0.020 ns (shift, fast); func +0.060 ns (fast) | same |
| recovery, removal, output budgets at the pin edge | 0 ns | met everywhere (least 0.243 ns) | same |
| slew / capacitance / fanout (Liberty limits) | none over | none over | same |
| clock skew at port registers | 0.5 ns (`clk`, func) | 0.179 ns | same |
| clock-pin slew at typical | 150 ps | 96 ps | same |
| `clk` register insertion, slow | recorded | 2.333 to 2.994 ns (spread 0.662 ns, 1.14 at 967bbbe); banks 1.09 to 1.41 ns early | verdict run, `make clock-report` in `make own-checks` |
| signal layers | Metal1 to Metal5 | 0 of 97,440 routed nets above Metal5 (`make check-layers`); the sign-off check counts the 36 bond-pad ports on TopMetal2 | verdict run |
| scan shift through every chain, final netlist | all chains | 4 of 4 (2,349 / 2,348 / 2,348 / 2,348 flops) | verdict run, `make own-checks` |
| four-state reset simulation | no X at control outputs | 52 of 52 checks | same |
| hand-off views read back | all | 44 of 44; the damaged copy fails as it should | verdict run, `make views`, `make views-negative` |
| utilization, routed | recorded | 57.4% (59.1% with decaps) | verdict run, `make clock-report` |
| equivalence, RTL match, gate simulation | pass | pass | verdict run, `build/signoff/full` |
| crossings, structure, placement, grid, antenna, macros | pass | pass | same |
| power at the workload / IR drop | recorded / 3% per rail | 35.44 mW / 0.40% on VDD (4.83 mV), 0.38% on VSS | same |
| DRC, LVS, density | clean | clean: 591 KLayout rules and density, LVS 26 of 26 (557,199 instances) | same |

The cell count is well above the plan's estimate even with one engine: the attitude engine holds 27,958 logic
cells (planned 6,500), the loop engine 18,386 (4,500) and the correlator engine 16,218 (7,000). No function was
cut or added to move the count.

## Release 1.1

Release 1.1 is the commit tagged `v1.1`. Its figures come from the verdict run, `make signoff NUM_CORES=8` as
one command on a clean clone of bdfd55e with an empty build folder: every stage, the ECO, the final report,
the GDS with seal ring and fill, the views, the project's own checks (`make own-checks`) and
`signoff run signoff/durazno_chip.toml --record`, which gave SIGNOFF OPEN and wrote `runs/signoff.csv`. Its
report, `build/signoff/full` of that run, is the source of the sign-off figures in the table above and of the
board timing sheet and the integration notes (regenerated from it by `make board-timing`). The run record
"Closure make signoff run" gives its stages and summary lines.

What is signed off: nothing, since only SIGNOFF PASS signs off and two rows of `signoff/pending` stay open.
Every other check of the sign-off command passed in the verdict run, and the project's own checks passed. A
`--release` run was not made on the verdict build: it counts open rows as failures, as it did on the fixed-ECO
build of release 1.0 (SIGNOFF FAIL on mutants, routing and the `record` comparison with 967bbbe, which the
verdict run has now replaced).

Release 1.0 (tag `v1.0`) had the same chip from the fixed-ECO run; its figures equal the verdict run's. The
commits after bdfd55e add a report target that no stage of `make signoff` uses (`make clock-trace`, e7e1678)
and change documents, records, `runs/signoff.csv` and the wording of the two pending rows. After the release
commit, only documents may change without a new `make signoff` run, and a later commit that changes anything
else says so.

## Open items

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
- `tb/plan.rst`: the testbench runs; `runs/`: the run table and records

## RTL freeze

The RTL is frozen at commit 418af8f (`rtl/`, with `NUM_ENGINES` = 1). Every flow, ECO and sign-off figure above
comes from that RTL; the testbench has gained checks since. From here on an RTL change needs a reason from a
report, a review finding or a failing test, and the reason goes in its commit message.

The 52% start utilization gave the outline below, which is a locked goal of the sign-off limits
(`die_area_um2` between 8,910,000 and 8,910,500 um2):

| Outline | Value | Source |
|---|---|---|
| core side (`CORE_SIDE`) | 2,245 um; as built 2,244.48 x 2,241.54 um | `flow/config.mk`, floorplan note |
| die side | 2,985 um | `flow/config.mk` |
| `core_area_um2` | 5.0311e6 | verdict run, `build/signoff/full` |
| `die_area_um2` | 8.9102e6 | same |

## Building and testing

The test command, which CI runs on a clean checkout, is

    make test

It checks the generated microprogram against its generator, runs the model tests (pytest) and the seven unit
testbenches, runs `signoff run --only lock,design,bench,coverage,mutants,faults` (coverage is part of it),
takes the flow through global placement with its constraint, macro, supply and floorplan checks, runs
`signoff run --early` on that database, and shows that the floorplan check rejects a bad floorplan.

The full build is `make signoff`. It empties the flow folder, runs every stage to the routed database, the ECO
rounds on it and the final report (`make finish`), adds the seal ring and fill to the GDS (`make gds`), writes
and reads back the hand-off views (`make views`), runs the project's own checks (`make own-checks`: scan shift
simulation through every chain, the four-state reset simulation, the clock report, the signal-layer check and
the views' read-back, each with its failing case) and then `signoff run signoff/durazno_chip.toml --record` in
both modes at the three corners, which renews `runs/signoff.csv`. At eight threads the verdict run took 2 h 30
min to the views, 7 min for the own checks and 40 min for the sign-off run. The design is flat, so the sign-off command's timing is
the flat timing of the chip. `make clean` removes the flow's build folder.

After a sign-off run:

- `make views` writes into build/views the sealed GDS, the abstract LEF with the 64 bond pads, a Liberty model
  for each corner (func mode, each written in a session of its own corner), the netlist with and without
  supplies, the SPEF of each corner and both SDCs. `make views-readback` loads each of them again.
- `make board-timing SIGNOFF_RUN=... SIGNOFF_COMMIT=...` writes `doc/board_timing.rst` and
  `doc/integration.rst` from the run's report and database.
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
