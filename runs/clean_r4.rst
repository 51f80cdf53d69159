==============================================
clean_r4: a leaf for each tile, signed off
==============================================

clean_r4 ran ``make -j3 signoff SIGNOFF_RECORD=--record`` in a copy of
clean_r3's build folder, from a clone at commit 99b0062, split by level as
clean_r3 was: the tile (unchanged since clean_r1) was signed off again, and the
top was rebuilt from its tree stage. Before the top's ECO stage began, the
clone was brought to commit c28b435 (the ECO's hold-buffer guard and its
return to routing only the changed nets, both found in clean_r3), so the ECO
ran at that commit. The top's sign-off and the own checks ran on the ECO
layout. No figure of clean_r4 goes into the README, since clean_r5 followed
with the fixes that it called for.

Tree
====

Each tile has a leaf buffer in the row channel over its clock pin, fed from
the H-tree's lowest nodes, whose nets were routed at double width and spacing
as the rest of the H-tree. The tree stage's estimate put every clock pin
within 45 ps at SS. The sign-off's clock check found no clock pin over 60 ps
at TT in either mode, so chain 9's lockup latch and row 0's tiles now pass,
and it failed only on the two pending rows that still listed them.

Route
=====

The route ended with 6 markers, all of the rect-only rule on M5 on
``clock_h0_0_net``, where that net, at double width, jogged through the
crowded channel above row 0 into the strip to reach the leaves of row 0.
The sign-off's ``routing`` check failed on the same six. The tree stage now
keeps the nets that reach out to the leaves at the default rule (commit
4df9c2e); the trunk and the H-tree's nets in the column channel keep the
double rule.

ECO
===

The ECO set the strip's tap with two delay buffers (flat offset at SS from
-45.9 ps to +4.5 ps, at FF from -32.1 ps to -3.0 ps), left two output FIFO
registers without a hold buffer for lack of setup slack (hold +4.7 ps and
+9.2 ps), and routed to 0 markers. Its setup at SS fell from +6.1 ps after the
repairs to -28.9 ps once routed and extracted: the repairs had judged the
rerouted net from ``m_axis_tready``'s port buffer, at the die's east edge, to
the output FIFO's head by estimate, and its routed wire read about 27 ps
slower. A second round from the extracted layout (tried on a copy of this
layout) repaired setup to +5.5 ps by estimate and ended at -14.0 ps routed; the
ECO stage now runs that second round by itself where the first leaves a miss
(commit bf67991).

Sign-off and own checks
=======================

.. code-block:: text

    FAIL  slack   setup/func/SS: -0.02112 ns, m_axis_tready to u_out_fifo.stored[0]$_SDFFE_PN0P_/D; 10 of 11325 endpoints miss
    FAIL  clocks  nothing fails under the pending rows ewu_top:clocks:slew/func/TT and slew/shift/TT: remove the rows
    FAIL  routing rules/Rect_Only/M5: 6, clock_h0_0_net
    FAIL  drc     rule/M4.W.3: 12 of 'M4 vertical width may not be an even integer multiple of its minimum width'
                  at (149.96, 568.28), (150.18, 568.28), (102.56, 596.80) and 9 more
                  rule/M5.AUX.3: 2 of 'M5 may not bend' at (144.00, 576.94), (144.02, 576.94)
    SIGNOFF FAIL ewu_top (not signed off): 25 passed; failed: routing, drc, slack, clocks

    check-clock ss: core_clk: 46475 registers, insertion 448.9 to 574.9 ps, skew 126.0 ps (FAIL: skew)
    check-clock ff: core_clk: insertion 312.4 to 399.4 ps, skew 87.0 ps (PASS)
    strip to row 0 (SS): strip mean 529.4 ps, row 0 mean 523.5 ps, difference 5.9 ps

The deck's M4.W.3 markers lie on the H-tree rule's double-width M4 wires
(the trunk's first repeater at the clock pin, and a leaf feed of row 0), and
the M5 bends on the rect-only markers' places: the deck forbids an M4 wire at
an even multiple of its minimum width, so the tree stage now keeps M4 and M6
at the default width in that rule and doubles the width only on M5 and M7
(commit c432fdd). Every other sign-off check passed, among them hold at FF
(+9.1 ps), IR, LVS and power. Flat timing passed in both modes at SS and FF.

The flat insertion delay now meets its limit (574.9 ps against 595 ps; 619.6 ps
in clean_r1), and the latest registers are the strip's: the output FIFO's
clock-gated head slices (``m_axis_tdata``), at 574.9 ps. Skew misses by 26 ps.
The strip's own registers spread from about 480 ps to 575 ps, the ungated ones
about 80 ps before the gated head slices, and the earliest registers of the
array are inside the tiles of row 3 (448.9 ps), whose clock pins the H-tree
reached 45 ps before row 0's in this layout. The tiles' pins were within
10 ps of each other in clean_r5's route (274.0 to 284.1 ps), with the
default rule on the leaves' feeds, which leaves the strip's own spread as the
cause of the remaining skew.
