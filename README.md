# Durazno-BB

Durazno-BB is the baseband of a four-antenna GNSS heading receiver in IHP SG13G2. It stores each epoch of
2-bit I/Q samples from one master and three slave antennas in SRAM, correlates 12 channel slots per
correlator engine against the stored epoch, closes the master carrier and code loops, forms single-difference
carrier phases on the three baselines and aids the slave carrier NCOs from a 9-state attitude filter. A host
reads and writes everything over SPI. The chip is one flat core of standard cells and nine SRAMs inside a
64-pad ring, timed at 102.4 MHz.

<img src="runs/routed.png" width="320" alt="Routed core: four epoch banks in the north band, five state banks in the two south rows, the south-east keep-out">

The design is **not signed off**. It is rebuilt from an empty flow folder with the committed scripts, routed,
repaired by a scripted ECO on the routed database and streamed to a GDS with pad ring, bond pads, seal ring and
density fill. The full sign-off run on that GDS (967bbbe) ended SIGNOFF FAIL: slack, clocks, electrical and DRC
failed only on rows in `signoff/pending` that the rebuild had made stale, and run again with those rows
removed (1f893b1) they pass. Two items stay open in `signoff/pending`: the mutant score on all modules (83%
against 85%) and the signal-layer count, which the sign-off command takes over the 36 bond-pad ports on
TopMetal2 (a `tool:` row, with `make check-layers` standing in).

## Documents

- `doc/spec.rst`: the specification, with clocking, floorplan, budgets and each unit's exact arithmetic
- `doc/interface.rst`: ports, SPI frame, registers, bank map and word layouts, orderings and resets
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them
- `doc/floorplan.rst`, `doc/pads.rst`: the floorplan as built and the 64-pad list
- `tb/plan.rst`: the testbench runs; `runs/`: the run table and records

## Targets and results

| Target | Bound | Result | Commit, run |
|---|---|---|---|
| `engine_rate` | at least 1.0 | 1 | 967bbbe, `build/signoff/full` of the rebuild at 967bbbe (`runs/signoff.csv`) |
| `read_latency_max` | at most 5 | 5 | same |
| `aiding_epochs` | at most 2 | 2 | same |
| `epoch_spare_cycles` | recorded | 465 (L = 1,024) | same |
| testbench runs | all pass | 10 of 10, also on the synthesized and the final netlist (gatesim) | same |
| line / branch coverage | at least 90% | 97.6% / 97.3% | same |
| mutants, all / control | 85% / 70% | **83%** (25 of 30) / 85% (17 of 20) | same; see `signoff/pending` |
| DR-9 planted stall fails the bench | fails | fails (faults check) | same |
| standard cells | about 33,000 (plan), 66,000 (size limit base) | **74,213** logic cells, buffers and ties aside (at most 99,000) | same |
| `NUM_ENGINES` | 1 to 3, nearest 33,000 | 1 (74,338 / 93,511 / 111,620 cells for 1 / 2 / 3) | 5bf3e6a, `runs/2026-12-20-engine-count.rst` |
| core utilization at floorplan | 52% | 52.0% with scan, core 2,245 um, die 2,985 um | RTL 418af8f, flow 6f28243, `runs/2026-12-20-scan-tree-route.rst` |
| scan chains | 4, equal within 1% | 2,349 / 2,348 / 2,348 / 2,348 flops, 2 lockup latches | 967bbbe, `make own-checks` on the rebuild |
| setup after the tree and after global route (flow repair) | 0 | +0.008 ns / +0.020 ns | 27756c7, `runs/2026-12-21-pin-edge-rebuild.rst` |
| hold after the tree, every SRAM input, slow and fast (DR-11) | 0 | all 587 met (worst +0.031 ns fast); banks 0.98 to 1.18 ns ahead of their registers | same (`make bank-hold`) |
| global route overflow (DR-10) | 0 | 0 on every layer | same |
| detailed route | no markers, no antenna violations | 0 router markers, 0 antenna violations after each ECO stage | same |
| setup, routed and extracted, every mode and corner | 0 ns | +0.104 ns (func, slow) | 967bbbe, `build/signoff/full` of the rebuild at 967bbbe; slack, clocks and electrical again with the stale rows removed, 1f893b1, `build/signoff/pending_check` |
| hold, routed and extracted, every mode and corner | 0 ns | +0.029 ns (shift, fast) | same |
| recovery, removal, output budgets at the pin edge | 0 ns | met everywhere | same |
| slew / capacitance / fanout (Liberty limits) | none over | none over | same |
| clock skew at port registers | 0.5 ns (`clk`, func) | 0.440 ns | same |
| clock-pin slew at typical | 150 ps | 74 ps | same |
| signal layers | Metal1 to Metal5 | 0 of 96,702 routed nets above Metal5 (`make check-layers`); the sign-off check counts the 36 bond-pad ports on TopMetal2 | 967bbbe, `make own-checks`; `build/signoff/full` of the rebuild at 967bbbe |
| scan shift through every chain, final netlist | all chains | 4 of 4 (2,349 / 2,348 / 2,347 / 2,348 shift cycles) | 967bbbe, `make own-checks` on the rebuild |
| four-state reset simulation | no X at control outputs | 52 of 52 checks | same |
| clock insertion and skew, `clk` func slow | recorded; banks at least 0.8 ns early | insertion 2.40 to 3.54 ns, skew 1.14 ns; banks 1.04 to 1.32 ns early | same (`make clock-report`, nominal extraction) |
| utilization, routed | recorded | 57.0% (58.7% with decaps) | same |
| equivalence, RTL match, gate simulation | pass | pass | 967bbbe, `build/signoff/full` of the rebuild at 967bbbe |
| crossings, structure, placement, grid, antenna, macros | pass | pass | same |
| power at the workload / IR drop | recorded / 3% per rail | 35.2 mW / 0.43% on VDD (5.2 mV), 0.35% on VSS | same |
| DRC, LVS, density | clean | clean: 591 KLayout rules and density, LVS 26 of 26 (the kit's extra decks left out, as at a release) | same; DRC again with the stale row removed, 1f893b1, `build/signoff/pending_check` |

The cell count is well above the plan's estimate even with one engine: the attitude engine holds 27,958 logic
cells (planned 6,500), the loop engine 18,386 (4,500) and the correlator engine 16,218 (7,000). No function was
cut or added to move the count.

## Open items

- Mutants: 25 of 30 caught on all modules against 26 needed. The five survivors (listed with their reasons in
  `signoff/pending` and the testbench plan) change no pin in any of the ten runs; three rounds of tests have not
  caught them. In control logic the score passes, but three mutants survive there too (the engine reader's busy
  term inverted, the sample port's epoch announcement inverted and the attitude engine's completion wait stuck
  at 0).
- The sign-off routing check counts the 36 bond-pad ports on TopMetal2 as signals above Metal5 (a `tool:` row
  in `signoff/pending`, tried again on signoff 1.6d with the same result); `make check-layers` stands in.
- Coverage leaves the attitude engine's refused-request path (a second request held while the crossbar refuses
  the first) to its unit testbench, since nothing else uses the AT and CM banks while the engine runs in the
  chip bench. A cut inside the part of a pass that writes the aiding words is not tested.
