Run 14: release 1.1, second round of power work and density fill
=================================================================

Run 13 signed off a first candidate of release 1.1 (1cb60d6). This run
signs off the release itself, commit 00b65e9, which adds a second round of
clock gating, reworks the clock tree's cells and adds a density fill stage.
The function, outline, pins, macro places and power grid are still those of
release 1.0.

What changed
------------

* Commit c89cd73 gates the clocks of four more units whose registers hold
  between accesses: the register bank's access fields, read data and
  counters, the result unit's access and read-back registers, the average
  unit's loaded bits, and the register port's fields and read data. Each
  module is proved equal to release 1.0's at its outputs
  (``make gating-formal``). In the drop the patch's average unit updates its
  loaded bits on ``apply_loaded``, ``apply_first`` and ``slot_end``, so its
  gate opens on those three. ``make drop-gating-formal`` proves the drop's
  average unit and register bank against release 1.0's drop.
* Commit 9b74695 changes the clock tree. With the second round of gates in
  place, the tree builder drove 1,006 of the base's leaves with
  ``sg13g2_buf_8`` (1,207 leaves used ``sg13g2_buf_4`` in run 13), and the
  clock tree class rose from 6.74 to 7.45 mW. The flow now names
  ``sg13g2_buf_4`` as the leaf driver. The first tree built so used
  inverter pairs behind some gates, and the memory hook-up of the tree
  script, which walks up through buffers, then hung the drop's average
  memory on an inverted net of a gated branch. The drop's workload failed on
  the final netlist (``corr_data`` wrong from core cycle 38,991). The tree is
  now built with ``-no_inverters``, and the script stops on any inverting
  tree cell (it stopped on the tree of that first attempt when run again
  on its placement).
* The same commit keeps every signal port net from repair once the ports
  are buffered. After the new tree, a repair had joined the reset
  synchronizer of ``rst_reg_n`` straight to its port, and the electrical
  check failed ``port_buffers``. Commit 17cd22c lets the netlist script
  release the scan outputs' nets before it removes those ports.
* Commit 75d6922 adds ``flow/density_fill.py``, which runs after the GDS
  stream. It puts Activ fill outside every cell and macro outline, and metal
  fill on Metal1 to Metal5, TopMetal1 and TopMetal2 outside the macros, at
  the kit's fill sizes and spacings, in about 2 minutes. The integration
  guide asks the chip to clear the TopMetal2 fill under its own straps.

Both revisions were rebuilt in a clean clone of 00b65e9 with the locked
limits beside it. ``make signoff RECORD=1`` gave SIGNOFF PASS for both
configurations (base 29 checks passed, drop 30), and the scan shift
simulation, the X simulation after reset and the floorplan check passed on
both. The layouts took 12 minutes and the two sign-off runs 45 minutes.
``make signoff RELEASE=1`` then ran in the same clone and held both to the
release bars: SIGNOFF PASS for both (base 30 checks passed, drop 31, the
record compared), and the scan shift, X and floorplan checks passed again,
in 38 minutes.
``runs/signoff.csv`` comes from the recorded run. The clone's final DEFs
are byte-identical to the working tree's. Its filled GDSs hold the same
geometry on every fill and routing layer (an XOR of each layer is empty),
but the fill shapes are written in another order, because the fill's tiles
finish in an order that depends on the threads.

.. code-block:: text

   make signoff RELEASE=1, excerpt (base, then drop)
   PASS  slack        39 of 39 items passed, 523 s
   PASS  power        4 of 4 items passed, 627 s
   PASS  lvs          11 of 11 items passed, 987 s
   PASS  clocks       16 of 16 items passed, 1208 s
   PASS  drc          3 of 3 items passed, 1372 s
   SIGNOFF PASS cpcal: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  slack        39 of 39 items passed, 356 s
   PASS  frozen       4 of 4 items passed, 404 s
   PASS  clocks       16 of 16 items passed, 680 s
   PASS  lvs          11 of 11 items passed, 1164 s
   PASS  power        4 of 4 items passed, 1229 s
   PASS  drc          3 of 3 items passed, 1362 s
   SIGNOFF PASS cpcal_drop: 31 passed; not applicable: rebuilt, levels, faults

