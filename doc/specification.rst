=========================
Lachute-EWU specification
=========================

Lachute-EWU is an element-wise engine for OCP microscaling (MX) data. It
takes two streams of 32-element MXFP8 blocks, decodes every element with its
block's E8M0 scale to FP32, runs one FP32 fused multiply-add per element, and
writes each block back in MXFP8, MXFP6 or MXFP4 with a new shared scale. The
engine runs on ``core_clk`` at 1.0 GHz on ASAP7 and sustains one block a cycle,
which is 32 elements per ns.

You set up a job in the AXI4-Lite register bank, which runs on ``fabric_clk``
at 500 MHz, asynchronous to ``core_clk``. You write START and then send BLOCKS
blocks into each of the two operand ports. The engine returns BLOCKS blocks on
its result port in the same order and marks the last one with ``tlast``. The
ports and registers are given bit by bit in the Lachute-EWU interface
specification.

The datapath is sixteen instances of one hardened tile (``ewu_tile``) in two
columns of eight, below a control strip that belongs to the top level
(``ewu_top``). Each tile has two lanes, and each lane handles one element of
every block.

Number formats
==============

FP32 is IEEE 754 binary32. Every NaN that the engine produces is the
canonical 0x7FC00000. The element and scale formats are those of the OCP
Microscaling Formats (MX) Specification v1.0.

.. list-table:: Input formats
   :header-rows: 1

   * - format
     - exponent bits
     - mantissa bits
     - bias
     - largest value
     - smallest subnormal
     - Inf
     - NaN
   * - E4M3
     - 4
     - 3
     - 7
     - 448
     - 2^-9
     - none
     - S.1111.111
   * - E5M2
     - 5
     - 2
     - 15
     - 57344
     - 2^-16
     - S.11111.00
     - S.11111.01, .10, .11
   * - E8M0 (scale)
     - 8
     - 0
     - 127
     - 2^127
     - none (smallest 2^-127)
     - none
     - 0xFF

.. list-table:: Output formats
   :header-rows: 1

   * - format
     - code bits
     - exponent bits
     - mantissa bits
     - bias
     - emax
     - largest value (code)
     - smallest subnormal
   * - E4M3 (MXFP8)
     - 8
     - 4
     - 3
     - 7
     - 8
     - 448 (0x7E)
     - 2^-9
   * - E2M3 (MXFP6)
     - 6
     - 2
     - 3
     - 1
     - 2
     - 7.5 (0x1F)
     - 0.125
   * - E2M1 (MXFP4)
     - 4
     - 2
     - 1
     - 1
     - 2
     - 6.0 (0x7)
     - 0.5

E2M3 and E2M1 have no Inf and no NaN, and the engine never produces the E4M3
NaN codes (0x7F and 0xFF).

Arithmetic
==========

Decode
------

Each element of each operand is decoded with its block's scale ``s`` to the
exact value ``element x 2^(s-127)``, returned as FP32. The rules apply in this
order:

#. A scale of 0xFF gives NaN, whatever the element.
#. An element NaN gives NaN. An E5M2 Inf gives Inf with the element's sign.
#. A zero element gives a zero with the element's sign.
#. A magnitude of 2^128 or more saturates to FLT_MAX with the element's sign
   (0x7F7FFFFF or 0xFF7FFFFF).
#. Every other value is exact in FP32.

FP32 subnormal values are kept. They are always exact, because the smallest
nonzero value is 2^-143 for E5M2 and 2^-136 for E4M3 and an element has at most
4 significant bits. No rounding occurs in the decode.

Fused multiply-add
------------------

CONFIG.MODE selects what each lane computes from the decoded operands ``a``
and ``b`` and the FP32 register ALPHA. ALPHA can hold any FP32 value,
including a subnormal, an Inf or a NaN.

.. list-table::
   :header-rows: 1

   * - MODE
     - name
     - result
     - x
     - y
     - z
   * - 0
     - MUL
     - a x b
     - a
     - b
     - -0
   * - 1
     - AXPY
     - alpha x a + b
     - alpha
     - a
     - b

The result ``r`` of ``x*y + z`` is formed with these rules, in order:

#. Any NaN operand gives NaN. So do Inf x 0 and an Inf product added to an
   Inf ``z`` of the other sign. Otherwise an Inf product or an Inf ``z``
   gives Inf with its own sign.
#. In the finite case the exact sum ``S = x*y + z`` is formed. Subnormal
   operands are exact and are never flushed.
#. If ``S`` is exactly zero, the result is -0 when ``x*y`` and ``z`` are both
   negative zeros and +0 otherwise. This includes nonzero terms that cancel.
   Because ``z`` is -0 in MUL mode, a zero product keeps the product's sign.
