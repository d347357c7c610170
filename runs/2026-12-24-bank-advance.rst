Bank clock advance from the tree to the final database
======================================================

Release 2.0's attempt 6 failed ``make clock-report`` on EB1 and EB2 (0.735 and 0.745 ns), and that report
measured against the mean of the registers that feed a bank. The specification's rule takes the earliest
register. We traced the advance through every stage database of that run and changed the report, the tree
step and the ECO. No new layout was made.

The measure
-----------

``make clock-report`` now takes the advance from the same procedures as the tree step
(``flow/bank_advance.tcl``). The two already used the same fan-in of the bank inputs. They differed in the
figure judged (mean against earliest) and in how an arrival was read, and the tree step dropped registers
without ``clk`` silently. Both now take the ``clk`` flops among the start points of the bank inputs other than
the clock pin, and the earliest one's arrival. On attempt 6's final database with its SPEF (``make
clock-report`` at 3537d51):

::

    FAIL bank_advance_EB1         func slow: 0.694 ns ahead of its earliest register, at least 0.800
    FAIL bank_advance_EB2         func slow: 0.690 ns ahead of its earliest register, at least 0.800
    FAIL bank_advance_EB3         func slow: 0.633 ns ahead of its earliest register, at least 0.800
    clock report func slow: 3 failed

EB3 passed against its mean (0.876 ns). ``make clock-report-negative`` on the same database still fails the
faulty copy, as it must, with ``FAIL bank_advance_CM func slow: 0.007 ns ahead of its earliest register``.

Advance at each stage
---------------------

``make bank-advance`` (and the same procedures in a scratch session for the first rows), func, slow corner,
advance to the earliest register in ns. The ECO rows read each round's ``after/slow.spef`` (capacitance
scaled by 1.12). The final SPEF is the final report's, unscaled.

====================== ================= ===== ===== ===== ===== ===== ===== ===== ===== =====
Database               Parasitics        EB0   EB1   EB2   EB3   CS1   CS2   CS3   AT    CM
====================== ================= ===== ===== ===== ===== ===== ===== ===== ===== =====
4_cts (= 4_1_cts)      placement         1.186 1.035 0.950 1.064 1.132 0.937 0.877 0.959 0.949
5_1_grt                global route      1.017 0.854 1.018 0.889 1.290 0.961 0.922 0.968 0.473
5_route                placement         1.184 1.035 0.950 1.064 1.135 0.937 0.877 0.961 0.950
5_route                extracted         1.239 1.020 0.987 0.947 1.347 1.014 0.994 0.988 0.757
ECO round 1            extracted         1.051 0.700 0.691 0.627 1.056 1.013 0.994 0.978 0.873
ECO round 2            extracted         1.051 0.706 0.692 0.620 1.058 1.013 0.994 0.977 0.872
ECO round 3            extracted         1.000 0.709 0.696 0.627 1.058 1.013 0.994 0.977 0.872
6_final                final SPEF        0.968 0.694 0.690 0.633 1.016 0.983 0.966 0.955 0.846
====================== ================= ===== ===== ===== ===== ===== ===== ===== ===== =====

Causes
------

- **Routed wire.** Every bank hangs 204 to 1,160 um from the driver of its stage. Extraction against the
  estimate lost EB3 0.117 ns and CM 0.193 ns and gained 0.03 to 0.21 ns on the others. CM's pin slew went from
  0.290 ns estimated to 1.386 ns extracted, and its wire from the stage driver's input to the pin from 0.359 to
  0.819 ns. At EB3 the bank came 0.291 ns earlier but its earliest register 0.408 ns earlier.
- **The ECO's bank clock buffers.** Round 1 found six bank clock pins over the SRAM's 0.595 ns limit
  (``u_core/u_bank_cm/u_sram/A_CLK 0.60 1.39 -0.79 (VIOLATED)``, EB0 to EB3 at 0.77 to 0.86 ns, CS1 at
  0.66 ns) and put a ``sg13g2_buf_2`` beside each. With a 0.6 to 0.8 ns ramp at its input the buffer takes
  0.21 to 0.32 ns (EB1: input 2.385 ns, pin 2.682 ns), not the 0.1 ns that the script assumed. The stage net
  shared with the crossbar's gates was routed again at the same time, and the gates came earlier: EB2's
  ``g_bank[2].u_write_data_gate`` from 2.071 to 1.963 ns (slew 0.583 to 0.403 ns), CM's request gate by
  0.136 ns. Round 1 took 0.19 to 0.32 ns off EB0 to EB3 and CS1. CM gained 0.116 ns, since its buffer cured
  the 1.39 ns ramp. The three banks without a buffer moved by 0.01 ns at most.
- **Later rounds** changed the banks by 0.05 ns at most (EB0 -0.051 ns in round 3).
- **The final SPEF** is unscaled, and on the same database it reads 0.006 to 0.042 ns less than round 3's
  scaled extraction on eight banks.
