Run 20: release 1.4, the grade's landing search and one record run
==================================================================

Run 19 left the speed grade's sign-off OPEN: the ENABLE sweep run
(``+test=traffic +seed=11 +drop=toggle``) of the locked testbench stopped at
6.246 ns with "no clk_reg edge reaches phase cycles 12 to 14 for the fall of
ENABLE" (run 18). Its first record run had also stopped on a full disk. This
run changes the grade's bench in its landing search alone, and signs off all
four levels in one ``make signoff RECORD=1`` from a clean checkout.

The grade's landing search
--------------------------

The locked search (``fall_in_phase``) looks for a clk_reg edge whose write
lands in the window of the fall's own average phase. At 6.246 ns the edges
are 3.2 core cycles apart, so a window of three cycles can lie between two
of them. ``eco/fast/tb.patch``, applied after ``eco/tb.patch`` and
``eco/metal/tb.patch`` to the grade's copy of the bench only, changes that
task and adds one function and the state that only it uses:

* A window that no edge of its own phase reaches is owed. That fall takes
  the first free cycle of the phase, as a fall without a window does.
* Each later fall first tries the owed windows that its range holds, oldest
  first. The edges drift against the phase from run to run, so a later
  phase reaches the window.
* A window still owed 32 phases after its own fails the run ("no clk_reg
  edge reached phase cycles ... in the 32 average phases after their
  own"). A window still owed at the end of the case fails the kept check of
  the six windows.
* The search assumes nothing of the clock ratio.

One flaw of the patch's own message: where a window is taken one phase
after its own, the note reads "taken 1 average phase  after their own" with
two spaces, since the simulator prints the empty plural ending as a blank.
No check reads that note.

The six windows, every cycle of the phase and the four after it, the count
of falls against the case, every other run and the failure when no landing
can be found are unchanged. ``+owe_window=N`` plants an owed window at
cycles N to N+2, to show the bound's failure; no run of the bench sets it.

``make fast-sweep`` and ``make fast-sweep-revision3`` run the sweep in
Verilator (``tests/fast/sweep_runs.sh``) at e23eaf2:

=====================  ===========  ======================================  =======
RTL and bench          clk_core     windows                                 result
=====================  ===========  ======================================  =======
grade, patched         6.246 ns     12-14 owed, taken 3 phases later;       pass
                                    40-42 owed, taken 1 phase later
grade, patched         6.25 ns      37-39 owed, taken 6 phases later        pass
                                    (recorded)
grade, patched,        6.246 ns     250-252 planted, never reachable        fails on the bound
``+owe_window=250``                                                         at core cycle 272,889
revision 3, patched    7.2727 ns    none owed                               pass
=====================  ===========  ======================================  =======

The landing lines ("ENABLE fell in 107 average phases, at cycles ..."):

::

   grade at 6.246 ns, patched bench:
   11 2 39 37 14 40 71 73 42 43 3 44 1 5 45 6 8 49 10 9 52 46 13 54 4 17 58 12 7 56
   16 19 59 53 20 60 23 18 64 15 27 66 22 21 68 50 26 72 24 31 74 28 30 75 25 35 78
   62 29 80 33 34 84 38 36 88 32 41 85 47 55 92 69 63 90 57 65 91 48 76 94 82 61 98
   1 1 99 70 1 101 77 6 104 81 51 105 1 2 109 2 1 110 67 5 113 97 3

   revision 3 at 7.2727 ns, patched bench (equal to the locked bench's line):
   11 13 32 39 41 35 70 72 36 34 1 42 2 4 40 3 5 43 6 9 46 37 7 47 10 15 51 8 16 54
   12 14 57 48 18 58 21 24 62 17 19 60 20 22 63 45 23 69 27 26 67 25 29 73 31 28 71
   59 53 74 38 56 76 30 49 79 50 33 82 65 61 83 52 68 86 44 2 90 64 55 87 81 2 91 2
   2 94 66 2 96 75 77 98 84 1 104 2 2 106 3 2 107 2 3 110 92 1

   grade at 6.25 ns, patched bench:
   10 14 38 1 42 40 70 72 45 39 2 46 4 7 47 5 17 49 6 8 51 52 9 53 3 13 54 12 20 56
   16 11 58 48 15 62 23 24 64 18 26 65 19 27 68 55 22 75 29 30 73 21 32 74 25 31 77
   71 28 81 35 33 80 34 61 84 41 36 87 43 57 88 67 1 89 37 1 91 44 50 93 78 60 98 1
   59 99 63 1 100 76 69 103 90 66 107 3 1 108 2 1 110 3 4 112 94 3

At 7.2727 ns no window is owed, and the patched search gives the locked
search's landings fall for fall. At exactly 6.25 ns the patched sweep
reaches every landing; DR-36 had predicted missed offsets there, and T5
still lands 0 0 0 0 at that period (run 18). The grade's bench runs at
6.246 ns.

``make fast-sweep-periods`` ran the grade's sweep at every period from
6.20 to 7.30 ns in steps of 0.01 ns (111 runs). No window was lost at any
period: 8 periods owed a window, and a later phase took each of them. At
36 periods the run fails another of its checks, "ENABLE never fell in
cycles ... of the average phase" (every cycle of the phase and the four
after it), with one to five cycles missing:
6.28, 6.30, 6.31, 6.33, 6.42, 6.44, 6.45, 6.51, 6.52, 6.56, 6.58 to 6.64,
6.66 to 6.74, 6.76, 6.77, 6.79, 6.82, 6.87, 6.90, 6.99, 7.07, 7.16 and
7.19 ns. The case has 107 phases for 77 cycles, and about a third of the
falls come after a THRESHOLD or STATUS access late in the phase, so few
falls are spare; near 6.667 ns, where the edges are three core cycles
apart, a phase reaches one cycle in three and the drift from run to run is
slow. The locked bench, built as ``make fast-period-runs`` built it
at 462abea and run outside make at the same 111 periods, passes at 68: it
loses a window at 8 (6.24, 6.25, 6.32, 6.34, 6.35, 6.41, 6.44 and
6.49 ns) and fails the check of every cycle at the same 35 periods as the
patched bench. The patched bench passes at 7 of those 8; at 6.44 ns it
reaches the window and then misses cycle 68. The failures of the check of
every cycle are therefore not the landing search's change, and they are
listed as a weakness in the README.

A replay outside the project (a Python script in a scratch folder, not
committed) read the edges that each call could use from a debug build of
the patched bench at the same 111 periods. Matching calls to cycles over
the whole case, with those edges, covers every cycle at 108 of the 111
periods (not at 6.64, 6.66 and 6.67 ns, where the edges are three core
cycles apart), so a choice that plans ahead could pass at more periods than
the lowest-first choice. The replay assumes that the edges a call can use
do not depend on earlier choices; replaying the lowest-first choice, it
gave the bench's verdict at 110 of the 111 periods (at 6.76 ns it passed
where the bench misses a cycle). No such search was written.

