Floorplan
=========

``cpcal`` is one flat block with seven SRAM macros. The beam bus crosses it
from the west edge to the east edge, the coupled sum enters on the west, the
chip bus and the correction bus leave on the north, and the register port and
the test pins are on the south. The correlator bank fills the west part
around the sequence memories, and the solve and result logic sits in the east
part between the table, average and result memories. The outline is frozen
with the RTL at a die of 2,053.44 x 1,372.80 um (2,818,962 um2), with a core
of 2,041.44 x 1,360.80 um inside a 6 um margin.

Memories
--------

=============================  ===================================  =========================================
instance                       macro                                contents
=============================  ===================================  =========================================
u_seq_a, u_seq_b               RM_IHPSG13_1P_256x32_c2_bm_bist      sequence sets A and B
u_xcorr0, u_xcorr1, u_xcorr2   RM_IHPSG13_1P_256x32_c2_bm_bist      cross-correlation tables T_0, T_1, T_2
u_avg                          RM_IHPSG13_1P_64x64_c2_bm_bist       averages and solved terms
u_result                       RM_IHPSG13_1P_64x64_c2_bm_bist       per-chain results
=============================  ===================================  =========================================

The 256 x 32 macro is 416.64 x 118.78 um and the 64 x 64 macro is
784.48 x 64.36 um, so the seven macros take 348,400 um2. The macro's
clock-to-output is 5.1 to 5.4 ns at the slow corner, which leaves no room for
logic in the read cycle. Every read therefore takes two cycles, and the
output (DOUT) goes straight into a register that must be placed beside the
macro's pins. The BIST inputs are tied off and A_DLY is tied to 1.

Outline
-------

The outline is derived from the standard-cell area ``A_cell`` at a
utilization ``U`` = 51 % of the core area that the macros leave free::

    A_core = A_macro + A_cell / U
    W      = sqrt(1.5 * A_core),   H = A_core / W

``A_macro`` is 348,400 um2 and ``A_cell`` includes the clock tree, hold and
repair buffers, which add about 15 % to the synthesized area. The 3:2 aspect
ratio leaves the east part wide enough for a 784 um macro beside a west part
that can hold the correlator bank, and keeps the beam path near 1.6 mm.

A count of the plan at ``LAGS`` = 3 gives at least 778,000 um2 of cells
before buffering, so about 900,000 um2 after it. At ``LAGS`` = 2 the figure
is about 725,000 um2. The trial figures are:

==================================  ===================  ===================
figure                              LAGS = 3             LAGS = 2
==================================  ===================  ===================
standard-cell area with buffers     900,000 um2          725,000 um2
core area                           2.113 mm2            1.770 mm2
trial outline                       1,780 x 1,190 um     1,630 x 1,090 um
==================================  ===================  ===================

The outline is drawn for the ``LAGS`` value that the first synthesis picks.
The measured figures (``LAGS`` = 2 chosen, counted at commit f1f4fa5) are:

==================================  ======================================
figure                              measured
==================================  ======================================
placed standard cells, LAGS = 3     75,351
placed standard cells, LAGS = 2     70,834
LAGS chosen                         2
standard-cell area, synthesized     1,005,314 um2
standard-cell area, routed          1,245,549 um2 (73,559 cells)
correlator bank cell area           282,707 um2 synthesized
result unit cell area               238,198 um2 synthesized
solver and average unit cell area   380,445 um2 synthesized
==================================  ======================================

The synthesized cells are 2.3 times the plan's estimate, mostly in the solver
and result unit, whose complex multipliers and interpolators the estimate
counted too narrow. Scan, the clock tree and repair then add 24 % to the
synthesized area.

RTL freeze
~~~~~~~~~~

The RTL is frozen, and the outline with it. The outline was set from the
routed base so that its cells take 51 % of the core less the memories:

==================================  ======================================
figure                              value
==================================  ======================================
die                                 2,053.44 x 1,372.80 um, 2,818,962 um2
core                                2,041.44 x 1,360.80 um, 2,777,992 um2
rows and sites                      360 rows of 4,253 sites
aspect ratio                        1.50, long side west to east
utilization, placed                 49.5 %
utilization, routed                 51.3 %
==================================  ======================================

The core size is set in ``flow/config.tcl`` (``frozen_core``), and the
floorplan stage stops if the macro plan no longer fits it. The final drop
adds about 8 % more logic in the same outline and lands near 55 %. From the
freeze on, an RTL change needs a reason from a report, a review or a failing
test.

