Run 13: release 1.1, workload power
===================================

Release 1.1 keeps the function, outline, pins, macro places and power grid of
release 1.0 and lowers the workload power of both revisions. Two commits
changed the design. Commit 2bd1326 gates the clocks of registers that hold:
the read registers of the seven memory wrappers (288 flops, now clocked only
in the cycle after a read), the correction bus queue (196 flops), the lag
reference's words and address (136) and the injector's words and address
(72). The same commit drives A_REN and A_WEN only while A_MEN is high. Each
changed module is proved equal to release 1.0's at its outputs
(``make gating-formal``, ``formal/README.rst``). Commit 1cb60d6 mends the
clock tree script. A memory was hung on the clock net of its read registers,
which now sit behind a gate, so the macro saw only the gated edges. The
power check at 2bd1326 found it, since the workload failed on the final
netlist (``chip_data stays 0 after ENABLE was set``). A memory whose read
registers are gated now takes the clock net into that gate.

Both revisions were then rebuilt in a clean clone of 1cb60d6 with the locked
limits beside it, and ``make signoff RECORD=1`` ran there. It gave SIGNOFF PASS for both configurations (base 29 checks passed, drop 30), and the scan shift simulation, the X simulation after reset and the floorplan check passed on both, in 58 minutes with the layouts.
The clone's final DEFs are byte-identical to those of the working tree.

Power
-----

The power check runs the same workload as in release 1.0 (the bench is
locked, and the run lasts 73,201 core cycles in the base and 108,899 in the
drop). Sign-off's figure fell from 39.01 to 31.97 mW in the base (-18.0 %)
and from 45.63 to 37.99 mW in the drop (-16.7 %).

.. code-block:: text

   base, run 13 at 1cb60d6 (mW)
   unit             registers  clock tree clock gates other logic    memories     leakage     total  flops
   (flat logic)         0.000       0.000       0.000       6.807       0.000       0.008     6.814      0
   (clock tree)         0.000       6.737       0.000       0.000       0.000       0.001     6.738      0
   u_beam               5.880       0.000       0.000       0.000       0.000       0.000     5.881    528
   u_bank               4.429       0.000       0.023       0.000       0.000       0.002     4.454   3089
   u_solver             3.417       0.000       0.003       0.000       0.000       0.002     3.421   2470
   u_resu               1.649       0.000       0.005       0.000       0.000       0.002     1.656   2317
   u_sample             0.764       0.000       0.000       0.000       0.000       0.000     0.764    120
   u_regs               0.515       0.000       0.006       0.000       0.000       0.000     0.522    152
   u_avg                0.125       0.000       0.003       0.000       0.183       0.000     0.311     65
   u_lag                0.266       0.000       0.007       0.000       0.000       0.000     0.273    163
   u_seq                0.120       0.000       0.005       0.000       0.045       0.000     0.171     80
   u_port               0.157       0.000       0.000       0.000       0.000       0.000     0.157     84
   u_avgu               0.155       0.000       0.002       0.000       0.000       0.000     0.157    431
   u_xcorr0             0.059       0.000       0.003       0.000       0.083       0.000     0.146     33
   u_xcorr2             0.050       0.000       0.003       0.000       0.082       0.000     0.136     33
   u_inj                0.129       0.000       0.006       0.000       0.000       0.000     0.135     87
   u_xcorr1             0.033       0.000       0.003       0.000       0.081       0.000     0.117     33
   u_ctrl               0.034       0.000       0.000       0.000       0.000       0.000     0.034      6
   u_ctx                0.023       0.000       0.004       0.000       0.000       0.000     0.028    197
   u_result             0.007       0.000       0.002       0.000       0.010       0.000     0.019     65
   u_cdc                0.015       0.000       0.000       0.000       0.000       0.000     0.015      4
   u_rst_core           0.012       0.000       0.000       0.000       0.000       0.000     0.012      2
   u_rst_core_reg       0.004       0.000       0.000       0.000       0.000       0.000     0.004      2
   u_rst_reg            0.004       0.000       0.000       0.000       0.000       0.000     0.004      2
   total               17.849       6.737       0.075       6.807       0.484       0.016    31.969   9963

   final drop, power check of the same layout (mW)
   unit             registers  clock tree clock gates other logic    memories     leakage     total  flops
   (clock tree)         0.000       8.131       0.000       0.000       0.000       0.001     8.132      0
   (flat logic)         0.000       0.000       0.000       7.966       0.000       0.008     7.974      0
   u_beam               5.915       0.000       0.000       0.000       0.000       0.000     5.915    528
   u_bank               5.464       0.000       0.026       0.000       0.000       0.002     5.492   3089
   u_solver             4.504       0.000       0.003       0.000       0.000       0.002     4.509   2470
   u_resu               1.951       0.000       0.005       0.000       0.000       0.002     1.958   2317
   u_sample             0.793       0.000       0.000       0.000       0.000       0.000     0.793    120
   u_avgu               0.587       0.000       0.037       0.000       0.000       0.001     0.625    854
   u_regs               0.526       0.000       0.039       0.000       0.000       0.000     0.565    556
   u_avg                0.167       0.000       0.003       0.000       0.320       0.000     0.490     65
   u_lag                0.294       0.000       0.007       0.000       0.000       0.000     0.301    163
   u_xcorr0             0.081       0.000       0.003       0.000       0.139       0.000     0.223     33
   u_xcorr2             0.065       0.000       0.003       0.000       0.139       0.000     0.207     33
   u_seq                0.127       0.000       0.005       0.000       0.065       0.000     0.197     80
   u_xcorr1             0.043       0.000       0.003       0.000       0.137       0.000     0.182     33
   u_port               0.154       0.000       0.000       0.000       0.000       0.000     0.154     84
   u_inj                0.139       0.000       0.007       0.000       0.000       0.000     0.145     87
   u_ctrl               0.040       0.000       0.000       0.000       0.000       0.000     0.040      7
   u_ctx                0.024       0.000       0.004       0.000       0.000       0.000     0.028    197
   u_result             0.007       0.000       0.002       0.000       0.014       0.000     0.023     65
   u_cdc                0.015       0.000       0.000       0.000       0.000       0.000     0.015      4
   u_rst_core           0.012       0.000       0.000       0.000       0.000       0.000     0.012      2
   u_rst_reg            0.004       0.000       0.000       0.000       0.000       0.000     0.004      2
   u_rst_core_reg       0.004       0.000       0.000       0.000       0.000       0.000     0.004      2
   total               20.915       8.131       0.148       7.966       0.812       0.017    37.990  10791

