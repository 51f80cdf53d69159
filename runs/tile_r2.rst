=========================================
tile_r2: the tile's ECO route to 0 markers
=========================================

In clean_r7 and in the release 1.0 run at 3abbf21, the tile's ECO changed
1,183 cells (324 crossing input buffers resized to BUFx12f, 454 hold
buffers, setup sizing). Its first detailed route stopped on DRT-1231
(``alpha[23]$_DFF_P_/SI``) in its second pass at 649 markers, and the
second call, in the same OpenROAD session, went from 5,252 to 649 markers
by its fourth pass and held 649 until its 64th. The report listed 140
shorts, 412 metal spacing markers, 79 end-of-line keep-out, 11 end-of-line
and 7 cut spacing markers. The sign-off's routing, DRC and LVS passed on the
same layout.

What lies at the markers
========================

Each of the 649 boxes was looked up in the saved ECO database (every net's
wires and vias, the supply wires, the cell pins) and in the ECO's GDS, and
the same boxes in the route stage's database and GDS. Coordinates are in um.

.. list-table::
   :header-rows: 1

   * - box
     - type
     - nets
     - ECO database and GDS
     - route stage's database
   * - (29.686, 3.546) M2
     - short
     - ``_7728_``, ``net2402``
     - neither net; ``net2402`` ends 35 nm short of the box
     - ``_7728_`` runs through the box
   * - (38.515, 23.166) M2
     - short
     - ``_2824_``, ``u_csa.b[45]``
     - ``_2824_`` 18 nm below the box, ``b[45]`` absent
     - ``_2824_`` vias on the box
   * - (59.400, 22.171) M3
     - short
     - ``_3403_``, ``port_out_north_res_out_24``
     - neither net
     - ``_3403_`` on the box
   * - (6.259, 6.786) M2
     - short
     - an entry clock leaf, ``net2403`` (new)
     - ``net2403`` only
     - the clock leaf runs through the box
   * - (70.215, 10.243) M3
     - short
     - ``_9359_``, VSS
     - a VSS fill rectangle only
     - the same
   * - (63.889, 9.840) M4
     - short
     - an entry clock root, ``net2036`` (new)
     - the clock wire ends at the box, ``net2036`` absent
     - the clock wire and a via cover the box
   * - (25.380, 9.423) M1
     - spacing
     - an entry clock root, VDD
     - the buffer's pin 18 nm from the rail
     - the same pin with a clock via on it
   * - (18.715, 43.749) M2
     - spacing
     - ``stage1_clk``, VSS
     - the clock wire 63 nm from the rail
     - the clock wire 27 nm from the rail

None of the 140 shorts exists in the saved database or in the GDS: in no
box do the two named nets overlap, and in 95 of them a net that is missing
there lies exactly on the box in the route stage's database. All 287 clock
to supply spacing markers are between a clock net that carries the clock
tree's non-default rule (double spacing, 36 nm on M1 to M3) and a rail, at
18 nm (M1 pins) to 27 nm (M2 vias and wires). Every one meets the LEF's
plain spacing of 18 nm, which is what the deck and the sign-off's routing
check hold a ruled net to, so those checks pass.

A full ``drt::check_drc`` finds 300 markers on the route stage's database
and 343 on the ECO's, none a short, none against a supply, and none of them
at a box of the router's 649. It does not report the clock rule's spacing.

Why the ECO's route did not finish
==================================

A fresh router, in a new session, reads the saved ECO database with 224
markers, all metal spacing on clock nets, and ends its fourth pass at 5. On
the route stage's database it starts at 380, 285 of them clock to supply,
which the route stage's own router had cleared in its last passes and which
come back on routing read from a database. 367 of the ECO's 649 markers are
among these.

A second ``detailed_route`` in the same session keeps the first call's
markers and reports them again on top of its own: the ECO's second call
began at 5,252 = 4,593 + 649 and its second pass at 1,346 = 706 + 649, and a
second call without any error, tried on the saved database, listed each of
the first call's five markers twice. So the 649 were the first call's
unfinished state, which no saved layout holds, and the second call's own
routing had converged. The router's source is not installed here, so this
rests on its behaviour alone.

