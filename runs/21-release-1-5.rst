Runs 21 and 22: release 1.5, the register port mends on every level
====================================================================

Two faults of the register port were found in revision 3's RTL, in files
that every level shares. This release mends both in ``rtl/``, lays out all
four levels once from synthesis, and signs them off: run 21 records the
figures and run 22 holds them to the release bars.

Table accesses during a stall
-----------------------------

``grant_tab`` in ``rtl/engine_ctrl.v`` gave the tables to the register port
only in the idle and average phases. The result phase lasts as long as the
correction bus is stalled, because the solver's leakage pass waits for a
chain slot while the queue is full. With ``corr_ready`` held low for 6,144
cycles from about 960 cycles after a dump, a table read issued 200 cycles
into the stall was acknowledged 6,419 cycles after its request, and no
other access could start until then.

The mend gives the tables to the port in the result phase in two cases:

* a read, while the leakage pass is parked at a chain start waiting for a
  slot, or has read its last chain (state ``ST_DRAIN``), or the solver is
  idle; a parked pass issues its next table read at least four cycles after
  a slot frees, so a read granted while it is parked completes first;
* a write, once the leakage pass has read its last chain. A table write
  that arrives while the result pass waits on the queue (``rs_wait``) ends
  the leakage pass at the chain it has reached: the solver goes from the
  parked chain start to ``ST_DRAIN``, the chains already started are
  finished and sent, and the later chains are not computed. No chain of the
  pass is computed with the new word.

The result unit used to end a pass on chain 15's last word. It now takes a
last-chain mark from the solver (``lk_last``, the handoff in ``ST_DRAIN``
with one chain outstanding) and ends the pass on that chain's last word.
Its pending delay estimates, which a pass commits at its end, are now reset,
so that the chains a shortened pass does not reach commit their reset value
rather than an unwritten register after a core reset.

reg_ack and a core reset
------------------------

The first acknowledge flop of ``rtl/reg_port.v`` was cleared asynchronously
by the clk_reg copy of the core reset, and ``reg_ack`` is the OR of it and a
second flop that samples it at the next edge. A core reset in the first
clk_reg cycle of an acknowledge therefore lowered ``reg_ack`` between edges.
Both flops are now cleared asynchronously by ``rst_reg_n`` alone. The first
is cleared at each edge while the core reset is asserted, so an edge that
finds the core in reset acknowledges nothing and the port performs the
access again after the reset, as before. The second holds an acknowledge
already given until an edge samples ``reg_req`` low.

A first version that dropped the core reset from the acknowledge altogether
failed two existing checks of bench run reset_core ("reg_ack rose while
rst_core_n is asserted", and a CTRL read across a core reset that returned
the value from before the reset), so the core reset clears the first flop
at the edge instead.

Tests
-----

Two tests were written from the amended interface, not from the RTL, and
run after existing runs (``+then=``), because the sign-off command takes at
most 12 runs (a try with 14 runs failed its design check):

============================  ============================================
run                           checks
============================  ============================================
stall +then=stall_tables      corr_ready low for three segments from word
                              1 of pass 1; a table read and a repeated
                              table write 200 cycles in, each acknowledged
                              within the bound of (2,048 + LOOP_DELAY +
                              100) core cycles, and read back; STATUS and
                              CTRL during the stall; ENABLE cleared before
                              corr_ready returns; the pass's words against
                              the reference, whole chains, fewer than 16;
                              the results memory; average reads withdrawn
                              after one clk_reg cycle and around the end of
                              14 passes
reset_core +then=reset_ack    a VERSION read and an A_REF write held
                              through a core reset 6.4 ns into the first
                              clk_reg cycle of the acknowledge; reg_ack at
                              once, 0.1 ns either side of each edge, at
                              the reset's release and at the release of
                              reg_req; one acknowledge only; A_REF reads
                              its reset value after
============================  ============================================

On the RTL before the mends (ca8a0f9 plus the new tests) both fail on the
check they are for:

::

   BENCH FAIL ... table read of 0x189 during the stall took 2330 clk_reg cycles, limit 791
   BENCH FAIL ... pass 1 sent all 16 chains, although a table write came while it waited
   BENCH FAIL ... reg_ack fell with rst_core_n, 6.4 ns after the clk_reg edge at which it rose for the read of 0x804
   BENCH FAIL ... reg_ack rose again at 1253.141 ns for the read of 0x804, after the core reset at 979.541 ns
   BENCH FAIL ... read of A_REF after a write held through a core reset (0x801) gave 0x000039f6, expected 0x00001000

On the mended RTL both pass on all four levels; the read and the write were
acknowledged after 6 clk_reg cycles, and pass 1 sent chains 0 to 4.

Revision 3 laid out from synthesis
----------------------------------

Revision 3 was the drop's final layout of release 1.2 with spare cells
rewired on Metal1 to Metal3. The mends change the drop's RTL, so the drop
and revision 3 are laid out anew, each once. Revision 3 now has the drop's
flow (``make eco-TARGET``, in ``build/drop_eco``), and its sign-off
configuration freezes the base's ports, pins, pin order and outline. The
metal change, its digest check and its layer and net comparisons moved to
``flow/metal_eco.mk``, which the Makefile no longer includes; they run at
ca8a0f9.

Run 21
------

``make signoff RECORD=1`` ran in a clean clone of c826a80 with the locked
limits beside it, from 13:44 to 15:35 (exit status 0). It built all four
layouts from synthesis and signed them off two at a time:

::

   SIGNOFF PASS cpcal: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS cpcal_drop: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS cpcal_drop_eco: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS cpcal_fast: 30 passed; not applicable: rebuilt, levels, faults, record

