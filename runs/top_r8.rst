=====================================================================
top_r8: the H-tree rule within the layer tables, the strip's branches
=====================================================================

A development run of the top's tree, route and views stages from clean_r7's
placement and clean_r7's tile views, at commit 7c38379, at 8 threads beside
other runs. Its ECO was started and then stopped, to leave the machine's
memory to the release 1.0 run, so the figures below are from the routed and
extracted layout before the ECO, which sets the strip's tap from flat timing.

The H-tree's rule
=================

Release 1.0 routes the trunk and the H-tree's nets at double width on M5
and M7 (0.048 and 0.064 um) with double spacing. The technology LEF's width
tables list 0.024, 0.12, 0.216, ... um on M5 and 0.032, 0.16, 0.288, ... um
on M7, and both layers' spacing tables ask 0.072 um for a wire wider than
the minimum. The tree stage now reads the first listed width above the
minimum from the LEF's width table (0.12 um on M5, 0.16 um on M7) and gives
those layers the spacing that ``getSpacing`` of that width returns
(0.072 um). M4 and M6 keep the default width at double spacing. The rule is
read back from the database:

.. code-block:: text

    ewu: H-tree rule: widths M4 0.024 M5 0.12 M6 0.032 M7 0.16, spacings M4 0.048 M5 0.072 M6 0.064 M7 0.072 (um)
    ewu: route: router markers 0

The strip's tree
================

In clean_r7 the array's latest registers were the output FIFO head slices
(``m_axis_tdata``, 513.5 ps at SS) and its earliest an output FIFO entry
register (421.4 ps), against 434.6 to 501.0 ps for the tiles' registers. The
tree builder balances the small clock-gated branches (the ten head slices
of 27 registers, the twenty dispatch entries of 8) against the wide ones
(the eight FIFO entries of 265) with chains of latency buffers, 26 of them,
and overshot by 20 to 45 ps. The head slices' gates, the RTL's ICGx1, also
put 43 to 53 ps into their branches against 19 ps in the entries', because
each drove its tree's root buffer and a far leaf.

The tree stage now:

- moves each branch of a latency buffer past it where that brings the
  registers below nearer to the strip's mean at SS, without taking any of
  them more than 30 ps early (23 branches, and one more after the far
  leaves);
- sizes a clock gate whose loads see more than the 45 ps slew target a step
  up (two head slice gates to ICGx2);
- gives a strip register more than 30 ps before the strip's mean a buffer
  ahead of its clock pin (30 in place of 40 ps, since the tiles' registers
  reach 33 ps below their own mean).

Results
=======

Flat timing of both routed and extracted levels (``scripts/clock_report.tcl``),
release 1.0's and top_r8's layouts at the same stage, before the ECO:

.. list-table::
   :header-rows: 1

   * - figure
     - clean_r7, before the ECO
     - top_r8, before the ECO
   * - H-tree arrival at the tiles, SS
     - 247.1 to 262.5 ps
     - 247.2 to 256.7 ps
   * - H-tree arrival at the tiles, TT
     - 206.8 to 220.9 ps
     - 206.9 to 214.9 ps
   * - insertion, SS
     - 421.7 to 513.0 ps
     - 432.6 to 495.0 ps
   * - insertion, TT
     - 342.2 to 410.3 ps
     - 345.2 to 399.2 ps
   * - skew, SS
     - 91.3 ps
     - 62.4 ps
   * - skew, TT
     - 68.1 ps
     - 54.0 ps
   * - strip's registers, SS
     - 421.4 to 513.5 ps (after the ECO)
     - 432.6 to 494.6 ps
   * - strip minus row 0, SS
     - -14.2 ps (after the ECO)
     - -14.5 ps
   * - worst clock pin slew, SS
     - 48.4 ps
     - 50.2 ps
   * - worst clock pin slew, TT
     - 45.9 ps
     - 47.8 ps
   * - setup SS / hold FF, the flow's timing
     - +6.6 / +1.6 ps
     - +10.1 / +0.8 ps

The skew is 62.4 ps at SS. The ECO moves the strip's tap by up to one delay
buffer (about 16 ps) to meet row 0, which would leave it within about 75 ps.
The worst clock pin slew at TT rose by 1.9 ps on the same output FIFO
register, still 12 ps under the sign-off's 60 ps.

The ECO on this layout
======================

The ECO then ran on this layout with the flow of commit 328e08a, at 4 threads
in place of 8 (beside the release 1.1 clean run), so its layout is not the one
that 8 threads give. It left the strip's tap as it was (flat offset -14.7 ps
at SS, +2.5 ps at FF with no delay buffer), sized one clock buffer and
changed 234 cells. Its first detailed route stopped on DRT-1231 at
``col_op[356]$_DFF_P_/SI``; the ECO saved its database and routed again in a
new session, which ended at 0 router markers. This is the first run of the
top's retry in a new session. Flat figures of the ECO layout
(``scripts/clock_report.tcl``):

.. code-block:: text

    ss core_clk registers: 46475, insertion 432.2 to 495.0 ps, skew 62.8 ps
    ss clock pin slew: worst 45.6 ps at m_axis_tdata[243]$_DFF_P_/CLK
    tt core_clk registers: 46475, insertion 345.2 to 398.4 ps, skew 53.2 ps
    tt clock pin slew: worst 44.4 ps at m_axis_tdata[243]$_DFF_P_/CLK

The flow's timing after the ECO: setup +12.1 ps at SS, hold +9.3 ps at FF.
The ECO took 1 h 50 min at 4 threads beside the clean run. Not run:
sign-off and the own checks on this layout; those are for the clean run of
release 1.1.
