Run 15: release 1.2, tape-out items
===================================

Release 1.1 (00b65e9, run 14) met its power target but left faults that
matter for tape-out and for the chip's integration. This run signs off release
1.2, commit 600e521, which mends them in both revisions. The function of
the block is unchanged, and so are the outline, pins, macro places and power
grid.

What changed
------------

* TopMetal2 is left to the chip (8def651). The density fill no longer draws
  on it, and ``flow/check_gds_layers.py`` fails on any TopMetal2 shape in a
  GDS or its cells. ``make signoff`` runs it on each revision, and it was
  seen to fail on a planted box, on a shape inside a cell and on 1.1's GDS
  (27,059 fill shapes). The abstract LEF now blocks Metal1 to TopMetal1 over
  the whole die, with each pin cut out (``flow/lef_cutouts.py``), since
  1.1's left 5 to 82 % of each layer open over the block's fill.
* The fill script merged no pieces after its shrink and regrow, which split
  staircase pieces at narrow necks. Ten pairs overlapped on 1.1's base and
  none does now. The script stops if a merge loses a shape.
* Spare cells (007b606). Forty groups on an 8 by 5 grid, each with eight
  XOR2, four NAND2, four NOR2, two inverters, two MUX2, a buffer and a scan
  flop with reset, are fixed before global placement at the free place
  nearest each grid point, with their inputs tied low through six
  ``sg13g2_tielo`` cells and their outputs open. Repair leaves them alone
  and the scan stitch skips them. Each spare flop is held in reset. An
  unclocked register fails the timer's ``check_setup``, and tying a clock
  gate's enable low stops its clock for the timer too. So the spare flops
  hang on a spare clock gate whose enable comes from a flop held in reset.
  The first attempt, with the spare flops straight on ``clk_core``, cost
  0.65 mW (0.20 mW in the flops and the rest in a larger tree).
* Decoupling cells (007b606). ``flow/decap.tcl`` runs after the last
  legalisation before detailed routing. It cuts the free stretches of every
  row into ``sg13g2_decap_8`` and ``sg13g2_decap_4`` slots, ranks them by
  their distance to the nearest clock leaf buffer or beam stage cell, and
  fills the nearest until decap covers 85 % of the free row area. Plain
  fill takes the rest after routing.
* Clock tree leaves are driven by ``sg13g2_buf_2`` (007b606). With
  ``sg13g2_buf_4`` the clock tree class of the base read 6.14 mW with the
  spare cells and decap in place, and 5.34 mW with ``sg13g2_buf_2``, on the
  same placement. A variant that built the spare branch as a tree of its
  own read 6.17 mW and was dropped.
* Gated blocks load without the conditions that their gates already
  guarantee (105fce2). Seven arms in ``avg_unit``, ``corr_tx``, ``injector``,
  ``lag_ref``, ``reg_bank`` and ``result_unit`` lost their condition, which
  removes 70 hold multiplexers in each revision. ``make cover-formal`` proves
  each changed module equal to release 1.1's at its outputs (seven base and
  two drop jobs, each with a wrong task that fails), and proves the solver's
  idle arm and state default unreachable.
* Testbench (993a6b1). A swap case with chains from 4 samples early to 4
  late (``swap_paths``) compares every average after the straddling dump
  with the model. ENABLE falls and rises with a swap pending in both
  revisions. The drop's bench drops ENABLE on every cycle of the average
  phase and lowers a threshold during a phase. Each new check was seen to
  fail on a planted wrong expectation.
* The floorplan check and the scan shift simulation leave the spare flops
  out of their chain counts (756cc7e, 600e521). Both had failed on the drop
  in a trial run before this one.
* ``flow/worst_paths.py`` (11db760) reads the sign-off command's own path
  reports for the tables below.

Run
---

