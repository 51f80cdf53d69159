=================================================
clean_r5: the leaves' feeds at the default rule
=================================================

clean_r5 ran ``make -j3 signoff SIGNOFF_RECORD=--record`` in a copy of
clean_r4's build folder from a clone at commit 4df9c2e, split by level as
before: the tile was signed off again (SIGNOFF PASS, with clean_r1's
figures) and the top was rebuilt from its tree stage. Its ECO stage was
started at commit bf67991 and, after the first ECO round hit DRT-1231,
started again at commit 1016715. The run was stopped during that ECO's
detailed route, so clean_r5 has no sign-off of the top.

Tree and route
==============

The H-tree's nets in the column channel kept the double rule, and the nets
out to the tiles' leaves the default rule. The route ended with 0 markers, and
setup at SS read +2.3 ps with the route's extraction. The tiles' clock pins
were reached within 10.1 ps of each other at SS (274.0 to 284.1 ps; 261.2 to
306.0 ps in clean_r4's ECO layout), with 15.9 to 17.4 ps of slew, since each
leaf now sits over its tile's pin.

The flat offset of the strip from row 0 was -12.5 ps at SS and +2.4 ps at FF
before the ECO, so the ECO added no delay buffer to the strip's tap.

ECO
===

The ECO's repairs reached +5.5 ps of setup at SS by estimate with no hold
buffer. The stage now also dropped the signal wires of the 5,882 cells within
1.5 um of the 231 changed cells (6,904 nets), but the router still stopped
on DRT-1231, naming two pins of unchanged scan flops in one pass:

.. code-block:: text

    [ERROR DRT-1231] Pin col_op\[356\]$_DFF_P_/SI does not have access point
    [ERROR DRT-1231] Pin beat_codes\[109\]$_DFF_P_/SI does not have access point
    ewu: eco: routing again without the wires of 1 cells at beat_codes\[109\]$_DFF_P_

The retry freed only the last pin named, so the next pass would have met the
first again. The ECO stage now frees every pin that the last pass named
(commit 08969e3). With about 20 minutes a pass at this size, the ECO could no
longer reach a sign-off within the session, and the run was stopped.

Meanwhile clean_r4's sign-off had found the H-tree rule's double-width M4
wires against the deck's M4.W.3, so the next run (clean_r6) starts from the
tree stage with the rule at default width on M4 and M6.
