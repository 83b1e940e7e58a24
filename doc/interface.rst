Interface
=========

This page gives everything that can be seen at the ports of ``cpcal``: the
pins, the protocols on them, the register map, the behaviour of each reset,
and the outcome wherever two requests meet on one address or memory. You can
verify the block from this page and :doc:`spec` alone.

Ports
-----

Every minimum input and output delay is 0 ns. Delays count from the mean
clock arrival at the registers. Each input is driven by ``sg13g2_buf_4`` and
each output carries 10 fF.

================  =====  =====  ===========  ===============================================
port              dir    bits   side         timing (func mode)
================  =====  =====  ===========  ===============================================
clk_core          in     1      west         137.5 MHz
rst_core_n        in     1      west         asynchronous, active low
beam_in           in     264    west         input 2.9 ns of clk_core
sum_i, sum_q      in     12     west         input 3.6 ns of clk_core
beam_out          out    264    east         output 3.3 ns of clk_core
chip_data         out    32     north        output 2.9 ns of clk_core
corr_valid        out    1      north        output 3.3 ns of clk_core
corr_chain        out    4      north        output 3.3 ns of clk_core
corr_word         out    2      north        output 3.3 ns of clk_core
corr_data         out    32     north        output 3.3 ns of clk_core
corr_ready        in     1      north        input 3.3 ns of clk_core
clk_reg           in     1      south        50 MHz, asynchronous to clk_core
rst_reg_n         in     1      south        asynchronous, active low
reg_req           in     1      south        input 7.0 ns of clk_reg
reg_we            in     1      south        input 7.0 ns of clk_reg
reg_addr          in     12     south        input 7.0 ns of clk_reg
reg_wdata         in     32     south        input 7.0 ns of clk_reg
reg_ack           out    1      south        output 7.0 ns of clk_reg
reg_rdata         out    32     south        output 7.0 ns of clk_reg
scan_en           in     1      south        shift mode only
test_mode         in     1      south        1 in shift mode, 0 in func mode
scan_in           in     9      south        shift mode, 16 ns of the 40 ns shift clock
scan_out          out    9      south        shift mode, 16 ns of the 40 ns shift clock
================  =====  =====  ===========  ===============================================

Beam bus
--------

``beam_out`` is ``beam_in`` delayed by exactly two ``clk_core`` cycles. The bus
is data only and is not interpreted. While ``rst_core_n`` is asserted both
stages hold 0.

Chip bus
--------

``chip_data`` carries the injector's current sequence word, each word for
eight cycles, as :doc:`spec` describes. It is 0 while ``ENABLE`` is 0 and
while the core is in reset. From the sequence SRAM's clock edge to the pins takes at most four cycles.

Coupled sum
-----------

``sum_i`` and ``sum_q`` are sampled every cycle. The samples are ignored while
``ENABLE`` is 0 or the core is in reset.

Correction bus
--------------

A word moves on a rising ``clk_core`` edge at which ``corr_valid`` and
``corr_ready`` are both high. While ``corr_valid`` is high and ``corr_ready``
is low, ``corr_valid``, ``corr_chain``, ``corr_word`` and ``corr_data`` hold.
``corr_valid`` may rise whatever ``corr_ready`` is, and ``corr_ready`` may
change in any cycle. Each result pass sends 64 words, chains 0 to 15 in
order and words 0 to 3 of each, with the contents given in :doc:`spec`. A
table write that the pass meets while it waits on the queue ends it early,
as `Where requests meet`_ gives. Every
output is driven straight from a register. ``corr_valid`` is low while the
core is in reset.

Register port
-------------

The port is a four-phase request and acknowledge handshake on ``clk_reg``:

1. The host sets ``reg_we``, ``reg_addr`` and (for a write) ``reg_wdata``, and
   raises ``reg_req`` in the same or a later cycle.
