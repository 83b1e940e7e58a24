Run 18: the 160 MHz speed grade, from synthesis to a trial sign-off
===================================================================

The speed grade (``cpcal_fast``) is revision 3's RTL laid out anew at
clk_core 6.25 ns in the base's floorplan. This run records what was tried on
the way to its first routed layout, what each step changed, and the trial
sign-off of that layout. The layout was built in the working tree at commit
2173491 (``make fast-gds``), and the trial sign-off ran at 48151fc on the same
layout (``signoff run signoff/cpcal_fast.toml``, out folder ``fast_try1``).
No flow input of the grade changed after 2173491.

Synthesis at 6.25 ns
--------------------

Synthesis against 6.25 ns met its own estimate with 0.04 ns to spare (7.27 ns
had 0.21 ns). It gave 68,786 cells and 1,433,320 um2 against revision 3's
67,341 and 1,418,993 um2 (+2.1 % cells, +1.0 % area). Almost all of the
growth is in the three arithmetic units:

==============  ================  ================  ==========
unit            revision 3        grade             area
==============  ================  ================  ==========
u_solver        26,149 cells      26,759 cells      +1.9 %
u_resu          15,225 cells      15,690 cells      +2.1 %
u_bank          16,301 cells      16,519 cells      +0.7 %
u_avgu          4,710 cells       4,848 cells       +1.0 %
others          4,956 cells       4,970 cells       +0.1 %
total           67,341 cells      68,786 cells      +1.0 %
==============  ================  ================  ==========

The full table is ``build/fast/synth/units.txt`` (``make fast-synth``).

Placement
---------

The first placement (ideal clocks, slow corner) had a worst slack of
-0.06 ns and a TNS of -0.08 ns, in the CORDIC's y pipeline (29 stages of
small cells). The tap generator's path from m0 to h0, which the plan
expected at about -0.29 ns (DR-38), placed at +0.302 ns and routed at
+0.266 ns (flow figures), so the register between the constant multiply and
the negate is not needed and no patch is in ``eco/fast/``.

::

   worst slack max -0.06
   tns max -0.08
   tap: place worst into h0 0.302 from u_resu.u_taps.m0[0]$_DFF_P_/Q to u_resu.u_taps.h0[13]$_DFF_P_/D, 68 points
   tap: route worst into h0 0.266 from u_resu.u_taps.m0[0]$_DFF_P_/Q to u_resu.u_taps.h0[8]$_DFF_P_/D, 68 points

Core reset tree
---------------

The first routed layout (flow extraction, slow corner) had its worst path in
the core reset's release, +0.18 ns at 6.25 ns. It ran from
``u_rst_core.stage2`` through the test_mode multiplexer and 29 repair buffers
(``rebuffer*`` and ``load_slew*``, mostly ``sg13g2_buf_2``) to an east-band
beam register, arriving 5.46 ns after the clock. Repair had built the
release net as 945 buffers with loads from 3 to 22 buffers deep.

The fix is a planned tree (``flow/reset_tree.tcl``, asked for by the grade's
``flow/fast.tcl`` and built in the placement stage). It removes the repair
buffers, splits the 5,027 clear pins by region into clusters of at most
eight, and puts every pin five buffers below the multiplexer, each buffer at
the middle of its loads. Each buffer is then sized for about 0.25 ns of its
own delay (two rounds, 81 resizes), and the tree's nets are kept from later
repair. The release still leaves the synchroniser on the same edge, so its
latency in clk_core cycles is unchanged.

===============================  ========================  ========================
figure (slow corner)             repair buffers            planned tree
===============================  ========================  ========================
buffers                          945                       733
depth                            3 to 22                   5
worst recovery slack, routed     +0.18 ns                  +2.50 ns
insertion from the multiplexer   up to about 4.9 ns        1.05 to 2.37 ns
worst removal slack (fast)       \-                        +0.31 ns
===============================  ========================  ========================

The trial sign-off below gives the same recovery slack, +2.519 ns at the
slow corner, from ``u_rst_core.stage2`` to a dump register of chain 15.

The tree is balanced in depth but not in delay: its insertion spreads over
1.32 ns at the slow corner (0.48 ns at the fast corner), because clusters in
sparse regions carry longer wires. The spread costs nothing here, since the
release reaches every clear pin with at least 2.5 ns of recovery slack, but
it is wider than a clock tree's.

Memory clocks
-------------

Each memory clock pin hangs on the tree ahead of its read registers' clock
gate, as in the released levels. On the routed layout each pin already leads
its DOUT registers by 0.51 to 0.72 ns at the slow corner, more than the
0.2 ns that DR-35 asks for, so the hang point was kept. ``make
fast-grade-report`` checks the lead (it fails below ``memory_clock_lead`` of
``flow/fast.tcl``; it was seen to fail at a planted lead of 0.6 ns) and
writes every path from a DOUT with its clock skew. The list of this run, 288
paths, is ``runs/18-dout-paths.csv``.

