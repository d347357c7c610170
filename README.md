# Durazno-BB

Durazno-BB is the baseband of a four-antenna GNSS heading receiver in IHP SG13G2. It stores each epoch of
2-bit I/Q samples from one master and three slave antennas in SRAM, correlates 12 channel slots per
correlator engine against the stored epoch, closes the master carrier and code loops, forms single-difference
carrier phases on the three baselines and aids the slave carrier NCOs from a 9-state attitude filter. A host
reads and writes everything over SPI. The chip is one flat core of standard cells and nine SRAMs inside a
64-pad ring, timed at 102.4 MHz.

<img src="runs/routed.png" width="320" alt="Routed core: four epoch banks in the north band, five state banks in the two south rows, the south-east keep-out">

The design is **not signed off**. The closure run, `make signoff` as one command from a clean
clone, rebuilt the chip from an empty flow folder but ended in a setup miss (-0.688 ns on 27 endpoints), made by
the ECO's own fanout repair, and stopped at the views' read-back before its sign-off step. Both faults are fixed.
The fixed-ECO run, from the closure run's routed database, passed every check of the sign-off command in its
`--release` run but the two rows of `signoff/pending` and the `record` comparison with the figures of 967bbbe.
The two pending rows are the mutant score on all modules (83% against 85%) and the signal-layer count, which the sign-off command
takes over the 36 bond-pad ports on TopMetal2 (a `tool:` row, with `make check-layers` standing in).
`make signoff` has not yet run as one command on the fixed scripts.

## Targets and results

Two runs give the figures. The closure run is `make signoff` as one command from a clean clone of 2d57e39
(eight threads, record "Closure make signoff run"). The fixed-ECO run took that run's routed database through
the ECO, the final report, the GDS, the views, the project's own checks and the sign-off command again at
a965745, after the ECO fixes that the closure run called for.

| Target | Bound | Result | Commit, run |
|---|---|---|---|
| `engine_rate` | at least 1.0 | 1 | fixed-ECO run, `build/signoff/release` |
| `read_latency_max` | at most 5 | 5 | same |
| `aiding_epochs` | at most 2 | 2 | same |
| `epoch_spare_cycles` | recorded | 465 (L = 1,024) | same |
| testbench runs | all pass | 10 of 10, also on the synthesized and the final netlist (gatesim) | same |
| line / branch coverage | at least 90% | 97.6% / 97.3% | same |
| mutants, all / control | 85% / 70% | **83%** (25 of 30) / 85% (17 of 20) | same; see `signoff/pending` |
| DR-9 planted stall fails the bench | fails | fails (faults check) | same |
| standard cells | about 33,000 (plan), 66,000 (size limit base) | **74,213** logic cells, buffers and ties aside (at most 99,000) | same |
| `NUM_ENGINES` | 1 to 3, nearest 33,000 | 1 (74,338 / 93,511 / 111,620 cells for 1 / 2 / 3) | 5bf3e6a, `runs/2026-12-20-engine-count.rst` |
| die outline goal | 8,910,000 to 8,910,500 um2 | 8,910,225 um2 (2,985 um square) | fixed-ECO run |
| spare cells | about 1% | 135 clusters, 945 cells, 1.02% of 92,663 cells at the tree stage | closure run (2d57e39) |
| global route, end of stage | recorded | setup -0.095 ns on 21 endpoints, hold +0.012 ns, 0 overflow | closure run |
| routed and extracted setup before the ECO | no worse than -0.3 ns | +0.358 ns, hold +0.004 ns | closure run, ECO round 1 |
| ECO | one scripted stage, small repairs | 3 rounds, each routed within 7 ps of its estimate; +0.363 ns after the last | fixed-ECO run |
| setup, routed and extracted, every mode and corner | 0 ns | +0.363 ns (func, slow); 42 of 42 slack items met | fixed-ECO run, `build/signoff/release` |
| hold, routed and extracted, every mode and corner | 0 ns | +0.020 ns (shift, fast); func +0.060 ns (fast) | same |
| recovery, removal, output budgets at the pin edge | 0 ns | met everywhere (least 0.243 ns) | same |
| slew / capacitance / fanout (Liberty limits) | none over | none over | same |
| clock skew at port registers | 0.5 ns (`clk`, func) | 0.179 ns | same |
| clock-pin slew at typical | 150 ps | 96 ps | same |
| `clk` register insertion, slow | recorded | 2.333 to 2.994 ns (spread 0.662 ns, 1.14 at 967bbbe); banks 1.09 to 1.41 ns early | fixed-ECO run, `make clock-report` at 2c49186 |
| signal layers | Metal1 to Metal5 | 0 of 97,440 routed nets above Metal5 (`make check-layers`); the sign-off check counts the 36 bond-pad ports on TopMetal2 | fixed-ECO run |
| scan shift through every chain, final netlist | all chains | 4 of 4 (2,349 / 2,348 / 2,348 / 2,348 flops) | fixed-ECO run, `make own-checks` |
| four-state reset simulation | no X at control outputs | 52 of 52 checks | same |
| hand-off views read back | all | 44 of 44; the damaged copy fails as it should | fixed-ECO run, `make views`, `make views-negative` |
| utilization, routed | recorded | 57.4% (59.1% with decaps) | fixed-ECO run, `make clock-report` |
| equivalence, RTL match, gate simulation | pass | pass | fixed-ECO run, `build/signoff/release` |
| crossings, structure, placement, grid, antenna, macros | pass | pass | same |
| power at the workload / IR drop | recorded / 3% per rail | 35.44 mW / 0.40% on VDD (4.83 mV), 0.38% on VSS | same |
| DRC, LVS, density | clean | clean: 591 KLayout rules and density, LVS 26 of 26 (557,199 instances) | same |