The placed density map (``doc/density.png``, 20 um bins, memories grey)
shows the correlator bank, the result unit and the sequence channel below
90 % in every bin.

Sizing LAGS
~~~~~~~~~~~

``LAGS`` is counted at the first synthesis. Both values are synthesized, and
``LAGS`` is set to the value whose placed standard-cell count is nearest
30,500. The sign-off ceiling of 61,000 cells is twice that figure.

Macro placement
---------------

No macro touches the west or east edge, because the bands there hold the
beam stages and the port registers. The macros are placed as follows, north
up:

==============  ===========  ===================  =====================================================
macro           orientation  place                reason
==============  ===========  ===================  =====================================================
u_seq_a         R0           north-west, upper    Read by the injector for the chip bus on the north
                                                  edge and by lag_ref for the correlator bank beside it.
u_seq_b         MX           north-west, lower    Pins face u_seq_a across one channel, so both sets'
                                                  read registers and the set selection sit together.
u_xcorr0        R0           east, top of stack   The solver reads all three tables at one address.
                                                  Pins face u_xcorr1 across the table channel.
u_xcorr1        MX           east, middle         Pins face u_xcorr0 across the table channel.
u_xcorr2        R0           east, bottom         Pins face south toward the solver.
u_avg           MX           south edge, east     Pins face north into the average unit and the solver,
                                                  its two engine users.
u_result        R0           north edge, east     Pins face south into the result unit, next to corr_tx
                                                  and the correction pins.
==============  ===========  ===================  =====================================================

The sketch below shows the arrangement, not to scale. The 60 um edge bands
are the strips inside the west and east sides::

          chip_data pins                                    corr_* pins
    +----+-----------------+----------------+-----------------+---+----+
    |    | u_seq_a     R0  |                | u_result    R0  |        |
    |    +-----------------+                +-----------------+        |
    |     sequence channel     correlator    result unit, corr_tx      |
    |    +-----------------+   bank and                                |
    |    | u_seq_b     MX  |   lag_ref            +-------------+      |
    |    +-----------------+                      | u_xcorr0 R0 |      |
    |                                   solver    |  channel    |      |
    |      correlator bank,             and       | u_xcorr1 MX |      |
    |      sample input                 average   | u_xcorr2 R0 |      |
    |                                   unit      +-------------+      |
    |                                                                  |
    |      register port, register bank  +-----------------+           |
    |                                    | u_avg       MX  |           |
    +------------------------------------+-----------------+-----------+
          reg_*, scan_*, clk_reg pins

Regions
~~~~~~~

Each unit is kept in a region that it fills to no more than about 60 %
local density, because the correlator bank and the result unit are dense with
flops and adders. A region is sized as the unit's cell area from the first
synthesis divided by 0.6, and never below:

==========================================  ==========================================
unit                                        region
==========================================  ==========================================
correlator bank, sample input, lag_ref      west part, full height, beside and below the
                                            sequence pair, at least 0.8 mm2 (LAGS = 3)
                                            or 0.55 mm2 (LAGS = 2)
solver and average unit                     between u_avg and the table stack and west of
                                            the stack, about 0.3 mm2
result unit and corr_tx                     below u_result and in the north-east corner,
                                            at least 0.2 mm2
register port and register bank             south edge, west of u_avg
==========================================  ==========================================

Halos and channels
~~~~~~~~~~~~~~~~~~

A macro side whose pins face logic gets a halo of at least 40 um, so the
read registers and the buffers on the address and data pins can be placed
close to the pins. Inside a channel that two macros' pins face the halo is
at most 10 um, because both halos must leave rows for the registers. Sides
without signal pins take the same 10 um.

========================  ======  ====================================================
channel                   width   rows left
========================  ======  ====================================================
u_seq_a to u_seq_b        120 um  100 um, for 64 read registers and the address and
                                  write data registers of both macros
u_xcorr0 to u_xcorr1      140 um  120 um, for the read registers of both tables
========================  ======  ====================================================

Edge bands and pins
~~~~~~~~~~~~~~~~~~~

Bands about 60 um wide along the west and east edges hold the beam stages
(``beam_west_q`` on the west, ``beam_east_q`` on the east), the coupled-sum
input flops and the pins. Every port register sits in the band or within a
few rows of its pin.

=====  ======================================================  =====
side   pins                                                    count
=====  ======================================================  =====
west   clk_core, rst_core_n, beam_in, sum_i, sum_q             290
east   beam_out                                                264
north  chip_data just east of u_seq_a, corr_* in the           72
       north-east corner
south  clk_reg, rst_reg_n, reg_*, scan_en, test_mode,          101
       scan_in, scan_out, all west of u_avg