#. ``S`` is rounded to 24 significant bits, to nearest with ties to even, with
   an unbounded exponent.
#. If the rounded magnitude is 2^128 or more, the result is Inf with the sign
   of ``S``.
#. If the rounded magnitude is below 2^-126, the result is a zero with the
   sign of ``S`` (flush to zero).
#. Otherwise the result is the normal FP32 value.

A result is therefore never subnormal. Note that the flush is applied after
the 24-bit rounding, not after rounding on the FP32 subnormal grid. For
example, take AXPY with ALPHA = 0x3FFFFFFF (2 - 2^-23), ``a`` = 2^-127 (E4M3
element 0x38 with scale 0x00) and ``b`` = +0. The exact sum 2^-126 - 2^-150
already has 24 significant bits, so it stays below 2^-126 and the result is
+0. An IEEE fma followed by a flush rounds the same sum up to 2^-126 and keeps
it, which is wrong here. In an otherwise zero block with E4M3 output the
element must come out as 0x00, not 0x40.

Shared exponent
---------------

The shared exponent X of an output block follows the OCP Microscaling Formats
(MX) Specification v1.0, section 6.3, which takes the floor of log2 of the
block maximum and subtracts the element format's largest exponent emax. Because
results are never subnormal, the engine works on the biased exponent field of
the FP32 results.

* ``E`` is the largest biased exponent field of the 32 results, counting 0 for
  a zero and 255 for an Inf.
* If any result is NaN, X is 0xFF.
* Otherwise X = max(E - emax, 0), with emax from the output format table.

X is at most 253 when the block holds no NaN.

Requantization
--------------

Each result ``r`` of a block with scale X becomes an element code of the
output format by these rules:

#. In a NaN block (X = 0xFF) every element code is 0.
#. An Inf gives the largest value of the format with the sign of ``r``.
#. Otherwise ``q = r / 2^(X-127)`` is formed exactly and rounded to the nearest
   value of the format, subnormals included, with ties to even. If the rounded
   magnitude is above the largest value, the code saturates to the largest
   value with the sign of ``r``.

The sign bit of a code is always the sign of ``r``, also when the magnitude
rounds to zero. For example, -0.0 or a tiny negative result gives 0x80 in
E4M3, 0x20 in E2M3 and 0x8 in E2M1.

Output packing
--------------

A result beat carries the 32 codes packed from bit 0 and the scale X in bits
263 to 256. With a code width ``w`` of 8 (E4M3), 6 (E2M3) or 4 (E2M1), element
``i`` occupies bits ``w*i + w-1`` down to ``w*i``. In E2M3 and E2M1 the bits
from ``32w`` up to 255 are 0.

Array organisation
==================

The tiles sit in column ``c`` (0 or 1) and row ``r`` (0 to 7, row 0 next to the
strip), and are named ``u_tile_c{c}_r{r}``. Lane ``l`` of a tile handles
element ``e = 16c + 2r + l``. Column 0 therefore holds elements 0 to 15 and
column 1 holds elements 16 to 31, and lane 1 of row 7 in column 1 holds element
31.

Each tile has ``LANES = 2`` lanes. Two lanes are the smallest number that lets
sixteen tiles take one block a cycle, because with one lane each lane would
handle two elements of every block and the engine would take a block every two
cycles. LANES is a local parameter of the tile. The first synthesis fixed it,
its cell count is recorded in the section Size, and the top is written for two
lanes.

Every column bus crosses the column in one cycle as a buffered feedthrough,
with no register inside a tile, so every tile sees each event in the same
cycle. The top drives eight operand slots of 32 bits into row 0 of each
column, where slot ``k`` carries the operands of row ``k``. Each tile uses slot
0 and passes slot ``k`` to its south slot ``k-1``. Results return the same way,
with each tile driving slot 0 of its north result bus. The broadcast bus takes
block valid, buffer indexes, scales, job settings and X to every tile of a
column.

The only register between neighbouring tiles is the max-exponent chain, one
stage per tile. It runs from row 7 up to row 0 and carries a valid, a buffer
index, the largest biased exponent and a NaN flag. Row 7 (``south_chain_end``
tied high) starts the chain from its FMA outputs. Every other row merges in the
exponents and NaN flags of its two lanes, which it reads from the buffer entry
that the chain names. The chain reaches row ``r`` seven minus ``r`` cycles after
the rows wrote the block, so it must name the block by its buffer index and
never take a lane's current FMA output. No tile needs to know its row.

Each lane keeps its FP32 results in a 20-entry flop buffer until the block's X
returns. The top sends the write index with each block and the read index with
each X, so the tiles keep no pointers.