- The detailed router detours long nets around the Metal5 straps, so the routed design needs three ECO rounds
  before setup meets (-1.80 ns on 833 endpoints before them). Setup closes with 0.104 ns to spare.
- The sample port stays out of a west-strip placement region, which made global placement diverge.
- `make signoff` has not run as one command. The rebuild ran its steps one at a time: `make finish` (three
  ECO rounds), then the pad stage on the round-3 database, the final report and `make gds` in a second
  checkout, then `make own-checks` and the sign-off run. The ECO rounds ran with the scripts of 27756c7; the
  shared procedures moved later, and only the pad stage was run again with them (identical database). A last
  change dropped a setting that only the sign-off helpers read from the scripts that do not load them; no
  stage was run again after it.

## RTL freeze

The RTL is frozen at commit 418af8f (`rtl/`, with `NUM_ENGINES` = 1). Every flow, ECO and sign-off figure above
comes from that RTL; the testbench has gained checks since. From here on an RTL change needs a reason from a report, a review finding or a failing
test, and the reason goes in its commit message.

The 52% start utilization gave the outline below, which is now to be held as a target:

| Outline | Value | Source |
|---|---|---|
| core side (`CORE_SIDE`) | 2,245 um; as built 2,244.48 x 2,241.54 um | `flow/config.mk`, floorplan note |
| die side | 2,985 um | `flow/config.mk` |
| `core_area_um2` | 5.0311e6 | `runs/signoff.csv`, full sign-off run of the rebuild at 967bbbe |
| `die_area_um2` | 8.9102e6 | same |

## Building and testing

The test command, which CI runs on a clean checkout, is

    make test

It checks the generated microprogram against its generator, runs the model tests (pytest) and the seven unit
testbenches, runs `signoff run --only lock,design,bench,coverage,mutants,faults` (coverage is part of it),
takes the flow through global placement with its constraint, macro, supply and floorplan checks, runs
`signoff run --early` on that database, and shows that the floorplan check rejects a bad floorplan.

The full build is `make signoff`. It empties the flow folder, runs every stage to the routed and ECO-repaired
database (`make finish`), adds the seal ring and fill to the GDS (`make gds`), runs the project's own checks
(`make own-checks`: scan shift simulation through every chain, the four-state reset simulation, the clock and
utilization report and the signal-layer check, each with its failing case) and then
`signoff run signoff/durazno_chip.toml` in both modes at the three corners. It takes several hours on eight
threads: from an empty flow folder to the ECO-repaired database took about two and a half hours, the GDS with seal ring
and fill ten minutes and the sign-off run about an hour. The design is flat, so the sign-off command's timing
is the flat timing of the chip. `make clean` removes the flow's build folder.

Tools that the project needs, as installed on the build machine:

- the `signoff` command, the project's sign-off; only SIGNOFF PASS counts as signed off
- Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout
- the IHP SG13G2 PDK in `$PDK_ROOT` (standard cells, IO cells, SRAM macros)
- Verilator 5 and Icarus Verilog, Python 3 with numpy and pytest

`.ci/run` installs the Python packages and checks that the rest is present.
