Integration
===========

``cpcal`` is delivered as a hard block with its supply pins on TopMetal1 and
its signal pins on all four edges (see :doc:`floorplan`). It needs two
clocks, two resets and the chip's TopMetal2 supply straps. It drives the
chip bus to the front ends and returns one gain and one fractional delay per
transmit chain on the correction bus.

Clocks and resets
-----------------

=============  ============================================================
pin            what the chip must provide
=============  ============================================================
clk_core       137.5 MHz, on the west edge
clk_reg        50 MHz, on the south edge, asynchronous to clk_core
rst_core_n     active low, asserted asynchronously, at least 160 ns
rst_reg_n      active low, asserted asynchronously, at least 160 ns
=============  ============================================================

The minimum reset length is 8 ``clk_reg`` cycles (22 ``clk_core`` cycles at
137.5 MHz), and both clocks must run during it. Only then are both
synchronisers and the register handshake cleared in either direction. The
block releases each reset through its own synchroniser, so you need not
align the release with either clock. Each reset clears its own domain only,
so you can reset the core while the register port stays up, and the other
way round.

Power
-----

The block's VDD and VSS pins are TopMetal1 straps running north to south.
Run the chip's TopMetal2 straps west to east across the block and land them
on every TopMetal1 pin they cross.

The block's IR-drop figure assumes a TopMetal2 pitch of 100 um or less for
each supply. The analysis feeds VDD at 50 um from the die's south edge and
every 100 um above, and VSS 50 um further north, at each TopMetal1 pin that
such a strap crosses (``flow/feed_points.py`` writes the points from the
final DEF). The block holds its static drop within 3 % on each rail from
those feed points down to the cells. Drops add through the hierarchy, so the
3 % is the block's share of the chip's budget, and your grid down to the
TopMetal1 pins must fit in what is left. With a chip budget of 5 %, for
example, the chip grid may drop 2 % at the block's pins. If your straps are
farther apart than 100 um, the block's drop must be analysed again.

Routing over the block
----------------------

TopMetal2 is left to the chip over the whole block. The GDS holds no shape
on it, neither wire nor fill, so your straps and signal wires can cross the
block anywhere on that layer. ``make gds-layers`` checks both revisions'
GDS for this, and ``make signoff`` fails on any TopMetal2 shape.

The abstract LEF declares the following on each layer:

=================  =========================================================
layer              what the LEF declares
=================  =========================================================
Metal1 to Metal5   an obstruction over the whole die
Metal2, Metal3     the signal pins on the four edges, cut out of the
                   obstruction with 0.5 um round each pin
TopMetal1          the VDD and VSS pins (4 um straps 10 um apart, one pair
                   every 100 um), cut out with 2 um round each, and an
                   obstruction over the rest of the die
TopMetal2          nothing
=================  =========================================================

The obstructions cover the block's fill as well as its cells and wires, so a
router that follows the LEF will not run wires through the block on Metal1
to TopMetal1. Reach the signal pins from outside the die edge, and the
supply pins from TopMetal2.

Fill
----

The GDS carries Activ and metal fill on the kit's filler datatype (22) on
Activ, Metal1 to Metal5 and TopMetal1, so that the block meets the kit's
density rules for these layers on its own. The fill floats and keeps the
kit's fill spacings to every drawn shape.

The block has no TopMetal2 fill, so checked alone it fails the kit's global
TopMetal2 density minimum (TM2.c, 25 %). Your TopMetal2 fill must provide
that density over the block, around your straps and wires.

Coupler path and loop delay
---------------------------

Each front end must add the injected sequence (from ``chip_data``) behind its
correction filter, so that the coupler path the block measures does not
contain the correction. The delay loop relies on this, because its delay
estimate is a smoothed measurement of the raw path. With the correction
inside the measured path the estimate would settle at half the true delay.

Software sets ``LOOP_DELAY`` to the nominal number of samples from the chip
bus pins back to the coupled-sum pins. The block measures each chain's delay
within plus or minus 4 samples of that value, so every chain's own path must
lie in that range.

Applying the corrections
------------------------

Each result pass sends 64 words on the correction bus, four per chain, laid
out as :doc:`spec` gives them. The front end of chain k keeps the words with
``corr_chain`` = k and should apply them together once word 3 has arrived,
so that a new gain never meets old taps.