Against run 12, registers fell from 21.21 to 17.85 mW in the base. The
queue, the lag reference, the injector and the memory read registers gave
3.1 mW of it. The clock tree fell from 7.87 to 6.74 mW, although it has 1,658
buffers against 1,549, because the subtrees under the new gates stop with
them. Flat logic did not change (6.72 and 6.81 mW).

The memories' figure fell from 3.15 to 0.48 mW, and most of that is not
real. The check weights each state of a macro's clock energy by the product
of the pins' high times, as if A_MEN, A_REN and A_WEN were independent. Now
that A_REN and A_WEN lie inside A_MEN, the product counts each access only
a fraction of a time. ``flow/memory_energy.py`` counts every read and write
at the Liberty's energy from the same activity instead: 2.88 mW in the base
and 3.80 mW in the drop. The real saving of the macros is their idle energy,
about 0.25 mW. With the memories counted that way, the base draws about
34.4 mW (31.97 - 0.48 + 2.88), which is 11.9 % below release 1.0, and the
drop about 41.0 mW (37.99 - 0.81 + 3.80), which is 10.2 % below. Both
estimates leave out the address and data pin energy that the check's own
macro figure holds (under 0.1 mW), and the drop's lies close to its bar.

The two revisions run different workloads. The drop's run adds the outlier
segments, so it spends more of its cycles accumulating and solving, and the
bank, solver, result unit and clock tree read higher there (run 12). The
difference between the revisions' figures is mostly that, not the gate.

Figures side by side
--------------------