Every project check passed on every level: the scan shift simulation of each
final netlist, the X simulation on the RTL and the synthesized netlist, the
floorplan check, no TopMetal2 shape, the spare cells in the base's places,
and for revision 3 and the grade the final netlist's equivalence
(EQUIVALENT) and ten faults of revision 3 (10 of 10 caught).

==========================  ==========  ==========  ==========  ==========
figure (run 21)             base        drop        revision 3  grade
==========================  ==========  ==========  ==========  ==========
setup, func, slow           +0.909 ns   +0.692 ns   +0.693 ns   +0.540 ns
setup, shift, slow          +0.987 ns   +1.535 ns   +1.214 ns   +1.130 ns
hold, fast                  +0.081 ns   +0.070 ns   +0.094 ns   +0.096 ns
clock slew                  107.6 ps    119.4 ps    113.4 ps    93.3 ps
utilisation                 51.2 %      54.8 %      54.8 %      55.5 %
global-route overflow       19          8           20          25
synthesized cells           63,527      67,269      67,560      68,748
scan flops                  9,966       10,794      10,794      10,794
workload power              29.63 mW    35.16 mW    35.26 mW    40.54 mW
IR drop, worst rail         0.142 %     0.159 %     0.114 %     0.140 %
lines                       99.36 %     98.50 %     98.65 %     98.50 %
branches                    99.03 %     98.02 %     98.21 %     98.03 %
mutants, control            18 of 20    18 of 20    18 of 20    18 of 20
rtl points on random        778         786         779         779
==========================  ==========  ==========  ==========  ==========

Release 1.4's figures were +0.770, +0.733, +0.733 and +0.375 ns of setup
slack, +0.090, +0.090, +0.090 and +0.085 ns of hold, and 29.50, 35.04,
35.04 and 41.03 mW. Every level has 30 of 30 mutants caught, and the two
survivors are the released levels' two (the divider's last step and the
average unit's issue); ``make formal`` and ``make drop-formal`` pass on the
mended RTL. The base's excepted endpoints rose from 9,636 to 10,148: the
result unit's 256 pending delay flops now have a reset. The memory peak was
42.1 GB and the disk use 25.4 GB above the start.

The drop's and the grade's benches missed one more branch than revision
3's, ``reg_bank.v`` line 209: a read withdrawn in the cycle after its
memory is taken. The existing ``withdraw_at_grant`` reached it with table
reads that waited for the end of a pass; a table read in the result phase
is now performed once the leakage pass has read its last chain, before the
pass ends. At 6.246 ns a request held for one clk_reg cycle lasts three or
four core cycles, so only a read granted as its request falls can reach
that line. ``stall_tables`` now also withdraws average reads after one
clk_reg cycle with the engine idle and around the end of 14 passes, where
the average memory is still granted. Trial runs of the bench with
coverage gave 98.65 % of lines and 98.20 % of branches for the drop and
98.65 % and 98.21 % for the grade, with the line reached.

The grade's report on its routed layout (``make fast-grade-report``): the
core reset tree has 5,284 loads and 771 buffers, an insertion of 0.91 to
2.34 ns at the slow corner and +2.39 ns of recovery slack; every memory
clock leads its read registers by at least 0.53 ns. On the 200 worst setup
paths 21 pass a string of three to five small repair buffers: 19 from the
held address into the register bank's read data, one into HOLD (all at
least +0.98 ns), and two from the table memory's read register into the
solver (+0.38 and +0.47 ns).

Run 22
------

``make signoff RELEASE=1`` ran in a clean clone of 4754ab3, which adds the
average-read withdrawals to ``stall_tables``, from 15:49 to 17:50 (exit
status 0), under the load of a CI run for part of it. Its four final DEFs
are byte-identical to run 21's (sha256 9be446c6, 9cde068a, 332797bb and
26ec79be), and every level passed the release bars and every project check:

::

   SIGNOFF PASS cpcal: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS cpcal_drop: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS cpcal_drop_eco: 32 passed; not applicable: rebuilt, levels
   SIGNOFF PASS cpcal_fast: 31 passed; not applicable: rebuilt, levels, faults

==========================  ==========  ==========  ==========  ==========
figure (run 22)             base        drop        revision 3  grade
==========================  ==========  ==========  ==========  ==========
lines                       99.36 %     98.65 %     98.65 %     98.65 %
branches                    99.03 %     98.20 %     98.21 %     98.21 %
mutants                     30 of 30    30 of 30    30 of 30    30 of 30
mutants, control            18 of 20    18 of 20    18 of 20    18 of 20
==========================  ==========  ==========  ==========  ==========

Revision 3 and the grade meet their bar of the drop's 98.6 % of lines and
98.2 % of branches again. The memory peak was 42.3 GB and the disk use
25.1 GB above the start.

CI (``.ci/run`` with an empty HOME, on a clean clone) passed on c826a80 in
19 steps (1,214 s of steps) and on 134c8f8, which has the bench of run 22,
in 19 steps (1,681 s, under the load of run 22).

Not run
-------

The kit's extra rules, the density configurations, the stricter antenna
deck, ``make views`` and ``make fast-sweep-periods`` did not run on
release 1.5's layouts or RTL. ``make gating-formal`` and ``make
cover-formal`` ran only their jobs for the changed modules:
``gating_reg_port``, ``solver_idle`` and ``divider_quotient`` passed, and
``gating_result_unit`` and ``cover_result_unit`` were still undecided after
more than three and a half hours each, where they used to take minutes.
