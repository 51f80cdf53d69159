==========================================
top_r3: output FIFO head and top clock tree
==========================================

Cause
=====

In top_r2 the worst setup path ran from ``m_axis_tready`` into the enable of
the one clock gate of the output FIFO's head. The gate fed 265 flops, so the
tree builder placed it a deep subtree ahead of them, and its clock pin came
234 ps before the mean arrival that the port budget counts from. The strip
also ran late of row 0 once the tile's views came from the routed tile.

Trials
======

Each row is one run of ``make ewu_top-cts TILE_VIEWS_FROM=final`` on the
routed tile's views. Slack is the worst setup at SS after the repair that
follows the tree.

.. list-table::
   :header-rows: 1

   * - output head
     - clock tree
     - WNS at SS
     - strip minus row 0, SS / FF
   * - entries read through a selector on the registered read slot, no head
       register
     - LVT
     - -270.8 ps at placement, ``read_slot[2]`` to ``m_axis_tdata[194]``
     - not built
   * - head register behind five clock gates of 53 flops
     - LVT
     - -87.3 ps
     - +51.3 / +27.5 ps
   * - ten gates of at most 27 flops, ``m_axis_*`` pins packed at the strip
     - SLVT buffers
     - -15.3 ps
     - -25.8 / -8.1 ps
   * - the same, the strip's tap chosen and delayed by script
     - SLVT buffers
     - -18.2 ps
     - -7.2 / +4.8 ps
   * - gates opened on ``take_idle | m_axis_tready``
     - SLVT buffers
     - -33.7 ps
     - -7.3 / +4.0 ps
   * - gates opened whenever the head is free (the fix below)
     - SLVT buffers
     - +4.6 ps, hold +24.6 ps at SS and +10.0 ps at FF
     - -6.6 / +4.4 ps

The selector put a 265-way fanout of each read slot bit on the output path,
which the port's 350 ps cannot carry. Smaller gates leave less tree between
each gate and its flops. With the strip's clock buffers in SLVT, the mean
insertion at SS fell from 612.6 ps to 507.6 ps. Synthesis does not know that
``tready`` arrives late, so it formed the enable through four to six gates
(``OR2``, ``INV``, ``AO21``, ``INV``), and the gate's setup time at SS is
about 53 ps.

Fix
===

The head now loads in ten slices behind their own gates, which open whenever
the head is free (``~head_valid | m_axis_tready``), so that ``tready`` reaches
them through one OR gate. A stale beat that the head loads with nothing to
take is never shown, because its valid flag is low in the next cycle. The
read slot, the count and the valid flag still move only on a real take. The
strip's tap is fed from the H-tree node that brings it nearest row 0 at SS
and then delayed by buffers while it runs more than 15 ps early. The
``m_axis_*`` pins are packed at 0.192 um from the north end of the east edge,
so that the FIFO gathers at the strip's east end.