Size
====

The planned figures are given below with the measured ones. The unit counts
come from synthesizing each unit alone with ABC at a 1,000 ps target, and the
tile, top and engine counts from the flow's synthesis (run tile_r1 and top_r1
in the run records). LANES = 2 is nearest the planned tile size, since one lane
is about 10,000 cells.

.. list-table::
   :header-rows: 1

   * - item
     - planned
     - measured
   * - decode, per lane
     - 300 cells
     - 502 cells (two decoders)
   * - FMA, per lane
     - 6,000 cells, 450 flops
     - 6,679 cells, 475 flops
   * - result buffer, per lane
     - 1,900 cells, 640 flops
     - 1,246 cells, 640 flops
   * - requantizer, per lane
     - 700 cells
     - 255 cells
   * - tile (LANES = 2)
     - 24,000 cells
     - 21,121 cells
   * - top, cells of its own
     - 12,000 cells
     - 12,181 cells
   * - whole engine (16 tiles and top), synthesized
     - 396,000 cells
     - 350,093 cells
   * - whole engine, placed
     - 396,000 cells
     - 396,675 cells (16 x 23,443 and 21,587) in clean_r7 (release 1.0);
       408,204 cells (16 x 24,176 and 21,388) in clean_r9 (release 1.1);
       408,336 cells (16 x 24,176 and 21,520) in clean_r10 (release 1.2)
   * - whole engine, logic cells (sign-off's ``all_levels_cells``)
     - not planned
     - 323,002 cells; 323,030 in clean_r10 (release 1.2)
   * - tile outline
     - 94 x 63 um at 52% utilization
     - 90.288 x 61.020 um at 52.0%

The planned 396,000 cells match the placed count of run clean_r7, which adds
the scan flops, the clock trees, hold buffers and repairs, port buffers, taps
and the top's own cells to the synthesized netlists. Synthesized, the engine
with LANES = 2 has 350,093 cells (16 x 21,121 and 12,157), and the sign-off's
count of logic cells, which leaves out buffers, inverters and ties, is
323,002. The size is therefore stated as about 396,000 placed cells. Release
1.1 places 3% more (408,204 in clean_r9): the tile's route stage now repairs
setup and hold to the ECO's margins before its detailed route, so that the
ECO changes only a few cells, and this leaves 733 more cells in each tile
than release 1.0's ECO did. The synthesized and logic cell counts are
unchanged in release 1.1. Release 1.2's RTL change in the fabric control
makes the top's synthesis 12,160 cells (clean_r10), and places 408,336
cells.

The tile's four units add up to about 17,800 cells for two lanes. The chain
stage, the settings register, the feedthrough repeaters and the clock gates
bring the estimate to about 20,000, which leaves margin against the planned
24,000.

Pipeline
========

Cycle 0 is the cycle in which the later of the two operand beats of a block is
accepted. Each row of the table gives the cycle in which a stage's register
holds the block.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - cycle
     - stage
     - place
   * - 0
     - handshake on both operand ports
     - top, north pins
   * - 1
     - input skid head (2 entries a port), launch decision
     - top
   * - 2
     - launch register drives slot operands, ``blk_valid``, ``wr_idx`` and
       the scales
     - strip, above each column
   * - 3
     - tile operand register
     - tile
   * - 4
     - decode to FP32 and operand select
     - tile
   * - 5 to 8
     - FMA, 4 stages
     - tile
   * - 9
     - result readable in buffer entry ``wr_idx``, row 7 chain register
     - tile
   * - 10 to 16
     - chain registers of rows 6 to 0
     - tile
   * - 16
     - the top combines both columns' row 0 chain outputs, computes X and
       dispatches it or pushes it into the X FIFO
     - top, centre of strip
   * - 17
     - top X register drives ``x_valid``, ``x`` and ``rd_idx``
     - top
   * - 18
     - tile X register, buffer read
     - tile
   * - 19
     - requantizer stage
     - tile
   * - 20
     - tile result register (north result slot 0)
     - tile
   * - 21
     - result capture above each column, output packer
     - top
   * - 22
     - output FIFO entry under the read slot drives ``m_axis_tdata``
     - top, east end of strip

Without backpressure the latency is 22 cycles, against the specification's
bound of 45. Spare cycles can go into the decode, the FMA or the top, but never
into a column crossing, because registering a column bus in every tile would
cost 8 cycles for each crossing. Stages added ahead of the X dispatch also lengthen
the front credit loop, which has 4 cycles of slack.

Credit loops and buffer depth
=============================

The array never stalls. The top owns all flow-control state and holds two
credit pools. Each loop is counted from the decision that takes a credit to the
first decision that can take it again.

.. list-table::
   :header-rows: 1

   * - loop
     - taken by
     - returned by
     - free again
     - loop
     - credits
   * - front (buffer entries)
     - launch decision, cycle 1
     - X dispatch decision, cycle 16 at the earliest
     - cycle 17
     - 16 cycles
     - 20
   * - output (FIFO entries)
     - X dispatch decision, cycle 16
     - registered pop of the beat, offered in cycle 22
     - cycle 23
     - 7 cycles
     - 8

At one block a cycle the front loop keeps 16 credits in use. The other 4 leave
room for four more stages ahead of the X dispatch without a loss of rate. Each
front credit is one buffer entry, so the write index and the read index are
counters modulo 20 in the top and the buffer has 20 entries. An entry is
written at the end of cycle 8 and read in cycle 18. A block that reuses the
entry is launched in cycle 17 at the earliest and writes it at the end of
cycle 24, after the read. When X waits in the X FIFO the read moves later by the
same number of cycles as the reuse, so the margin stays 6 cycles.

X waits in the X FIFO when no output credit is free. Every waiting X belongs to
a block that still holds a front credit, so the X FIFO has 20 entries and never
overflows.

The output loop keeps 7 credits in use at one block a cycle. The output FIFO
has 8 entries of 264 bits, head included, and the eighth entry leaves room for
one more register on the pop count between the east end of the strip and the
dispatch logic at its centre. A block dispatched with a credit always finds its FIFO
entry free.

Flow control
============

Backpressure never reaches the array. ``m_axis_tready`` drives only the output
FIFO's one-hot read slot, entry count and valid flag, which sit at the east
pins. No data register loads on it: ``m_axis_tdata`` and ``m_axis_tlast`` are
the entry under the registered read slot, read through an AND-OR selector, so
that a clock gate's early clock never shortens the budget of ``tready``. When the
consumer stops, the output credits run out and X dispatch stops. The column
maxima keep arriving and wait in the X FIFO. The front credits then run out,
the launch stops, the blocks in flight drain into the buffers, and the skids
fill.

``s_axis_a_tready`` and ``s_axis_b_tready`` are registers, gated with the core
reset. A port's ``tready`` is high only while a job runs, the port has accepted
fewer than BLOCKS beats in this job, and its two-entry skid has room. It does
not wait for tvalid. The two skids decouple the ports, so one port can run up to two beats ahead of the
other. A block launches when both skid heads are valid, a job is running and a
front credit is free. The n-th beat of port A is always paired with the n-th
beat of port B.

Job control
===========

The job settings are CONFIG (MODE, FMT_A, FMT_B, OUT_FMT), ALPHA and BLOCKS.
STATUS.BUSY is kept in the fabric domain. It is set by the START write and
cleared by that job's done event, so a read of STATUS after the START write
never shows the previous job's state.

START crosses to the core as a four-phase request and acknowledge, and the end
of a job returns as a separate four-phase done handshake. Every signal crosses
through a two-flop synchronizer. A job runs through these steps:

#. You write START while BUSY is 0. The fabric takes a snapshot of the
   settings, sets BUSY, clears DONE and ABORTED, and raises the request once
   its synchronized acknowledge and both done signals are low. The snapshot is
   held still while the request is high.
#. The core accepts the request when it is armed, no job is running and the
   array is empty. Its own reset disarms it, and so does seeing the fabric enter
   reset. It arms again in the first cycle in which it sees the request low.
   The request is low throughout a fabric reset, so after a fabric reset the
   core is armed again before the fabric leaves reset. It captures the
   snapshot, waits 3 core cycles (one synchronizer delay) and commits only if
   the request is still high. On commit it raises the acknowledge and starts
   the job.
#. The fabric drops the request when it sees the acknowledge. The core drops
   the acknowledge when it sees the request low.
#. The job ends when its BLOCKS-th beat is taken on ``m_axis`` (the ``tlast``
   handshake). A job with BLOCKS = 0 ends at once.
