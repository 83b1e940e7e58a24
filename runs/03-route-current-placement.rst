Routed layout on the current placement
======================================

The placement stages changed after the first routed layout (the scan
buffers now join the supply nets, and global placement and placement stop
on flawed constraints, memories or supplies). The whole flow ran again with
``make views`` from commit d8336c0, and sign-off ran its timing, clock,
layout, DRC and LVS checks in one run. Every one of the ten checks passed.

What changed
------------

The first detailed route now left 171 nets over the antenna ratio. The
second antenna round of the route stage repaired them with diodes, and the
route after it left none. Fast-corner hold on extracted wires came out at
+0.060 ns, so the ECO stage passed the routed design on unchanged.

.. code-block:: text

   congestion: 22 gcell edges over the adjusted capacity, limit 100
   congestion: 16 gcell edges over the adjusted capacity, limit 100
   route: antenna round 1, 171 nets over the ratio
   route: antenna round 2, 0 nets over the ratio
   route: 0 markers left by the router's check
   eco: setup 0.542 ns, hold 0.060 ns, 0 slew violations
   eco: nothing to repair
   final: 0 markers left by the router's check

The worst setup path runs from a read register of ``u_avg`` into
``u_avgu.diff_q``, through about 30 gates (5.2 ns). Its launch clock arrives
0.24 ns after its capture clock, because the read registers sit at the south
edge beside the memory.

Figures
-------

==========================  ===============  =============  =============
figure                      first layout     this run       this run,
                            sign-off         flow           sign-off
==========================  ===============  =============  =============
setup slack, slow           +0.952 ns        +0.542 ns      +0.812 ns
setup slack, typical        +2.119 ns        +2.093 ns      +2.165 ns
setup slack, fast           +2.689 ns        +2.660 ns      +2.721 ns
hold slack, slow            +0.300 ns        +0.295 ns      +0.289 ns
hold slack, typical         +0.175 ns        +0.148 ns      +0.169 ns
hold slack, fast            +0.100 ns        +0.060 ns      +0.086 ns
TNS, setup and hold         0                0              0
clock latency, slow mean    1.643 ns         1.569 ns       1.639 ns
clock skew                  0.162 ns         \-             0.158 ns
clock pin slew, typical     68.8 ps          73.9 ps        69.7 ps
port register skew          0.064 ns         0.063 ns       0.061 ns
router markers              0                0              0
DRC markers                 0                \-             0
LVS                         clean            \-             clean
placed cells                74,101           \-             74,007
cell area without fill      1.240 mm2        \-             1.239 mm2
utilization                 60.6 %           61 %           60.6 %
wire length                 4.064 m          \-             4.058 m
==========================  ===============  =============  =============

The die is 1,992.96 x 1,335.0 um (2.661 mm2) and the core 2.621 mm2.
The stages took 25 s (cts), 41 s (route), 23 s (eco, when it repairs),
2 s (final), 11 s (gds) and 21 s (views) on 8 threads, and synthesis to GDS
under two minutes.

Not checked
-----------

Power, IR drop, the gate-level simulation and the equivalence check were not
part of this run. The kit's extra DRC rules, density and the stricter
antenna deck were not run.
