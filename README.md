# Durazno-BB

Durazno-BB is the baseband of a four-antenna GNSS heading receiver in IHP SG13G2. It stores each epoch of
2-bit I/Q samples from one master and three slave antennas in SRAM, correlates 12 channel slots per
correlator engine against the stored epoch, closes the master carrier and code loops, forms single-difference
carrier phases on the three baselines and aids the slave carrier NCOs from a 9-state attitude filter. A host
reads and writes everything over SPI. The chip is one flat core of standard cells and nine SRAMs inside a
64-pad ring, timed at 102.4 MHz.

<img src="runs/routed.png" width="320" alt="Routed core: four epoch banks in the north band, five state banks in the two south rows, the south-east keep-out">

The design is **not signed off**. It is routed, repaired by a scripted ECO on the routed database, and streamed
to a GDS with pad ring, bond pads, seal ring and density fill. The first full sign-off run on it has given every
check but DRC, whose last two parts were still running when this was written, and the checks after it. Setup still misses by 0.15 ns on one register-file bit of the attitude engine, some long nets break the slew
limit, and the other misses of that run stand in `signoff/pending` with their figures.

## Documents

- `doc/spec.rst`: the specification, with clocking, floorplan, budgets and each unit's exact arithmetic
- `doc/interface.rst`: ports, SPI frame, registers, bank map and word layouts, orderings and resets
- `doc/design_review.rst`: the review findings, their fixes and the tests that cover them
- `doc/floorplan.rst`, `doc/pads.rst`: the floorplan as built and the 64-pad list
- `tb/plan.rst`: the testbench runs; `runs/`: the run table and records

## Targets and results

| Target | Bound | Result | Commit, run |
|---|---|---|---|
| `engine_rate` | at least 1.0 | 1.000000 | db67ee2, `make test` on a clean clone (test-signoff step) |
| `read_latency_max` | at most 5 | 5 | same |
| `aiding_epochs` | at most 2 | 2 | same |
| `epoch_spare_cycles` | recorded | 465 (L = 1,024) | same |
| testbench runs | all pass | 10 of 10 | db67ee2, `make test` on a clean clone |
| line / branch coverage | at least 90% | 97.1% / 96.6% | 418af8f, `--only coverage,mutants` (build/signoff/mut2); passes again at db67ee2 |
| mutants, all / control | 85% / 70% | **80%** (24 of 30) / 80% | 418af8f (build/signoff/mut2), again open at db67ee2; see `signoff/pending` |
| DR-9 planted stall fails the bench | fails | fails | db67ee2, `make test` on a clean clone |
| standard cells | about 33,000 (plan), 66,000 (size limit base) | **74,213** logic cells, buffers and ties aside | 8c40da1, `runs/2026-12-20-placed.rst` |
| `NUM_ENGINES` | 1 to 3, nearest 33,000 | 1 (74,338 / 93,511 / 111,620 cells for 1 / 2 / 3) | 5bf3e6a, `runs/2026-12-20-engine-count.rst` |
| core utilization at floorplan | 52% | 52.0% with scan, core 2,245 um, die 2,985 um | RTL 418af8f, flow 6f28243, `runs/2026-12-20-scan-tree-route.rst` |
| scan chains | 4, equal within 1% | 2,348 / 2,348 / 2,348 / 2,349 flops, 2 lockup latches | same |
| setup WNS after placement, slow corner | at least -0.49 ns | +0.024 ns with scan flops, clock gates, 5% OCV, 3% uncertainty | same |
| hold after the clock tree, fast corner | 0 | +0.029 ns; all 587 SRAM inputs met at slow and fast (banks clocked 0.95 to 1.18 ns early) | same |
| global route overflow (DR-10) | 0 | 0 on every layer | same |
| setup / hold after global route | 0 | -0.590 ns / -0.066 ns as re-read; the stage's own repair ended at +0.003 / +0.032 | same |
| early sign-off on the global placement | lock, sdc, constrained, exceptions pass | pass | e8bc56b, `signoff run --early`; again in `make test` at db67ee2 |
| detailed route | no markers, no antenna violations | 0 router markers, 0 antenna violations; fill cells only | flow 2d08560, `runs/2026-12-20-scan-tree-route.rst` |
| setup, routed and extracted, every mode and corner | 0 ns | **-0.153 ns** at slow, func (8 endpoints; the five listed are on `u_attitude/registers[*][11]`); shift and the other corners met | 7f2bc3c, `build/signoff/full` (`signoff run`), `runs/2026-12-20-eco-gds-signoff.rst` |
| hold, routed and extracted, every mode and corner | 0 ns | met everywhere (worst +0.024 ns after the second round, as timed by sign-off) | same |
| setup before the ECO, same timing | | -2.050 ns, 643 endpoints (detoured routes) | same record |
| slew / capacitance (Liberty limits) | none over | **67 / 11 pins** over at slow (worst 4.85 ns, 2.5 allowed); SRAM outputs and the AT clock pin at typical and fast | 7f2bc3c, `build/signoff/full` |
| clock skew at port registers | 0.5 ns | **0.552 ns** (two `scan_in` chain-head registers clocked early) | same |
| port budgets against the pad edge | as specified | **fail**: the SDC counts them from the mean clock arrival (about 3.16 ns after the pad) | same |
| signal layers | Metal1 to Metal5 | 0 of 96,619 routed nets above Metal5 (`make check-layers`); the sign-off check counts the 36 bond-pad ports on TopMetal2 | 7f2bc3c, `make own-checks` |
| scan shift through every chain, final netlist | all chains | 4 of 4 (2,349 / 2,348 / 2,347 / 2,348 shift cycles) | 7f2bc3c, `make own-checks` |
| four-state reset simulation | no X at control outputs | 52 of 52 checks | same |
| clock insertion and skew, `clk` func slow | recorded; banks at least 0.8 ns early | insertion 2.38 to 3.54 ns, skew 1.16 ns; banks 0.94 to 1.33 ns early | same (`make clock-report`, nominal extraction) |
| utilization, routed | recorded | 57.0% (58.7% with decaps) | same |
| equivalence, RTL match, gate simulation | pass | pass (equiv, rtl, gatesim on the final netlist) | 7f2bc3c, `build/signoff/full` |
| crossings, structure, placement, grid, antenna, macros | pass | pass | same |
| power at the workload / IR drop | recorded / 3% per rail | 35.2 mW / 0.35% (4.2 mV, VDD fed at its pads) | same |
| DRC, LVS, density | clean | LVS 26 of 26 pass; DRC not finished when this was written: density, front end, wells and four further parts clean, back end **238 off-grid Metal1 markers** (grid rails beside the keep-out) | same |

