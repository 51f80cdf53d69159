=============================
Lachute-EWU integration guide
=============================

The engine is one hardened block, ``ewu_top``, of 200.880 x 602.370 um on
ASAP7. It holds sixteen instances of the hardened tile ``ewu_tile`` in two
columns of eight below a control strip at the north edge, and runs
``core_clk`` at 1.0 GHz and ``fabric_clk`` at 500 MHz. You place eight copies
on the chip, one beside each matrix cluster. The ports and registers are
given in the Lachute-EWU interface specification, and this guide covers what
you need to place, supply, clock and time the block.

Both levels are signed off and released (release 1.2, commit 2224540).
Every measured figure names its run in the run records. The figures
of both levels come from run clean_r10, one ``make signoff`` from an empty
build folder, which built both levels to their ECO layouts and ran their
sign-off, the project's own checks and the hand-off views on them; its
``signoff run --release`` passed on both levels. Release 1.2 changes the
fabric control, so that a START taken as the core leaves reset ends as an
aborted done or runs, and holds the frozen outline in the flow. Releases 1.0
(commit 3abbf21) and 1.1 (commit ac8a4ef) have the same outline, pins and
interface, but a START in the last fabric cycle of a core reset can leave
BUSY set in them until a further reset.

Outline and pins
================

The outline is the frozen one of the Lachute-EWU specification, section
Floorplan, and measures 121,004 um\ :sup:`2` in the sign-off of run clean_r10.
Place each copy with its north edge towards the vector unit that feeds the
operands, its east edge towards the shared result buffer and its west edge
towards the register fabric. Pin positions are those of the abstract of run
clean_r10.

======  ====  =========  ======================================================
edge    pins  layer      ports
======  ====  =========  ======================================================
north   533   M5         ``s_axis_a_*`` and ``s_axis_b_*``, each element above
                         the tile column that handles it, with the scales,
                         valids, readys and ``core_clk`` at the centre
east    267   M4 and M6  ``m_axis_*`` at 0.192 um, y 597.2 um down to 546.1 um
west    134   M4 and M6  ``s_axil_*``, ``irq``, ``fabric_clk``, both resets and
                         ``scan_*`` at 0.192 um, y 597.2 um down to 571.7 um
south   0
======  ====  =========  ======================================================

The engine routes signals on M1 to M7 and its supplies on M8 and M9, and the
abstract blocks M1 to M9 over the whole outline. No chip wire can cross the
engine, so you reach every pin from outside its edge on its own layer.

Supplies
========

VDD and VSS enter on the M9 straps, which are the supply pins of the
abstract. The top's grid is built from these settings of its power grid
stage:

=======  ==========  ===========  ================================================
layer    width (um)  pitch (um)   use
=======  ==========  ===========  ================================================
M1, M2   0.018       each row     rails of the strip and the channels
M5       0.120       5.4          straps in the strip and the channels
M6       0.288       5.4          straps in the strip and the channels, and the
                                  tiles' supply pins
M7       0.544       5.4          over the whole die, joined to the tiles' M6
M8       1.6         30 a supply  bump array, VDD and VSS 15 um apart
M9       1.6         30 a supply  bump array and supply pins, 6 VDD and 7 VSS
                                  straps over the full height
=======  ==========  ===========  ================================================

Sign-off feeds each supply at every crossing of its own M8 and M9 straps, a
30 um grid of 120 points on VDD and 140 on VSS (``make bumps`` writes them into
``signoff/ewu_top.bumps.toml``). Put your bumps, or your grid's vias down to
M9, on every one of these points or on a finer grid, because the drop figures
below hold only for that feed.

The specification's static drop limit of 2% a rail is shared out between the
levels (the Lachute-EWU specification, section Power), 0.5% in the tile and
1.5% in the top. The engine spends all of it, so the chip's share within the
2% is zero. Sign-off holds every feed point at the ideal supply, and any drop
in your bumps, package or grid ahead of the M9 straps adds to the engine's own
and must be budgeted by the chip outside the 2%.

=====  ======  ==========================================  ======================
level  budget  measured at TT (0.7 V), at workload power   source
=====  ======  ==========================================  ======================
tile   0.5%    0.24%                                       sign-off, run clean_r10
top    1.5%    1.35% (9.4 mV on VSS, 8.3 mV on VDD)        sign-off, run clean_r10
=====  ======  ==========================================  ======================

Clocks
======

