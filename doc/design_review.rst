Design review
=============

The implementation plan was reviewed against the requirements before the RTL
was written. Each part of the plan was checked by working a concrete case
through it by hand, with real numbers, and following the case to the ports.
Findings DR-1 to DR-14 came out of that check. DR-15 to DR-19 were found
later by reading the plan again. Every finding was fixed in the plan, and
:doc:`spec` and :doc:`interface` state the fixed behaviour.

A finding is serious if the block would send wrong corrections, lock up, or
fail to fit its floorplan. It is minor if it costs margin or leaves a figure
of the plan wrong without changing what the block does.

The covering tests are being written now. "Model test" means a case of the
reference model, "bench run" a run of the testbench, and "layout run" a step
of the place-and-route flow. DR-5 belongs to the final drop, which is not
built yet.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 34 18

   * - finding
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Chain 2 arrives late and the correction is in the measured path.
       The discriminator then gives D = -0.5 whatever delta holds, and an
       integrating loop walks to its clamp in about 32 segments.
     - serious
     - The coupler path is measured without the correction. Delta becomes a
       smoothed measurement, delta += 2^-LOOP_SHIFT (-D - delta), clamped.
     - planned: model test DR-1
   * - DR-2
     - A chain at delta = 0.5 sees T_jj = 0.75 of its peak. The sweep never
       divides by a chain's own response, so its gain is 2.5 dB high and
       25 % of the leakage is left.
     - serious
     - Each sweep step multiplies by the reciprocal of R_ii, computed from
       the diagonal on the shared divider.
     - planned: model test DR-2
   * - DR-3
     - A Walsh-like pair (T = 0.25, 0, 0.25) at delta = 0.5 has a true
       leakage of 0.125. Quadratic interpolation gives 0.0625.
     - serious
     - Piecewise-linear interpolation on the side that the sign of delta
       selects.
     - planned: model test DR-3
   * - DR-4
     - With LAGS = 2 the prompt is the mean of early and late, which picks up
       (T0 + T2)/2, while the solver subtracts the single-reference T1 at
       x = 0. The error reaches 27 degrees and 3.5 dB.
     - serious
     - The tables stay single-reference correlations, and the LAGS = 2 solve
       builds the mean reference's coefficient from them with interp2.
     - planned: model test DR-4, planned: bench run workload at LAGS = 2
   * - DR-5
     - In the final drop the outlier gate compares each dump with an average
       SRAM that holds random data after power-up, so the first load can be
       refused forever.
     - serious (final drop)
     - A loaded bit per chain, cleared by reset and by a swap. The loading
       dump is always written and never counted. Thresholds reset to all
       ones and the counters clear on a write.
     - none yet, the final drop is not built yet
   * - DR-6
     - A write just after SWAP lands in the set that is about to go live. The
       768 table writes take 8 to 16 segments, and wrong corrections go out
       meanwhile.
     - serious
     - SWAP stays pending until the correlators' boundary, sequence writes
       wait for it, and SWAP sets HOLD. Table accesses wait for the end of
       the result phase.
     - planned: bench run swap
   * - DR-7
     - A reset of one side during a register access gives a wrong or stray
       acknowledge.
     - serious
     - The crossing data registers have no reset. The core performs an
       access only while the request is high and drops an unperformed access
       when it falls. The clk_reg acknowledge synchroniser is cleared by
       either reset.
     - planned: bench run reset
   * - DR-8
     - With corr_ready low for 10 segments the register port cannot reach
       STATUS or CTRL for about 150 us.
     - serious
     - While the result pass waits on a full queue, the register port is
       granted u_avg and u_result. An access waits at most one segment.
     - planned: bench run stall
   * - DR-9
     - Zero amplitude, or zero early-plus-late, drives the gain and the delay
       to their limits.
     - serious
     - The divider flags and saturates. Below A_MIN the chain keeps its delay
       and gain, word 3 carries WEAK, and STATUS counts it.
     - planned: model test DR-9, planned: bench run weak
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
     - planned: layout run placement density
   * - DR-12
     - The result unit has 101,500 to 134,100 um2 of cells for a band of
       131,500 um2.
     - serious
     - The result unit region is at least 0.2 mm2.
     - planned: layout run placement density
   * - DR-13
     - 700,000 um2 at 51 % gives 1,607 x 1,071 um, not the 1,650 x 1,100 um
       drawn.
     - minor
     - The trial area is stated for each LAGS value, and the outline is drawn
       for the value that the first synthesis picks.
     - first synthesis, outline derivation in :doc:`floorplan`
   * - DR-14
     - Two 40 um halos in a 60 um sequence channel leave no row for the 64
       read registers.
     - minor
     - The channel is 120 um wide, and a halo inside a channel that two
       macros' pins face is at most 10 um.
     - planned: layout run placement density
   * - DR-15
     - All delays 0, equal amplitudes, one-chip cross-correlation of 1/16.
       Chain 1 adds 1/32 to chain 0's E and subtracts it from L, so E = 0.531,
       L = 0.469 and D = 0.0625. That is 0.25 sample of error from one
       interferer and about 0.5 sample rms from 15.
     - serious
     - The leakage pass removes the other chains' terms from E and L before
       the discriminator.
     - planned: model test leakage
   * - DR-16
     - The loaded bits were cleared at the swap, so the old set's last dump
       reloaded the average and the first valid new-set dump was blended into
       it. At AVG_SHIFT = 6 the average is still 87 % old after nine dumps.
     - serious
     - The loaded bits are cleared when the straddling dump is discarded.
     - planned: bench run swap
   * - DR-17
     - SWAP written while ENABLE is 0 stays pending forever. The next sequence
       write waits, and the CTRL write that would release it cannot get
       through, so the register port hangs.
     - serious
     - With ENABLE at 0 a swap completes at once for both readers.
     - planned: bench run workload (the start procedure writes SWAP with
       ENABLE at 0)
   * - DR-18
     - A chain that is weak on its first pass is sent an undefined gain.
     - serious
     - A gain-valid bit per chain. Until the first valid result the chain is
       sent the neutral gain (1.0, 0) with the taps of its current delay, and
       word 3 carries NEUTRAL.
     - planned: bench run weak
   * - DR-19
     - A core reset changed the acknowledge asynchronously inside the running
       clk_reg logic. reg_ack and the request flop could sample it
       differently, so the host could take the acknowledge of a repeated
       access for its next one.
     - serious
     - One clk_reg flop, not cleared by the core reset, samples the
       synchroniser. reg_ack, the request release and the read capture all
       come from that flop.
     - none yet, because a zero-delay simulation cannot show the race