The cell count is well above the plan's estimate even with one engine: the attitude engine holds 27,958 logic
cells (planned 6,500), the loop engine 18,386 (4,500) and the correlator engine 16,218 (7,000). No function was
cut or added to move the count.

## Open items

- Port budgets: the SDC counts them from the mean clock arrival in the core, while sign-off holds pad ports to
  the pin edge. Counted at the pin edge, the routed design misses hold from `scan_in` by 1.49 ns, output setup
  to `scan_out` and `irq` by 0.73 ns and `rst_n` removal in shift by 1.70 ns, so the SDC, the budgets that the
  specification leaves to the design (scan and `irq`) and the repair must change together.
- Setup -0.153 ns on one attitude register-file bit; slew and capacitance misses on detoured nets and on two
  CS2 bank outputs; port-register skew 0.552 ns against 0.5. The ECO now also takes the `scan_in` chain heads,
  which the run in the table predates.
- The three ECO rounds of the signed-off database ran with earlier versions of `flow/eco.tcl`, so `make eco`
  from the routed database will not give it bit for bit (the run record lists the differences). `make signoff`
  from an empty flow folder has not been run in one piece.
- The full sign-off run is to be made again to its end: DRC, faults, goals and record did not finish, and
  `runs/signoff.csv` (written by `--record`) does not exist yet.
- The sign-off routing check counts the 36 bond-pad ports on TopMetal2 as signals above Metal5 (a `tool:` row
  in `signoff/pending`); `make check-layers` stands in.
- Mutant score 80% against 85% on all modules (survivors and causes in `signoff/pending`). In control logic the
  score passes, but four mutants survive there too: the sample hold reset stuck at 1, the engine reader's busy
  term inverted, the sample port's epoch announcement inverted and the attitude engine's completion wait
  stuck at 0. They need sharper tests.
- Metal1 rails of the power grid end off the 5 nm grid at x = 2,165.444 um, beside the keep-out.
- The sample port stays out of a west-strip placement region, which made global placement diverge.

## RTL freeze

The RTL is frozen at commit 418af8f (`rtl/`, with `NUM_ENGINES` = 1). Every flow, ECO and sign-off figure above
comes from that RTL. From here on an RTL change needs a reason from a report, a review finding or a failing
test, and the reason goes in its commit message.

The 52% start utilization gave the outline below, which is now to be held as a target:

| Outline | Value | Source |
|---|---|---|
| core side (`CORE_SIDE`) | 2,245 um; as built 2,244.48 x 2,241.54 um | `flow/config.mk`, floorplan note |
| die side | 2,985 um | `flow/config.mk` |
| `core_area_um2` | 5.0311e6 | sign-off placement check on the routed run (see below) |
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
threads. The design is flat, so the sign-off command's timing is the flat timing of the chip. `make clean`
removes the flow's build folder.

Tools that the project needs, as installed on the build machine:

- the `signoff` command, the project's sign-off; only SIGNOFF PASS counts as signed off
- Yosys with `read_slang`, OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), KLayout
- the IHP SG13G2 PDK in `$PDK_ROOT` (standard cells, IO cells, SRAM macros)
- Verilator 5 and Icarus Verilog, Python 3 with numpy and pytest

`.ci/run` installs the Python packages and checks that the rest is present.
