=======================================================
clean_r6: the H-tree rule at default width on M4 and M6
=======================================================

clean_r6 rebuilt the top from its tree stage in a copy of clean_r5's build
folder, from a clone at commit c432fdd (the tree stage) brought to 08969e3
before its ECO stage began, with ``make ewu_top-route`` and ``make
ewu_top-eco``. The tile was clean_r1's, which clean_r5 had signed off again.

Tree and route
==============

The trunk and the H-tree's nets in the column channel were routed at double
spacing, and at double width on M5 and M7 only; the nets out to the tiles'
leaves, and the leaves' own nets, at the default rule. The route ended with 0
markers, setup at SS +2.2 ps and hold at FF +10.0 ps with the route's
extraction. The tiles' clock pins were reached at 259.1 to 268.2 ps at SS,
within 9.1 ps of each other, with 15.9 to 17.4 ps of slew.

ECO, first round
================

The flat offset of the strip from row 0 was -9.0 ps at SS and +5.9 ps at FF,
so the ECO added no delay buffer to the strip's tap. The repairs changed 224
cells, and with the signal wires of the 5,842 cells beside them dropped
(6,829 nets), the router ran through without DRT-1231 and ended with 0
markers:

.. code-block:: text

    ewu: router violations: 0
    ewu: eco ss setup_wns 6.9 setup_tns 0.0 hold_wns 27.0 hold_tns 0.0
    ewu: eco ff setup_wns 121.5 setup_tns 0.0 hold_wns 9.4 hold_tns 0.0

The own clock check on this layout passed at both corners, the skew among
them, for the first time:

.. code-block:: text

    check-clock ss: core_clk: 46475 registers, insertion 419.3 to 511.9 ps, skew 92.6 ps
                    strip to row 0: strip mean 463.7 ps, row 0 mean 472.4 ps, difference -8.7 ps
    check-clock ff: core_clk: 46475 registers, insertion 297.3 to 354.8 ps, skew 57.5 ps

Every register's arrival came down by about 55 ps at SS against clean_r4
(the strip's tap carries no delay buffer, and the tiles' pins are reached
15 to 40 ps sooner), and the tiles' earliest registers now lie within the
strip's spread.

The sign-off on this layout (``make signoff-ewu_top SIGNOFF_RECORD=--record``
in the same folder) passed 24 checks, setup at +13.6 ps (SS) and hold at
+9.4 ps (FF) among them, with clocks, routing, DRC, LVS and IR. Its slack,
routing and DRC checks failed only on the pending rows that still listed
clean_r4's misses, and its ``levels`` check because the tile's own sign-off
had run in clean_r5's folder, not in this one. One new miss showed, in
``electrical``:

.. code-block:: text

    fail slew/func/SS: 8 pins over; worst u_out_fifo.g_entry[0].beat_q[52]$_DFF_P_/D 0.3258 ns (at most 0.32)
    SIGNOFF FAIL ewu_top (not signed off): 24 passed; failed: routing, drc, slack, electrical, levels

The flow's own report after extraction showed the same 8 pins, but the
second ECO round started only on a setup or hold miss. It now starts on a pin
over its slew or capacitance limit too, and repairs slew there with a 10%
margin (commit 2131cfa).

ECO, second round
=================

The second round ran by hand (``EWU_ECO_ROUND=2``, the same stage script at
commit 2131cfa, its output appended to the stage's log) on a copy of the
first round's layout, as the stage now does by itself after such a first
round. It changed 35 cells, dropped the signal wires of the 1,575 cells
beside them, and routed to 0 markers, with setup +7.9 ps at SS and hold
+9.6 ps at FF by the flow's own report. It mended the 8 pins, but the reroute
lengthened another net, and one scan enable pin read 324.1 ps against 320 ps:

.. code-block:: text

    b_data[240]$_DFF_P_/SE                320.00  324.08   -4.08 (VIOLATED)

The picture runs/ewu_top_eco.png is this run's first-round ECO layout, drawn by flow/picture.tcl.

The sign-off on the second round's layout (``signoff run -j 8 --record
signoff/ewu_top.toml``, run directly in the copy so that make would not
rebuild the ECO stage from its first round; the tile's own sign-off of
clean_r5 copied beside it for the ``levels`` check) passed 28 checks and left
one open, on the pending list:

.. code-block:: text

    OPEN  electrical   fail slew/func/SS: 1 pins over; worst b_data[240]$_DFF_P_/SE 0.3241 ns (at most 0.32)
    PASS  slack, clocks, routing, drc, lvs, ir, power, levels, ...
    SIGNOFF OPEN ewu_top (not signed off): 28 passed; open: electrical
    figures: setup_slack_ns=0.01597 hold_slack_ns=0.009577 power_mw=188.33 cell_area_um2=3157.8

Own checks
==========

``make check-all`` on the first round's layout: floorplan and scan of both
levels, SLVT share, the clock check at SS and FF (above) and flat timing in
both modes at SS and FF passed (worst boundary setup +25.4 ps at SS on the
chain hop from row 4 to row 3 of column 0, worst hold inside a tile +12.5 ps
and inside the top +9.4 ps at FF, 6.9 ps from the ports). Scan shift through
all eleven chains, the four-state reset run and the tile's utilization passed
too, and ``make check-all`` ended in PASS. The own checks did not run on the
second round's layout.
