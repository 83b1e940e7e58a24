Sign-off on the frozen outline
==============================

The outline was frozen at a core of 2,041.44 x 1,360.80 um, and the flow ran
from synthesis to GDS on it at commit f1f4fa5 (``make gds``, 1 min 20 s on 8
threads). The whole sign-off command then ran on a copy of that layout
(``signoff run signoff/cpcal.toml -D netlist=... -D layout=...``). Every
check passed but ``record``, because ``runs/signoff.csv`` did not exist yet.
The recorded run that follows this one is listed in the run table.

What changed
------------

The core grew from 1,980.96 x 1,323.0 um to the frozen size, which moved the
routed utilization from 54.5 % to 51.3 %. The IR-drop analysis now feeds each
supply only where the chip's TopMetal2 straps are assumed to land, one strap
of each net every 100 um, instead of along the whole length of the
TopMetal1 pins. The testbench no longer checks ``scan_out`` in functional
mode, where the stitched chains drive it. That check had failed the
gate-level, power and IR checks of the previous whole run.

.. code-block:: text

   floorplan: frozen core 2041.44 x 1360.80 um, aspect 1.50
   check: ok    utilisation 51.3 % (placed cells over core less macros), band 48 to 53 %
   route: antenna round 1, 0 nets over the ratio
   route: 0 markers left by the router's check
   eco: nothing to repair

Sign-off figures
----------------

==============================  ===========================================
figure                          value
==============================  ===========================================
setup slack, slow               +0.776 ns (recovery, u_rst_core to u_beam)
setup slack, typical / fast     +2.061 ns / +2.668 ns
hold slack, fast / slow         +0.062 ns / +0.283 ns
shift mode, setup / hold        +1.565 ns / +0.062 ns
TNS                             0
clock latency, slow mean        1.634 ns
clock skew                      0.173 ns
clock pin slew, typical         59.3 ps (limit 150)
port register skew              0.090 ns clk_core, 0.007 ns clk_reg
IR drop                         0.100 % VDD, 0.065 % VSS (limit 3 %)
power, workload, typical        39.0 mW
router markers, DRC markers     0, 0
LVS                             clean
synthesized cells               63,788 (61,635 without buffers and ties)
placed cells                    73,559
cell area                       1,245,549 um2
wire length                     4.080 m
coverage, lines / branches      98.1 % / 96.7 %
mutants caught                  28 of 30, 17 of 20 in control logic
solve and result pass           1,508 cycles (limit 1,600)
==============================  ===========================================

The worst register-to-register path at the slow corner runs from the
solver's coefficient register into the term multiplier
(``u_solver.coef_q[14]`` to ``u_solver.u_term.qq_high[23]``, +0.795 ns).

Not checked
-----------

The kit's extra DRC rules and density were not run (``[decks]
extra_rules`` is false), and the memories are checked only at their edges.
The kit's antenna deck, made stricter so that a diode no longer excuses a
net, ran on this GDS outside sign-off (KLayout, 25 minutes on one core) and
reported none of its 31 rules broken. The RTL-to-netlist comparison rests
786 of 31,787 compare points (bits of the tap generator's outputs) on 20,000
random cycles, not on a proof. Five mutants survived (the register port's
settle constant twice, the acknowledge synchronizer's reset, the divider's
last-step condition and the average unit's issue condition) and are being
answered with better tests.