Both revisions were rebuilt in a clean clone of 600e521 with the locked
limits beside it and an empty home folder. ``make signoff RECORD=1`` gave
SIGNOFF PASS for both configurations (base 29 checks passed, drop 30). The
scan shift simulation, the X simulation after reset, the floorplan check,
the TopMetal2 check and the spare cell check passed on both. The layouts
took 10 minutes and the sign-off runs 60, beside a run of the extra rules.
``make signoff RELEASE=1`` then ran in the same clone and held both to the
release bars: SIGNOFF PASS for both (base 30 checks passed, drop 31, the
record compared), and the project's checks passed again, in 56 minutes.
``runs/signoff.csv`` comes from the recorded run. The clone's final DEFs
are byte-identical to the working tree's.

.. code-block:: text

   make signoff RELEASE=1, excerpt (base, then drop)
   PASS  slack        39 of 39 items passed, 348 s
   PASS  power        4 of 4 items passed, 984 s
   PASS  drc          3 of 3 items passed, 1789 s
   PASS  lvs          11 of 11 items passed, 2034 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cpcal: 30 passed; not applicable: frozen, rebuilt, levels, faults
   PASS  frozen       4 of 4 items passed, 403 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS cpcal_drop: 31 passed; not applicable: rebuilt, levels, faults

   make signoff RECORD=1, excerpt (base, then drop, then the spare check)
   PASS  slack        39 of 39 items passed, 624 s
   PASS  clocks       16 of 16 items passed, 924 s
   PASS  power        4 of 4 items passed, 999 s
   PASS  lvs          11 of 11 items passed, 1154 s
   PASS  drc          3 of 3 items passed, 1402 s
   SIGNOFF PASS cpcal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cpcal_drop: 30 passed; not applicable: rebuilt, levels, faults, record
   gds-layers: PASS no shape on layers 134 in build/drop/final/cpcal.gds
   spares: 40 groups, 1123 cells, 13528 um2, leakage 0.158 uW at the typical corner
   spares: farthest logic cell 205.6 um from a group (u_beam.beam_east_q[118]$_DFF_PP0_)
   decap: 77487 cells, 914022 um2, leakage 56.211 uW at the typical corner
   spares: 0 spare cells differ from build/final/cpcal.def

Figures side by side
--------------------

Release 1.1's figures are run 14's. Utilization by the plan is the cell
area over the core less the memories. It counts the spare cells and leaves
decap and fill out, as sign-off's cell area does.

==============================  =============  =============  =============  =============  =============
figure                          base 1.1       base 1.2       drop 1.1       drop 1.2       limit
==============================  =============  =============  =============  =============  =============
synthesized cells               63,356         63,360         67,073         67,405         \-
logic cells, size check         61,201         61,222         64,864         65,015         91,500
spare cells (groups)            0              1,123 (40)     0              1,123 (40)     \-
spare cell area                 0              13,528 um2     0              13,528 um2     \-
decap cells                     0              77,487         0              71,839         \-
decap area                      0              914,022 um2    0              839,610 um2    \-
cell area                       1,238,985 um2  1,250,644 um2  1,329,270 um2  1,338,184 um2  \-
utilization by the plan         51.0 %         51.5 %         54.7 %         55.1 %         48-53, 52-57
setup slack, slow, func         +0.683 ns      +0.770 ns      +0.795 ns      +0.733 ns      +0.36 ns
setup slack, slow, shift        +1.555 ns      +1.284 ns      +1.479 ns      +1.407 ns      0
hold slack, fast, func          +0.067 ns      +0.090 ns      +0.082 ns      +0.090 ns      0
workload power, sign-off        29.98 mW       29.50 mW       36.25 mW       35.04 mW       see below
  registers                     16.67 mW       16.54 mW       19.70 mW       19.66 mW       \-
  clock tree                    6.03 mW        5.49 mW        7.67 mW        6.39 mW        \-
  other logic                   6.71 mW        6.83 mW        7.91 mW        7.95 mW        \-
  memories                      0.48 mW        0.48 mW        0.81 mW        0.81 mW        \-
  decap                         0              0.056 mW       0              0.052 mW       \-
  spare cells                   0              0.008 mW       0              0.008 mW       \-
