=====================================================
clean_r2: the top again from its tree stage
=====================================================

The fixes that clean_r1 called for are all in the top's tree and ECO stages,
so clean_r2 copied clean_r1's build folder and ran ``make -j3 signoff
SIGNOFF_RECORD=--record`` again from a clone at commit ccec636. The tile and
the top's stages up to placement were up to date by content, and the top was
rebuilt from its tree stage.

The tree stage now finds every far clock pin before it adds any leaf, and
chain 9's lockup latch got its own leaf: the worst clock pin slew at SS after
the tree fell from 124.9 ps to 63.9 ps, on the tiles' clock pins, which the
H-tree's leaves drive (every register of the top within 45 ps). The H-tree
was meant to be routed at double width and spacing, but its rule was
malformed and kept the default widths with no spacing (found in clean_r3), so
the H-tree was routed as in clean_r1, and its arrivals at SS after routing
were within 4 ps of clean_r1's (row 0's leaf 340.3 ps, row 4's 312.3 ps).
This run did not test the wider rule; clean_r3 did, with its cause.

The ECO's router stopped three times on DRT-1231, twice on
``col_op[401]$_DFF_P_/D``, whose access stayed blocked after its own cell's
wires were dropped. The fourth route ended with 385 markers, so the run was
stopped before sign-off. The ECO stage now drops the wires on every cell
within 2 um of a pin that fails twice (commit 5dfe7ca), and the ECO stage
was started again in the same build folder.

The restarted ECO met ``u_xdispatch.read_index[0]`` and ``col_op[401]`` again,
in the same order, since the flow repeats exactly at 8 threads. After the
second, the route ran through without another DRT-1231 but ended with 385
markers after 64 optimization iterations, as the first attempt's fourth route
had, so the wider retry never came into play:

.. code-block:: text

    [ERROR DRT-1231] Pin col_op\[401\]$_DFF_P_/D does not have access point
    ewu: eco: routing again without the wires of 1 cells at col_op\[401\]$_DFF_P_
    ewu: router violations: 385
    ewu: eco ss setup_wns 4.3 setup_tns 0.0 hold_wns 25.6 hold_tns 0.0
    ewu: eco ff setup_wns 103.8 setup_tns 0.0 hold_wns 9.7 hold_tns 0.0

The run was stopped before its sign-off, so clean_r2 gives no sign-off
figures and the README's figures stay those of clean_r1. The router's report lists 358 metal spacing markers, 21 shorts and 6
end-of-line keep-outs, nearly all on M1 and M2 and spread over the strip and
the channel above row 0 (y 560 to 590 um), where clean_r1's ECO routed clean.
Their cause was not found. The next step is to compare the cells there with
clean_r1's layout, starting with the leaves and buffers that the tree stage
now places by script.
