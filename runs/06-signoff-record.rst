Recorded sign-off from a clean checkout
=======================================

``make signoff RECORD=1`` ran on a fresh clone of commit 0bdbafe with an
empty build folder. It rebuilt synthesis and every layout stage to the GDS,
checked that the committed feed points match the final layout, ran the
sign-off command with ``--record``, and then the scan shift simulation on the
final netlist, the X simulation after reset and the floorplan check. The
command gave SIGNOFF PASS, every one of the project's own checks passed, and
the whole target took 21 minutes on 8 cores. ``runs/signoff.csv`` holds the
recorded figures.

.. code-block:: text

   PASS  bench        16 of 16 items passed, 76 s
   PASS  slack        39 of 39 items passed, 238 s
   PASS  clocks       16 of 16 items passed, 476 s
   PASS  lvs          11 of 11 items passed, 748 s
   PASS  drc          3 of 3 items passed, 922 s
   PASS  ir           2 of 2 items passed, 984 s
   PASS  gatesim      24 of 24 items passed, 1016 s
   PASS  mutants      2 of 2 items passed, 1120 s
   SIGNOFF PASS cpcal: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
   scan-sim: PASS: every chain shifts whole
   xcheck: corr_valid known in all 200 cycles
   check: ok    utilisation 51.3 % (placed cells over core less macros), band 48 to 53 %
   check: the floorplan holds

Every layout figure equals run 5's, since no RTL, constraint or flow script
changed between them. The testbench gained a
twelfth run (a swap with the engine busy), a withdrawn-read test in the
reset_reg run, a test of the reset synchronizer bypass and a swap case whose
second set's dumps differ in every word.

==============================  ===============  ===============
figure                          run 5            this run
==============================  ===============  ===============
setup slack, slow               +0.776 ns        +0.776 ns
hold slack, fast                +0.062 ns        +0.062 ns
IR drop, VDD                    0.100 %          0.100 %
power, workload, typical        39.0 mW          39.0 mW
coverage, lines                 98.1 %           98.5 %
coverage, branches              96.7 %           97.9 %
mutants caught, all             28 of 30         28 of 30
mutants caught, control         17 of 20         18 of 20
bench runs                      11               12
==============================  ===============  ===============

Not checked
-----------

The clone had no locked limits beside it, so the ``lock`` check had nothing
to compare there. In the working checkout the same check compares the
project's limits with the locked copy and passes. The kit's extra DRC rules
and density were not run. The RTL-to-netlist comparison rests 786 of 31,787
compare points on 20,000 random cycles. Four mutants survive: the register
port's settle constant (bit 1 inverted), the acknowledge synchronizer's
second stage without reset, the divider's ``busy && count == 7`` stuck at 1
and the average unit's ``issue`` inverted for ``lag``. None of them changes
an output within the specified clocks and reset lengths.
