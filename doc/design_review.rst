Design review
=============

The implementation plan was reviewed against the requirements before the RTL
was written. Each part of the plan was checked by working a concrete case
through it and following the case to the ports. Findings DR-1 to DR-14 came
out of that check and were fixed in the plan before the RTL. DR-15 to DR-19
were found in a second reading of the plan and are fixed in :doc:`spec` and
:doc:`interface`, which state the behaviour after every fix.

A finding is serious if the block would send wrong corrections, lock up, or
fail to fit its floorplan. It is minor if it costs margin or leaves a figure
of the plan wrong without changing what the block does.

A "model test" is a unit test of the reference model, a "bench run" is a
run of the testbench by its test name, and a bench case is one of the cases
under ``tests/cases`` run by the bench. A layout run is a record in
``runs/``. DR-5 and DR-20 to DR-29 belong to the final drop, whose bench
runs carry a ``+drop=`` part after the base test (for example run workload
with ``+drop=outlier``), DR-30 to DR-34 belong to revision 3, and DR-35 to
DR-40 belong to the 160 MHz speed grade.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - A chain arrives 2 samples late. The measured path does not contain
       the correction, so D = -0.5 whatever delta holds, and the plan's
       integrating loop walks delta to its clamp in about 32 segments.
     - serious
     - The coupler path is stated to be measured without the correction, and
       delta becomes a smoothed measurement,
       delta += 2^-LOOP_SHIFT (-D - delta), clamped.
     - model test test_dr1_two_samples, bench case dr1
   * - DR-2
     - A chain at delta = 0.5 sees T_jj = 0.75 of its peak. The sweep never
       divides by a chain's own response, so its gain is 2.5 dB high and
       25 % of the leakage is left.
     - serious
     - Each sweep step multiplies by the reciprocal of R_ii, computed from
       the diagonal on the shared divider.
     - model test test_dr2_amplitude, bench case dr2
   * - DR-3
     - A Walsh-like pair (T = 0.25, 0, 0.25) at delta = 0.5 has a true
       leakage of 0.125. Quadratic interpolation gives 0.0625.
     - serious
     - Piecewise-linear interpolation on the side that the sign of delta
       selects.
     - model test test_dr3_interpolation
   * - DR-4
     - With LAGS = 2 the prompt is the mean of early and late, which picks up
       (T0 + T2)/2, while the solver subtracts the single-reference T1 at
       x = 0. The error reaches 27 degrees and 3.5 dB.
     - serious
     - The tables stay single-reference correlations, and the LAGS = 2 solve
       builds the mean reference's coefficient from them with interp2.
     - model test test_dr4_lags2_alone, bench run workload (LAGS = 2)
   * - DR-5
     - In the final drop the outlier gate compares each dump with an average
       SRAM that holds random data after power-up, so the first load can be
       refused forever.
     - serious (final drop)
     - A loaded bit per chain, cleared by reset and at a swap (as DR-16
       refines). The loading
       dump is always written and never counted. Thresholds reset to all
       ones. The counters run free and wrap (DR-22 replaced the clear on a
       write).
     - drop bench runs swap with ``+drop=loading`` and cases with
       ``+drop=thresholds``: loading dumps are written and never counted
   * - DR-6
     - A write just after SWAP lands in the set that is about to go live. The
       768 table writes take 8 to 16 segments, and wrong corrections go out
       meanwhile.
     - serious
     - SWAP stays pending until the correlators' boundary, sequence writes
       wait for it, and SWAP sets HOLD. Table accesses wait for the end of
       the result phase.
     - bench run swap
   * - DR-7
     - A reset of one side during a register access gives a wrong or stray
       acknowledge.
     - serious
     - The crossing data registers have no reset. The core performs an
       access only while the request is high and drops an unperformed access
       when it falls. The clk_reg acknowledge synchroniser is cleared by
       either reset.
     - bench runs reset_core, reset_reg and resets_both
   * - DR-8
     - With corr_ready low for 10 segments the register port cannot reach
       STATUS or CTRL for about 150 us.
     - serious
     - While the result pass waits on a full queue, the register port is
       granted u_avg, u_result and the tables. A table write then ends the
       leakage pass at the chain it has reached, so that no chain of the pass
       is computed with the new word. An access waits at most one segment.
     - bench runs stall, traffic and stall_tables (runs 21 and 22)
   * - DR-9
     - Zero amplitude, or zero early-plus-late, drives the gain and the delay
       to their limits.
     - serious
     - The divider flags and saturates. Below A_MIN the chain keeps its delay
       and gain, word 3 carries WEAK, and STATUS counts it.
     - bench cases zero, zero_nomin and muted
   * - DR-10
     - An asynchronous core reset clears the SRAM address flops before the
       enable and can write a stray word.
     - minor
     - SRAM address and data registers have no reset. Only the enables are
       cleared.
     - no test yet
   * - DR-11
     - At LAGS = 3 the correlator bank (4,608 scan flops and 96 adders, at
       least 443,000 um2) lands at 76 % local density in its drawn region of
       586,000 um2.
     - serious
     - The region is sized from the first synthesis, at least 0.8 mm2.
     - layout run 5 (placed density map, no 20 um bin over 90 %)
   * - DR-12
     - The result unit has 101,500 to 134,100 um2 of cells for a band of
       131,500 um2.
     - serious
     - The result unit region is at least 0.2 mm2.
     - layout run 5 (placed density map)
   * - DR-13
     - 700,000 um2 at 51 % gives 1,607 x 1,071 um, not the 1,650 x 1,100 um
       drawn.
     - minor
     - The trial area is stated for each LAGS value, and the outline is drawn
       for the value that the first synthesis picks.
     - no test. The outline is derived in :doc:`floorplan` from the first
       synthesis (layout run 4), and frozen from the routed base
   * - DR-14
     - Two 40 um halos in a 60 um sequence channel leave no row for the 64
       read registers.
     - minor
     - The channel is 120 um wide, and a halo inside a channel that two
       macros' pins face is at most 10 um.
     - layout run 5 (placed density map)
   * - DR-15
     - All delays 0, equal amplitudes, one-chip cross-correlation of 1/16.
       Chain 1 adds 1/32 to chain 0's E and subtracts it from L, so E = 0.531,
       L = 0.469 and D = 0.0625. That is 0.25 sample of error from one
       interferer and about 0.5 sample rms from 15.
     - serious
     - The leakage pass removes the other chains' terms from E and L before
       the discriminator.
     - model test test_leakage_pass, bench case leakage
   * - DR-16
     - The loaded bits were cleared at the swap, so the old set's last dump
       reloaded the average and the first valid new-set dump was blended into
       it. At AVG_SHIFT = 6 the average is still 87 % old after nine dumps.
     - serious
     - The loaded bits are cleared when the straddling dump is discarded.
     - bench runs swap (case swap, whose second set's dumps differ in
       every word, with the average memory read back after the first new
       dump) and swap with corr_ready low across the swap
   * - DR-17
     - SWAP written while ENABLE is 0 stays pending forever. The next sequence
       write waits, and the CTRL write that would release it cannot get
       through, so the register port hangs.
     - serious
     - With ENABLE at 0 a swap completes at once for both readers.
     - bench runs swap, at the start and before the last pass, with
       sequence writes and the enabling CTRL write right after SWAP, and
       every bench run, since the start procedure writes SWAP with ENABLE
       at 0
   * - DR-18
     - A chain that is weak on its first pass is sent an undefined gain.
     - serious
     - A gain-valid bit per chain. Until the first valid result the chain is
       sent the neutral gain (1.0, 0) with the taps of its current delay, and
       word 3 carries NEUTRAL.
     - bench cases dr1, zero, muted and fade
   * - DR-19
     - A core reset changed the acknowledge asynchronously inside the running
       clk_reg logic. reg_ack and the request flop could sample it
       differently, so the host could take the acknowledge of a repeated
       access for its next one.
     - serious
     - One clk_reg flop, not cleared by the core reset, samples the
       synchroniser. reg_ack, the request release and the read capture all
       come from that flop. The two acknowledge flops are cleared
       asynchronously by rst_reg_n alone, so reg_ack changes only at clk_reg
       edges. While the core reset is asserted the first is cleared at each
       edge and the second holds an acknowledge already given until reg_req
       falls.
     - bench runs reset_core and reset_ack (a core reset 6.4 ns into the
       first cycle of an acknowledge, reg_ack checked at once and at each
       edge; runs 21 and 22)