2. The block performs the access and raises ``reg_ack``. For a read,
   ``reg_rdata`` is valid from the cycle in which ``reg_ack`` is first high
   until ``reg_req`` falls.
3. The host lowers ``reg_req``. It holds ``reg_we``, ``reg_addr`` and
   ``reg_wdata`` until then.
4. The block lowers ``reg_ack``. The host may raise ``reg_req`` for the next
   access in the cycle after it sees ``reg_ack`` low.

``reg_req`` and ``reg_ack`` each cross through a two-flop synchroniser. An
access to a memory that the engine owns waits, at most one segment and a swap
boundary, a stalled correction bus included.

If the host lowers ``reg_req`` before ``reg_ack`` has risen, the block drops
the access if it has not yet performed it. Whether a dropped write took place
is not defined, so the host should only do this after a reset. A write that
is repeated writes the same value, so it is always safe to repeat one.

Latency
~~~~~~~

The port starts an access at the first ``clk_reg`` edge that samples
``reg_req`` high while the port is free. Its request then passes the
synchroniser into the core, which performs the access and raises its
acknowledge a time ``t`` after that edge. The acknowledge passes the other
synchroniser and one more register, so ``reg_ack`` rises after edge
``3 + ceil(t / Tr)``, counted from the start edge (edge 0), where ``Tc`` and
``Tr`` are the ``clk_core`` and ``clk_reg`` periods:

================================================  ============  =========  ===========
access                                            t             edges      ns
================================================  ============  =========  ===========
register, unmapped address, write to 0x400-0x4FF  2 Tc to 3 Tc  4 or 5     80 or 100
sequence write, no swap pending                   3 Tc to 4 Tc  5          100
sequence read, no swap pending                    5 Tc to 6 Tc  5 or 6     100 or 120
table, average or results memory                  over 3 Tc     5 or more  100 or more
================================================  ============  =========  ===========

The edges and times are those of 137.5 MHz and 50 MHz, and `160 MHz speed
grade`_ gives the grade's. A memory that the engine owns adds its wait, as
does a sequence access or SWAP write while a swap is pending. For other
clock rates the shortest access takes
``4 + floor(2 Tc / Tr)`` edges and a register access at most
``3 + ceil(3 Tc / Tr)``. The values are those of a zero-delay simulation,
which the testbench checks on every access. In silicon either synchroniser
can resolve one cycle late, so allow one more ``clk_core`` cycle in ``t``
and one more ``clk_reg`` edge (a register access then takes up to 6 edges,
120 ns). The minimum never moves.

``reg_ack`` falls at the first edge that samples ``reg_req`` low, but not
before the core has cleared its acknowledge. That takes as many edges after
the rise of ``reg_ack`` as a register access takes after its start (4 or 5),
because the request falls at the edge at which ``reg_ack`` rises. A host that
lowers ``reg_req`` at once therefore sees ``reg_ack`` fall 3 or 4 edges
later, and one that waits 5 edges or more sees it fall at the edge that
samples ``reg_req`` low. ``reg_ack`` changes only at ``clk_reg`` edges, a
core reset included. If ``rst_core_n`` falls while ``reg_ack`` is high,
``reg_ack`` stays high until the first edge that samples ``reg_req`` low.
If ``reg_req`` is already low, ``reg_ack`` falls no later than the second
edge after ``rst_core_n`` fell. An access that the port has not acknowledged
when ``rst_core_n`` falls is performed again once the core is out of reset.

A request that you withdraw after the port has started it makes the port
settle. The port takes no new request before the seventh edge after the one
that sampled ``reg_req`` low, so an access that follows at once takes up to
6 cycles longer. The settle time lets an acknowledge that the core raised
just before it saw the request fall clear both synchronisers, which takes up
to ``ceil(4 Tc / Tr) + 1`` edges with a late synchroniser. The 6 cycles
therefore hold for a ``clk_core`` period of up to 1.25 ``clk_reg`` periods.