- **The earliest register** changed between the stages for EB0, EB1, CS2 and CM. Hold buffers did not move the
  register side. The feeding registers sit below the crossbar's gates, and their shifts come from the clock
  wires above those gates.

Fix
---

- The tree step gives every bank its own ``sg13g2_buf_2`` on its clock pin before the moves, so the advance is
  chosen with the delay that the ECO added afterwards. Size 2 is as fast as size 8 off a slow ramp and has less
  than a third of its input capacitance.
- The tree step aims at 1.02 ns and stops below 0.92 ns. The 0.12 ns allowance is the worst drop from the
  placement estimate to the final SPEF on attempt 6's final database (EB3 0.745 to 0.633 ns, floorplan note,
  Clock tree).
- The ECO moves a bank under 0.92 ns up its own branch after its slew buffer, to the nearest stage with room
  under the fanout limit, and reads the banks again on the routed extraction. The rounds go on while a bank is
  short.
- A move changes two nets, and they lost their parasitics until estimated again. In a first trial of the ECO
  step this put the crossbar's ``g_bank[1].wdata_q`` registers 0.8 ns early (setup -0.897 ns against -0.081 ns
  before the move). Both nets are now estimated at once, in the tree step too.

Runs
----

**One ECO round on attempt 6's 5_route.odb** (``make eco ECO_ROUNDS=1 NUM_CORES=3`` at 3537d51 with the ECO
changes of 3c15684 in the working tree, 48 minutes). In that form the two moved nets were estimated in
``flow/eco.tcl``, and 3c15684 does it in ``flow/bank_advance.tcl``. The script was edited while the round ran, and the run
stopped on the changed file after the routed database, its SDC and its extraction were written. Its last
reports (routed clock slew and routed banks) were therefore read afterwards with ``make bank-advance`` and
``make port-skew``.

::

    ECO bank u_core/g_epoch_bank\[3\].u_bank/u_sram advance 0.739 ns, clock input moved from clknet_2_3_0_clk_core to clknet_1_1_3_clk_core
    ECO bank clock moves: 5, banks short of 0.920 ns: 0
    ECO routed setup wns 0.162 ns tns 0.0 ns, 0 endpoints, hold wns 0.022 ns, 0 endpoints
    ECO routed core pins over slew or capacitance: 1

=================================== =============================== ===============================
Round 1 on the same 5_route.odb     Attempt 6                       With the ECO bank step
=================================== =============================== ===============================
banks, earliest measure (ns)        0.627 to 1.056, three under 0.8  0.959 to 1.141
routed setup / hold                 +0.113 / -0.012 ns (3)          +0.162 / +0.022 ns (0)
nets routed again                   912                             1,355
routed core pins over limits        2                               1
func port register, worst           +0.440 ns                       **+0.471 ns** (limit 0.5)
mean of all registers               3.008 ns                        3.147 ns
=================================== =============================== ===============================

The moves put long wires on trunk nets. EB3's went onto ``clknet_1_1_3_clk_core``, above the attitude
register ``g_register[0].value[20]`` (``scan_out[1]``), which came 0.170 ns later. The port register skew is
0.031 ns worse than after attempt 6's first round and leaves 0.029 ns. The estimate of a moved bank was also
off by more than the allowance: EB3 1.226 ns estimated, 1.009 ns routed, CS1 1.127 and 0.959 ns. Both ended
above 0.92 ns only because the moves overshot.

**Tree step on attempt 6's finished tree** (a scratch session on ``4_cts.odb``: the bank step, the fanout
split, the unloaded-buffer removal, detailed placement and ``check_bank_advance``, one thread). Its banks had
already been moved by the old step and no repair followed. FLW-0055 read 1.051 to 1.823 ns, and the check
passed. The buffers legalized within 29.6 um. The moves shifted the crossbar registers by up to +0.32 ns
(estimated), as the extra wires loaded the trunks.

**Full tree stage from attempt 6's placement** (``do-4_1_cts`` with ``CTS_SNAPSHOTS=1``, one thread). It
stopped after the gate step at 18 minutes with ``can't read "::env(MACRO_PLACE_HALO)"``. ORFS erases the
floorplan variables in this stage. The step now puts the buffer on the pin and leaves it to the detailed
placement, and the scratch session above passed with the variable unset. The stage was not run again.

Not checked
-----------

- No layout was made with the new tree step. Its port register skew, hold buffers, routing and final advance
  are unknown.
- The ECO step worsened the func port register skew by 0.031 ns in its one round. With the tree-stage buffers
  it should find no bank short, but that is not shown.
- Only one ECO round was run, so the round loop's new stop rule was not exercised.
- Shift mode and the fast corner were not read for the moved banks, except by ``make clock-report``'s other
  sessions on attempt 6's final database, which passed.