Power
-----

The workload is release 1.0's (73,201 core cycles in the base, 108,899 in
the drop). Sign-off's figure is 29.98 mW in the base, 23.1 % below release
1.0's 39.01 mW, and 36.25 mW in the drop, 20.6 % below 45.63 mW.

.. code-block:: text

   base, run 14 at 00b65e9 (mW)
   unit             registers  clock tree clock gates other logic    memories     leakage     total  flops
   (flat logic)         0.000       0.000       0.000       6.705       0.000       0.007     6.713      0
   (clock tree)         0.000       6.026       0.000       0.000       0.000       0.001     6.027      0
   u_beam               5.912       0.000       0.000       0.000       0.000       0.000     5.912    528
   u_bank               4.430       0.000       0.022       0.000       0.000       0.002     4.455   3089
   u_solver             3.419       0.000       0.003       0.000       0.000       0.002     3.423   2470
   u_resu               1.082       0.000       0.009       0.000       0.000       0.002     1.093   2317
   u_sample             0.771       0.000       0.000       0.000       0.000       0.000     0.772    120
   u_avg                0.129       0.000       0.003       0.000       0.182       0.000     0.313     65
   u_lag                0.265       0.000       0.007       0.000       0.000       0.000     0.272    163
   u_seq                0.120       0.000       0.005       0.000       0.045       0.000     0.170     80
   u_xcorr0             0.065       0.000       0.003       0.000       0.082       0.000     0.150     33
   u_xcorr2             0.050       0.000       0.003       0.000       0.083       0.000     0.136     33
   u_inj                0.129       0.000       0.006       0.000       0.000       0.000     0.135     87
   u_xcorr1             0.033       0.000       0.003       0.000       0.081       0.000     0.117     33
   u_avgu               0.084       0.000       0.004       0.000       0.000       0.000     0.088    431
   u_regs               0.048       0.000       0.013       0.000       0.000       0.000     0.061    152
   u_ctrl               0.034       0.000       0.000       0.000       0.000       0.000     0.034      6
   u_port               0.031       0.000       0.002       0.000       0.000       0.000     0.033     84
   u_ctx                0.018       0.000       0.004       0.000       0.000       0.000     0.022    197
   u_result             0.007       0.000       0.002       0.000       0.010       0.000     0.019     65
   u_cdc                0.015       0.000       0.000       0.000       0.000       0.000     0.015      4
   u_rst_core           0.012       0.000       0.000       0.000       0.000       0.000     0.012      2
   u_rst_reg            0.004       0.000       0.000       0.000       0.000       0.000     0.004      2
   u_rst_core_reg       0.004       0.000       0.000       0.000       0.000       0.000     0.004      2
   total               16.663       6.026       0.089       6.705       0.483       0.016    29.982   9963

   final drop, run 14 at 00b65e9 (mW)
   unit             registers  clock tree clock gates other logic    memories     leakage     total  flops
   (flat logic)         0.000       0.000       0.000       7.900       0.000       0.008     7.907      0
   (clock tree)         0.000       7.669       0.000       0.000       0.000       0.001     7.670      0
   u_beam               5.922       0.000       0.000       0.000       0.000       0.000     5.922    528
   u_bank               5.453       0.000       0.024       0.000       0.000       0.002     5.479   3089
   u_solver             4.502       0.000       0.004       0.000       0.000       0.002     4.507   2470
   u_resu               1.389       0.000       0.010       0.000       0.000       0.002     1.401   2317
   u_sample             0.796       0.000       0.000       0.000       0.000       0.000     0.796    120
   u_avgu               0.511       0.000       0.039       0.000       0.000       0.001     0.551    854
   u_avg                0.172       0.000       0.004       0.000       0.318       0.000     0.493     65
   u_lag                0.298       0.000       0.007       0.000       0.000       0.000     0.305    163
   u_xcorr0             0.077       0.000       0.003       0.000       0.138       0.000     0.219     33
   u_xcorr2             0.062       0.000       0.003       0.000       0.139       0.000     0.204     33
   u_seq                0.126       0.000       0.005       0.000       0.065       0.000     0.196     80
   u_xcorr1             0.043       0.000       0.003       0.000       0.137       0.000     0.183     33
   u_inj                0.140       0.000       0.006       0.000       0.000       0.000     0.146     87
   u_regs               0.064       0.000       0.046       0.000       0.000       0.000     0.111    556
   u_ctrl               0.040       0.000       0.000       0.000       0.000       0.000     0.040      7
   u_port               0.030       0.000       0.002       0.000       0.000       0.000     0.032     84
   u_ctx                0.025       0.000       0.004       0.000       0.000       0.000     0.029    197
   u_result             0.008       0.000       0.002       0.000       0.014       0.000     0.023     65
   u_cdc                0.015       0.000       0.000       0.000       0.000       0.000     0.015      4
   u_rst_core           0.012       0.000       0.000       0.000       0.000       0.000     0.012      2
   u_rst_core_reg       0.004       0.000       0.000       0.000       0.000       0.000     0.004      2
   u_rst_reg            0.004       0.000       0.000       0.000       0.000       0.000     0.004      2
   total               19.692       7.669       0.163       7.900       0.810       0.017    36.252  10791