Fix
===

The route stage now does, on the global-route estimate and before the
detailed route, what the ECO did on the extraction: it sizes the crossing
input buffers (all 414 of them on the estimate) and the wide drivers, and
repairs setup to 8 ps and hold to 17 ps, 3 ps past the routed tile's 14 ps
because extraction read hold at FF 2.5 ps worse than the estimate. Every
detailed route of both levels now counts its markers by type and layer in
its log and stops the flow, with the database saved as
``STAGE_markers.odb``, when the router ends above 0. The count was seen to
fail on clean_r7's ECO report (649 markers, 18 kinds).

Results
=======

Dev run from clean_r7's tree, at 8 threads, beside other runs:

.. list-table::
   :header-rows: 1

   * - figure
     - clean_r7
     - tile_r2
   * - route stage: router markers
     - 0
     - 0
   * - route stage: cells, area
     - 49,443, 3157.6 um2
     - 50,204, 3335.2 um2
   * - route stage: hold buffers
     - in the ECO, 454
     - 1,604 (+3.6% area)
   * - extracted before the ECO, setup SS / hold FF
     - -6.6 / +3.5 ps
     - -3.9 / +10.4 ps
   * - ECO: cells added or resized
     - 1,183
     - 10
   * - ECO: DRT-1231
     - once
     - none
   * - ECO: router markers by pass
     - 4,593, 706, stop; 5,252 ... 649
     - 1,963, 406, 400, 1, 0
   * - ECO: setup SS / hold FF, extracted
     - +1.7 / +11.0 ps
     - +0.1 / +14.0 ps

A sign-off run of the timing and layout groups on this ECO layout passed
slack (setup +0.57 ps, hold +14.7 ps) but failed port skew at SS by 0.12 ps:
the four scan lockup latches on the south edge were clocked 50.1 ps after
the mean of the port registers (49.4 ps in clean_r7, which passed). Their
leaf, at the end of six latency buffers, reached them at 273 ps against a
mean of 223 ps. The tree stage now clocks each lockup latch from one level
above its leaf.

Two more dev runs followed, each from the tree stage's new layout or from
its views, with 8 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - lockups a level up
     - and the ECO's setup margin at 3 ps
   * - ECO: cells added or resized
     - 5
     - 8
   * - ECO: DRT-1231
     - once, ``alpha[23]$_DFF_P_/SI``
     - once, the same pin
   * - ECO: router markers by pass
     - 521, 410, stop; new session: 538, 410, 411, 5, 2, 2, 6, 0
     - 522, 410, stop; new session: 539, 410, 411, 5, 2, 2, ..., 0
   * - ECO's own setup SS / hold FF
     - +0.6 / +13.9 ps
     - +2.5 / +13.9 ps
   * - sign-off port skew at SS
     - 18.7 ps
     - 18.6 ps
   * - sign-off setup SS / hold FF
     - -1.8 / +13.8 ps (five output port paths, 4.5 ps in all)
     - +0.075 / +13.8 ps

The first of these showed that DRT-1231 at ``alpha[23]$_DFF_P_/SI`` comes
with as few as five changed cells, so it is not caused by the size of the
ECO. Its retry ran in the same session with the earlier flow and was
stopped; the ECO now saves the database after dropping the blocked cell's
wires and finishes the stage in a new session, which started at 538 markers
and ended at 0. The sign-off read the output port path from
``u_chain.chain_valid`` to ``north_max_out[0]`` 2.4 ps worse than the ECO's
own timing, so the ECO now repairs setup to 3 ps, which left +0.075 ps at
sign-off.

Not run on these layouts: the sign-off's other groups (DRC, LVS, benches,
mutants), and the top built from their views. Their sign-off setup margin is
thin, 0.075 ps.