IR drop, worst rail             0.118 %        0.107 %        0.090 %        0.128 %        3 %
clock tree buffers              1,748          2,068          2,075          2,278          \-
clock skew, clk_core            0.172 ns       0.191 ns       0.221 ns       0.206 ns       \-
port register skew              0.112 ns       0.082 ns       0.088 ns       0.127 ns       0.5 ns
clock slew, worst pin           69.3 ps        97.7 ps        59.9 ps        101.2 ps       150 ps
coverage, lines                 99.4 %         99.4 %         98.6 %         98.6 %         90 %
coverage, branches              97.7 %         99.0 %         97.0 %         98.2 %         90 %
mutants, all and control        30/30, 18/20   30/30, 18/20   30/30, 18/20   30/30, 18/20   \-
solve cycles                    1,508          1,508          1,512          1,512          1,600
==============================  =============  =============  =============  =============  =============

The power rows by class are sums of the sign-off command's per-instance
report. The clock gates draw 0.09 mW (base) and 0.16 mW (drop) besides the
rows shown. The clock tree rows include the
spare flops' gated branch (49 buffers in each revision), which never
toggles. The spare clock gate and the flop that holds it off draw 8 uW, and
the decap cells' leakage is 56 uW (base) and 52 uW (drop).

Power
-----

The workload is run 14's. Release 1.2 may draw no more than release 1.1's
figure plus the leakage of its decap and spare cells at the typical corner:
29.98 + 0.056 = 30.04 mW in the base and 36.25 + 0.052 = 36.30 mW in the
drop. It draws 29.50 and 35.04 mW. The saving is in the clock tree, whose
leaves are now ``sg13g2_buf_2``. Before that change the base read 30.31 mW
with the spare cells and decap in place (clock tree 6.14 mW), over the bar.
The memories are still read low by the check, as run 13 explains.

Worst paths
-----------

From the sign-off command's own path reports (``make worst-paths``, which
also gives the worst path of the ``clk_core`` group where another group is
worse). In release 1.1 the base's worst setup path ran from the solver's
coefficient register into the term multiplier, through a chain of repair
buffers, and set its slack of +0.683 ns. In 1.2 that path is no longer the
worst. The base's worst setup path is now the core reset's recovery path
to the correction transmitter, 41 stages of repair buffers from the reset
synchronizer, and the worst ``clk_core`` path runs from the solver's error
flag into the cross multiplier.

