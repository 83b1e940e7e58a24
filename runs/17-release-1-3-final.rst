Run 17: release 1.3 with T5, signed off and held to the release bars
=====================================================================

Run 16 signed off release 1.3 at f7ff81d, with T5 still open and
``make eco-lags3`` failing. This run adds T5 to revision 3's testbench, shows
recovery at ``LAGS`` = 3, and signs off all three levels again from a clean
checkout of the new release commit, dc0c0c8. It also holds every level to
the release bars, which run 16 could not finish.

What changed since run 16
-------------------------

* T5 (9c5a907). The swap run of revision 3's bench (``+eco=t5``) clears
  ENABLE once in each of the four clk_core cycles between the injector's
  segment boundary and the correlators', with a SWAP pending. The bench
  cannot see the boundary inside the design, so it aims each CTRL write
  from the clock edges (the port starts at the clk_reg rise after the
  request, and the write lands at the core's third edge after that) and
  measures the landing at ``chip_data``. Afterwards it checks that the swap
  has completed for both readers, CTRL, STATUS (sets, nothing pending), a
  write to the free set that completes at once and is not seen by the next
  run, and that the next run's second dump loads the new set. The falls
  landed at cycles 0, 1, 2 and 3 once each, on the RTL and on the
  synthesized netlist. The test fails if a landing is outside the window or
  a cycle is never reached; it was seen to fail on a planted STATUS
  expectation, on a trial set that never aims at cycle 0, and on one that
  aims a fall at cycle 4. It adds about 0.3 s to the swap run.
* ``make eco-lags3`` (1ed550e). Its failure came from the four-state
  simulator, not from the bench or the RTL. On the first load of an average
  entry the average unit writes the old word plus its difference to the new
  one. In two-state simulation, and in silicon, the old word cancels; in
  four states an unwritten memory gives X - X = X. The same failure appears
  with the base's and the drop's benches at ``LAGS`` = 3 and at ``LAGS`` =
  2, and with the average memory filled with random words every run of all
  three benches passes. The script's bench copy now fills that memory at
  time 0, as sign-off's gate-level runs fill memories. Both runs pass at
  ``LAGS`` = 3 (in eco_loading, chain 5 is locked out from segment 2 and
  follows the new value at segment 10 with RELOAD 8; in eco_step, chain 11 is
  locked out from segment 4 and recovers at segment 7 with RELOAD 3), and the script
  was seen to fail on an edited expected word and on the fault
  ``eco_reload_any_write``. CI runs it.
* The Makefile's stage stamps (dc0c0c8). The first attempt of this run,
  with ``RECORD=1 RELEASE=1``, stopped because the base's and the drop's
  sign-offs checked the base's floorplan stamp at the same moment and one
  ``mv`` found the other's temporary file gone. Each stamp now writes a file
  of its own process. The sign-off command also refused the two flags
  together ("CI and releases compare figures with the record"), so the
  record and the release bars are separate runs.
* ``make antenna-strict`` (670ab83, d66c966) runs the kit's antenna deck
  without its diffusion excuse on revision 3's filled GDS.

Results
-------

``make signoff RECORD=1`` ran in a clean clone of 1ed550e, updated to
dc0c0c8 (the Makefile fix) after the first attempt had stopped, with the
locked limits beside it. The layouts had been built by that first attempt
in the same clone. The run took 1 h 27 min (12:49 to 14:16) and ended with
exit status 0: **SIGNOFF PASS** for ``cpcal`` (29 checks), ``cpcal_drop``
(30) and ``cpcal_drop_eco`` (31, faults included). Every project check of
each revision passed: scan shift on the final netlists, the X check on the
RTL and the synthesized netlists, the floorplan, no TopMetal2, the spares,
and for revision 3 the release 1.2 digests, the layer XOR and the net
comparison.

All three final DEFs are byte-identical to run 16's (sha256 95d791ca...,
da70b03f... and c69cfc53...), and the record left ``runs/signoff.csv``
unchanged, so every layout figure of run 16 stands. The filled GDS of
revision 3 differs from run 16's in byte order only; its XOR against the
drop gives the same counts (Metal1 69, Via1 110, Metal2 278, Metal2 fill
1,072, Via2 443, Metal3 202, Metal3 fill 534, the other 33 layers equal).

Lines from the run's output::

    SIGNOFF PASS cpcal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cpcal_drop: 30 passed; not applicable: rebuilt, levels, faults, record
    PASS  frozen       13 of 13 items passed, 439 s
    PASS  faults       10 of 10 items passed, 324 s
    SIGNOFF PASS cpcal_drop_eco: 31 passed; not applicable: rebuilt, levels, record
    digest: PASS build/drop/final/cpcal.def and build/drop/final/cpcal.gds match the 42 entries of eco/metal/release_1_2_drop.digest (28 s)
    xor: PASS 7 of 40 layers differ, all on Metal1 to TopMetal1 and their vias, build/drop_eco/final/cpcal.gds against build/drop/final/cpcal.gds (134 s)
    metal_eco: compare: PASS

From the swap run of revision 3's bench (the same lines in every gate
simulation start, synthesized and final netlist)::

    ENABLE fell 0 cycles after the injector's boundary in segment 3 of the run, aimed at 0
    ENABLE fell 1 cycles after the injector's boundary in segment 3 of the run, aimed at 1
    ENABLE fell 2 cycles after the injector's boundary in segment 5 of the run, aimed at 2
    ENABLE fell 3 cycles after the injector's boundary in segment 3 of the run, aimed at 3
    falls per cycle 0 to 3 after the injector's boundary: 1 1 1 1