The two clocks are asynchronous and meet only in the engine's synchronizers,
so you balance each on its own. The insertion is measured from the pin to
every register of the top and the sixteen tiles, flat and with extracted
parasitics (``make check-clock`` on the layouts of run clean_r10).

==============  ============================  ========  =====  =================  =================
clock           pin                           function  shift  insertion at SS    insertion at FF
==============  ============================  ========  =====  =================  =================
``core_clk``    north, x 100.428 um, M5       1.0 ns    10 ns  435.0 to 517.6 ps  297.7 to 363.9 ps
``fabric_clk``  west, M4                      2.0 ns    10 ns  66.0 to 69.6 ps    41.4 to 45.3 ps
==============  ============================  ========  =====  =================  =================

The same check gives a ``core_clk`` skew of 82.6 ps at SS and 66.1 ps at FF
over all registers, within the specification's 100 ps, and the insertion is
within its 595 ps. Treat each engine's ``core_clk`` pin as a sink whose
own latency is the engine's insertion, and balance it at each corner against
the registers of the vector unit and the result path. The port budgets count
from the engine's mean clock arrival, not from the pin.

The top's Liberty views carry clock-tree arcs (``min_clock_tree_path`` and
``max_clock_tree_path``) on both clock pins, which a tool can take as the
pin's insertion. The arcs that ``write_timing_model`` wrote are not usable,
because at SS the minimum arc is larger than the maximum and neither follows
the measured insertion. Ignore them and set each pin's insertion yourself from
the table above.

Resets
======

Both resets are active low, assert asynchronously and are released through a
two-flop synchronizer inside the engine, so you can drive them from any
domain. The rules come from the Lachute-EWU specification, section Resets,
and the interface specification, section Reset sequence, which also gives
what each reset alone does.

================  ===========  ========================
reset             minimum low  in cycles
================  ===========  ========================
``core_rst_n``    32 ns        32 ``core_clk`` cycles
``fabric_rst_n``  32 ns        16 ``fabric_clk`` cycles
================  ===========  ========================

Keep both clocks running and ``scan_mode`` at 0 while a reset is low. You can
assert the resets together or alone and release them in either order, so one
source can drive both. Each domain leaves reset two edges of its own clock
after its pin rises, and software must wait 10 ns after ``core_rst_n`` rises
before it starts a job.

Port budgets
============

A budget is the time that the engine leaves to you outside its pins. It is the
specification's limit, counted from the mean clock arrival of the domain's
registers inside the engine. Hold is checked at the launching edge (a minimum
external delay of 0). Sign-off drives every input with a ``BUFx4_ASAP7_75t_L``
and loads every output with 4 fF, so a weaker driver or a larger load comes
out of your budget. In shift both clocks run at 100 MHz and every port keeps a
fifth of the period outside.

===============  ======================  ==============  ==========================  ========
interface        ports                   clock           function                    shift
===============  ======================  ==============  ==========================  ========
operand streams  ``s_axis_a_*``,         ``core_clk``    450 ps in, 450 ps out on    2.0 ns
                 ``s_axis_b_*``                          ``tready``
result stream    ``m_axis_*``            ``core_clk``    650 ps out, 650 ps in on    2.0 ns
                                                         ``tready``
register bank    ``s_axil_*``, ``irq``   ``fabric_clk``  1.0 ns in and out           2.0 ns
scan data        ``scan_in``,            both            no path (``scan_en`` is 0)  2.0 ns
                 ``scan_out``
scan control     ``scan_en``,            none            held at 0                   held at 1
                 ``scan_mode``
resets           both                    none            synchronized inside         held at 1
===============  ======================  ==============  ==========================  ========

Scan
====

The engine has eleven chains. The lengths come from ``make check-scan-shift``
on the layouts of run clean_r10, which shifted a pattern through every chain and
saw it leave after exactly that many cycles.

========  ==============  ==========================================  ==========================
chains    clock           path                                        flops
========  ==============  ==========================================  ==========================
0 to 3    ``core_clk``    column 0, down through the eight tiles and  5,240, 5,240, 5,240, 5,248
                          back up the return wires
4 to 7    ``core_clk``    column 1, the same way                      5,240, 5,240, 5,240, 5,248
8 and 9   ``core_clk``    top                                         2,234 each
10        ``fabric_clk``  top                                         186
========  ==============  ==========================================  ==========================