Register map
------------

Addresses are word addresses. Unmapped addresses read 0 and ignore writes.
Read-only locations ignore writes. Revision 3 is the final drop with a change
to ``CTRL`` and ``VERSION`` alone, so what this page gives for the final drop
holds for revision 3 unless a row names revision 3.

=============  ======  =====================================================
address        access  contents
=============  ======  =====================================================
0x000-0x0FF    RW      sequence set that neither reader uses, word = chip
0x100-0x1FF    RW      table T_0, word 16*i + j, I in 15:0, Q in 31:16
0x200-0x2FF    RW      table T_1
0x300-0x3FF    RW      table T_2
0x400-0x47F    R       average SRAM, word (a - 0x400) >> 1; even a: bits 31:0 (I), odd: 63:32 (Q)
0x480-0x4FF    R       results SRAM, word (a - 0x480) >> 1; even a: bits 31:0, odd: 63:32
0x800          RW      CTRL
0x801          RW      A_REF, bits 15:0, reset 0x1000
0x802          RW      A_MIN, bits 15:0, reset 0x0040
0x803          R, W    STATUS; a write of any value clears DROPPED and WEAK
0x804          R       VERSION
0x810-0x81F    RW      final drop: THRESHOLD of chain a - 0x810, bits 24:0, reset 0x1FFFFFF, bits 31:25 read 0; base: reserved, read 0
0x820-0x823    R       final drop: withheld counters, chain 4w + b in bits 8b+7:8b of word w = a - 0x820; base: reserved, read 0
=============  ======  =====================================================

Table entries have 16 bits per component, so bits 31:16 and 15:0 of a table
word are both kept.

CTRL
~~~~

=======  ============  =====  ======================================================
bits     field         reset  meaning
=======  ============  =====  ======================================================
0        ENABLE        0      injector, correlators and engine run
1        HOLD          0      averages only; no solve, result pass or correction word
2        SWAP          0      write 1 to swap the sequence sets; reads 1 while pending
5:4      SWEEPS        2      Gauss-Seidel sweeps; 0 runs one sweep
11:8     AVG_SHIFT     4      average weight 2**-AVG_SHIFT
15:12    LOOP_SHIFT    2      delay smoothing 2**-LOOP_SHIFT
23:16    LOOP_DELAY    0      samples from chip bus to coupled sum, taken when ENABLE rises
27:24    RELOAD        8      final drop: consecutive withheld dumps after which a chain
                              reloads its average, 0 for never; base: reads 0
31       RELOAD_WRITE  \-     revision 3: 1 loads RELOAD from bits 27:24 of the same write,
                              0 leaves RELOAD as it is, reads 0; base and final drop: reads 0
=======  ============  =====  ======================================================

Other bits read 0. A CTRL write with SWAP = 1 also sets HOLD, whatever the
written HOLD bit is. A write with SWAP = 0 never cancels a pending swap.

STATUS
~~~~~~

=======  =========  =====================================================
bits     field      meaning
=======  =========  =====================================================
0        INJ_SET    set the injector reads, 0 = A, 1 = B, 0 after rst_core_n
1        COR_SET    set the correlators read, 0 after rst_core_n
2        PENDING    a swap is pending
5:4      PHASE      0 idle, 1 average, 2 solve, 3 result
15:8     DROPPED    dumps dropped because the engine was busy, saturating at 255
23:16    WEAK       chain results that were weak, saturating at 255
31:24    RELOADS    final drop: reloads by the RELOAD rule over all chains, wrapping at
                    256, cleared only by rst_core_n, not by a STATUS write; base: 0
=======  =========  =====================================================

VERSION
~~~~~~~

Bits 7:0 give the revision (1 for the base, 2 for the final drop, 3 for
revision 3), bits 11:8 give ``LAGS``. The other bits read 0.

Where requests meet
-------------------