Review of the final drop
------------------------

The final drop changes the average unit's read-modify-write path, so its plan
and then its specification were reviewed again before its RTL was written.
DR-20 to DR-22 came from the plan. DR-23 to DR-29 came from a review of the
specification alone, against the requirements, and were fixed in
:doc:`spec` and :doc:`interface` before the RTL.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - DR-20
     - The base writes a chain's early word in the cycle in which its late
       word is read. A burst of nine times the usual dump is counted and the
       late write withheld, but the early write has gone, so the prompt is
       25 % high and the delay moves 0.2 sample in one pass.
     - serious
     - The whole write stream (enable, address, data, loaded-bit update) is
       delayed by 4 cycles, so that the registered decision precedes both
       writes. The interleave is kept. The average phase grows to 73 cycles.
     - drop bench run workload with ``+drop=outlier``: the withheld chain's
       lags read back unchanged in the idle phase of the same segment, the
       other chains and every pass's words match the model
   * - DR-21
     - An outlier in the loading dump, a step of the path past the
       threshold or a LOOP_DELAY change leaves the chain's average far from
       every later dump, so it is withheld for good.
     - serious
     - A chain reloads after RELOAD consecutive withheld dumps (CTRL field,
       0 turns it off), counted in STATUS.RELOADS. The first dump after the
       rise of ENABLE clears the loaded bits of the gated chains.
     - drop bench runs swap (``+drop=loading``, recovery at dump 9), cases
       (``+drop=step``, recovery at dump R + 1 with R = 3) and cases
       (``+drop=loop_delay``, nothing withheld after the rise)
   * - DR-22
     - A counter read, then an outlier, then the clearing write: the
       outlier is never reported.
     - moderate
     - The counters run free, wrap at 256 and are cleared only by
       rst_core_n. Software takes differences modulo 256.
     - drop bench run stall with ``+drop=wrap``: the read is swept from 46
       cycles before to 12 after the count lands, and the modulo-256
       differences add up to the 260 withheld dumps
   * - DR-23
     - ENABLE falls and rises inside an average phase. The discarded first
       dump after the rise clears the loaded bits in mid-phase, the later
       chains set theirs again in their last write slots, and are then
       withheld against averages taken at the old LOOP_DELAY.
     - serious
     - A clear that comes during an average phase is held until the
       phase's last write slot has passed and is applied over its updates.
     - drop bench run traffic with ``+drop=toggle``: ENABLE falls and rises
       at 42 points of the average phase, and nothing is withheld at the
       first averaged dump after each rise
   * - DR-24
     - A swap that completes at once during an average phase leaves the
       counters and RELOADS depending on the cycle of the clear.
     - moderate
     - The same held clear as DR-23: every chain of the phase is gated on
       the bits it started with.
     - drop bench run traffic with ``+drop=toggle``: a pending swap
       completed at once in 7 average phases, counters checked
   * - DR-25
     - With every threshold at reset the drop still reloads every average at
       the rise of ENABLE, so it does not average as the base.
     - moderate
     - The rise clears only the loaded bits of chains whose threshold is
       below its reset value.
     - model test test_thresholds_reset_and_enable; drop bench run traffic
       with ``+drop=toggle`` (chains at the reset threshold keep averaging
       over each rise); the base bench runs pass in the drop bench with the
       base's expected results
   * - DR-26
     - RELOAD lies in CTRL, so software written for the base writes 0 and
       turns recovery off.
     - minor
     - Stated in the specification and the integration notes: software
       must write the field on the drop.
     - documents only
   * - DR-27
     - The text said the gate does nothing while ENABLE is 0, but an average
       phase that is running when ENABLE falls completes with the gate.
     - minor
     - Reworded.
     - documents only
   * - DR-28
     - The recovery bound of R + 1 dumps holds only for a step at a segment
       boundary, and the 134 us assumed no dropped dump.
     - minor
     - A step inside a segment adds one segment when its partial dump lies
       within the threshold. The bound is given in averaged segments.
     - drop case ``drop_step`` (step at a boundary)
   * - DR-29
     - Numbers left open: STATUS read as a reload lands, THRESHOLD bits
       31:25, the prompt entry of LAGS = 2, why both sums are compared.
     - minor
     - Stated in :doc:`interface` and :doc:`spec`.
     - drop bench run reset_reg with ``+drop=reset_reg`` (THRESHOLD width)
       and run traffic with ``+drop=toggle`` (7 STATUS reads racing
       reloads)

