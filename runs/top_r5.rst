==============================================================
top_r5: channel rails, clock slew, strip tap and one ECO stage
==============================================================

The top was rebuilt from its floorplan on the tile's views of tile_eco1, with
four changes in the flow. Each was judged on this build before the clean run
(clean_r1). The build ran its stages one after another at 8 threads. Its
sign-off run (``--only grid,ir,slack,clocks,electrical,routing``) read the ECO
layout.

Power grid
==========

The VSS drop of top_r4 sat on the cells of one row, at y 564.3 um. That row's
VSS rail lies on the edge of the tiles' grid halo, 1.08 um above row 0, and
pdngen ends the core grid's M5 straps at that halo. The rail had vias only in
the column channel and at the die edges, so it was fed from about 100 um away.
The same holds for the edge rail of every channel, on VDD or VSS by the row's
parity. No strap was missing on M8. The tiles' grid halo now ends half a row
(0.135 um) short of the rows, and the power grid stage checks by query that
every M2 rail has a via to M5 at least once a strap pitch (5.4 um) and that
both supplies run M6 straps through the strip and the eight channels.

The check was run on a copy of the stage with the old halo and failed as it
should:

.. code-block:: text

    rail of VSS at y 564.300 from x 0.864 to 200.016: 4 vias, 97.200 um between two
    ewu: VSS: 2976 rails, 2968 joined to M5 once a strap pitch
    Error: pdn_bad.tcl, 157 16 rails or channels are not joined to the grid

With the new halo, all 2,976 rails of each supply are joined. Worst static
drop per 10 um band, from the sign-off run's IR report
(``scripts/ir_bands.py``), in mV at 0.7 V, for the bands near the strip:

.. list-table::
   :header-rows: 1

   * - band (um)
     - VDD top_r4
     - VSS top_r4
     - VDD top_r5
     - VSS top_r5
   * - 530 to 540
     - 6.9
     - 8.5
     - 6.9
     - 8.5
   * - 550 to 560
     - 5.4
     - 3.8
     - 5.5
     - 3.5
   * - 560 to 570
     - 6.5
     - **45.1**
     - 6.6
     - 6.6
   * - 570 to 580
     - 6.2
     - 4.2
     - 6.2
     - 4.3
   * - 590 to 600
     - 5.1
     - 5.8
     - 5.2
     - 6.1
   * - worst of the die
     - 7.1
     - 45.1
     - 7.1
     - 8.7

The sign-off's ``ir`` check passes at 1.25% (8.7 mV against 1.5%). Every
other band changed by 0.3 mV at most.

Scan inputs in the flow
=======================

The functional constraints put a false path on every scan port, and the flow
constraints read them, so no stage repaired the scan inputs' hold. The flow
constraints now set a variable that keeps those false paths out, and time the
scan ports at the shift rate: ten core periods (five fabric periods) for
setup, hold at the launching edge. The shift mode's mean clock arrival was
measured on the routed top of top_r4 at 11.8 ps later than the functional one
at FF (5.8 ps at SS), so the scan inputs are repaired against 20 ps more hold.
The route stage now repairs them, and the second ECO stage is gone.

Clock tree
==========

Leaf clusters of 20 sinks within 25 um left 70 ps of clock slew at TT (81 ps
at SS) on the north skids. The strip's tree is now built with clusters of 10
sinks within 15 um, BUFx8 leaves and ``configure_cts_characterization
-max_slew 45``. A first ECO sized buffers and added leaves beside far clock
pins after routing. The leaf in front of ``m_axis_tdata[248]`` added 43 ps to
its clock, which the ECO's hold repair could not see on an unextracted net,
and hold ended at -4.4 ps at FF. Leaves and sizing moved into the tree stage,
ahead of every repair; the ECO only sizes buffers on the extracted wires.

The strip's tap is set twice. The tree stage measures row 0 at the tile
view's longest clock tree path, since flat timing of top_r4 put row 0's mean
within 1 ps of it, about 30 ps after the view's midpoint. The ECO stage then
reads the strip's offset from flat timing of the routed top and tile at SS and
FF and adds BUFx4 delay buffers while the larger offset shrinks.

.. list-table::
   :header-rows: 1

   * - figure
     - top_r4
     - top_r5
   * - strip minus row 0, flat, SS
     - -45.4 ps
     - -29.5 ps after routing, -3.1 ps predicted after one delay buffer
   * - strip minus row 0, flat, FF
     - -19.5 ps
     - -9.5 ps after routing, +5.7 ps predicted
   * - clock pin slew, TT (sign-off)
     - 70.0 ps, 9 pins over 60 ps
     - 45.5 ps
   * - clock pin slew, SS (flow)
     - 80.9 ps
     - 61.4 ps on the tiles' clock pins, which the H-tree's leaves drive;
       every register of the top within 45 ps
   * - setup at SS, hold at FF (sign-off)
     - +12.1 ps, +5.4 ps
     - +6.9 ps, +6.1 ps

The ECO's router stopped twice on DRT-1231 (``u_xdispatch`` and
``u_out_fifo`` scan pins) and finished after the retry dropped those cells'
wires. The strip's flat offsets after the ECO were not measured on this
build, since its tile was the older one; clean_r1 measures them.
