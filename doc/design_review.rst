Design review
=============

The plan was reviewed before design work by reading the requirements and the
plan only, working concrete cases through it. A second reading of the plan
against the requirements added the R2 rows, and our own reading while writing
the interface note and the reference model added the O rows. Each row gives the failing case, its
severity, the fix, and the test or run that covers it. Testbench runs are
named by their ``+test=`` argument (see the test plan in tb/plan.rst).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - ``spi_cs_n`` held the SPI domain in reset through an ``spi_sck`` synchronizer, so the first two command bits were lost and a second toggle made a phantom frame
     - high
     - ``spi_cs_n`` clears only the shift register and bit counter, asynchronously. The frame handshake is reset by ``rst_n`` alone
     - bench ``spi_irq_pps``: first frame after ``rst_n``, back-to-back frames, ``spi_cs_n`` raised right after the last edge and mid-frame
   * - DR-2
     - Engine write-back of the whole slot restored old aiding words, so aiding took three epochs and slot 0 was never aided
     - high
     - Every slot word has one writer besides the host; the engine writes phases, generator and dumps only
     - bench ``workload``: ``aiding_epochs`` on the first and last slot of every engine
   * - DR-3
     - A reset of one side of the Gray FIFO made the core read stale entries or replay consumed samples
     - high
     - FIFO pointers reset by ``rst_n`` alone; ``CORE_RESET`` makes the read side take the synchronized write pointer; words are dropped until the next sample-0 tag
     - bench ``resets``: each reset alone in mid-traffic, next epoch matches the model
   * - DR-4
     - ``SMP_RESET`` sent through a handshake whose receiving half it reset, so the sample domain reset every few samples
     - high
     - ``SMP_RESET`` feeds the ``smp_clk`` reset synchronizer directly; the sample side of the handshake is reset by ``rst_n`` alone
     - bench ``resets``: ``SMP_RESET`` set and cleared, then an ``EPOCH_LEN`` change is taken and epochs complete
   * - DR-5
     - Shrinking ``EPOCH_LEN`` let the sample port overwrite the epoch under correlation, unflagged
     - high
     - The sample-0 tag carries the length; a pair stays busy until the engines finish; an epoch that finds its pair busy is dropped and flagged
     - bench ``epoch_len``: 2,048 to 1,024 with slots enabled sets ``EPOCH_DROP`` and no processed epoch differs from the model
   * - DR-6
     - Host writes to an active slot were overwritten, and engines processed random SRAM contents after power-up
     - medium
     - ``SLOT_ENABLE`` (reset 0) sampled at slot load, ``ATT_ENABLE``; the host writes only while disabled
     - bench ``slot_control``: no slot activity before enable
   * - DR-7
     - A four-quadrant Costas discriminator stepped toward 180 degrees at a data bit
     - high
     - Costas atan(Q/I), FLL atan(cross/dot), baseline residual from slave prompt times the conjugate of the master prompt. The model run then showed slips at bit edges near mid-epoch, so the loop engine also holds its rates for an epoch whose master prompt is below a threshold that scales with L
     - model run across data bit edges (no slip in 2,000 epochs with the hold, three slots off without it); loop unit bench case ``weak_prompt``; bench ``workload`` with a bit edge, loop outputs against the model
   * - DR-8
     - Open-loop slave phase drifted to the Costas limit in about 27 s and a wrapped residual stepped the single difference
     - high
     - Gain times the slave residual added to the aided rate; single differences unwrapped against the smoothed reference of R2-2 before they are written
     - model run over 2,000 epochs with a rate error; bench compares single differences to the model
   * - DR-9
     - ``engine_rate`` passed an epoch with one stall
     - medium
     - Cycles counted inclusively
     - sign-off fault: a one-cycle stall planted in the engine drives the figure below 1.0
   * - DR-10
     - The south pocket had no exit at S = 2,100 um (62 um gap for about 400 nets)
     - high
     - AT against the west edge, CS2 and CS3 against the east edge, a central street of at least 290 um
     - first global route: no overflow in the pocket or street; floorplan check holds the street width
   * - DR-11
     - A 0.5 ns SRAM clock advance did not cover the 1.05 ns input hold
     - medium
     - Advance about 0.8 ns at the slow corner, delay cells on SRAM inputs as fallback
     - post-CTS hold report at the slow and fast corners on every SRAM input pin

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R2-1
     - Clearing ``SLOT_ENABLE`` mid-epoch let the engine, loop and attitude write-backs of the old satellite overwrite the new state that the host wrote; the same for ``ATT_ENABLE`` during a filter step
     - high
     - ``SLOT_BUSY`` per slot, held until the engine, loop and attitude writes for the slot are granted; an attitude busy bit for a running step. The host writes only when enable and busy are both clear
     - bench ``slot_control``: clear the enable, wait for busy to fall, write new state, check it survives; same for ``ATT_ENABLE``
   * - R2-2
     - Unwrapping against the previous noisy single difference made a permanent whole-cycle error after a bit-edge epoch
     - high
     - Unwrap against a smoothed reference, advanced each epoch by the change of the NCO phase difference and corrected only when both prompts are strong
     - model run with a bit edge mid-epoch; bench ``workload`` single differences against the model
   * - R2-3
     - The slave running rate was stored nowhere, so an epoch without new aiding had no valid rate
     - high
     - Both tags in one word, and the freed word holds the running rate, which the host initializes and the engine writes back
     - bench ``slot_control``: an epoch without new aiding keeps the last rate
   * - R2-4
     - ``SMP_RESET`` cleared the received ``EPOCH_LEN`` and nothing sent it again
     - medium
     - Only ``rst_n`` clears the received length; the first epoch after ``SMP_RESET`` loads its length from it
     - bench ``resets``: set 1,024, pulse ``SMP_RESET`` alone, epochs stay 1,024; a write during ``SMP_RESET`` applies