.. code-block:: text

   base, release 1.2 (run 15)
   * func setup, slow_1p08V_125C, group asynchronous: slack +0.770 ns
     from u_rst_core.stage2$_DFF_PN0_ to u_ctx.write_ptr[1]$_DFFE_PP0P_, 41 stages;
     largest stage delays: 0.366 ns u_rst_core.stage2$_DFF_PN0_/Q (sg13g2_sdfrbpq_1), 0.233 ns rebuffer6062/X (sg13g2_buf_2), 0.211 ns rebuffer6070/X (sg13g2_buf_2), 0.210 ns load_slew10150/X (sg13g2_buf_2)
   * func setup, slow_1p08V_125C, group clk_core: slack +0.774 ns
     from u_solver.err_valid$_DFF_PP0_ to u_solver.u_xmul.ii_high[26]$_DFF_P_, 36 stages;
     largest stage delays: 0.500 ns rebuffer4009/Y (sg13g2_inv_1), 0.462 ns u_solver.err_valid$_DFF_PP0_/Q (sg13g2_sdfrbpq_2), 0.439 ns rebuffer7732/Y (sg13g2_inv_1), 0.259 ns _106945_/X (sg13g2_a21o_2)
   * shift setup, slow_1p08V_125C, group path delay: slack +1.284 ns
     from u_port.req_addr[7]$_DFF_P_ to u_regs.core_rdata[19]$_DFF_P_, 21 stages;
     largest stage delays: 0.745 ns u_port.req_addr[7]$_DFF_P_/Q (sg13g2_sdfrbpq_1), 0.609 ns rebuffer4624/X (sg13g2_buf_1), 0.467 ns rebuffer4541/Y (sg13g2_inv_1), 0.461 ns _101076_/X (sg13g2_and4_1)
   * shift setup, slow_1p08V_125C, group clk_core: slack +21.909 ns
     from scan_in[4] to u_resu.u_taps.h1_d4[3]$_DFF_P_, 4 stages;
     largest stage delays: 0.674 ns load_slew9490/X (sg13g2_buf_2), 0.451 ns input8126/X (sg13g2_buf_1), 0.069 ns u_resu.u_taps.h1_d4[3]$_DFF_P_/SCD (sg13g2_sdfrbpq_1), 0.021 ns scan_in[4] (in)
   * func hold, fast_1p32V_m40C, group clk_core: slack +0.089 ns
     from scan_in[7] to u_avg.rdata[46]$_DFF_P_, 3 stages;
     largest stage delays: 0.067 ns input8129/X (sg13g2_buf_4), 0.060 ns u_avg.rdata[46]$_DFF_P_/SCD (sg13g2_sdfrbpq_1), 0.008 ns scan_in[7] (in)

   drop, release 1.2 (run 15)
   * func setup, slow_1p08V_125C, group clk_core: slack +0.733 ns
     from u_resu.u_taps.m0[4]$_DFF_P_ to u_resu.u_taps.h0[11]$_DFF_P_, 33 stages;
     largest stage delays: 0.391 ns u_resu.u_taps.m0[4]$_DFF_P_/Q (sg13g2_sdfrbpq_1), 0.384 ns _100448_/X (sg13g2_xor2_1), 0.285 ns _112527_/X (sg13g2_and2_1), 0.262 ns _099800_/X (sg13g2_a21o_1)
   * shift setup, slow_1p08V_125C, group path delay: slack +1.407 ns
     from u_port.req_addr[10]$_DFF_P_ to u_regs.core_rdata[28]$_DFF_P_, 14 stages;
     largest stage delays: 1.230 ns _107027_/Y (sg13g2_o21ai_1), 0.566 ns _083135_/Y (sg13g2_nand4_1), 0.526 ns _083162_/X (sg13g2_or2_1), 0.444 ns _058298_/Y (sg13g2_nor4_1)
   * shift setup, slow_1p08V_125C, group clk_core: slack +21.953 ns
     from scan_in[6] to u_avg.rdata[15]$_DFF_P_, 3 stages;
     largest stage delays: 1.010 ns input8876/X (sg13g2_buf_1), 0.087 ns u_avg.rdata[15]$_DFF_P_/SCD (sg13g2_sdfrbpq_1), 0.021 ns scan_in[6] (in)
   * func hold, fast_1p32V_m40C, group clk_core: slack +0.090 ns
     from u_resu.rs_wdata[47]$_DFFE_PP_ to u_result.u_macro, 4 stages;
     largest stage delays: 0.194 ns u_resu.rs_wdata[47]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1), 0.096 ns rebuffer2538/X (sg13g2_buf_2), 0.002 ns u_result.u_macro/A_DIN[47] (RM_IHPSG13_1P_64x64_c2_bm_bist), 0.000 ns u_resu.rs_wdata[47]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)

   base, release 1.1 (run 14, read from its reports)
   * func setup, slow_1p08V_125C, group clk_core: slack +0.683 ns
     from u_solver.coef_q[11]$_DFF_P_ to u_solver.u_term.qq_high[22]$_DFF_P_, 29 stages;
     largest stage delays: 0.472 ns u_solver.coef_q[11]$_DFF_P_/Q (sg13g2_sdfrbpq_1), 0.396 ns rebuffer12332/X (sg13g2_buf_1), 0.332 ns rebuffer11474/Y (sg13g2_inv_1), 0.299 ns _105772_/Y (sg13g2_xnor2_1)
   * shift setup, slow_1p08V_125C, group path delay: slack +1.555 ns
     from u_port.req_addr[9]$_DFF_P_ to u_regs.core_rdata[15]$_DFFE_PP_, 20 stages;
     largest stage delays: 0.620 ns _087850_/Y (sg13g2_a21oi_1), 0.568 ns u_port.req_addr[9]$_DFF_P_/Q (sg13g2_sdfrbpq_1), 0.466 ns rebuffer6689/X (sg13g2_buf_2), 0.408 ns _087854_/Y (sg13g2_nand2_1)
   * shift setup, slow_1p08V_125C, group clk_core: slack +21.764 ns
     from u_resu.u_cordic.x_pipe[219]$_DFF_P_ to scan_out[6], 6 stages;
     largest stage delays: 0.634 ns rebuffer11473/X (sg13g2_buf_2), 0.585 ns u_resu.u_cordic.x_pipe[219]$_DFF_P_/Q (sg13g2_sdfrbpq_1), 0.417 ns scan_out_buffer_6/X (sg13g2_buf_2), 0.395 ns output8739/X (sg13g2_buf_1)
   * func hold, fast_1p32V_m40C, group clk_core: slack +0.067 ns
     from u_resu.rs_wdata[50]$_DFFE_PP_ to u_result.u_macro, 4 stages;
     largest stage delays: 0.161 ns u_resu.rs_wdata[50]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1), 0.081 ns rebuffer2468/X (sg13g2_buf_2), 0.004 ns u_result.u_macro/A_DIN[50] (RM_IHPSG13_1P_64x64_c2_bm_bist), 0.002 ns u_resu.rs_wdata[50]$_DFFE_PP_/CLK (sg13g2_sdfrbpq_1)

   drop, release 1.1 (run 14, read from its reports)
   * func setup, slow_1p08V_125C, group clk_core: slack +0.795 ns
     from u_avgu.chain_pipe[6][2]$_DFF_P_ to u_avgu.withhold$_DFFE_PP0P_, 37 stages;
     largest stage delays: 0.525 ns _085678_/X (sg13g2_and4_2), 0.449 ns u_avgu.chain_pipe[6][2]$_DFF_P_/Q (sg13g2_sdfrbpq_2), 0.312 ns _067642_/Y (sg13g2_inv_1), 0.269 ns rebuffer3924/X (sg13g2_buf_2)
   * shift setup, slow_1p08V_125C, group path delay: slack +1.479 ns
     from u_port.req_addr[10]$_DFF_P_ to u_regs.core_rdata[20]$_DFFE_PP_, 14 stages;
     largest stage delays: 1.341 ns _058192_/Y (sg13g2_a221oi_1), 0.582 ns u_port.req_addr[10]$_DFF_P_/Q (sg13g2_sdfrbpq_2), 0.485 ns _093187_/X (sg13g2_a21o_1), 0.432 ns _093186_/Y (sg13g2_o21ai_1)
   * shift setup, slow_1p08V_125C, group clk_core: slack +21.577 ns
     from u_seq.u_seq_a.rdata[5]$_DFF_P_ to scan_out[0], 5 stages;
     largest stage delays: 0.911 ns u_seq.u_seq_a.rdata[5]$_DFF_P_/Q (sg13g2_sdfrbpq_1), 0.824 ns load_slew10210/X (sg13g2_buf_2), 0.416 ns output8989/X (sg13g2_buf_1), 0.002 ns u_seq.u_seq_a.rdata[5]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
   * func hold, fast_1p32V_m40C, group clk_reg: slack +0.082 ns
     from reg_wdata[13] to u_port.req_wdata[13]$_DFF_P_, 3 stages;
     largest stage delays: 0.057 ns input8559/X (sg13g2_buf_1), 0.007 ns reg_wdata[13] (in), 0.001 ns u_port.req_wdata[13]$_DFF_P_/D (sg13g2_sdfrbpq_1)