Against run 13, the base's registers fell from 17.85 to 16.66 mW. The
result unit gave 0.57 mW, the register bank 0.47, the register port 0.13
and the average unit 0.07. The clock tree fell from 6.74 to 6.03 mW with
1,748 buffers (1,658 in run 13), of which 1,430 are ``sg13g2_buf_4``. The
same RTL with the builder's own choice of cells had read 7.45 mW, so the
leaf size is worth 1.4 mW. In the drop the tree fell from 8.13 to 7.67 mW
with 2,075 buffers.

The memories' figure is still read low by the check, for the reason given
in run 13. ``flow/memory_energy.py`` counts 2.88 mW (base) and 3.80 mW
(drop) from this run's activity, the same as in run 13, since no memory
access changed. Counted that way, the base draws about 32.4 mW (29.98 -
0.48 + 2.88), 17.0 % below release 1.0, and the drop about 39.2 mW (36.25 -
0.81 + 3.80), 14.0 % below. Both are over the 10 % that release 1.1 asks
for, on either reading.

Figures side by side
--------------------

==============================  =============  =============  =============  =============  =============
figure                          base 1.0       base 1.1       drop 1.0       drop 1.1       limit
==============================  =============  =============  =============  =============  =============
workload power, sign-off        39.01 mW       29.98 mW       45.63 mW       36.25 mW       \-
workload power, per access      \-             32.4 mW        \-             39.2 mW        \-
setup slack, slow, func         +0.776 ns      +0.683 ns      +0.751 ns      +0.795 ns      0
hold slack, fast, func          +0.062 ns      +0.067 ns      +0.091 ns      +0.082 ns      0
synthesized cells               63,788         63,356         67,767         67,073         \-
cell area                       1,245,549 um2  1,238,980 um2  1,327,590 um2  1,329,270 um2  \-
utilization by the plan         51.3 %         51.0 %         54.6 %         54.7 %         \-
IR drop, worst rail             0.100 %        0.118 %        0.107 %        0.090 %        3 %
clock tree buffers              1,549          1,748          1,938          2,075          \-
clock skew, clk_core            0.173 ns       0.172 ns       0.161 ns       0.221 ns       \-
port register skew              0.090 ns       0.112 ns       0.094 ns       0.088 ns       0.5 ns
clock slew, worst pin           59.3 ps        69.3 ps        62.8 ps        59.9 ps        \-
coverage, lines and branches    99.3, 98.8 %   99.4, 97.7 %   98.6, 98.0 %   98.6, 97.0 %   90, 90 %
mutants, all and control        30/30, 18/20   30/30, 18/20   30/30, 18/20   30/30, 18/20   \-
==============================  =============  =============  =============  =============  =============

