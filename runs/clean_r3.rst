=====================================================
clean_r3: the top from its tree stage, H-tree rebuilt
=====================================================

clean_r3 ran ``make -j3 signoff SIGNOFF_RECORD=--record`` from a clone at
commit 22ba5cf, in a copy of clean_r2's build folder. The tile and the top's
stages up to placement were up to date by content (the tile's flow has not
changed since clean_r1), so the run was split by level: the tile was signed
off again, and the top was rebuilt from its tree stage. The run was stopped
after the top's ECO stage, before the top's sign-off, for the reasons below.

What changed
============

Reading clean_r1's and clean_r2's routed layouts (the DEF and the extraction
of each H-tree net) showed two causes of the H-tree's slow upper half:

* The H-tree rule of clean_r2 was never applied. ``create_ndr`` takes a list
  of layer and value pairs; the list given (``M4:0.048 M5:0.048 ...``) was
  read as layer ranges with invalid values, and the rule kept the default
  widths and no spacing, with only a warning. clean_r2's H-tree was routed
  exactly as clean_r1's. The tree stage now writes the rule as ``{M4:M7 *2}``
  and reads it back, and stops if any layer is not at double width and
  spacing (seen stopping on the old list).
* Every H-tree and trunk net ran on M5 on adjacent tracks at one x in the
  column channel. The trunk from the clock pin down to the root shared those
  tracks with the wires that feed rows 0 to 3: ``clock_h1_0_net`` lay between
  a trunk net and the root's upward wire, and carried 27.7 fF of wire
  capacitance against 21.3 fF on its twin ``clock_h1_1_net``; the root's wire
  took 58 ps up and 37 ps down over the same 142 um. The trunk now runs
  2.5 um beside the tree.

Results
=======

Tree and route stages. The route ended with 0 router markers. At SS with the
route's extraction, the tiles' clock pins were reached at 262.4 to 273.7 ps
(clean_r1's ECO layout: 321.6 to 365.8 ps), a spread of 11.3 ps over the rows
(44 ps in clean_r1):

.. code-block:: text

    clean_r1 (eco)   rows 0-3: 354.4 to 365.8 ps   rows 4-7: 321.6 to 327.0 ps
    clean_r3 (route) rows 0-3: 262.4 to 273.7 ps   rows 4-7: 265.4 to 269.8 ps

One new miss showed: row 0's leaf net, which ran from the leaf in the column
channel to both tiles' clock pins, was routed 100 um on M2 along the tiles'
edge, with 70.6 and 72.1 ps of slew at SS and 67.0 and 68.5 ps at TT on the
two clock pins, against the sign-off's 60 ps at TT. The global router keeps a
net that drives clock pins on the signal layers; the other rows' leaf nets
happened to get M4. The tree stage now places a leaf for each tile over its
clock pin (commit 99b0062), so that the H-tree's nets, which drive only
buffers, carry the distance on the clock layers; the tree stage's estimate
then put every clock pin within 45 ps at SS.

ECO stage. Two faults showed:

* The ECO's hold loop put a buffer in front of ``u_out_fifo.stored[2]/D``,
  whose path from ``m_axis_tready`` had no setup slack to spare: setup at SS
  fell to -14.2 ps. The loop now leaves a pin without 40 ps of setup slack
  and names it (commit 35fda40).
* The ECO routed the whole top again in detail from the guides kept in the
  database. The route ended with 0 markers, but the H-tree's root net was
  routed on M3, against the M5 of its guide file, and rows 0 to 3 came
  50 ps after rows 4 to 7; setup at SS fell to -57.7 ps. The ECO stage went
  back to routing only the changed nets (commit c28b435).

.. code-block:: text

    ewu: eco_sized ss setup_wns -14.2 setup_tns -14.2 hold_wns 27.0 hold_tns 0.0
    ewu: router violations: 0
    ewu: eco ss setup_wns -57.7 setup_tns -317.8 hold_wns 26.7 hold_tns 0.0

The tile's sign-off in this run ended in SIGNOFF PASS with the figures of
clean_r1 (setup +0.93 ps, hold +11.3 ps). The top was not signed off, and
clean_r3 gives no top figures for the README.