Review of revision 3
--------------------

Revision 3 changes the drop's register bank, as :doc:`spec` describes under
Revision 3. This review was made for a change on Metal1 to Metal3 that
rewired spare cells of the drop's layout, and its findings concern the proof
that such a layout matches the patched RTL, the spare cells and nets that
the change can use, the wires that it may move, the layout that it starts
from, and the cases that check the new function. Revision 3 is now laid out
from synthesis, so DR-31 to DR-33 apply only to that metal change, whose
scripts run at commit ca8a0f9. DR-30 and DR-34 hold for the new layout. The
checks in the table are those of revision 3 (sign-off configuration
``cpcal_drop_eco``).
The fix of DR-26 does not apply to revision 3, because software written for
the base runs on it unchanged.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - DR-30
     - A sequence read is in state READ2 with req_addr = 0x804. An RTL that
       sets VERSION to 3 in its case statement loads core_rdata[0] from the
       memory (0) there, while the OR term that follows the register and
       memory select in the gates loads 1. The state cannot be reached, so
       the bench passes, but the equivalence checks (equiv and rtl) fail.
     - serious
     - The RTL patch takes the form of the gates. VERSION stays 2 in the
       case statement, and the address term is ORed into bit 0 after the
       select.
     - equiv and rtl of ``cpcal_drop_eco`` on the rewired layout (run 16,
       and on its first trial layout before the last routing round), and on
       the layout from synthesis (run 21)
   * - DR-31
     - Synthesis leaves no net for the VERSION address. The 0x804 decode is
       merged into read-data bits 1 and 9 under generated names. Built again
       from the twelve address nets it takes 12 two-input gates, more than
       the 10 such cells of one spare group, and it loads the nets of the
       drop's worst shift-mode crossing path (+1.407 ns).
     - moderate
     - A gate map names the groups, cells and nets. The VERSION term takes
       14 cells in five groups, its decode beside the held address
       registers.
     - slack and electrical checks of run 16 in both modes at the slow
       corner (the first trial found bit 31's register at 338.5 fF, now
       buffered)
   * - DR-32
     - An incremental reroute moves neighbouring wires and clock trunks as
       well, which changes the Metal4 and Metal5 masks and the clock slew
       and hold. The flow's antenna repair inserts diodes, which are new
       cells.
     - moderate
     - Only the changed nets are routed, on Metal1 to Metal3, with every
       other wire fixed, and a net that gains pins is tapped on its own
       Metal2 or Metal3 wire. Antennas are checked after the taps are
       joined, and none needs a jumper or a diode. The frozen check's layer
       list names Via3 and every layer above it.
     - frozen check with those layers, ``flow/metal_eco.py compare``
       (only nets whose pins changed have new wire), ``make eco-xor``
       (run 16)
   * - DR-33
     - The reference layout is a rebuild, not the release. If a shared flow
       file changes while the ECO stage is added, the change is laid on a
       different drop, and the frozen check and the layer comparison both
       pass against that rebuild.
     - moderate
     - Digests of release 1.2's final DEF and of each of its GDS layers are
       committed, and the ECO stage stops on a mismatch.
     - ``make eco-digest-check`` at the start of ``make eco``, seen to fail
       on the drop's GDS filled with one fill setting changed and on its
       DEF with one line changed
   * - DR-34
     - The model and the bench cases write RELOAD with bit 31 clear. The
       drop's cases write RELOAD = 3 and 0 that way and expect them to
       load, but RELOAD stays 8 on the changed RTL. No case drives the
       base-style software that the change is made for.
     - moderate
     - The model and the case generators are patched with the RTL. A new
       case drives base-style CTRL writes, and a locked-out chain recovers
       in it at RELOAD = 8.
     - cases ``eco_outlier`` and ``eco_loading`` in the bench and in gate
       simulation of the final netlist (LAGS = 2, runs 16 and 17), and
       ``make eco-lags3`` on the RTL at LAGS = 3 (run 17)