The correction is a complex gain ``G`` and a delay of ``-4 * delta``
samples, where ``delta`` is the chain's delay estimate (word 3). The delay is
split into a whole-sample part ``W`` (word 3) and a fraction, which the four
taps ``h0`` to ``h3`` (words 1 and 2) interpolate. The front end computes::

    y[n] = G * ( h0 x[n-W+1] + h1 x[n-W] + h2 x[n-W-1] + h3 x[n-W-2] )

``W`` can be as low as -4, so the filter reaches 5 samples ahead of ``n``.
Every front end must therefore add the same fixed base latency of at least 5
samples, which makes the correction causal and shifts all chains equally.

Until a chain has its first valid result it is sent the neutral gain
(1.0, 0) with the taps of its current delay, and word 3 carries the NEUTRAL
flag. A weak chain keeps its previous delay and gain. Neither case needs
handling in the front end.

Scan and test
-------------

The block has 9 scan chains. Chains 0 to 7 run on ``clk_core`` and chain 8 on
``clk_reg``.

==========  =========================================================
mode        what you drive
==========  =========================================================
func        ``scan_en`` = 0 and ``test_mode`` = 0
shift       ``scan_en`` = 1, ``test_mode`` = 1, 25 MHz on both clock pins
==========  =========================================================

In shift mode ``test_mode`` bypasses both reset synchronisers, so the tester
controls ``rst_core_n`` and ``rst_reg_n`` directly. ``scan_in`` and
``scan_out`` are timed at 16 ns of the 40 ns shift clock. Tie ``scan_en`` and
``test_mode`` to 0 on a chip without scan.

The SRAM macros' BIST ports are tied off inside the block. You can test the
memories through the register port instead. The free sequence set and the
three tables can be written and read back, and a swap with ``ENABLE`` at 0
completes at once, which brings the other sequence set within reach. The
average and results memories can only be read.

Views
-----

``make views`` builds these views for the base in ``build/views`` and for
the final drop in ``build/drop/views``, and ``make eco-views`` builds revision
3's in ``build/drop_eco/views``, with the base's pins in its LEF.
``make fast-views`` builds the speed grade's in ``build/fast/views`` and
compares its LEF with the base's pin by pin. Each
corner's Liberty and SPEF are written in a session with that corner alone, so
the fast view holds the fast corner's clock-to-output delays.

============  ============================================================
view          content
============  ============================================================
GDS           full layout with the SRAM macros merged in
LEF           abstract with the outline, pins, supply pins and obstructions
Liberty       timing model per corner: slow (1.08 V, 125 C), typical
              (1.20 V, 25 C) and fast (1.32 V, -40 C)
netlist       routed Verilog netlist with the scan chains stitched
SPEF          per corner: the routed block's nominal extraction, with every
              capacitance scaled for the corner (1.12 slow, 1.0 typical,
              0.88 fast) and resistance left nominal, as sign-off times it
SDC           constraints for the func and the shift mode
============  ============================================================

Revisions
---------