=====  ======================================================  =====

The west edge carries one pin per 4.1 um on average at the trial outline,
which is the densest edge.

Units in the placement
~~~~~~~~~~~~~~~~~~~~~~

.. image:: units.png
   :alt: Placed cells coloured by unit, with the seven memories outlined

The picture shows every placed cell coloured by its unit, north up, with the
die outline and the seven memories outlined and named. ``make picture`` draws
it from the placed database as ``units.png`` in the place folder of the
build (``STAGE=final`` draws the final one), and ``doc/units.png`` is a
copy of that file. This copy was drawn from the final database of the base
of release 1.5 (run 21). The spare groups and decap cells take no unit and are not
coloured.

Synthesis keeps the unit names on the registers only. Every other gate
therefore takes the unit that most of the registers it feeds belong to, or,
where it feeds none, the unit of the cells that drive it. Buffers inserted by
repair, the port buffers and the scan-enable tree are grey whatever they
drive, and the placed database has no clock tree yet.

===================================  =======  ====================================================
unit                                 colour   instance prefixes
===================================  =======  ====================================================
beam stages, west and east           yellow   ``u_beam``
sample input                         red      ``u_sample``
correlator bank                      blue     ``u_bank``
lag reference                        orange   ``u_lag``
sequence store and injector          purple   ``u_seq``, ``u_inj``
average unit                         green    ``u_avgu``
solver                               cyan     ``u_solver``
result unit, CORDIC, divider, taps   magenta  ``u_resu``
correction bus transmitter           brown    ``u_ctx``
register port, register bank, CDC    navy     ``u_port``, ``u_regs``, ``u_cdc``, ``u_rst_reg``,
                                              ``u_rst_core_reg``
engine control, core reset           maroon   ``u_ctrl``, ``u_rst_core``
memory read registers and ties       teal     the wrappers of the seven memories
buffer trees, repair buffers         grey     ``rebuffer``, ``fanout``, ``load_slew``,
                                              ``max_cap``, ``input``, ``output``,
                                              ``scan_enable_``, ``scan_out_buffer_``
===================================  =======  ====================================================

You can check the data flow against the picture by following the samples
from the sample input registers in the west band into the correlator bank,
which fills the west part, and on to the average unit at the west end of
``u_avg`` in the south-east. The solver fills the middle and the space
between ``u_avg`` and the table stack, the result unit lies below
``u_result`` on the north edge, and the correction bus transmitter sits in
the north-east corner by the ``corr_*`` pins. The register port lies along
the south edge west of ``u_avg``, but the register bank is not held there,
and 151 of its 155 registers are placed more than 300 um north of that edge,
near the middle of the die.

Power grid
----------

The grid has three levels:

* Metal1 follow-pin rails along every row.
* Metal5 straps running west to east. They cross the Metal4 supply pins of
  every macro (VDD!, VDDARRAY!, VSS!) and connect them to the grid.
* TopMetal1 straps running north to south. These are the block's supply pins
  (VDD, VSS).

TopMetal2 belongs to the chip. The Metal1 rails reach the TopMetal1 straps
through a via stack at every crossing, so the TopMetal1 pitch sets the drop
along the rails.

The beam bus also runs on Metal5. The strap width and pitch must leave at
least 400 free Metal5 tracks in every north-south cut of the die (168 um at
the 0.42 um track pitch), of which the bus needs 264.

The static IR drop must stay within 3 % on each rail. It is analysed with
feed points where the chip's TopMetal2 straps land on the TopMetal1 pins, at
the pitch that :doc:`integration` asks of the chip.

Clocks
------

``clk_core`` enters on the west and ``clk_reg`` on the south. Each has its
own tree, and the two are asynchronous. The engine's clock gates
(``sg13g2_slgcp_1`` inside ``clock_gate``) sit at the root of their branches
and are part of the ``clk_core`` tree. The trees are built of buffers alone,
and every leaf is driven by ``sg13g2_buf_2`` with at most eight sinks. Left
to itself, the tree builder drove most leaves with ``sg13g2_buf_8`` and used
inverter pairs behind some gates, which cost about 1.4 mW of clock power in
the base and would put a memory hung below an inverter on the wrong edge.
Leaves of ``sg13g2_buf_2`` in place of ``sg13g2_buf_4`` took a further
0.8 mW off the clock tree, with the clock pin slew still under 125 ps.

Two skew rules apply on top of the usual targets:

