==========================================
tile_eco1: timing ECO on the routed tile
==========================================

The routed tile of tile_r1 (``build/ewu_tile/final.odb``, 0 router markers)
missed setup at SS on its feedthroughs, the slew limit on one net and the
tile's own hold margin at FF. The ECO stage (``make ewu_tile-eco``, script
``flow/ewu_tile/eco.tcl``) sizes and buffers cells on that database, reroutes
the nets that changed and writes ``eco.odb``, ``eco.gds``, ``eco.spef`` and
``eco.sdc``. OpenROAD ran at 8 threads.

Cause
=====

Sign-off on ``final.odb`` found 53 of 449 setup endpoints failing at SS, all
of them crossings of the tile (``north_op_in`` and ``north_bc_in`` to
``south_op_out`` and ``south_bc_out``, ``south_res_in`` to
``north_res_out``). The input buffer drives the whole 61 um of M5 down the
tile, and the slew that it leaves at the far end slows the output buffer too::

    705.0  947.7 v input external delay
     33.7  982.7 v port_in_north_op_in_165/Y (BUFx4_ASAP7_75t_SL)
     17.3 1000.1 v port_out_south_op_out_133/A (BUFx6f_ASAP7_75t_SL)   slew 65.5
     28.8 1028.9 v port_out_south_op_out_133/Y (BUFx6f_ASAP7_75t_SL)
                  -6.6   slack (VIOLATED)

The slew misses are the far loads of one net, which a BUFx5 drives to 67
pins of the lane 0 multiplier (60.8 fF)::

    lane[0].u_lane._15345_/A1             320.00  324.45   -4.45 (VIOLATED)

Hold at FF was +3.5 ps, on scan hops into ``SI`` pins (``align_valid`` and
the result buffer entries), against the 6 ps that the tile keeps for flat
timing.

Fix
===

Each size was tried on the worst crossing with the routed parasitics
before the script was written. Slack at SS against the input and output
buffer:

.. list-table::
   :header-rows: 1

   * - input buffer
     - output BUFx4
     - output BUFx6f
     - output BUFx8
   * - BUFx8
     - -10.1
     - +1.6
     - -6.8
   * - BUFx10
     - -6.4
     - +5.2
     - -3.1
   * - BUFx12f
     - -2.1
     - +9.3
     - +1.1
   * - BUFx16f
     - -4.6
     - +6.8
     - -1.4

A stronger output buffer loads the long wire more than it gains, so the
output buffer stays. The script sizes the input buffer of every crossing
with less than 15 ps of slack to BUFx12f (324 cells). Its pin brings 2.3 fF
in place of 0.5 fF, which the 4 fF port load of the tile above still covers.

Buffers that drive 16 pins or more with a load slew over 300 ps are sized to
BUFx12f of their own flavour. That took ``place461`` (the failing net) and
``place479`` (310 ps). Hold is then repaired to 8 ps in LVT, with the port
nets held, because a first try put a hold buffer between ``north_bc_in[58]``
and its port buffer and left that crossing 1 ps. The resizer found no setup
path to repair::

    ewu: eco: 324 crossing input buffers sized to BUFx12f
    ewu: eco: place461 drives 67 pins at up to 324.4 ps, sized to BUFx12f
    [INFO RSZ-0032] Inserted 168 hold buffers.
    ewu: eco_sized ss setup_wns 2.6 setup_tns 0.0 hold_wns 24.6 hold_tns 0.0
    ewu: eco_sized ff setup_wns 28.9 setup_tns 0.0 hold_wns 8.1 hold_tns 0.0
    ewu: eco: 541 cells added or resized
    ewu: eco: 1032 nets to route again

Unchanged cells are locked during legalization, which moved the 541 cells
by 7.8 um at most. The resizer already drops the wires of the nets that it
edits under incremental global routing, so the script's own pass only
catches nets of moved cells.

Routing
=======

The first run placed the fillers before the detailed route, as the route
stage does. On the routed database that gave 276,534 markers by 30% of the
first pass, and the run was stopped. With the fillers placed after the
detailed route, the passes went down to 466 markers, and then the router
stopped in its third pass, on a scan net that the ECO had not touched::

    [INFO DRT-0199]   Number of violations = 3393.
    [INFO DRT-0199]   Number of violations = 466.
    [ERROR DRT-1231] Pin alpha\[23\]$_DFF_P_/SI does not have access point

Each pass took about 6 minutes. The script now drops the wire of that net
(``_198_``) as well, which raises the nets to route from 1,032 to 1,033. With
it the detailed route ran through to 0 markers in about 35 minutes (3,393,
then 466, 18 and 0 markers by pass). One further run was lost after routing,
because the script then called ``reset_path``, which OpenROAD lacks, before
the database was saved; that call is gone.

Sign-off of ``final.odb`` fails its routing check with 7,606 M2 minimum-area
and 2,773 corner-spacing markers, because the views stage writes the
database after ``extract_parasitics``, which drops the router's patches.
``final.def`` and ``final.gds`` were written before and keep them. The ECO
therefore starts from a database without patches, and its detailed route has
to restore them. The ECO stage writes ``eco.odb`` before extraction.

Results
=======

The routed column comes from ``make ewu_tile-eco`` at commit 93f710d, and
the sign-off figures from ``signoff run signoff/ewu_tile.toml`` on
``eco.odb`` and ``eco.gds``.

.. list-table::
   :header-rows: 1

   * - figure
     - final
     - ECO, before routing
     - ECO, routed
   * - setup WNS at SS (ps)
     - -6.6
     - +2.6
     - +0.1 (flow), +0.085 (sign-off)
   * - setup TNS at SS (ps)
     - -106.1
     - 0
     - 0
   * - hold WNS at FF (ps)
     - +3.5
     - +8.1
     - +1.7
   * - slew misses at SS
     - 16 pins
     - 0
     - 0
   * - cell area (um2)
     - 3157.6
     - 3223.6
     - 3201.3 (sign-off, fillers and taps out)
   * - SLVT share
     - 2.7%
     - 3.5%
     - 2.7%
   * - router markers
     - 0
     - not routed
     - 0

The middle column uses the SPEF of ``final.odb`` for unchanged nets and
placement estimates for the rest. Sign-off on the ECO database passed every
check that it judges (slack, electrical, routing, DRC, LVS, IR, gatesim,
equivalence, coverage and mutants among them), except the record of the
figures that changed.

Open
====

Hold at FF fell from +8.1 ps to +1.7 ps once the nets were routed, against
the 6 ps that the tile keeps for flat timing, and setup is left with 0.085 ps.
Only flat timing of the column shows what the larger input pins of the
crossings cost the output buffer of the tile above.