Own findings
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O-1
     - The plan's figures (throughput, latency of every requester-bank pair, spare cycles) cannot be seen at the pins, so neither a bench nor a user can measure them
     - medium
     - Measurement registers: ``ENGINE_STATS``, ``ENGINE_SPARE`` and ``READ_LATENCY``, measured in hardware from the real pipeline
     - bench ``workload`` and ``latency`` read them for the figures
   * - O-2
     - A gated unit cannot raise its own clock enable, so an idle unit would never see the next epoch, dump or ``ATT_ENABLE`` change
     - high
     - The gate opens on the unit's ``active`` output or on any event that starts work for it
     - every bench run with the engines, loop and attitude engine gated
   * - O-3
     - The attitude bank had no room for the unwrap reference and the residuals that R2-2 and DR-8 need
     - medium
     - Six words a slot with the unwrap reference, single difference and residuals; the filter's words above 215
     - bench ``workload`` reads them
   * - O-4
     - An ``EPOCH_LEN`` write before the previous one was acknowledged had no stated outcome
     - low
     - The later value replaces the held one and is sent once the handshake is free
     - bench ``epoch_len``
   * - O-5
     - Slave tangent sums of 16 bits (the SD-1 fix) beside the 20-bit prompt dumps need 36 bits in CS words 1 and 2, but the slave banks are 256x32 and keep bits [31:0] only, so the slave sums would be lost and the slave prompts left uncorrected
     - high
     - The slave sums are dumped as TI >>> 13 and TQ >>> 13 into the 12 bits [31:20]. The master's stay at 16 bits (>>> 9) in CM word 7s+2 [63:32]. Read at the middle of its step a slave field is within 16 units of a prompt, at most 0.002 cycle at the prompt size of a bit-edge epoch
     - model test ``test_largest_tangent_sums_fit_their_fields``; correlator unit bench; CS words of ``smoke``, ``workload``, ``epoch_len`` and ``filter``
   * - O-6
     - A data bit negates a slot's tangent sums, and a floor shift of a negated sum gives the complement, so corrected prompts read at the floor differ by 2 units (master) or 32 (slave) between the two polarities. The data-bit pairs then give unequal residuals, and every slave correction is biased by 16 units
     - low
     - The loop engine reads each sum at the middle of its step (2*TQ + 1 for the master, 32*TQ + 16 for a slave), which a complemented field negates exactly
     - model test ``test_data_bit_leaves_loop_unchanged`` (fails with the floor reading); loop unit bench case ``data_bit``

