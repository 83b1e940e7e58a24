Choice of LAGS
==============

``LAGS`` is the number of correlation lags per chain, 3 (early, prompt and
late) or 2 (early and late, with the prompt formed as their mean). The plan
sets it to the value whose placed standard-cell count is nearest 30,500.
Both values were synthesized and placed with the same scripts and outline
(``make place LAGS=3`` into a build folder of its own, and the default
``LAGS`` = 2), at commit f1f4fa5.

Counts
------

==============================  ==============  ==============
figure                          LAGS = 3        LAGS = 2
==============================  ==============  ==============
synthesized cells               67,804          63,795
without buffers and ties        65,277          61,642
flops                           11,120          9,956
synthesized area, with macros   1,439,793 um2   1,353,424 um2
placed standard cells           75,351          70,834
utilization when placed         54.0 %          49.5 %
placed setup slack, slow        -0.20 ns        +0.25 ns
==============================  ==============  ==============

The first synthesis, before the leakage pass and the gain-valid logic were
added, gave 67,907 cells for ``LAGS`` = 3 and 63,736 for ``LAGS`` = 2, and
75,293 and 70,755 placed cells. The choice is the same either way.

Cells by unit, from ``build/synth/units.txt``:

==============  ==============  ==============
unit            LAGS = 3        LAGS = 2
==============  ==============  ==============
u_bank          24,278          16,078
u_solver        21,989          26,143
u_resu          15,346          15,375
u_avgu          1,955           1,964
u_regs          819             832
u_ctx           772             769
u_lag           654             645
u_beam          528             528
u_inj           336             332
u_port          286             285
other           841             844
total           67,804          63,795
==============  ==============  ==============

The correlator bank is where ``LAGS`` acts directly: a third lag adds 1,536
accumulator flops and their adders. The solver is larger at ``LAGS`` = 2,
because it builds the mean reference's coefficient from the single-reference
tables with a second interpolation (DR-4).

Decision
--------

``LAGS`` = 2. Neither value comes near 30,500 placed cells: at ``LAGS`` = 2
the block places 2.3 times that figure. The sign-off cell ceiling of 61,000
synthesized cells is passed by the size check, which reads the count without
buffers and ties. The plan's cell estimate left out the width of the
solver's complex multiplier and interpolators and the scan flops' area, and
the outline was drawn again from the synthesized area instead.

The worst placed paths at ``LAGS`` = 2 (slow corner, ideal clocks, scan
flops, 5 % OCV and 220 ps of uncertainty, from ``build/place/timing.txt``):

.. code-block:: text

   u_resu.u_cordic.y_pipe[79]   -> u_resu.u_cordic.x_pipe[99]      +0.25 ns
   u_solver.u_xmul.ii_low[11]   -> u_solver.u_xmul.p_i[36]         +0.31 ns
   u_solver.rc_q[10]            -> u_solver.u_xmul.qq_high[25]     +0.34 ns

The ``LAGS`` = 3 placement also misses the clock by 0.20 ns at the slow
corner and is 54 % utilized in the frozen outline, above its band.