Outline, pins, macros and grid
------------------------------

``flow/compare_pins.py`` found the base's LEF of 1.2 equal to the LEF built
from 00b65e9 (729 pins with the same directions, layers and 854 shapes, and
the same size). The seven macros' placements and the wires of the
SPECIALNETS section of the final DEF are identical to 1.1's, and so is the
die. The drop's frozen and floorplan checks passed, and the spare check found
the drop's 1,123 spare cells in the base's places. The new LEF blocks Metal1
to Metal5 over the whole die and TopMetal1 over 84 % of it, with 176 and
555 rectangles on Metal2 and Metal3 round the pin cut-outs.

Decap and Metal1 spacing
------------------------

The flow's settings had said that decap cells break Metal1 spacing (M1.b),
and no run showed it. ``make decap-late`` was run twice on release 1.1's
routed base (commit 00b65e9's build), placing decap after detailed routing
as a stock fill would:

* decap first in a list with plain fill of every size: 10,191 decap cells;
* decap first with only ``sg13g2_fill_2`` and ``sg13g2_fill_1`` between:
  64,937 decap cells (54,098 ``sg13g2_decap_8``).

The router's own check found no marker on either, and the kit's main deck
(590 rules, M1.b among them) passed on both, in 854 and 1,321 s. So no cell
pair or marker can be named: the case was not reproduced. Decap now goes in
before detailed routing anyway, where the router sees its Metal1, and the
main deck passes on both revisions of 1.2, whose decap sits beside every
kind of cell in the design.

Density and extra rules
-----------------------

The density deck (``signoff/cpcal_density.toml --only drc``) ran on a copy
of 1.2's filled base, whose DEF is byte-identical to the clone's, in
1,565 s. It failed one rule only, as expected with no TopMetal2 on the
block:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 1565 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.' at (1026.96, 687.96) in cpcal

TM2.c is met by the chip's TopMetal2 fill over the block, which the
integration guide asks for. Every other rule of the main and density decks
passed. The drop's deck (``signoff/cpcal_drop_density.toml``) gave the same
result on a copy of the drop's filled GDS in 1,714 s: TM2.c alone failed.

The extra rules (``signoff/cpcal_extra.toml --only drc``) were started on a
copy of the working tree's filled base, whose DEF is byte-identical to the
clone's, at 00:37. The kernel's out-of-memory killer ended the deck after
6,868 s, while the two sign-off runs of this record held most of the
memory; it had been given the highest kill priority so that they would
survive. A second run started at 02:39 and had not finished when this
record was written. So the base's extra rules still rest on run 8 (before
fill), and the drop's on run 14.

