Run 19: release 1.4, the speed grade beside the released levels
===============================================================

This run builds every level from a clean checkout of deb54a9, with the
locked limits beside it, and signs them off with ``make signoff RECORD=1``:
the base, the drop and revision 3 as released, and the 160 MHz speed grade
of run 18.

Layouts
-------

All four layouts were built from scratch in the clone (16:46 to 17:00). The
released levels' final DEFs are byte-identical to release 1.3's, and the
grade's to the layout of run 18 built in the working tree:

==============  ====================  ==================================
level           final DEF (sha256)    compared with
==============  ====================  ==================================
cpcal           95d791ca94d8...       release 1.3 (runs 16 and 17)
cpcal_drop      da70b03f10be...       release 1.3 (runs 16 and 17)
cpcal_drop_eco  c69cfc532347...       release 1.3 (runs 16 and 17)
cpcal_fast      5a5df5f723ef...       run 18's layout
==============  ====================  ==================================

The drop matched release 1.2's 42 digests before revision 3's metal change
started from it, as in every build since release 1.3.

Sign-off
--------

``make signoff RECORD=1`` signed off the base and the drop, two at a time
(17:00 to 17:39):

::

   SIGNOFF PASS cpcal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cpcal_drop: 30 passed; not applicable: rebuilt, levels, faults, record

The scan shift simulation, the X simulation, the floorplan, TopMetal2 and
spare cell checks passed on both. Revision 3's and the grade's sign-offs
then ran out of disk. Revision 3's fault runs could not copy the project
(``[Errno 28] No space left on device``), its scan shift simulation could
not write Verilator's header, and the grade's report was left empty, so the
make target ended with exit status 2. Old build folders of earlier sessions
were removed (67 GB free), and the two levels' own targets were run again
with ``RECORD=1`` in the same clone, on the same layouts:

::

   make -k -j 2 --output-sync=recurse eco-signoff-revision fast-signoff-revision RECORD=1

It ran from 18:27 to 19:21 and ended with exit status 0:

::

   SIGNOFF PASS cpcal_drop_eco: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF OPEN cpcal_fast (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults, record

Revision 3 passed every check, its ten faults included, and every project
check: the scan shift and X simulations, the floorplan, TopMetal2 and spare
cell checks, the layer comparison with the drop (7 of 40 layers differ, all
on Metal1 to Metal3 and their vias, as in run 17) and the net comparison.
Its RTL comparison left 785 compare points on random cycles, as before.

The grade passed every check but the four that the locked testbench's
ENABLE sweep run holds open (``signoff/pending``, run 18), and every
project check: the scan shift simulation of the final netlist, the X
simulation on the RTL and the synthesized netlist, the floorplan check
(utilisation 55.3 % by the project's definition, macros and pins as the
base's), no TopMetal2 shape, the equivalence of the final netlist with the
RTL (``make equiv-final``, EQUIVALENT) and the spare cells in the base's
places. The recorded figures are run 18's trial figures to the last digit.

==========================================  =====================================
figure (cpcal_fast, run 19)                 value
==========================================  =====================================
setup slack, func, slow corner              +0.375 ns, TNS 0
setup slack, shift, slow corner             +0.794 ns
hold slack, fast corner                     +0.085 ns
recovery slack of the core reset            +2.519 ns (slow corner)
clock pin slew, clock skew                  95.5 ps, 0.186 ns
port register skew                          0.077 ns
static IR drop, worst rail                  0.118 %
DRC with fill, LVS, antennas                0 markers, clean, 0
workload power (limit 44.85 mW)             41.03 mW
memories counted per access                 4.33 mW
solve cycles                                1,512
synthesized cells                           68,779
utilisation, project's definition           55.3 %
RTL comparison, random compare points       786 of 34,292
==========================================  =====================================

``runs/signoff.csv`` takes the grade's rows from this run, and the rows of
the released levels did not change.

Release bars
------------

``make signoff RELEASE=1`` then ran in the same clone on the same layouts,
against the recorded figures (19:21 to 20:44). It ended with exit status 2,
because the grade's open items fail the release bars:

::

   SIGNOFF PASS cpcal: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cpcal_drop: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cpcal_drop_eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF FAIL cpcal_fast (not signed off): 27 passed; failed: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, faults

The base, the drop and revision 3 passed the release bars and every project
check again. The grade passed every check but the four of the ENABLE sweep
run, and every project check.

Density and extra rules
-----------------------

The grade's density configuration (``signoff/cpcal_fast_density.toml
--only drc``, on the working tree's filled GDS of the same DEF) found only
TM2.c, the chip's TopMetal2 density minimum, which the block leaves to the
chip and which has its pending row as for the other levels:

::

   OPEN  drc          3 of 4 items passed, 1492 s
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The first tries of the density run and of the kit's extra rules, beside
the release run, were ended by the out-of-memory killer. Both had been
started with ``oom_score_adj`` 1000, so that the killer took them and not
the release run. The density run above is a second try (20:15 to 20:40),
and the extra rules were started again alone at 20:45. They passed
(``signoff/cpcal_fast_extra.toml --only drc``, on the working tree's filled
GDS of the same DEF):

::

   PASS  drc          3 of 3 items passed, 1877 s
