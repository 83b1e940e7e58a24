Run 16: release 1.3, metal-only change of the final drop
=========================================================

Software written for the base writes 0 in CTRL bits 27:24, which in the drop
turns the RELOAD recovery rule off. Revision 3 makes CTRL bit 31 a
RELOAD_WRITE bit and reads 3 in VERSION, and it is built on the drop's final
layout of release 1.2 by rewiring spare cells on Metal1 to Metal3. The base and
the drop keep their RTL, scripts and layouts. This run signs off release 1.3,
commit f7ff81d, from a clean checkout with the locked limits beside it.

The change
----------

* The RTL patch (``eco/metal/rtl.patch``) is written in the form of the
  gates, so that every register's next state matches the netlist's from any
  state (DR-30). RELOAD loads under bit 31, and bit 0 of the read data is
  ORed with a decode of address 0x804 after the register and memory select.
  VERSION stays 2 in the case statement.
* ``make eco`` starts from the drop's final DEF and GDS only after
  ``flow/layout_digest.py`` has matched them with the digests of release
  1.2's drop (``eco/metal/release_1_2_drop.digest``, 42 entries: the DEF, the
  cell hierarchy and 40 GDS layers). It was seen to fail on a drop whose
  metal fill was made with one fill setting changed (five fill layers
  differ), on a DEF with one line changed, on an unfilled stream and on a
  planted GatPoly and TopMetal2 box (DR-33).
* ``flow/metal_eco_edit.tcl`` finds the RELOAD flops, the held write-data
  and address nets, the read-data register's AND-OR gate and the spare
  cells by query, and rewires 19 spare cells in 7 groups
  (``doc/floorplan.rst``, gate map). No cell is added, removed, moved or
  resized.
* A net that loses a pin keeps its wire above Metal3. ``flow/metal_eco.py
  prune`` cuts the branch to the lost pin on Metal1 to Metal3 only (four
  elements on each of the three write-data nets), and leaves a stub where
  the branch came down from Metal4 (two nets).
* The router, left to itself, extends an existing net from its Metal4 or
  Metal5 trunk and moves neighbouring wires, dont_touch or not (trials 1 to
  3 below). So every wire but the new ones is written as FIXED, and a net
  that gains pins reaches them through a temporary net from a pin at a tap
  point on its own Metal2 or Metal3 wire. The tap point lies on wire that
  reaches the driver on Metal1 to Metal3, on a free track of the other
  layer, and the tap is joined after routing with a Via2. The new wires are
  held to Metal1 to Metal3 (DR-32).
* Antennas are checked after the taps are joined: 0 violations, so no
  jumper and no diode was needed. The router's rule check finds 0 markers.
* Three spare outputs (and a fourth in the next round) lie under other
  nets' Metal2, so the router could not reach them without moving those
  nets. The script lists them and picks again, three rounds in all.
* CTRL bit 31 reaches the four selects through a spare buffer: its register
  drove 338.5 fF against the 300 fF limit without it, the only failure of
  the first trial sign-off.

Trials
------

Each trial added one NAND2 on two address nets of the drop and routed it,
on the drop's final database (``build/drop/final``).

===  ==========================================  =========================================
no.  routing                                     result
===  ==========================================  =========================================
1    incremental global route, the changed nets  both address nets routed anew without
     limited to Metal1 to Metal3                 their Metal4 and Metal5 wire
2    the same, every other net dont_touch        the same, and three held nets moved
3    no layer limit                              old wire kept, new branch on Metal4 and
                                                 Metal5
4    temporary net from a tap pin on the wire    the held net moved to clear the pin
5    every other wire FIXED, tap pin off the     run 16: only the changed nets differ
     parent's layer, joined after routing
===  ==========================================  =========================================

Results
-------

``make signoff RECORD=1`` took 1 h 41 min (08:00 to 09:41) and ended with
exit status 0: **SIGNOFF PASS** for ``cpcal`` (29 checks), ``cpcal_drop``
(30) and ``cpcal_drop_eco`` (31, faults included), and every project check of
each revision passed. The rebuilt base and drop DEFs are byte-identical to
release 1.2's (sha256 95d791ca... and da70b03f...), so their figures are run
15's, and ``runs/signoff.csv`` keeps their rows unchanged. The metal change
took 218 s and three rounds, and its DEF equals that of the trial build in
the working tree, on which the density and extra-rule decks ran.