========================  ===========  ===========  ================
memory                    clock pin    least lead   worst DOUT slack
========================  ===========  ===========  ================
u_avg                     1.238 ns     0.717 ns     +0.879 ns
u_result                  1.234 ns     0.712 ns     +0.867 ns
u_seq.u_seq_a             1.407 ns     0.590 ns     +0.814 ns
u_seq.u_seq_b             1.408 ns     0.596 ns     +0.811 ns
u_xcorr0                  1.387 ns     0.514 ns     +0.739 ns
u_xcorr1                  1.388 ns     0.511 ns     +0.735 ns
u_xcorr2                  1.359 ns     0.574 ns     +0.788 ns
========================  ===========  ===========  ================

Figures are the flow's, on the routed layout's extraction at the slow corner.
The worst DOUT path of all 288 starts at ``u_xcorr1``'s ``A_DOUT[15]``
(+0.735 ns, skew +0.511 ns).

No other skew is spent on purpose: the clock trees are built with a skew
bound of 0.15 ns and no useful skew, as in the released levels.

Repair buffers on wide enables
------------------------------

On the 200 worst setup paths of the routed layout, three strings of three or
four ``sg13g2_inv_1`` and ``sg13g2_buf_1`` repair buffers remain, all on
register-port crossings (the held address and write data into the register
bank, at least +0.9 ns). None lies on a clk_core path, and none was rebuilt.
The worst clk_core path at sign-off (below) passes one ``sg13g2_inv_1``
(fan-out 6) and one ``sg13g2_buf_1`` (fan-out 8) of the correction queue's
load decode.

Trial sign-off
--------------

The trial sign-off passed every layout check: setup +0.375 ns in func and
+0.794 ns in shift at the slow corner, hold +0.085 ns at the fast corner,
clock pin slew 95.5 ps, port register skew 0.077 ns, IR drop 0.118 %, DRC
and LVS clean, antennas 0, workload power 41.03 mW (limit 44.85 mW). The
memories counted per access (``flow/memory_energy.py --mhz 160`` on the
run's activity) give 4.33 mW, against the power check's own memory share of
0.90 mW. The solve takes 1,512 cycles.

::

   * func setup, slow_1p08V_125C, group clk_core: slack +0.375 ns
     from corr_ready to u_ctx.entry[0][19]$_DFFE_PP_, 13 stages
   * shift setup, slow_1p08V_125C, group path delay: slack +0.794 ns
     from u_port.req_addr[5]$_DFF_P_ to u_regs.core_rdata[10]$_DFF_P_, 17 stages
   * func hold, fast_1p32V_m40C, group clk_core: slack +0.085 ns
     from u_solver.sv_wdata[29]$_DFFE_PP_ to u_avg.u_macro, 5 stages

It failed in the testbench's ENABLE sweep run (``+test=traffic +seed=11
+drop=toggle``), on the RTL and on both netlists, and so in coverage and
mutants, which need every run to pass:

::

   FAIL  bench        15 of 16 items passed, 176 s
           fail run/test=traffic,seed=11,drop=toggle: BENCH FAIL at 531363.141 ns (core cycle 85073):
           no clk_reg edge reaches phase cycles 12 to 14 for the fall of ENABLE

The locked testbench aims each fall of the sweep at a window of three phase
cycles, through a write that starts at a clk_reg edge. At 7.2727 ns the
edges are 2.75 core cycles apart and always reach such a window. At any
clk_core period under 6.67 ns they are more than three cycles apart (3.2 at
6.246 ns), so a landing can step over a window, and the bench then stops.
``make fast-period-runs`` shows the same stop at 6.246 ns and at exactly
6.25 ns. The testbench is locked, so the run stays in as a listed miss in
``signoff/pending``, with coverage, mutants and the two gate simulations of
that run. The other 11 runs pass on the RTL and on the synthesized and final
netlists.

The rtl check left 786 of 34,292 compare points on random cycles (revision 3:
785). The project's own equivalence check (``make fast-equiv-final``) proved
the final netlist equal to the grade's RTL, and gave NOT-EQUIVALENT against
the drop's RTL. The scan shift simulation (``make fast-scan-sim
SCAN_STAGE=final``, random patterns) shifted every chain whole, and the X
simulation passed on the RTL and the synthesized netlist.

T5 and the sweep at two periods
-------------------------------

``make fast-period-runs`` runs the swap run with T5 and the ENABLE sweep at
the design file's 6.246 ns and at exactly 6.25 ns:

=========  =======================  ================  ========================
period     T5 falls in cycles 0-3   T5 run            ENABLE sweep
=========  =======================  ================  ========================
6.246 ns   1 1 1 1                  BENCH PASS        stops (window 12 to 14)
6.25 ns    0 0 0 0                  landings missed   stops (window 37 to 39)
7.2727 ns  1 1 1 1 (revision 3)     BENCH PASS        BENCH PASS
=========  =======================  ================  ========================

At exactly 6.25 ns every segment boundary keeps its phase to clk_reg, and no
CTRL write reaches cycles 0 to 3 after the injector's boundary, as DR-36
predicted. The script's self-test feeds it planted logs (a zero count, no T5
line, three counts, a sweep with no summary), and each is judged FAIL.

Not checked in this run
-----------------------

The kit's extra rules and the density configuration were not run on this
layout, and the grade's coverage and mutant figures could not be taken.