#. Once its acknowledge is low, the core raises the done request. The fabric,
   on seeing it, clears BUSY, sets DONE and IRQ_STATUS.DONE, and raises the done
   acknowledge. The core drops the done request, the fabric then drops the done
   acknowledge, and the core returns to idle when it sees the acknowledge low.
   The done event comes within 10 ns of the tlast handshake, and within 40 ns
   of the START of a BLOCKS = 0 job that is not held behind an orphaned job.

The settings are captured at the commit, so writes to CONFIG, ALPHA and BLOCKS
during a job change only the registers and apply to the next job. The top
changes the tiles' settings only while the array is empty. A START written
while BUSY is 1 is ignored.

Resets
======

``core_rst_n`` and ``fabric_rst_n`` are active low and assert asynchronously.
Each is released through its own two-flop reset synchronizer, which
``scan_mode`` bypasses. All other flops use a synchronous reset from the
synchronizer output. Each domain's in-reset state is a register that crosses
to the other domain through a two-flop synchronizer.

No port accepts or offers a transfer while the logic behind it is in reset.
``s_axis_*_tready`` and ``m_axis_tvalid`` are gated with the synchronized core
reset, and the AXI4-Lite ready and valid outputs with the synchronized fabric
reset. They fall asynchronously when the reset asserts and stay low until the
synchronizer releases, two edges of the domain's own clock after the reset
input rises.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - reset
     - what it does
     - what the other domain sees
   * - core alone
     - The pipeline is emptied and a running job ends. ``tready`` and
       ``tvalid`` are low, and the tiles are reset by the broadcast ``rst``
       bit. After the reset the core ignores the START request until it has
       seen it low.
     - The register bank keeps its contents. Whenever the fabric sees the core
       in reset while BUSY is 1, it reports an aborted done (BUSY cleared, DONE,
       ABORTED and IRQ_STATUS.DONE set) and drops its handshake signals,
       whatever state either handshake is in. A START written while the core is
       in reset therefore ends as an aborted done.
   * - fabric alone
     - The registers return to their reset values, the AXI4-Lite readys are
       low, ``irq`` is 0, and the fabric's request and done acknowledge are
       low.
     - The core drops its acknowledge and done request and disarms. A running
       job becomes orphaned. It runs to completion with the settings captured
       at its commit, and its streams keep flowing, but no done event is
       reported for it. A START written after the fabric reset is held in the
       core, neither committed nor acknowledged, until the orphaned job has
       drained. Its done then clears BUSY for the new job only.
   * - both
     - Everything returns to its reset value.
     - No done event is reported.