==============================  =============  =============  =============  =============
figure                          base 1.0       base 1.1       drop 1.0       drop 1.1
==============================  =============  =============  =============  =============
workload power, sign-off        39.01 mW       31.97 mW       45.63 mW       37.99 mW
setup slack, slow, func         +0.776 ns      +0.726 ns      +0.751 ns      +0.460 ns
hold slack, fast, func          +0.062 ns      +0.082 ns      +0.091 ns      +0.091 ns
synthesized cells               63,788         63,869         67,767         67,553
cell area                       1,245,549 um2  1,240,010 um2  1,327,590 um2  1,333,130 um2
utilization by the plan         51.3 %         51.0 %         54.6 %         54.9 %
IR drop, worst rail             0.100 %        0.114 %        0.107 %        0.100 %
clock tree buffers              1,549          1,658          1,938          1,816
clock skew, clk_core            0.173 ns       0.230 ns       0.161 ns       0.238 ns
port register skew              0.090 ns       0.118 ns       0.094 ns       0.142 ns
clock slew, worst pin           59.3 ps        61.0 ps        62.8 ps        58.6 ps
coverage, lines and branches    99.3, 98.8 %   99.4, 98.3 %   98.6, 98.0 %   98.6, 97.5 %
mutants, all and control        30/30, 18/20   30/30, 18/20   30/30, 18/20   30/30, 18/20
==============================  =============  =============  =============  =============

The 1.0 columns come from runs 10 and 11, the clock tree buffer counts from
the power checks of run 12 and of this run. The base's branch coverage fell
from 98.8 to 98.3 %, and the drop's from 98.0 to 97.5 %. Three branches in gated blocks can no longer be reached,
because the gate opens only when their condition holds: the queue's output
stage with neither an entry nor a push (``corr_tx.v`` line 90), the
injector's chip word outside its load slot (line 104) and the lag
reference's words while it is stopped (line 127). The testbench is locked,
so this stays as a listed miss. The sign-off command's RTL comparison now
leaves 1,002 of 31,808 compare points of the base on random cycles (786 in
release 1.0), and the project's own equivalence check still proves the
placed netlist (``make equiv``, 2 minutes, and ``make drop-equiv``).

Outline, pins, macros and grid
------------------------------

``make build/views/cpcal.lef`` was run in a worktree of 99d55fd and in the
working tree at 1cb60d6, and ``flow/compare_pins.py`` found the same 729 pins
with the same directions, layers and 854 shapes, and the same size. The
final DEFs of the two commits place the seven macros identically, and their
SPECIALNETS sections (the power grid) are byte-identical.

DRC runs
--------

Both ran on the GDS of 1cb60d6 (the working tree's, byte-identical to the
clean clone's), with ``--only drc`` and their own ``--out``.

* ``signoff/cpcal_density.toml`` (the base with ``decks.density``): 38
  minutes, 3 of 15 items passed. Twelve density rules fail, all for want of
  metal fill: the global minimum densities of Activ (AFil.g, 35 %), Metal1 to
  Metal5 (M1.j to M5.j, 35 %), TopMetal1 and TopMetal2 (TM1.c, TM2.c, 25 %),
  and the 25 % coverage in 800 um windows on Metal2 to Metal5 (M2Fil.h to
  M5Fil.h, 15 windows each). The flow has no fill stage for metal and Activ
  yet, and TopMetal2 is a layer that only the chip's top carries.
* ``signoff/cpcal_drop_density.toml`` and ``signoff/cpcal_drop_extra.toml`` (the drop with ``decks.density``, and with ``decks.extra_rules``) were started at 15:50 and 15:11 on the drop's GDS and had not finished when this record was written (16:15), so they have no result.

What was not done
-----------------

* ``make signoff RELEASE=1`` did not run on 1.1, for lack of time.
* The clock tree keeps its 1.0 settings. Its latency (1.86 ns at the slow
  corner) and the 286 hold delay cells on the beam and sum inputs were not
  reworked, and no cells were downsized.
* The project's own power flow stops at ``flow/power_table.py`` on the
  sign-off command's per-instance report. An activity run of the netlist in
  the simulator with every net traced did not finish compiling in 30
  minutes.
* Gating of the register bank, result unit, average unit and register port
  (about 1.06 mW by run 12's activity, each module proved against release
  1.0) waits, since the drop's patch of the average unit has to be ported
  first. Narrowing the table memories' selects in the solver was not
  finished.