The grade's bench in the sign-off command
-----------------------------------------

A trial of the sign-off command's function checks on the grade at e23eaf2's
bench, outside the record (``--only lock,design,bench,coverage,mutants,gatesim``),
passed every run on the RTL, on the synthesized netlist and on the final
netlist; its only failures were the five pending rows, then still in the
working tree, which had nothing left to hold open. The record run below
gives the recorded figures.

The two surviving mutants are the released levels' two: the divider's
``busy && count == 3'd7`` stuck at 1 and the average unit's ``issue``
inverted. The grade's ``divider.v`` equals the base's and its
``avg_unit.v`` the drop's, and ``make formal`` and ``make drop-formal``
passed again on this machine (PASS for every job).

Record run
----------

``make signoff RECORD=1`` ran in a clean clone of e63cef6 with the locked
limits beside it, from 22:31 to 00:11 (exit status 0). It built all four
layouts from scratch (22:31 to 22:50), then signed them off two at a time.
The final DEFs are byte-identical to release 1.3's and to run 19's grade:

==============  ====================  ==================================
level           final DEF (sha256)    compared with
==============  ====================  ==================================
cpcal           95d791ca94d8...       release 1.3 (runs 16, 17 and 19)
cpcal_drop      da70b03f10be...       release 1.3 (runs 16, 17 and 19)
cpcal_drop_eco  c69cfc532347...       release 1.3 (runs 16, 17 and 19)
cpcal_fast      5a5df5f723ef...       run 19
==============  ====================  ==================================