=========================================  ======================================================================
case                                       outcome
=========================================  ======================================================================
sequence access, no swap pending           goes to the set that neither reader uses
sequence access or SWAP, swap pending      waits until the swap completes, then goes to the new free set
SWAP written, ENABLE 0 before or after it  completes at once; both readers change set
ENABLE cleared while a swap is pending     the swap completes at once
table access during solve                  waits for the result phase
table read in result phase                 performed while the leakage pass waits for a chain slot or has read
                                           its last chain
table write in result phase                performed once the leakage pass has read its last chain. If the result
                                           pass waits on the queue first, the write ends the leakage pass at the
                                           chain it has reached: the chains it has started are finished and sent,
                                           and the later chains get no words in that pass and keep their results
                                           words and delay estimates
average SRAM read                          waits for the idle phase, or for the result pass to wait on the queue
results SRAM read                          performed at once outside the result phase, with the word of the last
                                           pass; in the result phase it waits until the phase ends or the result
                                           pass waits on the queue
CTRL write during a pass                   AVG_SHIFT is taken at the start of each average phase, SWEEPS at the
                                           start of each solve, LOOP_SHIFT from any chain of the running pass
                                           onwards (as A_REF and A_MIN); HOLD and ENABLE are sampled when the
                                           average phase ends
SWAP and RELOAD_WRITE in one write         revision 3: both take effect; RELOAD loads at the write, and the swap
                                           starts and sets HOLD as for any SWAP write
STATUS write and a counter increment       in one cycle, the clear wins
A_REF or A_MIN written during a pass       the new value may apply from any chain of that pass onwards
LOOP_DELAY written while ENABLE = 1        applies at the next rise of ENABLE
THRESHOLD or withheld counter access       final drop: performed at once in every phase, never waits for the
                                           engine
THRESHOLD written in average phase         final drop: the chain's decision in that phase uses the old or the new
                                           value (order is free); every average phase that starts after the
                                           acknowledge uses the new value
withheld counter read as a count lands     final drop: order is free; the read returns the count before or after
                                           the increment, the next read shows it, and no count is lost
withheld counter word written              final drop: ignored, the counters go on counting
average SRAM read after withheld dump      final drop: in the idle phase that follows, every lag of the withheld
                                           chain reads its value from before the segment, and the other chains
                                           read their new averages
RELOAD changed in average phase            final drop: each chain's check in that phase uses the old or the new
                                           value (order is free); a chain whose consecutive count already reaches
                                           the new value reloads at its next withheld dump. Revision 3: only a
                                           CTRL write with RELOAD_WRITE = 1 changes RELOAD, and it does so as in
                                           the final drop. After a write with RELOAD_WRITE = 0 every check uses
                                           the value that RELOAD held before it
swap at once during average phase          final drop: the clear is held until the phase's last write slot, so
                                           every chain of the phase is gated on the loaded bits it started with
ENABLE toggled during average phase        final drop: the phase completes with the gate; the clear of the first
                                           dump after the rise is held until the phase's last write slot
STATUS read as a reload is counted         final drop: order is free; the read returns RELOADS before or after
                                           the reload, the next read shows it
STATUS write and a reload together         final drop: the write clears DROPPED and WEAK only, and RELOADS counts
                                           the reload
=========================================  ======================================================================

Resets
------

=============  =====================================================================
reset          effect, with the other domain running
=============  =====================================================================
rst_core_n     clears the core domain: registers to their reset values, accumulators,
               loaded and gain-valid bits, delay estimates to 0, the correction queue.
               ``chip_data``, ``beam_out`` and ``corr_valid`` are 0, the coupled sum
               is ignored, and a register access waits without an acknowledge. An
               acknowledge that was on its way is cleared and never reaches ``reg_ack``,
               and one already on ``reg_ack`` stays until an edge samples
               ``reg_req`` low.