Shift at 100 MHz on both clocks, with ``scan_en`` and ``scan_mode`` at 1 and
both resets high, because ``scan_mode`` hands each reset pin straight to its
domain's flops. A load of the longest chain takes 5,248 cycles (52.5 us).
``scan_en`` is also the test enable of every clock gate and reaches every tile
without a register, so change it only between shift and capture. The flops on
no chain are listed in the Lachute-EWU specification, section Scan and clock
gating.

Power
=====

The sign-off of run clean_r10 gives 190.8 mW for one engine. Each tile counts
in it with the 11.10 mW of its own sign-off, so the sixteen tiles take
177.5 mW and the top's own cells 13.3 mW. Eight engines draw about 1.53 W at
this workload.

The figure is taken at the typical corner (TT, 0.7 V, 25 C) in functional mode
with ``core_clk`` at 1.0 GHz, on the final netlist with extracted parasitics.
The activity is that of the testbench's sustained workload run, which takes
one block a cycle (32 elements per ns in run clean_r10). That run simulates
without cell delays, so glitch power is not counted. No power figure is
recorded at SS or FF.

Hand-off views
==============

``make handoff`` writes the views of each level into ``build/handoff/ewu_top``
and ``build/handoff/ewu_tile`` from the level's sign-off database
(``build/ewu_top/eco.odb`` and ``build/ewu_tile/eco.odb``, chosen with
``HANDOFF_TOP_STAGE`` and ``HANDOFF_TILE_STAGE``) on 4 threads.

================  ===============================================  ===============================
view              top files                                        made by
================  ===============================================  ===============================
layout            ``ewu_top.gds``                                  copy, tile GDS in each instance
abstract          ``ewu_top.lef``                                  ``write_abstract_lef``
timing, function  ``ewu_top_ss.lib``, ``_tt``, ``_ff``             ``write_timing_model``
timing, shift     ``ewu_top_shift_ss.lib``, ``_tt``, ``_ff``       ``write_timing_model``
netlists          ``ewu_top.v``, ``ewu_top_pg.v`` (with supplies)  ``write_verilog``
parasitics        ``ewu_top_ss.spef``, ``_tt``, ``_ff``            copy of the extraction
constraints       ``ewu_top.func.sdc``, ``ewu_top.shift.sdc``      ``write_sdc`` on the layout
================  ===============================================  ===============================

The tile's folder holds the same kinds of view with one Liberty view a
corner, and its LEF and Liberty files are those that the top was built from.
You need them to time from the top's netlist, which instantiates ``ewu_tile``
sixteen times.

``make check-views`` compares the top's Liberty arcs with OpenSTA on the
routed netlist and SPEF at SS, TT and FF in both modes, with a report for each
in ``build/checks/views``, and ``make check-views-selftest`` shows it failing
on a wrong view. ``make signoff`` runs ``make handoff`` and
``make check-views`` after the sign-off runs. Note these limits before you
time with the views:

* ``write_timing_model`` leaves out the 5% OCV derates, so the setup and hold
  arcs are nominal and optimistic against the derated layout. The ``ocv_ps``
  column of each ``check-views`` report gives what the derates move each arc
  by. Apply your own derate or keep that margin.
* Every arc is a single value at an ideal input and clock slew, so a real slew
  at the pin moves it.
* The clock-tree arcs are not usable (see the section Clocks).
* The timing views are written without the constraints' drivers and loads.
  The shift views leave ``scan_en`` free, so they also carry the functional
  data arcs and arcs for ``scan_en``.
* The three SPEF files are identical, because ASAP7 has one set of extraction
  rules for every corner.
* The constraint files give each budget as a number against one reference
  register's clock pin (``-reference_pin``), in ps and fF, and need propagated
  clocks.

Open items
==========

Both levels pass their sign-off and its release run in clean_r10, and no own
check fails. The margins that matter when you balance the clock and budget
the ports are small: the total ``core_clk`` skew is 82.6 ps at SS against the
specification's 100 ps, and the strip's registers are clocked 8.7 ps after
row 0's at SS and 15.3 ps after at FF. The top's port skew is 47.4 ps at SS
against the sign-off's 50 ps, and its worst hold is +0.97 ps at FF, from
``m_axis_tready`` into the output FIFO, against the budgets of the
constraint files; hold ``m_axis_tready`` to those budgets, or add margin on
your side. The tile keeps 0.075 ps of setup at SS in its own sign-off, on an
output port path against its budget; in flat timing of the whole engine the
worst path across a tile's boundary keeps +11.3 ps at SS. The README lists the
weaknesses that are known.