Fill details
------------

``MFil_a`` = 4.0 in the kit's rule file is checked by no deck. The kit's own
"Fill Metal" macro in its KLayout technology fills Metal1 to Metal5 with
larger squares first and then with 1.0 x 1.0 um squares. A minimum fill
area of 4 um2 would fail every one of those, so the value is taken as a
size setting of a fill generator, as its neighbours in the same file are.
The block's smallest metal fill piece is 1.03 um2, larger than the kit's own
square. The wording in the kit's layout rules document was not read, since
its text could not be extracted on this machine.

Proofs
------

The proofs ran on the new RTL in a worktree of the same files, outside the
sign-off runs, and all passed: ``make cover-formal`` (9 jobs, against
release 1.1), ``make gating-formal`` (10 jobs) and
``make drop-gating-formal`` (2 jobs, against release 1.0),
``make formal`` (with the mutated average unit taken from the new RTL) and
``make drop-formal``. Each wrong task failed as it must.

What was not done
-----------------

* The abstract's pin cut-outs were not tried in a chip router.
* The spare groups reach every logic cell within 205.6 um (base) and
  205.9 um (drop), checked at 210 um against a reach of about 200 um. The
  farthest cells are east-band beam registers beside the table memories,
  which push the east column's groups off their grid points.
* The new testbench runs passed with ``LAGS`` = 3 once, outside sign-off,
  which runs ``LAGS`` = 2 only.
