=====================================
top_r4: routed top and its sign-off
=====================================

The top was built with ``make ewu_top-eco`` on the tile's views from its ECO
layout, at 8 threads. Global routing had no overflow (250,241 um of wire),
and the detailed route went from 7,420 markers to 0 in six passes (28
minutes). Setup and hold figures below are the flow's, with extracted
parasitics.

First sign-off
==============

The first full ``signoff run signoff/ewu_top.toml`` ran on the routed top at
commit 93f710d (``final.odb`` and ``final.gds``). It passed 22 checks (routing,
DRC in 257 of 1,281 windows, LVS, equivalence, RTL, gatesim, coverage,
mutants, power and the hierarchy among them) and failed these:

.. list-table::
   :header-rows: 1

   * - check
     - finding
     - fix
   * - structure
     - ``s_axil_bresp`` and ``s_axil_rresp`` constant, the byte offset of
       both AXI4-Lite addresses unread
     - listed under ``[[allow]]`` with their reasons
   * - crossings
     - 73 crossings unlisted, because the entries named module paths that
       flattening drops (``u_fabric_ctrl.start_req`` is ``start_req``)
     - entries renamed to the flat register names
   * - grid, ir
     - the 19 H-tree buffers were on no supply net, since ``global_connect``
       passes over their dont_touch flag
     - the flag is lifted around ``global_connect`` in the tree and ECO stages
   * - clocks
     - clock slew at TT up to 134 ps against 60 ps on 77 pins, on the far
       sinks of leaf clusters 60 um wide and on chain 9's lockup latch
     - leaf clusters of at most 20 sinks within 25 um
   * - electrical
     - 61 pins at up to 383 ps against 320 ps, on one 61-pin select net
     - ``repair_design`` on the extracted top in the ECO stage
   * - slack
     - setup in shift mode -1.9 ns and removal -77 ps from ``core_rst_n``
       through the scan-mode reset bypass; hold in shift mode -21 ps at FF from
       ``scan_in[8]``, whose budget counts from a mean arrival that moves in
       shift mode; setup -2.0 ps at SS from ``m_axis_tready``
     - shift mode holds both resets high; the flow repairs the top's scan
       inputs against 40 ps more hold; the ECO repairs setup
   * - record
     - no row for the top in ``runs/signoff.csv``
     - the sign-off run of the ECO layout is recorded

Second build
============

The fixes above were made in the flow, and the top was built again from its
floorplan (commit 2eba660).

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS at SS
     - hold WNS at FF
     - strip minus row 0, SS / FF
   * - clock tree, repaired
     - +4.3 ps
     - +9.9 ps
     - -7.5 / +4.6 ps
   * - routed, global-route estimate
     - 0.0 ps
     - +9.5 ps
     -
   * - final, extracted
     - +6.1 ps
     - +0.5 ps
     -
   * - timing ECO (``make ewu_top-eco``), extracted
     - +6.8 ps
     - -2.7 ps, one scan hop
     -

The ECO repaired slew on the extracted wires, put hold buffers in front of
register pins below 10 ps and routed 209 more nets to 0 markers. It was
timed with the new nets still unrouted, and the routed scan hop from
``beat_codes[241]`` to ``col1_bc_in[11]`` lost 12.7 ps.

Two more ECO rounds were tried. The first gave the scan inputs the shift
rate's multicycle and buffered every scan hop below 16 ps; it put 1,948
buffers in front of ``SI`` pins and stopped in detailed routing::

    [ERROR DRT-1231] Pin u_out_fifo.g_entry\[0\].beat_q\[27\]$_DFF_P_/D does not have access point

on a net that it had not touched, so the stage went back to the round above.
The second (``make ewu_top-eco2``, ``flow/ewu_top/eco2.tcl``) starts from
the timing ECO's layout. It gives the scan inputs the shift multicycle,
buffers the 13 register inputs below 10 ps, and puts three more buffers in
front of the first flop of each of the top's chains, since shift mode counts
their budget from an earlier mean arrival than this session's constraints
show. On DRT-1231 it drops the wires of the cell named in the log and routes
again. It added 22 buffers, and the detailed route went from 166 markers to 0
in four passes (25 minutes, with a sign-off run sharing the cores), without
meeting DRT-1231. Flow figures: setup +6.5 ps at SS, hold +9.8 ps at FF.

Sign-off of the ECO layouts
===========================

``signoff run signoff/ewu_top.toml --record`` on the timing ECO's layout
(``eco.odb``, commit d1e35b8) passed 26 checks, among them routing, DRC in
257 of 1,281 windows, LVS, equivalence, RTL, gatesim, coverage, mutants,
power, crossings, structure, grid and electrical, with setup +12.2 ps at SS.
It left open hold in function at FF (-2.7 ps on the scan hop above) and in
shift mode (-5.5 ps at SS, -8.8 ps at TT, -12.9 ps at FF, from ``scan_in[8]``,
``scan_in[9]`` and ``scan_in[10]``), which the hold ECO closed: its slack
check passes every item in both modes at every corner.

The full run on the hold ECO's layout (``eco2.odb``, commit 87d42c1) is
SIGNOFF OPEN: 27 checks pass, with setup +12.1 ps and hold +5.4 ps over both modes and every corner, DRC in 257 of 1,281 windows and power 176.8 mW with the sixteen tiles. These stay open, each in ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - clocks, slew at TT
     - 70.0 ps against 60 ps on 9 of 4,667 clock pins
     - far sinks of 25 um leaf clusters in the north skids
   * - IR drop on VSS
     - 6.45% (45.1 mV) against 1.5%
     - confined to the row at y 564.3 um in the channel between the strip and
       row 0; every other 10 um band stays under 10 mV. In that band VSS has
       no M8 strap and no M7 to M8 vias, while VDD has one M8 strap there.
       VDD drops 1.0% (7.1 mV).

The own checks (``make check-all``) ran on the same layouts: flat timing passes on all 60 boundaries (worst setup +17.7 ps at SS on a chain hop, worst hold +20.0 ps at FF from the strip into row 0), insertion is 464.3 to 558.3 ps at SS and skew 93.9 ps at SS and 54.0 ps at FF, and the strip-to-row-0 skew fails at SS with -45.4 ps against the 40 ps budget (-19.5 ps at FF). The
flow's estimate of the strip against row 0 at the clock tree was -7.5 ps; with
routed and extracted parasitics row 0 comes later and the strip earlier, so
the strip's tap needs about 40 ps more delay at SS.