Sign-off's size check counts 61,201 cells in the base with buffers and
ties aside, against its bar of 91,500, and passes both revisions. Branch coverage fell again in both
revisions. The newly gated blocks hold more ``if`` arms whose ``else`` can no
longer be reached, because the gate opens only when their condition holds
(for example ``avg_unit.v`` line 185 and ``result_unit.v``). The testbench is
locked, so this stays a listed miss. The sign-off command's RTL comparison
leaves 781 of 31,808 compare points of the base on random cycles (1,002 in
run 13) and 788 of 34,292 of the drop, and ``make equiv`` and ``make drop-equiv`` prove the placed
netlists.

Outline, pins, macros and grid
------------------------------

``flow/compare_pins.py`` found the base's LEF at 00b65e9 equal to release
1.0's (729 pins with the same directions, layers and 854 shapes, and the
same size), and the drop's equal to the base's. The seven macros' placements
and the SPECIALNETS section of the final DEF are byte-identical to release
1.0's. The drop's frozen check passed.

Density and extra rules
-----------------------

Each ran with ``--only drc`` on a copy of the working tree's final layout,
whose geometry equals the clone's.

* ``signoff/cpcal_density.toml``: PASS, the main deck and the density deck
  (590 rules), no marker. Before the fill stage 12 density rules failed.
* ``signoff/cpcal_drop_density.toml``: PASS.
* ``signoff/cpcal_drop_extra.toml``: PASS, 862 rules, no marker, in 7,688 s
  (2 hours 8 minutes, against 35 minutes for run 8 on the unfilled base).
  The extra deck runs on one core, and the fill rules see 557,000 fill
  shapes. The same run on the base was started at 22:24 and had not ended
  when this record was written, so the base's extra rules rest on run 8.

Activ reaches 36.6 % of the die in the base (34.3 % before fill, limit 35 to
55 %), Metal1 to Metal5 41 to 50 % (limit 35 to 60 %), TopMetal1 31.4 % and
TopMetal2 34.6 % (limit 25 to 70 %). The Activ fill lies in the 6 um ring
round the core and in the macros' halos and channels (66,500 um2), since it
may not cover a cell.

ENABLE toggle in an average phase
---------------------------------

``make toggle-check`` (commit 9d75849) settles an item open since release
1.0. A directed bench brings the block up as the specification says, sets
HOLD, and drops and raises ENABLE at every cycle from two cycles before an
average phase to its end, forced on the core's enable net (1 to 128 cycles
low) and through the register port. It checks that every dump entry the
phase has not yet read stays in place. No trial failed: 251 with ``LAGS`` =
3 and 203 with ``LAGS`` = 2 in the base, 251 in the drop. After a rise the
first segment boundary only restarts the accumulators, and the first load of
the dump registers comes 2,055 + LOOP_DELAY cycles after the rise, while the
phase has read its last entry at +98 (+66 with ``LAGS`` = 2). The self-test
plants a load of the dump registers at +51 and a flipped bit at +50, and the
bench fails on both. The bench ran in the four-state simulator only, with
LOOP_DELAY at 0 (and 255 once), and a toggle with a pending swap is not
covered.

What was not done
-----------------

* No deck checks the kit's rule value ``MFil_a`` (4.0). If it is a minimum
  area of a metal fill shape in um2, the narrow pieces that fill the
  channels between wires (down to 1 um wide) would break it. The kit's
  layout rules document could not be read on this machine.
* Ten pairs of metal fill pieces overlap on their own layer. They merge
  into legal shapes and no rule fails, but the script does not merge them.
* Narrowing the solver's table 1 select (about 0.37 mW) is not in the
  release. That prompt coefficients do not need table 1 is proved only on a
  reduced model of the arithmetic.
* The project's own activity run of the netlist is still not finished, and
  the power figures rest on the sign-off command's check and
  ``flow/memory_energy.py``.