Because the fabric sees the core's reset end late, a START written less than
10 ns after ``core_rst_n`` rises can still end as an aborted done. The 10 ns are
the release synchronizer (up to 3 ns), the in-reset register (1 ns) and the
fabric's view of it (up to 3 fabric cycles).

Each reset must be held low for at least 32 ns, with both clocks running. That
is 32 ``core_clk`` cycles or 16 ``fabric_clk`` cycles. The length is set by the
longest sequence that must finish while the reset is held, counted from the
falling edge at worst case.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - core reset
     - fabric reset
   * - own synchronizer output falls (asynchronous), ports close
     - 0 ns
     - 0 ns
   * - own registers reset at the first clock edge (the core's tiles at the
       third, through the broadcast ``rst`` register)
     - 3 ns
     - 2 ns
   * - in-reset register set, then seen by the other domain through its
       two-flop synchronizer, with one cycle for phase
     - 1 + 6 = 7 ns
     - 2 + 3 = 5 ns
   * - other domain acts on it (aborted done, or orphan) at its next edge
     - 9 ns
     - 6 ns
   * - the dropped handshake signals are seen back through the own
       synchronizers
     - 12 ns
     - 12 ns
   * - every block in the 22-cycle pipeline would have left
     - 22 ns
     - none
   * - longest
     - 22 ns
     - 12 ns

The fabric reset must cover the return of the core's dropped done request, so
that the fabric never takes a stale done request for the orphaned job's done
after it leaves reset. The core figure is set by the pipeline. The valid bits
are cleared by the third cycle, but counting the full pipeline keeps the
minimum valid for any state the array can hold. The 32 ns leaves 10 ns of
margin on the core reset and 20 ns on the fabric reset, and one figure lets you
assert both resets from one source.

Floorplan
=========

Tile
----

The tile outline is about 3:2 (width to height), sized so that the
synthesized cell area fills 52% of the core, because the feedthroughs take
routing tracks over the logic. It is fixed at RTL freeze from the synthesized
area. The plan's 94 x 63 um assumed 24,000 cells at an average of 0.13 um^2.
The frozen RTL synthesizes to 21,121 cells and 2,710.2 um^2 at SS, so the
core is 88.560 x 58.860 um (5,212.6 um^2, 52.0%) and the outline is
90.288 x 61.020 um (1.48:1), on the 0.432 um grid that keeps every tile origin
on a site and an M5 track, with 0.864 um and 1.08 um between core and outline.

Lane 0 is placed in the west half and lane 1 in the east half. Each lane has
its operand register and decode under the north pins, the FMA in the south
half, and the buffer, requantizer and result register back under the north
pins. The chain register sits at the north edge, so each chain hop crosses a
whole tile. Feedthroughs run on M5 over the logic, with their repeaters within
5 um of the pins. The tile routes on M1 to M6.