There are three revisions: the base, the final drop and revision 3, which is
the final drop with ``CTRL`` bit 31 as ``RELOAD_WRITE``. They have the same
outline, the same pins (``make views`` compares every level's LEF with the
base's pin by pin) and the same power grid and supply feed points, so you can
swap one set of views for another without changing the chip. Software tells them apart by
the revision number in ``VERSION`` bits 7:0 (1 for the base, 2 for the final
drop, 3 for revision 3).

The final drop adds an outlier gate to the average unit. A chain whose new
dump differs from its average by more than the chain's threshold is not
averaged that segment, and its counter counts it. The gate adds 4 cycles to
the average phase. The drop uses addresses that the base reserves, and one
field of each of ``CTRL`` and ``STATUS``:

================  ======  ============================================================
register          access  contents in the final drop (the base reads 0, ignores writes)
================  ======  ============================================================
0x810-0x81F       RW      THRESHOLD of each chain, 25 bits, reset 0x1FFFFFF (never
                          withholds)
0x820-0x823       R       withheld counters, four 8-bit counters a word, running free
                          and wrapping, cleared only by ``rst_core_n``
CTRL 27:24        RW      RELOAD, consecutive withheld dumps after which a chain
                          reloads its average, reset 8, 0 for never
STATUS 31:24      R       RELOADS, reloads over all chains, wrapping, cleared only by
                          ``rst_core_n``
================  ======  ============================================================

Because the counters are never cleared, software takes the difference of two
reads modulo 256, and no count is lost between a read and a clear. With every
threshold at its reset value the drop averages exactly as the base does.

Revision 3 has the drop's function except for its revision number and ``CTRL``
bit 31 (``RELOAD_WRITE``), which :doc:`spec` describes under Revision 3. A
``CTRL`` write loads ``RELOAD`` only when that bit is set. On the final drop
every ``CTRL`` write loads ``RELOAD``, so software written for the base, which
writes 0 there, turns the recovery rule off. On revision 3 such software runs
unchanged, and ``RELOAD`` keeps its reset value of 8 unless software writes it
with bit 31 set. Software written for the drop that changes ``RELOAD`` must
set bit 31 in that write on revision 3.

160 MHz speed grade
-------------------

The 160 MHz speed grade (release 1.4) is revision 3 with ``clk_core`` at
160 MHz, for terminals with a 20 Mchip/s code. Its function and registers
are revision 3's, and its layout is built anew from synthesis. The outline
(2,053.44 x 1,372.80 um), the pins and their order, the macro places and the
supply feed points are the base's. The grade therefore takes the place of
any other revision without a change to the chip's floorplan or straps.
``VERSION`` reads 3 as on revision 3, and software must tell the grades
apart by the chip's identification.

=============  ============================================================
pin            what the chip must provide
=============  ============================================================
clk_core       160 MHz (6.25 ns), on the west edge
clk_reg        50 MHz, on the south edge, asynchronous to clk_core
rst_core_n     active low, asserted asynchronously, at least 160 ns
rst_reg_n      active low, asserted asynchronously, at least 160 ns
=============  ============================================================

The minimum reset length is still 8 ``clk_reg`` cycles, which is 25.6
``clk_core`` cycles at 160 MHz. Scan shift runs at 25 MHz on both clock pins,
as for the other revisions.

The port budgets are the other revisions' in nanoseconds, because the
neighbours' registers and the wires to the block do not get faster. Your
side of each interface keeps its time, and the block's side of each
``clk_core`` cycle is 1.02 ns shorter (:doc:`interface` gives what is left
for each port). Minimum delays are 0 ns, delays count from the mean clock
arrival at the registers, each input is driven by ``sg13g2_buf_4`` and each
output carries 10 fF.

================  ======================================  ==================================
interface         ports                                   budget
================  ======================================  ==================================
beam bus in       ``beam_in``                             input 2.9 ns of clk_core
coupled sum       ``sum_i``, ``sum_q``                    input 3.6 ns of clk_core
beam bus out      ``beam_out``                            output 3.3 ns of clk_core
chip bus          ``chip_data``                           output 2.9 ns of clk_core
correction bus    ``corr_valid``, ``corr_chain``,         3.3 ns of clk_core, in and out
                  ``corr_word``, ``corr_data``,
                  ``corr_ready``
register port     ``reg_*``                               7.0 ns of clk_reg, in and out
test              ``scan_in``, ``scan_out``               16 ns of the 40 ns shift clock
================  ======================================  ==================================

The clock uncertainty (220 ps for setup, 50 ps for hold) and the corners
(slow_1p08V_125C with 5 % on-chip variation, and hold also at
fast_1p32V_m40C) are those of the other revisions.

The grade's constraints bound the register port's crossings, from
``clk_reg`` to ``clk_core`` and back, by one ``clk_core`` period, which is
6.25 ns in both modes against 7.0 ns in the released revisions. The bound
from the reset pins to their synchronisers stays 5.0 ns in func mode, below
one core period, so that an assertion reaches both synchronisers within the
cycle in which it arrives.

The grade's power target is at most 44.85 mW at the workload, which keeps
its energy per sample within 10 % of revision 3's (35.04 mW x 160 / 137.5 x
1.10). Its static IR drop stays within 3 % on each rail with the straps and
feed points given under `Power`_.