* The clock pin of every SRAM must arrive no later than the flops that
  capture its read data. A late macro clock eats directly into the read path,
  which already uses about 6.0 ns of the cycle.
* Every port register must be clocked within 500 ps of the mean clock
  arrival of its domain, because the port delays in :doc:`interface` count
  from that mean arrival.

Scan
----

The block has full scan. Synthesis leaves ordinary flops. After the floorplan
they are swapped for ``sg13g2_sdfrbpq_1``, and after global placement they are
stitched into chains by location. The RTL carries the scan ports, with
``scan_out`` tied low and ``scan_in`` unused, so the RTL and the final
netlist agree at the ports. Compare them with ``scan_en`` and ``test_mode``
held at 0.

=======  ==========  =================================================
chains   clock       note
=======  ==========  =================================================
0 to 7   clk_core    balanced by flop count
8        clk_reg     the register port's clk_reg side
=======  ==========  =================================================

Every chain holds flops of one clock only, and no chain ends on the first
stage of a synchroniser. The clock gates take ``scan_en`` on their SCE
input, so the gated branches of the dump registers, the solver and result
pipelines, the average unit and the register bank shift like the rest.
``scan_en`` is driven through a buffer tree.

The shift mode holds ``scan_en`` = 1 and ``test_mode`` = 1 by case analysis,
and the func mode holds both at 0. In shift mode both clock pins carry a
25 MHz clock, and the two clocks are unrelated.

Spare cells
-----------

Spare gates let a metal-only change after tape-out add or mend logic. They
are placed as 40 groups on a grid of 8 columns by 5 rows over the core. Each
group sits at the free place nearest its grid point, clear of the memories,
their halos and the read and register port regions. The groups go in
before global placement and are fixed, so that both revisions have them in
the same places and placement works round them. The pitch of about 255 um
by 272 um puts every logic cell within about 200 um of a group.

=====================  =====  ========================================
cell                   count  use
=====================  =====  ========================================
``sg13g2_xor2_1``      8      one per bit of an 8-bit compare
``sg13g2_nor2_1``      4      first level of the compare's reduction
``sg13g2_nand2_1``     4      second level, or a counter's carry
``sg13g2_inv_1``       2      polarity
``sg13g2_mux2_1``      2      a select or a hold
``sg13g2_buf_1``       1      a repeater
``sg13g2_sdfrbpq_1``   1      a counter bit or a pipeline stage
``sg13g2_tielo``       6      hold the inputs low, at most eight each
=====================  =====  ========================================

A group of 28 cells takes 336 um2, so the 40 groups take 13,400 um2, about
1.1 % of the cell area. One group can build an 8-bit equality compare
(eight XOR gates, four NOR, three NAND and two inverters) or a counter bit
(the flop, an XOR gate and a NAND gate for the carry).

Every input is tied low and every output is left open. The spare cells are
marked so that repair leaves them alone, and their names (``spare_*``) keep
them out of the scan chains. Each spare flop is held in reset. Its clock
comes from a spare clock gate in the middle of the core
(``spare_clock_gate``), because the timer reports a register without a clock
as a gap in the constraints. That gate's enable is driven by a flop held in
reset, since the timer would take a tied enable for a stopped clock, so the
spare branch is timed but never toggles. A change that uses a spare flop
connects its clock pin to a nearby leaf of the clock tree, or drives the
gate's enable high.

Decoupling cells
----------------

Decoupling cells (``sg13g2_decap_8`` and ``sg13g2_decap_4``) go in after the
last legalisation before detailed routing. The router then sees their Metal1
and routes round it. The free stretches of every row are cut into decap
slots and ranked by their distance to the nearest clock leaf buffer or beam
stage cell. The nearest slots are filled until decap covers 85 % of the free
row area. The rest, farthest from the clock leaves and the beam stages,
takes plain fill after routing and keeps room for antenna diodes and ECO
buffers. Utilization figures count neither decap nor fill.

Timing budgets
--------------

The paths below set the pipeline and the placement. Each was worked through
at the slow corner with the sign-off's on-chip variation and clock
uncertainty, and each is within its budget.

===============================  ================================================================
path                             budget and how it is met
===============================  ================================================================
SRAM read                        About 6.0 ns of 7.27 ns from the macro clock into the read
                                 register beside the pins. No logic in between.
coupled sum in                   3.6 ns outside leaves about 3.45 ns to the input flops, which
                                 sit in the west band.
sample fan-out                   The edge register feeds copy registers, each of which drives a
                                 group of at most 12 accumulators.