Power review of release 2.0
---------------------------

The clocking plan of release 2.0 (the register gates and the tree built for power, "Durazno-BB specification",
Clock gates and Clock tree) was reviewed before the flow runs of the release, by reading the requirements and
the plan, and working cases through the RTL and a tree-stage trial of it. The trial figures are placement
estimates at the slow corner.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - PR-1
     - A register gate can only move up to its unit gate, which already sits near the root, so the register arrivals spread from 2.06 to 4.69 ns in the trial (0.66 ns in release 1.2). The tree stage needed 1,796 hold buffers, and the ``irq`` register sat 0.32 ns from the register mean
     - high
     - Each register gate of the engines, the loop engine and the attitude engine takes the free clock and the unit gate's enable ANDed into its own (68 gates), so no gate sits below another and every gate can move up the free tree
     - chip testbench and unit benches on the changed RTL; ``make clock-tree`` at the tree stage and ``make clock-report`` on the final database give the spread, and the run records give the hold buffers
   * - PR-2
     - The bank clock step ran after the gates had taken the stages with room, and moved a bank to the stage nearest its target, so CM ended 0.23 ns and the epoch banks about 0.6 ns ahead of their registers. 230 hold buffers landed on bank inputs, and global routing overflowed at the slave bank pins
     - high
     - Gates leave one load free on every stage. Each bank gets its own clock buffer, whose input moves to the nearest stage that puts the bank at least 1.02 ns ahead of the earliest register that feeds it, the stages it fills are split with the buffer left on them, and the step repeats on the banks still short. The tree step then stops the flow if any bank is less than 0.92 ns ahead, and the ECO moves a bank under 0.92 ns on the routed wires. Release 2.0's attempt 6, built with the earlier step (0.9 ns target, 0.8 ns check), ended EB1, EB2 and EB3 at 0.694, 0.690 and 0.633 ns on its final database, under the 0.8 ns that the SRAM input hold needs
     - the ``bank clock`` and ``bank advance`` lines (FLW-0050, FLW-0055) of the tree stage log and its FLW-0056 check, ``make bank-hold``, and the global-route overflow of the attempt; ``make clock-report`` on the final database, against the earliest register
   * - PR-3
     - The chains are stitched before the tree, so neighbouring flops can sit in branches 2.6 ns apart. The worst hold miss at the tree stage was -2.45 ns on a scan input, and 792 hold buffers drive scan inputs
     - medium
     - Not changed. Shift hold is repaired by the flow and the ECO's shift step. Ordering the chains by branch after the tree is left for a later revision
     - shift hold of the sign-off run at the fast corner; ``make scan-sim`` on the final netlist
   * - PR-4
     - Gated groups are spread over their unit, so 180 leaf nets spanned more than 200 um (up to 715 um) and 15 register clock pins were over 150 ps at the typical corner in the trial. 1,152 of the 2,803 tree buffers are of size 16
     - medium
     - The ECO buffers clock pins above its slew limit. Keeping each gated group together in placement is left for a later revision
     - clock slew at typical of the sign-off run; the TREE span, slew and cells lines of ``make clock-tree``
   * - PR-5
     - Several groups that loaded every cycle in release 1.2 now hold their value behind their gate (bank and crossbar data stages, the loop's ``strength_sum``), and their correctness rests on conditions such as no read of ``rsp_data`` without ``rsp_valid``. Sign-off equivalence compares the RTL only with its own netlist
     - medium
     - A comparison of the two releases' unit ports cycle by cycle over the bench runs. The reviewer's comparison over the eleven chip bench runs matched from the first reset on
     - open: that comparison is not in the repository. The chip bench and the unit benches pass on the new RTL
   * - PR-6
     - Of five enables each with one term left out, two passed every chip bench run: the attitude event gate without ``!att_enable`` (``SLOT_BUSY`` then keeps its aiding bits after ``ATT_ENABLE`` is cleared, until the next loop epoch) and the sample port read gate without the core reset
     - medium
     - A simulation check that no flop of a gated group would have changed at an edge that its gate blocked, and chip bench cases for ``ATT_ENABLE`` cleared with aiding owed and for ``CORE_RESET`` with samples flowing. The chip bench is locked for this release
     - open. The sample port unit bench catches the second edit; the first is caught by no bench
   * - PR-7
     - Nothing compares ports, pads, outline or constraints of release 2.0 with release 1.2, since the ``[frozen]`` table of the metal-only change was dropped
     - medium
     - A check that the constraint files and the pad placement equal those of ``v1.2``
     - open. The sign-off command checks the outline goal and the port list against the design
   * - PR-8
     - The plan's clock edges a cycle are whole-run averages (346 against 3,191). Over the steady epochs they are 1,052 against 5,133. The tree-stage estimate leaves out the hold buffers
     - low
     - Both windows are given in the power analysis record, and the estimate counts only the clock network and the ``clk`` registers, the rest taken from the sign-off split
     - run record "Power analysis of release 1.2"
   * - PR-9
     - The four-state reset simulation watches only the unit-gate clocks, and a register behind a closed gate takes its reset value only when ``rst_n`` falls, which two-state runs without an initial falling edge miss
     - low
     - Watch every gate output in the reset simulation
     - open. The unit benches run with ``--x-initial-edge``

Review of the single-difference mend
------------------------------------

The mend that refers the residual to the NCO phase ("Durazno-BB specification", Correlator engine, Arithmetic,
and Loop engine, Residuals and single differences) was reviewed before its RTL was merged, by reading the
requirements and the plan and working cases through a copy of the reference model with the mend in it. The RTL
and the chip testbench were not part of the review.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - SD-1
     - A data bit edge in an epoch in which the master NCO crosses a sector edge near 0 Hz. The offset sum weights the samples before and after the edge alike, while the prompt subtracts them, so one satellite at 59 dB-Hz and 1 Hz with the edge at 25% of an epoch of L = 2,048 gave single differences 0.093 and 0.108 cycle off with the strong flag set (epochs before it within 0.032)
     - medium
     - Each prompt is referred to its NCO phase sample by sample. The correlator sums, beside every prompt, its integrands weighted by round(256 tan(o)) of the NCO's offset o, and the loop engine turns the prompts by these sums before the residual, so a data bit weights the correction as it weights the prompt. The offset sums and their term are gone (O-5, O-6)
     - bench ``baseline``, case ``bit_edge_low`` (-320 Hz, edge 0.657 into the last epoch, strong, within 0.05 cycle of the sky); model tests ``test_bit_edge_epoch_follows_the_sky`` and ``test_bit_edge_residual_follows_the_nco_phase``. The sweep over twenty low-carrier skies (``test_bit_edges_at_low_carriers``) stays an expected failure at 0.051 cycle against 0.05, from the 2-bit quantization of the samples
   * - SD-2
     - The 0 Hz case had no stated statistic or bound, and the unmended chip runs reach down to 0.086 cycle. Satellites at one Doppler also leave a bias from C/A cross-correlation that the oscillator does not cause
     - medium
     - The bound is 0.09 cycle on every single difference at the last epoch, the 99th percentile of the largest error over 300 noise draws of the 3 kHz case. The cross-correlation bias is stated with the case
     - runs ``baseline_0hz`` and ``baseline_3khz``; model run record on the bound
   * - SD-3
     - Tests that model a data bit by negating whole CS words 1 and 2 also negate the offset sum in [31:20], so the pair's residuals differ (1,131 against 1,132) and the data-bit test fails
     - low
     - The data-bit cases write the offset sum once for both slots of a pair and negate only [19:0]. With the tangent sums (SD-1) a data bit negates the sums as well, and the cases complement the tangent fields
     - model test ``test_data_bit_leaves_loop_unchanged``; loop unit bench case ``data_bit``
   * - SD-4
     - A host that reads CS word 1 as a sign-extended dump (I = -500 with an offset sum of 1,000) reads 1,049,624,076
     - low
     - The interface note gives [31:20] of both words, and the ID version goes to 3
     - chip bench ID checks; host port unit bench
   * - SD-5
     - The plan gave the old error as up to 1/8 cycle and the rounding of the mend as under 0.0003 cycle. They are 603 x 2^-12 = 0.147 cycle and 1.5 x 2^-12 = 0.00037 cycle
     - low
     - The specification gives the corrected figures
     - review arithmetic