rst_reg_n      clears the clk_reg side of the register port. No acknowledge is given
               and no request is accepted. An access that the core had started
               completes inside the core and its acknowledge is discarded.
=============  =====================================================================

Each reset is asserted asynchronously and released through a two-flop reset
synchroniser in its domain. ``rst_core_n`` also reaches the clk_reg side
through a synchroniser of its own, which clears the acknowledge synchroniser.
Each reset must be asserted for at least 8 ``clk_reg`` cycles (160 ns, 22
``clk_core`` cycles at 137.5 MHz), which clears both synchronisers and the
handshake in either direction. SRAM contents and the registers that drive
SRAM address and data pins are not reset. In shift mode, ``test_mode``
bypasses both reset synchronisers.

160 MHz speed grade
-------------------

The 160 MHz speed grade has revision 3's ports, protocols, register map and
reset behaviour, with ``clk_core`` at 160 MHz (6.25 ns). ``clk_reg`` stays at
50 MHz and the shift mode at 25 MHz on both clock pins. The register fields
hold no times. The withheld counters and ``STATUS.RELOADS`` count dumps and
wrap sooner at 160 MHz, as :doc:`spec` gives under 160 MHz speed grade.

Port timing
~~~~~~~~~~~

The port budgets are those of the `Ports`_ table, in nanoseconds, with the
same minimum delays, drivers and loads. The block's part of each
``clk_core`` cycle is therefore 1.02 ns shorter than at 137.5 MHz. The table
gives what is left inside the block once the budget and the 0.22 ns setup
uncertainty are taken from the period.

==================================  ===============  =====================  =========  =========
ports                               budget           path inside the block  137.5 MHz  160 MHz
==================================  ===============  =====================  =========  =========
beam_in                             input 2.9 ns     pin to edge register   4.15 ns    3.13 ns
sum_i, sum_q                        input 3.6 ns     pin to edge register   3.45 ns    2.43 ns
beam_out                            output 3.3 ns    edge register to pin   3.75 ns    2.73 ns
chip_data                           output 2.9 ns    edge register to pin   4.15 ns    3.13 ns
corr_* outputs                      output 3.3 ns    edge register to pin   3.75 ns    2.73 ns
corr_ready                          input 3.3 ns     pin to the skid        3.75 ns    2.73 ns
                                                     buffer's enable
reg_* (``clk_reg``)                 7.0 ns, in and   pin to register and    12.78 ns   12.78 ns
                                    out              register to pin
==================================  ===============  =====================  =========  =========

The scan ports keep their 16 ns of the 40 ns shift clock.

Register port latency
~~~~~~~~~~~~~~~~~~~~~

At 160 MHz and 50 MHz the acknowledge comes after these edges, counted as
under `Latency`_:

================================================  ============  =========  ===========
access                                            t             edges      ns
================================================  ============  =========  ===========
register, unmapped address, write to 0x400-0x4FF  2 Tc to 3 Tc  4          80
sequence write, no swap pending                   3 Tc to 4 Tc  4 or 5     80 or 100
sequence read, no swap pending                    5 Tc to 6 Tc  5          100
table, average or results memory                  over 3 Tc     4 or more  80 or more
================================================  ============  =========  ===========

A register access takes 4 edges, and the core has cleared its acknowledge
4 edges after ``reg_ack`` rose. A host that lowers ``reg_req`` at
once sees ``reg_ack`` fall 3 edges later, and one that waits 4 edges or more
sees it fall at the edge that samples ``reg_req`` low. With a late
synchroniser in silicon a register access still takes up to 6 edges
(120 ns). The settle time after a withdrawn request is the same as at
137.5 MHz.

Reset length
~~~~~~~~~~~~

Each reset must be asserted for at least 8 ``clk_reg`` cycles (160 ns), which
is 25.6 ``clk_core`` cycles at 160 MHz. The core leaves reset on the same
``clk_core`` edge after the release of ``rst_core_n`` as in revision 3.
