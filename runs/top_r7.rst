========================================================
top_r7: slew margin before routing, far leaves in the ECO
========================================================

top_r7 rebuilt the top from synthesis at commit 1887134, with clean_r1's
tile, in a build folder of its own (``make signoff-ewu_top``). It tested two
changes against clean_r6, whose sign-off left one scan enable pin at 324.1 ps
of slew against 320 ps.

Slew margin
===========

In clean_r6 the route stage repaired slew on the global route's estimate and
reported no pin over the limit, but the extracted layout had 107 pins over it,
up to 397 ps, on a few long or high-fanout nets (a BUFx10 driving 104 pins,
flops driving 66 um wires). The ECO mended them, and its reroute of the cells
beside each change lengthened other nets past the limit again, round after
round. The placement and route stages now repair slew 25% under the limit
(``slew_margin`` in the top's setup), and both ECO rounds 10% under it.

.. list-table::
   :header-rows: 1

   * - pins over 320 ps
     - clean_r6
     - top_r7
   * - after placement (cells)
     - 27,255 cells
     - 27,302 cells
   * - route stage, estimate
     - 0
     - 0
   * - routed and extracted
     - 107 (worst 396.8 ps)
     - 0
   * - after the ECO, extracted
     - 1 (324.1 ps, second round)
     - 0, one round

The ECO ran one round (no setup, hold, slew or load miss after its
extraction) and routed to 0 markers. Its sign-off (``signoff run -j 8
signoff/ewu_top.toml``) passed 28 checks. The worst slew at SS was 279.0 ps,
and setup +16.9 ps at SS and hold +7.3 ps at FF. Two checks failed:
``electrical`` only on the pending rows that still listed clean_r6's slew
pin, and ``clocks`` on one clock pin at TT:

.. code-block:: text

    clocks      slew/func/TT: 60.583 ps (at most 60), u_out_fifo.g_entry[6].beat_q[245]$_DFF_P_/CLK; 1 of 4667 pins over
    electrical  pending/slew/func/SS: nothing fails under the pending row ewu_top:electrical:slew/func/SS: remove the row
    SIGNOFF FAIL ewu_top (not signed off): 28 passed; failed: clocks, electrical

Far clock pin
=============

That register lies 67 um below its driver, a BUFx16f of the output FIFO's
entry 6 clock, and the router took the wire down on M3. The tree stage judged
the pin by estimate at 43.1 ps at SS, under its 45 ps target, so it gave the
pin no leaf; extracted, it read 63.8 ps at SS and 61.7 ps at TT in the flow's
own report.

A first fix added such leaves in the ECO, from the extracted wires (commit
98f2641). On a copy of top_r7's routed layout it added 13 leaves and brought
the estimated clock pin slew to 42.6 ps, but the clock nets that it split had
to be routed again among the finished wires, and the router stopped on
DRT-1231, retried, and ended at 390 markers, with setup at -67.9 ps at SS and
hold at -12.7 ps at FF by the flow's report. That change was withdrawn
(commit 3ada893). The tree stage now gives a leaf to every register clock pin
more than twice the far-wire reach (60 um) from its driver, whatever its
estimate, and the ECO adds none. clean_r7 is the first run with it.
