Layout runs
===========

Each row is one run of the flow that decided something, with the commit that
the layout was built from. Slack is sign-off's where sign-off ran, else the
flow's. Overflow counts global-route gcell edges over the adjusted capacity
at the end of global routing (none over the real capacity in any run).
Utilization is the plan's: standard-cell area over the core less the
memories.

=====  =====================================  ========  =========  =====  =========  ========  =====  ===========  ======
run    record                                 commit    WNS slow   TNS    hold fast  overflow  DRC    cell area    util.
=====  =====================================  ========  =========  =====  =========  ========  =====  ===========  ======
1      First routed layout                    12b1c96   +0.952 ns  0      +0.100 ns  10        0      1.240 mm2    54.6 %
2      DRC and LVS of the first routed        12b1c96   \-         \-     \-         \-        0      1.240 mm2    54.6 %
       layout
3      Routed layout on the current           d8336c0   +0.812 ns  0      +0.086 ns  16        0      1.239 mm2    54.5 %
       placement
4      Choice of LAGS (placed, LAGS = 2)      f1f4fa5   +0.25 ns   0      \-         \-        \-     1.202 mm2    49.5 %
5      Sign-off on the frozen outline         f1f4fa5   +0.776 ns  0      +0.062 ns  7         0      1.246 mm2    51.3 %
6      Recorded sign-off from a clean         0bdbafe   +0.776 ns  0      +0.062 ns  7         0      1.246 mm2    51.3 %
       checkout
7      Equivalence of the multiplier          0bdbafe   \-         \-     \-         \-        \-     \-           \-
       registers (no layout)
8      DRC with the kit's extra rules         21bc214   \-         \-     \-         \-        0      1.246 mm2    51.3 %
9      Final drop, first layout               0498256   +0.706 ns  0      +0.092 ns  20        0      1.336 mm2    55.0 %
9      Final drop, rebuilt                    d150ced   +0.438 ns  0      +0.065 ns  12        0      1.328 mm2    54.6 %
       (flow figures)
10     Both revisions signed off, base        99d55fd   +0.776 ns  0      +0.062 ns  7         0      1.246 mm2    51.3 %
10     Both revisions signed off, drop        99d55fd   +0.751 ns  0      +0.091 ns  12        0      1.328 mm2    54.6 %
11     Function checks on the final           037d63d   \-         \-     \-         \-        \-     \-           \-
       testbench (both revisions)
12     Power baseline of release 1.0,         4ba1a79   \-         \-     \-         \-        \-     1.246 mm2    51.3 %
       both revisions (power check only)
13     Release 1.1 candidate, base            1cb60d6   +0.726 ns  0      +0.082 ns  \-        0      1.240 mm2    51.0 %
13     Release 1.1 candidate, drop            1cb60d6   +0.460 ns  0      +0.091 ns  \-        0      1.333 mm2    54.9 %
14     Release 1.1 signed off, base,          00b65e9   +0.683 ns  0      +0.067 ns  \-        0      1.239 mm2    51.0 %
       with fill
14     Release 1.1 signed off, drop,          00b65e9   +0.795 ns  0      +0.082 ns  \-        0      1.329 mm2    54.7 %
       with fill
15     Release 1.2 signed off, base, with     600e521   +0.770 ns  0      +0.090 ns  16        0      1.251 mm2    51.5 %
       decap and spare cells
15     Release 1.2 signed off, drop, with     600e521   +0.733 ns  0      +0.090 ns  14        0      1.338 mm2    55.1 %
       decap and spare cells
16     Release 1.3: revision 3 by metal       f7ff81d   +0.733 ns  0      +0.090 ns  \-        0      1.338 mm2    55.1 %
       change, signed off with both
       revisions rebuilt byte for byte
17     Release 1.3 with T5, all three         dc0c0c8   +0.733 ns  0      +0.090 ns  \-        0      1.338 mm2    55.1 %
       levels rebuilt byte for byte,
       signed off and held to the
       release bars
18     160 MHz speed grade, synthesis to a    2173491   +0.375 ns  0      +0.085 ns  8         0      1.344 mm2    55.3 %
       trial sign-off (planned reset tree)
19     Release 1.4: the speed grade and the   deb54a9   +0.375 ns  0      +0.085 ns  8         0      1.344 mm2    55.3 %
       three released levels rebuilt byte
       for byte, recorded sign-off
20     Release 1.4: the grade's landing       e63cef6   +0.375 ns  0      +0.085 ns  8         0      1.344 mm2    55.3 %
       search, all four levels signed off
       in one record run
21     Release 1.5, register port mends,      c826a80   +0.909 ns  0      +0.081 ns  19        0      1.245 mm2    51.2 %
       base, recorded sign-off
21     Release 1.5, drop                      c826a80   +0.692 ns  0      +0.070 ns  8         0      1.332 mm2    54.8 %
21     Release 1.5, revision 3 laid out       c826a80   +0.693 ns  0      +0.094 ns  20        0      1.330 mm2    54.8 %
       from synthesis
21     Release 1.5, 160 MHz grade             c826a80   +0.540 ns  0      +0.096 ns  25        0      1.349 mm2    55.5 %
22     Release 1.5 with the withdrawal        4754ab3   \-         \-     \-         \-        \-     \-           \-
       sweeps, release bars, all four
       levels rebuilt byte for byte
=====  =====================================  ========  =========  =====  =========  ========  =====  ===========  ======

Run 22 rebuilt all four levels of run 21 byte for byte, so its row has no
figures of its own.
Run 17 rebuilt all three levels with DEFs byte-identical to run 16's, and
run 19 rebuilt them again byte for byte beside the speed grade, whose row
gives its own figures at 6.25 ns. Run 20 rebuilt all four byte for byte;
its row repeats the grade's figures.
Run 16 rebuilt the base and the drop with DEFs byte-identical to run 15's,
and routed only revision 3's changed nets, so it has no global-route
overflow of its own.

Run 4 is a placement only (flow slack at the slow corner, with ideal clocks,
scan flops, 5 % OCV and 220 ps of uncertainty); its ``LAGS`` = 3 twin placed
75,351 cells at -0.20 ns.
