=============
Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it. They had only the requirements and the plan, worked concrete failing cases
through it step by step, and reported only the faults that they could show.
Findings R1 to R7 come from that review, and S1 to S4 from a second review of
the plan. The plan was fixed for every finding. The testbench runs named below
are runs of ``tb/ewu_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 29 16 12

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
     - outcome
   * - R1
     - Blocks stream back to back, and block n has its maximum (biased
       exponent 135) in row 0 while blocks n+1 to n+7 are all 1.0. The chain
       reaches row r seven minus r cycles after the rows wrote block n, so row
       0 adds the exponent of block n+7 and X(n) comes out as 119 instead of
       127. A lone block passes.
     - high
     - The chain carries a valid, the buffer index, the exponent and a NaN
       flag. Each tile reads its lanes' exponents from the buffer entry that
       the chain names. Row 7, with ``south_chain_end`` tied high, starts the
       chain from its FMA outputs.
     - chain run
     - fixed; chain run passes
   * - R2
     - ``m_axis_tready`` is held high. An output entry is reserved by the X
       dispatch in cycle 16 and freed by the registered pop for the decision in
       cycle 23, so it is held 7 cycles. Six entries give 6 blocks in 7
       cycles, which is 27.4 elements per ns against 32.
     - high
     - The output FIFO has 8 entries of 264 bits, head included, with the
       pop registered before the dispatch logic. Both credit loops are derived
       from decision to decision in the specification.
     - workload run (elements per ns), backpressure run (no bubble after a
       long stall is released)
     - fixed; the workload run measures 32 elements per ns and the backpressure run passes
   * - R3
     - START and done are toggles. After an odd number of jobs a core reset
       alone makes the core see a START edge and run a job that nobody asked
       for, and after an even number the same reset does nothing. A START
       written during a core reset is lost, and a fabric reset alone looks
       like a START.
     - high
     - START is a four-phase request and acknowledge, and done is a separate
       four-phase handshake. Each domain's in-reset state crosses to the other
       and closes an open handshake. The core ignores a request until it has
       seen it low after a reset, and commits captured settings only if the
       request is still high one synchronizer delay later. Each reset's
       minimum length covers these steps.
     - core_reset, fabric_reset and both_resets runs (each reset after an odd
       and an even number of jobs, START during the other domain's reset,
       fabric reset in each cycle of the START transfer)
     - fixed; core_reset and fabric_reset runs pass
   * - R4
     - BUSY returns through a two-flop synchronizer, so a STATUS read two
       fabric cycles after START shows BUSY 0 and the previous job's DONE. A
       driver that polls for BUSY 0 leaves at once and starts a second job
       while the core is busy.
     - medium
     - BUSY is kept in the fabric domain. It is set by the START write and
       cleared by that job's done event, and START clears DONE.
     - registers run (STATUS read in every fabric cycle after START and
       around the end of a job)
     - fixed; registers run passes
   * - R5
     - At FF the path from the strip launch register to row 0's slot 0
       register is about 50 ps. Hold needs 5 ps, 8 ps of uncertainty and 9 to
       28 ps of derate on the unshared clock path, so 40 ps of skew leaves
       -12 to -31 ps on about 214 endpoints. A strip branch balanced with
       buffers alone runs about 25 ps early at FF. For setup, the 320 ps given
       to the tile overran the period by about 50 ps once skew and clock-path
       derate were counted.
     - medium
     - Slot 0 and broadcast inputs arrive 705 ps after the tile's mean clock
       arrival, which leaves 250 ps inside the tile. The strip branch is tapped
       near row 0's leaf and built with the tile tree's mix of wire and
       buffers. Hold at this boundary is fixed in both directions, with
       top-side buffers on the per-row signals (see S3 for the broadcast).
     - flat timing script at SS and FF, clock script's strip to row 0 skew
       at both corners (both in ``make signoff``)
     - fixed in the plan and the constraints. On the routed and extracted
       views of both levels (top_r4), flat timing passes on every strip and
       row 0 path, at SS (setup +17.7 ps worst over all boundaries, hold
       +56.6 ps from the strip into row 0) and at FF (hold +20.0 ps from the
       strip into row 0). The strip-to-row-0 skew was -19.5 ps at FF but
       -45.4 ps at SS against the 40 ps budget there. The ECO stage now sets
       the strip's tap from flat timing at both corners, and in clean_r7 the
       skew is -14.2 ps at SS and -0.3 ps at FF (release 1.1, clean_r9:
       +7.4 ps at SS and +13.7 ps at FF; release 1.2, clean_r10: +8.7 ps at
       SS and +15.3 ps at FF), so the finding is closed
   * - R6
     - A elements 0x38 at scale 0x00 (2^-127) times B elements 0x38 at scale
       0xFE (2^127) are exactly 1.0, so every output element encodes 256 with
       X = 0x77. A decode that flushes 2^-127 gives zeros with X = 0x00, and a
       model written from the same plan would agree.
     - low
     - The decode is exact and keeps FP32 subnormals. Only the FMA result is
       flushed.
     - the model's own tests, special run (this pair of scales in both input
       formats)
     - fixed; model test and special run pass
   * - R7
     - A tile has 8 north operand slots and 7 south, so ``north_op_in[255:224]``
       of rows 1 to 7 (448 inputs) has no driver and floats into a feedthrough
       repeater.
     - low
     - These inputs are tied low in the top.
     - the top's structure check
     - fixed in the RTL; the four-state reset simulation passes, the top's structure check not run yet
   * - S1
     - A 1,000-block job runs with block 300 in the array when
       ``fabric_rst_n`` alone is pulsed. The registers reset, so STATUS shows
       BUSY 0 while the core still runs. Software writes a new OUT_FMT and
       ALPHA and then START, the core commits it, the old job's remaining
       blocks are finished with the new settings, and the old job's done
       clears the new job's BUSY.
     - high
     - A job that runs through a fabric reset is orphaned. It finishes
       unchanged with the settings captured at its commit and reports no done.
       A START after the fabric reset is held in the core, neither committed
       nor acknowledged, until the orphaned job has drained, so BUSY follows
       the new job only.
     - fabric_reset run
     - fixed; fabric_reset run passes
   * - S2
     - Software writes START and ``core_rst_n`` alone falls before the core
       commits. No job was running in the core, so no done event comes and
       BUSY stays 1 for ever. A core reset that aborts an open done handshake
       before the fabric has seen it has the same result.
     - high
     - The fabric reports an aborted done (BUSY cleared, DONE, ABORTED and
       IRQ_STATUS.DONE set) whenever it sees the core in reset while BUSY is
       1, whatever state either handshake is in. A START accepted in a cycle
       in which the fabric sees the core in reset stays pending, so the next
       cycle either aborts it or raises its request.
     - core_reset run (core reset in each cycle of the START and done
       transfers; a START handshaked on each fabric_clk edge of the first
       12 ns after ``core_rst_n`` rises, at eight phases between the clocks,
       each followed by a normal job)
     - fixed; core_reset run passes (bench_r6: the START sweep failed on the
       RTL without the pending START)
   * - S3
     - The strip drives each broadcast bit once into row 0, and rows 1 to 7
       take the same net through feedthroughs, so a top-side hold buffer for
       row 0 also delays row 7. Row 7's setup budget at SS is 705 ps arrival,
       250 ps inside and 30 ps uncertainty, which leaves 15 ps. A 30 ps hold
       delay at FF already uses more than that, and it grows at SS.
     - medium
     - The broadcast's hold delay is placed inside the tile, on the branch
       from the feedthrough to the local register, and counted in the tile's
       250 ps. Top-side hold buffers are kept for the per-row signals.
     - flat timing script at SS and FF (row 0 hold and row 7 setup on the
       broadcast)
     - fixed in the constraints; flat hold at FF passes on the routed and
       extracted views of both levels (top_r4), with +20.0 ps worst from the
       strip into row 0, and row 7's setup passes at SS
   * - S4
     - AXPY with ALPHA = 0x3FFFFFFF, a = 2^-127 (E4M3 0x38 at scale 0x00), b =
       0 and every other result zero. The exact result 2^-126 - 2^-150 becomes
       0 when it is rounded to 24 bits and then flushed, but an IEEE fma
       followed by a flush rounds it up to 2^-126 and keeps it. With E4M3
       output the element is 0x00 in one reading and 0x40 in the other, and
       random tests hardly ever reach the case.
     - medium
     - The FMA rounds to 24 significant bits with an unbounded exponent and
       only then flushes a magnitude below 2^-126 to zero. The model does the
       same, and the case is a directed test.
     - the model's own tests, FMA unit bench (``tests/unit/fma``), special
       run
     - fixed; model test, FMA unit bench and special run pass