accumulate                       Sign-and-swap selection and a 24-bit add in one cycle.
beam bus                         About 3.3 ns for the 1.6 mm from ``beam_west_q`` to
                                 ``beam_east_q``, buffered on Metal5 and in the channels.
chip bus                         Four cycles from the sequence SRAM clock edge to the pins.
corr_ready                       3.75 ns available. It only enables registers.
register port                    The 7.0 ns input and output delays leave 12.8 ns of the 20 ns.
multipliers                      Every 18 x 18 multiplier has two pipeline stages.
sequence reads                   At most 4 reads in every 8 cycles on the set in use.
cycle schedule                   About 1,510 cycles with three sweeps, against the limit in :doc:`spec`.
pins                             The counts above fit their edges.
Metal1 rails                     The rail drop fits within the 3 % IR budget.
===============================  ================================================================

Final drop
----------

The final drop adds the outlier gate to the average unit and keeps the
outline, the pins, the macro placement and the power grid of the base
revision. Its layout starts from the base's floorplan checkpoint
(``flow/drop_start.tcl``), which gives it the base's die, rows, tracks, pins,
macro places, blockages and register regions, and then runs the base's own
stage scripts on the drop's netlist. Because synthesis names most gates anew,
the base's placement cannot be kept for the unchanged logic, so the drop is
placed afresh inside that floorplan (``runs/09-drop-layout.rst``).

=========================  =================  =================
figure                     base               final drop
=========================  =================  =================
synthesized cells          63,795             67,774
utilization, placed        49.5 %             53.0 %
utilization, routed        51.3 %             54.6 %
=========================  =================  =================

The floorplan check holds the drop to a band of 52 to 57 % and, given the
base's DEF with ``--base``, to the base's die, rows, macro places and
orientations and every signal pin. Sign-off's frozen check holds the drop's
ports, pins, pin order and outline to the base's final layout.

.. image:: units_drop.png
   :width: 640

The drop's placement by unit, in the colours of the base's picture above. The
gate's thresholds and counters sit in the register bank, in the middle of
the die, and the average unit reaches from u_avg to it.

Revision 3
----------

Revision 3 is laid out from synthesis in the base's floorplan, as the drop
is, with the drop's regions, spare groups and power grid. It uses no spare
cell.

160 MHz speed grade
-------------------

The speed grade (``make fast-gds``) is laid out anew from its own synthesis
at 6.25 ns, in the base's floorplan. Its floorplan stage reads the base's
floorplan DEF, so the outline, rows, tracks, pins, pin order, macro places
and orientations, blockages and register regions are the base's. The power
grid, the spare groups and the decap follow the base's plan, and the supply
feed points are the base's. The sign-off command's frozen check holds the
ports, pins, pin order and outline to the base's final DEF, and the grade's
LEF has the base's 729 pins and 854 shapes. No macro was moved, because no
placed or routed report showed a path that a move would shorten: the read
paths from the memories kept at least 0.7 ns of slack.

The grade differs from the base in two places, both set in
``flow/fast.tcl`` and used by the shared stage scripts only when the grade
is built.

Core reset tree
~~~~~~~~~~~~~~~

The core reset's release is carried from the synchroniser's test_mode
multiplexer to the 5,284 clear pins of ``clk_core`` by a planned buffer
tree, built in the placement stage by ``flow/reset_tree.tcl``. The clear pins
are split by region into clusters of at most eight, every pin is five
buffers below the multiplexer, and each buffer stands at the middle of its
loads and is sized for about 0.25 ns of delay. The tree's nets are kept from
later repair. In the released levels repair buffered the same net with up to
22 buffers in series, which at 6.25 ns left the release's recovery at
+0.18 ns. The tree gives +2.39 ns at the slow corner, with an insertion of
0.91 to 2.34 ns from the multiplexer (0.33 to 0.85 ns at the fast corner),
in run 21.

The release still leaves the synchroniser on the same clock edge, so the
core comes out of reset on the same cycle as in revision 3. The grade has no
release register per region: such a register would sit in a scan chain
behind the synchroniser's bypass, and the first 0 shifted through it would
clear its region.

Memory clocks
~~~~~~~~~~~~~

Every memory clock pin must arrive at least 0.2 ns before the registers that
capture its read data, at the slow corner, because the macro's clock to
output (5.13 to 5.46 ns with derating) leaves little of the 6.25 ns cycle.
Each pin hangs on the clock net ahead of its read registers' clock gate, as
in the released levels, and that already gives a lead of 0.53 to 0.74 ns
(run 21).
``make fast-grade-report`` checks the lead and lists every path from a DOUT
with its clock skew (run 18).