The cell count is well above the plan's estimate even with one engine: the attitude engine holds 27,958 logic
cells (planned 6,500), the loop engine 18,386 (4,500) and the correlator engine 16,218 (7,000). No function was
cut or added to move the count.

## Release 1.0

Release 1.0 is the commit tagged `v1.0`. Its figures come from the fixed-ECO run: the ECO scripts of a965745
on the routed database of the closure run (`make signoff` at 2d57e39, whose stages before the ECO take no input
from the fixes), then the final report, the GDS, the views, the own checks (scan and reset simulations at a965745, the rest
at 2c49186) and
`signoff run signoff/durazno_chip.toml --record` side by side with the `--release` run. The recording run was
killed by the kernel for lack of memory after its `gatesim` check (two sign-off runs and the own checks on a
48 GB machine), so it gave no verdict and `runs/signoff.csv` still holds the figures of 967bbbe. Its checks up
to that point, slack (42 of 42) among them, passed or were open on the two pending rows. The run records "Closure make signoff
run", "Routed timing against global route" and "Clock tree spread of clk" give the steps and figures.

`signoff run signoff/durazno_chip.toml --release` on the same build gave SIGNOFF FAIL: it counts the two open pending rows (mutants, routing) as failures, and its `record` check failed on two figures against those recorded at 967bbbe (`excepted_endpoints` 1,316 against 1,318, `setup_slack_ns` +0.363 against +0.104), because no run has recorded the new ones. Its report, `build/signoff/release` of the fixed-ECO run, is the
source of the sign-off figures in the table above and of the board timing sheet and the integration notes.

What is signed off: nothing, since only SIGNOFF PASS signs off and two rows of `signoff/pending` stay open.
Every other check of the sign-off command passed on this build except `record`, which compares with the
figures of 967bbbe, and the project's own checks passed.

Later commits after a965745 changed only the documents, the document generators, the views' read-back, the
clock report and, for sessions of one corner only, the wire-figure file (e7b4dab), whose flow stages load both
corners and are unchanged. After the release commit, only documents may change without a new `make signoff`
run, and a later commit that changes anything else says so.

## Open items

- `make signoff` as one command on the fixed scripts has not run. The fixed-ECO run reused the closure run's
  routed database, so its stages up to detailed routing are the closure run's.
- Mutants: 25 of 30 caught on all modules against 26 needed. The five survivors (listed with their reasons in
  `signoff/pending` and the testbench plan) change no pin in any of the ten runs; three rounds of tests have not
  caught them. In control logic the score passes, but three mutants survive there too (the engine reader's busy
  term inverted, the sample port's epoch announcement inverted and the attitude engine's completion wait stuck
  at 0).
- The sign-off routing check counts the 36 bond-pad ports on TopMetal2 as signals above Metal5 (a `tool:` row
  in `signoff/pending`, tried again on signoff 1.6d in both runs of this release with the same result);
  `make check-layers` stands in.
- Antenna diodes take some nets over the fanout limit of 8, and the ECO splits them with buffers of size 4 and
  up. Whether the sign-off command counts a diode as a fanout load was not checked, and the stages before
  routing leave no room for the diodes.
- The register spread of `clk` is 0.662 ns at the slow corner, most of it inside the free branch (0.624 ns) and
  the loop branch (0.425 ns), which were not traced further.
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
| `core_area_um2` | 5.0311e6 | fixed-ECO run, `build/signoff/release` |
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
both modes at the three corners, which renews `runs/signoff.csv`. At eight threads the closure run took 2 h 55
min to the views; the sign-off run takes about an hour. The design is flat, so the sign-off command's timing is
the flat timing of the chip. `make clean` removes the flow's build folder.

After a sign-off run:

- `make views` writes into build/views the sealed GDS, the abstract LEF with the 64 bond pads, a Liberty model
  for each corner (func mode, each written in a session of its own corner), the netlist with and without
  supplies, the SPEF of each corner and both SDCs. `make views-readback` loads each of them again.
- `make board-timing SIGNOFF_RUN=... SIGNOFF_COMMIT=...` writes `doc/board_timing.rst` and
  `doc/integration.rst` from the run's report and database.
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
