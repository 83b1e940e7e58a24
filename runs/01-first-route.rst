First routed layout
===================

The stages after placement ran for the first time on the ``LAGS`` = 2
netlist (63,795 cells from synthesis) with ``make views``, from commit
12b1c96. Sign-off then ran on ``build/final`` with ``--only
slack,electrical,clocks`` and ``--only placement,macros,grid,routing,antenna``.

What ran
--------

===========  ========  ==========================================================
stage        time      result
===========  ========  ==========================================================
cts          25 s      1,736 clock buffers, clk_core 9 to 11 levels
route        41 s      global route without real overflow, no antenna fault,
                       no router marker
eco          23 s      90 hold buffers, 190 nets routed again
final        2 s       101,835 fill cells, no router marker
gds          11 s      847 pin shapes copied onto drawn metal
views        25 s      LEF, netlist, two SDC files, Liberty and SPEF for three
                       corners
===========  ========  ==========================================================

The tree builder reported a clk_core latency of 1.54 to 1.68 ns at the slow
corner with 142 ps of skew. Global routing ended with 10 gcell edges over the
adjusted capacity, all with free tracks, so no edge overflowed. The stages'
own report lines:

.. code-block:: text

   route: antenna round 1, 0 nets over the ratio
   route: 0 markers left by the router's check
   eco: setup 0.664 ns, hold -0.003 ns, 0 slew violations
   eco: 190 nets unrouted
   fill: 0 markers left by the router's check
   clocks: typical clock pin slew at most 73.0 ps (u_beam.beam_west_q[209]$_DFF_PP0_/CLK), 0 of 9963 pins over 150 ps

Sign-off figures
----------------

========================  ===============  =========
figure                    flow, extracted  sign-off
========================  ===============  =========
setup slack, slow         +0.664 ns        +0.952 ns
hold slack, fast          +0.093 ns        +0.100 ns
setup slack, fast         +2.636 ns        +2.689 ns
hold slack, slow          +0.284 ns        +0.300 ns
TNS, setup and hold       0                0
clock skew                0.142 ns, tree   0.162 ns
clock latency, slow mean  1.569 ns         1.643 ns
clock pin slew, typical   73.0 ps          68.8 ps
port register skew        0.067 ns         0.064 ns
router markers            0                0
utilization               61 %             60.6 %
========================  ===============  =========

The die is 1,992.96 x 1,335.0 um (2.661 mm2) with a core of 2.621 mm2,
74,101 placed cells and 1.240 mm2 of cells without fill. The routed wire is
4.06 m long. Every check of the two sign-off runs passed: slack, electrical,
clocks, placement, macros, grid, antenna and routing.

Causes and fixes
----------------

The memory clock pins first sat on the net ahead of their read registers'
leaf buffers with the buffer that the tree had put there, and four of them
reached 158 to 222 ps at the typical corner. That net is now driven by
``sg13g2_buf_16``, and the worst memory clock pin is at 86 ps.

With a 10 % antenna margin on global routes, 155 nets broke the antenna rule
after detailed routing, mostly long hold-buffer nets on Metal3 and Metal4. A
30 % margin put nine diodes in at global route, and none was left after
detailed routing.

Hold at the fast corner ended at -0.003 ns on extracted wires (an input of
``u_xcorr0``), so the ECO stage repaired it. The flow's setup slack is
0.29 ns below sign-off's, so the flow errs on the safe side.

Not checked
-----------

DRC and LVS ran after these checks and are recorded apart. Power, IR drop,
the gate-level simulation and the equivalence check were not run on this
layout. Synthesis gives 63,795 cells, which is above the ceiling of 61,000
in the limits.