The tile has 483 north pins and 435 south pins, all on M5 at two-track pitch
(0.096 um) within the middle 80% of the edge. They need 46.4 um and 41.8 um of
the 72.2 um available. A north pin and the south pin that it feeds in the tile
below share an x position, so every net between tiles is a straight wire across
the channel, and the shift by one slot is made inside the tile. The clock pin
is at the centre of the north edge.

Die
---

Two columns of eight tiles, all R0, sit below the control strip. The channels
between rows, between the columns, and between row 0 and the strip are 10 um,
and the margins at the die edge are 5 um.

.. list-table::
   :header-rows: 1

   * - dimension
     - sum
     - um
   * - width
     - 2 x 90.288 tiles + 10 channel + 2 x 5 margins, rounded up to the grid
     - 200.880
   * - height
     - 8 x 61.020 tiles + 7 x 10 channels + 24 strip + 10 channel + 2 x 5 margins, rounded up to the grid
     - 602.370

A column is 558.16 um long. The strip holds, from west to east, the AXI4-Lite
register bank and its crossing, the job sequencer and credit counters, the
input skids and launch registers above each column, the column maximum and X
logic at the centre, and the result capture, packer and output FIFO at the
east end. The top routes on M1 to M7 and uses M8 and M9 for power.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - north
     - ``s_axis_a_*`` and ``s_axis_b_*``, column 0's elements above column 0
       and column 1's above column 1, in the tile's slot order. The scales and
       ``core_clk`` are at the centre.
   * - east
     - ``m_axis_*`` on M4 and M6, packed at 0.192 um from the north end, so
       that they span the strip and the channel above row 0
   * - west
     - ``s_axil_*``, ``irq``, ``scan_*``, ``fabric_clk``, ``core_rst_n`` and
       ``fabric_rst_n``
   * - south
     - none

RTL freeze
----------

The RTL of both levels is frozen as of the commit that sliced the output
FIFO's head gates (93f710d). The outlines above are derived from its
synthesis: the tile at 90.288 x 61.020 um and the die at 200.880 x 602.370 um.
After the freeze, an RTL change needs a reason from a timing or layout report,
a review finding or a failing test, and the report goes into the run records
with it. One change has been made since: the fabric control keeps a START
accepted in the last cycle in which it sees the core in reset pending, so that
it ends as an aborted done or runs (run record bench_r6, with its failing
test).

Clocking
========

``core_clk`` enters at the centre of the north edge. The top builds its own
H-tree with buffers placed by script. A trunk runs down the channel between
the columns, 2.5 um beside the H-tree's own line, to the root in the middle
of the column; the H-tree's nodes sit on the channel's centre line, and each
tile has a leaf buffer in the row channel right over its clock pin. The nets
that drive only buffers are routed on the clock layers (M4 to M7); those of
the trunk and of the H-tree in the column channel under a rule of their own,
and those out to the leaves, and the leaves' own short nets, at the default
rule. The rule takes its M5 and M7 widths from the layers' width tables in
the technology LEF, the first listed width above the minimum (0.12 um on M5,
0.16 um on M7), at the spacing that the layers' spacing tables ask for that
width (0.072 um), and keeps the default width at double spacing on M4 and
M6. The strip's registers hang on a branch tapped near the
leaf of row 0. The tree stage chooses the tap and delays it against row 0 as
the tile's timing view places it, counting the view's longest clock tree path
because the H-tree drives the tile's clock pin with a slower edge than the view
assumes. The ECO stage then sets the tap's final delay from flat timing of the
routed top and the routed tile at SS and FF, adding delay buffers while the
larger of the two offsets shrinks.

The strip's leaf clusters hold at most 10 sinks within 15 um. The tree
builder balances the strip's small clock-gated branches against its wide ones
with chains of latency buffers, which overshoot; so after the tree each branch
below a latency buffer is moved above it where that brings its registers
nearer to the strip's mean arrival at SS without taking any of them more than
30 ps early, a clock gate whose loads see more than 45 ps of slew is sized a
step up, and a strip register still more than 30 ps before the strip's mean
gets a buffer ahead of its clock pin. After the tree,
every clock buffer that drives a register's clock pin beyond 45 ps at SS is
sized up, and a register that a long wire still reaches gets a leaf buffer of
its own, before the timing repairs. The ECO sizes buffers again on the
extracted wires. The sign-off's limit is 60 ps at TT.