==============================  ==========================  ==========================
figure (revision 3)             run 16 (f7ff81d)            run 17 (dc0c0c8)
==============================  ==========================  ==========================
bench runs                      12, 16 of 16 items pass     12, 16 of 16 items pass,
                                                            T5 in the swap run
T5 landings, cycles 0 to 3      not covered                 1 1 1 1 (RTL, synthesized
                                                            and final netlists)
bench simulation time           34.5 s                      34.3 s (load-dependent)
coverage, lines and branches    98.64 %, 98.19 %            98.64 %, 98.19 %
mutants                         30/30, 18/20                30/30, 18/20
faults                          10/10                       10/10
rtl random points               785 of 34,292               785 of 34,292 (drop: 783)
setup func, shift; hold         +0.733, +1.113, +0.090 ns   the same
power                           35.042 mW                   35.042 mW
==============================  ==========================  ==========================

Release bars
------------

``make signoff RELEASE=1`` ran in run 16's clean checkout of f7ff81d from
10:55 to 12:41 and ended with exit status 0: **SIGNOFF PASS** with the
release bars for ``cpcal`` (30 checks), ``cpcal_drop`` (31) and
``cpcal_drop_eco`` (32), with every project check passing again. The RTL
comparison rested 1,005 of 31,808 compare points of the base, 890 of 34,067
of the drop and 785 of 34,292 of revision 3 on random cycles.

From f7ff81d to dc0c0c8 no input of the base's or the drop's sign-off
changed (their RTL, benches, patches, configurations and layouts are the
same), so their release-bar result holds for dc0c0c8. Revision 3's bench
did change, so ``signoff run signoff/cpcal_drop_eco.toml --release`` ran
again in this run's clone at dc0c0c8 (13:43 to 14:29, beside the record's
revision 3 run, with its own output folder): **SIGNOFF PASS**, 32 checks,
rtl 785 of 34,292 points on random cycles.

::

    SIGNOFF PASS cpcal: 30 passed; not applicable: frozen, rebuilt, levels, faults          (f7ff81d)
    SIGNOFF PASS cpcal_drop: 31 passed; not applicable: rebuilt, levels, faults             (f7ff81d)
    SIGNOFF PASS cpcal_drop_eco: 32 passed; not applicable: rebuilt, levels                 (f7ff81d)
    SIGNOFF PASS cpcal_drop_eco: 32 passed; not applicable: rebuilt, levels                 (dc0c0c8)

Other checks
------------

* ``make antenna-strict`` on run 16's filled GDS of revision 3 (the same DEF
  as this run's): 31 rules, 0 markers, 30 minutes on one core, 4.0 GB. The
  planted layout (``make antenna-strict-plant``, one gate with 300 um of
  Metal2) fails it with 6 markers. The same script on this run's filled GDS
  of the base and the drop (``flow/antenna_strict.py`` run directly, about 21
  minutes each, side by side): 31 rules, 0 markers on both.
* ``make eco-lags3`` at dc0c0c8: both runs pass.
* ``make eco-equiv`` (added after the run, at ce0a877, on this run's build):
  the project's own equivalence check proves revision 3's final netlist
  equal to its patched RTL (EQUIVALENT, 7 s). Against the drop's RTL the
  same netlist gives NOT-EQUIVALENT. ``make equiv`` and ``make drop-equiv``
  still prove the base's and the drop's placed netlists with the reworked
  recipe. ``make signoff`` now runs ``make eco-equiv`` with revision 3's
  other project checks; run 17 itself did not.

The kit's extra rules (``signoff run signoff/cpcal_drop_eco_extra.toml
--only drc -j 4``, with this run's filled GDS and DEF of revision 3) passed:
862 rules, 0 markers, 2,054 s, from 14:21 while only the release-bar run of
revision 3 was finishing. Earlier tries beside sign-off runs were ended
by the out-of-memory killer (the last after 3,968 s; they had the highest
kill priority on purpose)::

    PASS  drc          3 of 3 items passed, 2054 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
            note: density was not checked
    deck: ran 862 KLayout rules

What was not run or not met
---------------------------

* The RTL comparison of revision 3 rests 785 compare points on random
  cycles in each of its four runs (records of runs 16 and 17, release bars
  of both), against the drop's 783 in its record run (890 in the release-bar
  run of run 16). The target of no more than the drop's is missed. Against
  the drop's list in run 17, revision 3 adds ``u_resu.u_taps.square_low[19]``
  and ``u_solver.u_term.qi_low[25]``, multiplier registers in modules that
  the change did not touch, which the sign-off command's solver left
  undecided on revision 3's netlist. A metal change cannot alter those
  cells, so no attempt was made on them. Every register-bank register is
  proved, and ``make eco-equiv`` proves the whole final netlist equal to the
  RTL.
* T5 is in revision 3's bench only; the base's and the drop's benches are
  released and unchanged. It cannot tell the fall's own clearing of the
  loaded bits from the clearing by the dump that straddles the next rise.
* The RTL keeps SWAP pending until the segment start after the correlators
  move, two cycles past their boundary at the pins. A fall in those two
  cycles completes the swap at once where the specification has nothing
  pending; nothing follows from it at the register port, and no test
  reaches it.
* The record run used the layouts that its first, stopped attempt had built
  in the same clone from the same committed files.
* The dead-end stubs above Metal3, the four blocked spares and the long tap
  of ``u_port.req_wdata[26]`` stay as run 16 lists them.