The grade's flow inputs did not change, so its layout and its layout
figures are run 19's. The sign-off command's verdicts:

::

   SIGNOFF PASS cpcal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cpcal_drop: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS cpcal_drop_eco: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS cpcal_fast: 30 passed; not applicable: rebuilt, levels, faults, record

``runs/signoff.csv`` came out unchanged: every recorded figure of the four
levels equals run 19's. Every project check passed on every level: the
scan shift simulation of each final netlist, the X simulation, the
floorplan check (utilisation 51.5, 55.1, 55.1 and 55.3 %), no TopMetal2
shape, the spare cells in the base's places, for revision 3 the layer
comparison with the drop (7 of 40 layers differ, on Metal1 to Metal3 and
their vias), the net comparison, its ten faults (10 of 10 caught) and
``make eco-equiv``, and for the grade ``make equiv-final`` (EQUIVALENT).

The grade's function figures, first recorded here:

==========================================  =====================================
figure (cpcal_fast, run 20)                 value
==========================================  =====================================
bench                                       16 of 16 items: all 12 runs pass
gate simulation                             24 of 24: the 12 runs on the
                                            synthesized and the final netlist
line coverage                               98.640 % (revision 3: 98.640 %)
branch coverage                             98.192 % (revision 3: 98.192 %)
mutants                                     30 of 30; 18 of 20 in control logic
                                            (revision 3: the same)
solve cycles                                1,512
RTL comparison                              786 compare points on random cycles
                                            (run 19: 786)
==========================================  =====================================

In the record run the sweep run's log on the RTL and its eight gate
simulations (the synthesized and the final netlist, each with the
simulator's four starts: all ones and three seeds) give the same landing
line as ``make fast-sweep`` at 6.246 ns above, with the same two windows
owed and taken, and the check of every cycle passing.

The base's RTL comparison left 782 compare points on random cycles, the
drop's 783 and revision 3's 785.

Release run
-----------

``make signoff RELEASE=1`` then ran in the same clone, on the same layouts,
from 00:17 to 01:35 (exit status 0), and every level passed the release
bars and every project check:

::

   SIGNOFF PASS cpcal: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cpcal_drop: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cpcal_drop_eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS cpcal_fast: 31 passed; not applicable: rebuilt, levels, faults

Its disk use peaked 5.7 GB above its start (the layouts were built), the
fault copies at 3.1 GB, and memory at 39.2 GB, with the CI run below
beside it for its first 40 minutes.

CI
--

``.ci/run`` passed on a clean clone of c3f1ced with an empty HOME, beside
the release run: 19 steps, 2,445 s of steps in all, of which the new
``fast-sweep`` step (the self-test, the compile and the three runs of
``make fast-sweep``) took 246 s. The grade's sweep at 6.246 ns therefore
runs in CI.

Disk and memory
---------------

``make signoff`` now checks for free space (``SIGNOFF_DISK_GB``, 60 GB by
default) on the build's and the temporary folder's file systems and for
40 GB of available memory before it starts, and ``flow/disk_watch.sh``
samples both every 20 s into ``build/signoff-disk.csv``. In the record run
(299 samples, 22:31 to 00:11):

==========================================  =====================================
figure                                      value
==========================================  =====================================
disk use at the start                       36.0 GB (105.3 GB free)
peak disk use                               57.5 GB at 00:01, 21.5 GB above the
                                            start; least free 83.8 GB
the sign-off command's project copies       at most 3.0 GB (8 copies of revision
                                            3's fault runs, at 00:00)
the clone's build folder                    at most 18.4 GB
peak memory use                             37.6 GB of 47 GB at 00:00
==========================================  =====================================

One invocation thus needs about 22 GB of disk, of which the fault copies
are 3 GB. Run 19's first record run ran out of space in those copies, but
the copies were not the cause: the disk then also held the build folders of
earlier sessions' clones and trial runs (67 GB were free once they were
removed, against 105 GB at the start of this run). The free-space check
now stops the target before it starts on too little space, with a message;
the four levels stay in one invocation. The 60 GB default is nearly three
times the measured peak.