.. list-table::
   :header-rows: 1

   * - figure, at SS
     - budget
     - measured (clean_r1)
     - measured (clean_r7, release 1.0)
     - measured (clean_r9, release 1.1)
     - measured (clean_r10, release 1.2)
     - specification's limit
   * - H-tree, clock pin to tile clock pin
     - 340 ps
     - 322 to 327 ps in rows 4 to 7, 362 to 366 ps in rows 0 to 3
     - 259.1 to 275.1 ps
     - 248.2 to 262.4 ps
     - 248.0 to 256.7 ps
     - none
   * - tile's own tree, clock pin to latest register
     - 255 ps
     - 254 ps in flat timing (mean 224 ps)
     - the same tile
     - 238.6 ps in flat timing (mean 218.7 ps)
     - the same tile
     - none
   * - insertion delay, total
     - 595 ps
     - 501.8 to 619.6 ps
     - 421.4 to 513.5 ps
     - 435.1 to 525.5 ps
     - 435.0 to 517.6 ps
     - 595 ps
   * - skew inside a tile
     - 80 ps
     - 79 ps
     - the same tile
     - 51.3 ps
     - the same tile
     - none
   * - spread of the H-tree over the rows
     - 20 ps
     - 44 ps
     - 16 ps
     - 14.2 ps
     - 8.7 ps
     - none
   * - strip to row 0, mean arrivals
     - 40 ps
     - 3.6 ps
     - -14.2 ps
     - +7.4 ps
     - +8.7 ps
     - none
   * - skew across all tiles and the top
     - 100 ps
     - 117.8 ps
     - 92.1 ps
     - 90.3 ps
     - 82.6 ps
     - 100 ps

The plan's budgets (300 ps for the top, 150 ps for the tile and 40 ps of skew)
were set before either tree existed. The tile's tree measures 224 ps on average
and 79 ps of skew in the tile's own sign-off, and reaches its latest register
254 ps after its clock pin in flat timing, so the budgets above give the tile 255 ps and 80 ps and
leave the H-tree 340 ps and 20 ps. In clean_r1 the H-tree ran 26 ps over its
budget in rows 0 to 3, where its trunk shared the tracks of the wires that feed
them. With the trunk beside the tree, the column channel's H-tree nets at
double spacing (and double width on M5 and M7), and a leaf for each tile, the
H-tree reaches every tile's pin within 9 ps in clean_r6 and 16 ps in
clean_r7, on its ECO layout. In release 1.1 (clean_r9) the tile's lockup
latches, which were its latest clock pins, hang a level higher in its tree,
and the tile's own skew is 51.3 ps; and the H-tree's rule takes its widths from the layer tables, with
the H-tree within 14.2 ps over the tiles. The strip's own tree spreads its
registers over 73.8 ps before the ECO (424.8 to 498.6 ps at SS), within the
tiles' 435.2 to 501.0 ps but for its first 10 ps; the ECO then delayed the
strip's tap by one buffer to bring the strip's mean nearer to row 0's, which
moved the output FIFO's clock-gated head slices last (525.5 ps, total skew
90.3 ps). In release 1.2 (clean_r10) the ECO keeps a delay buffer at the
strip's tap only where it lowers the total skew while the strip stays within
30 ps of row 0, judged from the flat earliest and latest arrivals; the top,
placed anew after the RTL change, kept one buffer (estimated skew 82.4 ps
against 87.1 ps without it), and the total skew meets its limit with 17.4 ps
to spare and the insertion with 77.4 ps, with the H-tree within 8.7 ps over
the tiles. At FF every figure is within its limit (clean_r10: insertion
297.7 to 363.9 ps, skew 66.1 ps; clean_r9: 297.8 to 375.4 ps, 77.5 ps;
clean_r7: 297.3 to 356.5 ps, 59.2 ps).

``fabric_clk`` has a small tree of its own in the west end of the strip. In
scan shift every clock runs at 100 MHz.

Power
=====

The tile has M1 and M2 rails, M5 straps placed between the pin slots, and M6
straps that are its power pins. The top adds M7 straps over the whole die,
which join the tiles' M6 straps, and M8 and M9 straps for the bump array at a
pitch of about 30 um. In the strip, the channels and the die margins the top
adds its own M1 and M2 rails and M5 and M6 straps. The tiles' grid halo ends
half a row short of the rows beside each tile, so that the rail on each
channel's edge row is joined to the M5 straps. The power grid stage checks by
query that every rail has a via to M5 at least once a strap pitch, and that
both supplies run M6 straps through the strip and every channel. The static IR
drop limit of 2% a rail is shared out between the levels, because their drops
add.

.. list-table::
   :header-rows: 1

   * - level
     - static IR drop budget
   * - tile
     - 0.5%
   * - top
     - 1.5%
   * - total
     - 2.0%