Review of the 160 MHz speed grade
---------------------------------

The speed grade runs revision 3's RTL and testbench with ``clk_core`` at
6.25 ns, as :doc:`spec` describes under 160 MHz speed grade. Its plan was
reviewed for the paths that the shorter cycle leaves short, for the core
reset's release, for the clocks of the testbench, and for the times that the
specification gives. The checks in the table are those of the speed grade
(sign-off configuration ``cpcal_fast``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - DR-35
     - The SRAM read budget allowed 0.1 ns of setup at the DOUT register
       (``sg13g2_sdfrbpq_1``), which needs up to 0.32 ns at the slow
       corner. With the 64x64 macro's DOUT at 5.46 ns with OCV, the read
       leaves +0.25 ns at zero skew, and +0.14 ns at the slowest entry of
       the macro's timing table.
     - serious
     - Each macro's clock is planned to arrive at least 0.2 ns before its
       DOUT registers at the slow corner. The macro's inputs can give that
       time, because their setup is at most 0.48 ns. The sequence memories
       get no third read cycle, because the chip bus must reach its pins
       within four cycles.
     - setup at the slow corner in sign-off of the routed grade, with every
       path from a DOUT listed with its clock skew; each memory clock leads
       its read registers by 0.51 to 0.72 ns, and the worst DOUT path has
       +0.735 ns (run 18, ``make fast-grade-report``)
   * - DR-36
     - At 6.25 ns against 20 ns the testbench cannot reach every landing.
       A segment of 2,048 x 6.25 ns equals 640 x 20 ns, and each segment
       boundary keeps its phase to ``clk_reg``. A CTRL write then lands
       only on core cycles 3, 6, 9, 12 and 15 of each 16 core cycles. Some
       of T5's ENABLE falls cannot occur, and the drop's ENABLE sweep misses
       7 offsets in 16.
     - serious
     - The grade runs the testbench with ``clk_core`` at 6.246 ns
       (``+period_ns=6.246``) and ``clk_reg`` at 20 ns. The clocks then
       drift by about 8 ns a segment, as asynchronous clocks do.
     - T5 landings and the ENABLE sweep at 6.246 ns in sign-off's bench,
       and a recorded run at 6.25 ns (``make fast-period-runs``, run 18).
       T5 lands 1 1 1 1 at 6.246 ns and 0 0 0 0 at 6.25 ns. With the locked
       bench the ENABLE sweep stopped at both periods (run 18), because its
       clk_reg edges are 3.2 core cycles apart and can step over a
       three-cycle window. Run 20: the grade's bench (``eco/fast/tb.patch``)
       lets a later phase take a window that its own phase cannot reach, and
       the sweep passes at 6.246 ns on the RTL and both netlists (sign-off)
       and at 6.25 ns (``make fast-sweep``)
   * - DR-37
     - Release registers per region would break scan shift. ``test_mode``
       bypasses only the synchronisers, and a release register behind the
       bypass is a scan flop in a ``clk_core`` chain. The first 0 shifted
       through it clears its region asynchronously.
     - serious
     - The core reset's release is carried from the synchroniser by a
       buffer tree, planned by region and balanced like a clock. No release
       registers are used.
     - scan shift simulation through every chain of the final netlist
       with random patterns, which hold zeros, and the recovery slack of
       the reset tree at the slow corner, +2.50 ns (run 18)
   * - DR-38
     - The drop's worst path, tap generator m0 to h0 (+0.733 ns at 7.27 ns,
       33 stages), was taken for a buffering problem. It holds no repair
       buffer. It is a constant multiply and negate in small cells, and at
       6.25 ns it comes to about -0.29 ns.
     - moderate
     - Synthesis against 6.25 ns and sizing come first. If the path is still
       short at placement, a register goes between the constant multiply
       and the negate and saturation, which adds 16 cycles (1,528 in all).
     - placed timing of that path after the grade's first synthesis,
       +0.302 ns, so no register was added, and the solve cycles on the
       testbench, 1,512 (run 18)
   * - DR-39
     - Release registers would move the core's release to the third
       ``clk_core`` edge. Revision 3's testbench, which the grade runs
       unchanged, checks the old latency.
     - moderate
     - The buffer tree of DR-37 keeps the latency.
     - the testbench's reset runs on the grade's RTL and final netlist,
       which pass (run 18)
   * - DR-40
     - Times in the specification held for one clock only. The withheld
       counters wrap after 256 withheld segments, 3.28 ms at 160 MHz
       against 3.81 ms at 137.5 MHz. Software that reads them each 3.5 ms
       would see 273 withheld dumps as 17. The plan's figures were
       also off for the grade. The beam stages are 1.9 to 2.0 mm apart, not
       1.6 mm, with about 5.3 ns for the path, and the cycle budget holds
       one solver stage and two result stages (1,592 cycles), not one of
       each only.
     - minor
     - The specification gives the times that software uses in segments or
       for each grade.
     - a reading of the grade's section of :doc:`spec`