==============================  ==========================  ==========================
figure                          drop, release 1.2           revision 3
==============================  ==========================  ==========================
cells added, removed, moved,    \-                          0, 0, 0, 0 (frozen check,
resized                                                     13 items pass)
spare cells used                \-                          19 in 7 groups
nets_rerouted                   \-                          55 (19 new, 36 with changed
                                                            pins)
setup, slow, func               +0.733 ns                   +0.733 ns (same path)
setup, slow, shift              +1.407 ns (path delay)      +1.113 ns, ``req_addr[7]`` to
                                                            ``core_rdata[0]`` through
                                                            the VERSION term
hold, fast                      +0.090 ns                   +0.090 ns
power, workload, typical        35.04 mW                    35.04 mW (35.042 against
                                                            35.039)
clock slew, port skew           101.2 ps, 0.127 ns          101.2 ps, 0.127 ns
IR drop                         0.128 %                     0.128 %
DRC, LVS, antennas              0, clean, 0                 0, clean, 0
extra rules                     0 markers (run 14, 1.1)     see below
density deck                    TM2.c alone fails           TM2.c alone fails (pending)
coverage                        98.64 %, 98.19 %            98.64 %, 98.19 %
mutants                         30/30, 18/20                30/30, 18/20; faults 10/10
rtl random points               783                         785
synthesized cells               67,405                      67,334
==============================  ==========================  ==========================

The worst paths (``make worst-paths``) are the drop's in func setup and
hold. In shift mode the worst path-delay path now runs from
``u_port.req_addr[7]`` through the decode and the OR term into
``u_regs.core_rdata[0]`` (+1.113 ns); DR-31 had named the drop's
``req_addr[10]`` to ``core_rdata[28]`` path (+1.407 ns).

Masks (``make eco-xor``, ``build/drop_eco/xor/layers.csv``, XOR shapes
against the drop's GDS): Metal1 69, Via1 110, Metal2 278, Metal2 fill 1,072,
Via2 443, Metal3 202, Metal3 fill 534. The other 33 layers, Cont, Activ and
GatPoly fill included, are equal, and there is no TopMetal2 shape. The script
was seen to fail on a planted GatPoly box, a planted TopMetal2 box and a
planted text on 5/25, and to pass on the release GDS against itself.

``flow/metal_eco.py compare`` found 19 nets added and 36 nets with new wire,
all with changed pins, and nothing above Metal3 changed. It was seen to fail
on trial 2's layout (three held nets moved, Metal4 wire changed).

The bench's new checks were each seen to fail on a planted wrong expectation
(25 plants). Revision 3's netlist reads VERSION 0x203 (revision 3, LAGS 2):
the drop's unpatched bench, run on the first trial layout, stopped on exactly
that read. Gate simulation runs every bench run on the final netlist.

The kit's extra rules on release 1.2's filled base passed (862 rules, 0
markers, 6,326 s, 11 GB, started at 04:55 with the memory to themselves). On
revision 3 the density deck failed TM2.c alone (1,382 s).
The extra rules on revision 3's filled GDS were started at 07:50 beside
the record run and ended by the out-of-memory killer after 2,030 s (they
had the highest kill priority, so the sign-off runs went on). A second run
started at 08:38 on one core had not finished at 10:37.


What was not run or not met
---------------------------

* ``make signoff RELEASE=1`` was not run at 1.3, for lack of time. The
  sign-off command with ``--release`` on revision 3 alone, started at 09:46
  in the same checkout, had passed 27 checks and failed none at 10:37, and had
  not ended.
* The RTL comparison leaves two compare points more on random cycles than
  the drop's (785 against 783), all of them multiplier registers; see the
  README.
* ``make eco-lags3`` fails before its revision 3 checks, so recovery at
  RELOAD = 8 with ``LAGS`` = 3 is not shown (a listed miss).
* T5, ENABLE falling in the four cycles between the injector's and the
  correlators' segment boundary with a swap pending, is still not covered.
* Two write-data nets keep a dead-end stub above Metal3 where their branch
  to a RELOAD flop was cut, since those masks are frozen.
* Lines covered are 98.640 % against the drop's 98.642 %, the same to the
  tenth of a percent that the target states.
* The estimate line that ``flow/metal_eco_check.tcl`` prints ("worst setup
  through the new nets -0.678 ns") is the whole design's worst slack on
  placement estimates of a routed design, not a figure of the new nets; its
  timing report file gives the paths through them (+1.06 ns). Sign-off's
  extracted figures above are the ones that count.

Run 17 (``runs/17-release-1-3-final.rst``) later ran the release bars,
added T5 and made ``make eco-lags3`` pass.