Scan and clock gating
=====================

Every flop is a scan flop except the first flop of each synchronizer and the
second flop of each reset synchronizer. The reset synchronizers' flops must
assert asynchronously, ASAP7 has no scan flop with an asynchronous reset, and
in shift and capture ``scan_mode`` bypasses the synchronizer's output, so no
scan pattern could load or observe the second flop. Its function is covered by
the testbench's reset runs and the four-state reset simulation instead. There
are 11 chains.

.. list-table::
   :header-rows: 1

   * - chains
     - path
   * - 0 to 3
     - column 0, down through all eight tiles and back up the return wires
   * - 4 to 7
     - column 1, the same way
   * - 8 and 9
     - top, ``core_clk`` flops
   * - 10
     - top, ``fabric_clk`` flops

Each tile carries four chains. They enter at ``north_scan_in``, leave at
``south_scan_out`` into the tile below, and return through the
``south_scan_ret_in`` to ``north_scan_ret_out`` feedthroughs. In row 7 the
scan outputs loop back into the return inputs. A column chain is planned at
about 4,600 flops. A lockup latch sits at each tile's scan output, because
neighbouring tiles hang on different leaves of the tree. Inside the tile the
lockup latches are clocked from the input net of their leaf buffer, a level
above it: they drive the tile's scan outputs, so their arrival counts in the
tile's port skew, and the leaves along the south edge reached them 50.1 ps
after the tile's mean arrival, against the sign-off's 50 ps.

The clock gates come from the clock gate wrapper, with ``scan_en`` on their
test enable. There is one for each pipeline stage's valid and one for each
buffer entry and lane. In shift mode ``scan_en`` and ``scan_mode`` are held at
1 by case analysis, and ``scan_mode`` also bypasses the reset synchronizers.

Timing budgets
==============

Timing is closed at SS (0.63 V, 100 C), and hold is also checked at FF. Setup
uncertainty is 30 ps and hold uncertainty is 8 ps. Every path between tiles,
and between a tile and the top, must meet setup and hold in flat timing at both
corners.

Ports
-----

The external delays are the specification's limits. They fix where the port
registers sit.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - outside
     - inside, before uncertainty
     - consequence
   * - ``s_axis_a_*``, ``s_axis_b_*``
     - ``core_clk``
     - 450 ps in and out
     - 550 ps
     - skid registers and ``tready`` registers at the north pins
   * - ``m_axis_*``
     - ``core_clk``
     - 650 ps in and out
     - 350 ps
     - output FIFO entries and read slot at the east pins, and
       ``m_axis_tready`` reaches nothing but the read slot, count and valid
   * - ``s_axil_*``, ``irq``
     - ``fabric_clk``
     - 1.0 ns in and out
     - 1.0 ns
     - register bank at the west end of the strip

Tile boundary
-------------

Each tile crossing is budgeted at 75 ps, pin to pin including the channel. The
worst tile input is row 7, which is 8 crossings from the strip (the channel to
row 0 and tiles 0 to 6).

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - term
     - budget at SS
   * - 8 crossings of 75 ps
     - 600 ps
   * - skew between strip and tile
     - 40 ps
   * - launch clock to output and clock-path derate
     - 65 ps
   * - arrival at the tile pin, after the tile's mean clock arrival
     - 705 ps
   * - inside the tile to the capturing register, with its setup
     - 250 ps
   * - setup uncertainty
     - 30 ps
   * - left in the 1000 ps period
     - 15 ps

Slot 0 of ``north_op_in`` and every broadcast bit must therefore be captured
within 250 ps of the pin. The result register must drive slot 0 of
``north_res_out`` within 250 ps, leaving 705 ps of the cycle outside, and the
path from row 7's result register to the top's capture takes the same 8
crossings. The top X register to row 7 is budgeted the same way. A chain hop is
one tile crossing and an 8-bit maximum, about 200 ps.

Hold
----

Hold is exposed on the chain hop, the scan hop, and the boundary between the
strip and row 0 in both directions. At FF the skew and the unshared clock-path
derate reach about 60 ps at that boundary. Hold buffers are placed as follows:

* For broadcast bits the hold delay is placed inside the tile, on the branch
  from the feedthrough to the local register, and counted in the tile's 250 ps.
  A buffer on the top side would also delay row 7, which has only 15 ps of
  setup slack.
* For per-row signals (row 0's operand slot 0, row 0's result slot 0 and row
  0's chain output) the hold buffers are placed on the top side.
* The chain hop between tiles is fixed inside the tile on the path from
  ``south_max_in``, and the scan hop is covered by the lockup latch.

The tile also keeps 6 ps of hold margin of its own for flat timing.
