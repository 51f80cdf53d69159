===================================
Lachute-EWU interface specification
===================================

The engine (``ewu_top``) has two AXI4-Stream operand ports and one
AXI4-Stream result port on ``core_clk`` (1.0 GHz), and an AXI4-Lite register
bank on ``fabric_clk`` (500 MHz). The two clocks are asynchronous. Each operand
beat carries one 32-element MX block, and each result beat carries one
requantized block with its shared scale. The arithmetic is given in the
Lachute-EWU specification.

Top ports
=========

The ports are listed in the order of the module header.

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 12 48

   * - name
     - dir
     - width
     - clock
     - description
   * - ``core_clk``
     - in
     - 1
     -
     - datapath clock, 1.0 GHz
   * - ``fabric_clk``
     - in
     - 1
     -
     - register bank clock, 500 MHz
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``fabric_rst_n``
     - in
     - 1
     - async
     - fabric domain reset, active low
   * - ``s_axis_a_tdata``
     - in
     - 264
     - core
     - operand A block
   * - ``s_axis_a_tvalid``
     - in
     - 1
     - core
     - operand A beat valid
   * - ``s_axis_a_tready``
     - out
     - 1
     - core
     - operand A ready, from a register
   * - ``s_axis_b_tdata``
     - in
     - 264
     - core
     - operand B block
   * - ``s_axis_b_tvalid``
     - in
     - 1
     - core
     - operand B beat valid
   * - ``s_axis_b_tready``
     - out
     - 1
     - core
     - operand B ready, from a register
   * - ``m_axis_tdata``
     - out
     - 264
     - core
     - result block
   * - ``m_axis_tvalid``
     - out
     - 1
     - core
     - result beat valid
   * - ``m_axis_tlast``
     - out
     - 1
     - core
     - last beat of a job
   * - ``m_axis_tready``
     - in
     - 1
     - core
     - result ready
   * - ``s_axil_awaddr``
     - in
     - 12
     - fabric
     - write byte address
   * - ``s_axil_awvalid``
     - in
     - 1
     - fabric
     - write address valid
   * - ``s_axil_awready``
     - out
     - 1
     - fabric
     - write address ready
   * - ``s_axil_wdata``
     - in
     - 32
     - fabric
     - write data
   * - ``s_axil_wstrb``
     - in
     - 4
     - fabric
     - write byte strobes
   * - ``s_axil_wvalid``
     - in
     - 1
     - fabric
     - write data valid
   * - ``s_axil_wready``
     - out
     - 1
     - fabric
     - write data ready
   * - ``s_axil_bresp``
     - out
     - 2
     - fabric
     - write response, always 0 (OKAY)
   * - ``s_axil_bvalid``
     - out
     - 1
     - fabric
     - write response valid
   * - ``s_axil_bready``
     - in
     - 1
     - fabric
     - write response ready
   * - ``s_axil_araddr``
     - in
     - 12
     - fabric
     - read byte address
   * - ``s_axil_arvalid``
     - in
     - 1
     - fabric
     - read address valid
   * - ``s_axil_arready``
     - out
     - 1
     - fabric
     - read address ready
   * - ``s_axil_rdata``
     - out
     - 32
     - fabric
     - read data
   * - ``s_axil_rresp``
     - out
     - 2
     - fabric
     - read response, always 0 (OKAY)
   * - ``s_axil_rvalid``
     - out
     - 1
     - fabric
     - read data valid
   * - ``s_axil_rready``
     - in
     - 1
     - fabric
     - read data ready
   * - ``irq``
     - out
     - 1
     - fabric
     - interrupt, active high level, from a register
   * - ``scan_en``
     - in
     - 1
     -
     - scan enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     -
     - scan mode, bypasses both reset synchronizers
   * - ``scan_in``
     - in
     - 11
     -
     - scan chain inputs
   * - ``scan_out``
     - out
     - 11
     -
     - scan chain outputs

The AXI4-Lite port has no ``prot`` signals and the streams have no ``tkeep``,
``tstrb`` or ``tuser``. Scan chains 0 to 3 run through tile column 0, chains 4
to 7 through column 1, chains 8 and 9 through the top's ``core_clk`` flops and
chain 10 through its ``fabric_clk`` flops. ``scan_out`` is tied low in the RTL
and connected by scan insertion.

Streams
=======

Operand beats
-------------

Both operand ports use the same layout. Element ``i`` (0 to 31) is in bits
``8i+7`` down to ``8i`` and the block's E8M0 scale is in bits 263 to 256. CONFIG
FMT_A and FMT_B select E4M3 or E5M2 for each port.

Each operand port accepts exactly BLOCKS beats in a job. A port's ``tready``
is high only while a job runs, the port has accepted fewer than BLOCKS beats in
this job, and its two-entry skid has room. It does not wait for tvalid.
``tready`` is 0 whenever no job runs. The n-th beat accepted on port A is paired with the n-th beat accepted
on port B, whatever the cycles in which they arrive.

Result beats
------------

The result port sends exactly BLOCKS beats in a job, in the order of the input
blocks. ``m_axis_tlast`` is 1 on the BLOCKS-th beat and 0 on every other.
Element ``i`` occupies bits ``w*i + w-1`` down to ``w*i`` and the shared scale X
is in bits 263 to 256. The bits above the codes, up to bit 255, are 0.

.. list-table::
   :header-rows: 1

   * - OUT_FMT
     - format
     - w
     - code bits
     - zero bits
   * - 0
     - E4M3
     - 8
     - 255:0
     - none
   * - 1
     - E2M3
     - 6
     - 191:0
     - 255:192
   * - 2
     - E2M1
     - 4
     - 127:0
     - 255:128
   * - 3 (reserved)
     - E4M3
     - 8
     - 255:0
     - none

``m_axis_tready`` can be held low for any time. Once ``m_axis_tvalid`` is high,
the beat, ``tdata`` and ``tlast`` included, stays unchanged until it is taken.
With ``m_axis_tready`` held high the result port sustains one beat a cycle.

Register bank
=============

Access rules
------------

The register bank is a 32-bit AXI4-Lite slave with a 12-bit byte address. The
register is selected by address bits 11 to 2, and bits 1 and 0 are ignored.

* A write is accepted when ``awvalid`` and ``wvalid`` are both high and no write
  response is pending. ``awready`` and ``wready`` are then high together for
  one cycle, the handshake cycle. A write address without write data, or write
  data without an address, waits.
* A write takes effect at the end of its handshake cycle. ``bvalid`` is high
  from the next cycle until ``bready``.
* A read is accepted when ``arvalid`` is high and no read data is pending.
  ``arready`` is high for one cycle, the handshake cycle, and the register
  value is sampled in that cycle. ``rvalid`` is high from the next cycle until
  ``rready``.
* The readys can come one cycle or more after the valids, and a master must
  accept any ready latency.
* Every response is OKAY.
* WSTRB byte lanes are honoured for the RW registers. CONTROL.START and the
  clear of IRQ_STATUS.DONE need ``wstrb[0]``.
* Unused bits read 0 and writes to them have no effect.

Register map
------------

.. list-table::
   :header-rows: 1
   :widths: 10 16 10 16 48

   * - offset
     - name
     - access
     - reset
     - description
   * - 0x000
     - ID
     - RO
     - 0x45575531
     - engine identifier
   * - 0x004
     - CONTROL
     - WO
     - none
     - job start, reads 0
   * - 0x008
     - STATUS
     - RO
     - 0x00000000
     - job state
   * - 0x00C
     - CONFIG
     - RW
     - 0x00000000
     - mode and formats of the next job
   * - 0x010
     - ALPHA
     - RW
     - 0x3F800000
     - FP32 alpha of the next job (1.0)
   * - 0x014
     - BLOCKS
     - RW
     - 0x00000000
     - blocks in the next job
   * - 0x018
     - IRQ_ENABLE
     - RW
     - 0x00000000
     - interrupt enable
   * - 0x01C
     - IRQ_STATUS
     - RW1C
     - 0x00000000
     - interrupt status

Every other address reads 0, ignores writes and responds OKAY.

.. list-table:: Register fields
   :header-rows: 1
   :widths: 16 10 14 60

   * - register
     - bits
     - field
     - description
   * - ID
     - 31:0
     - ID
     - 0x45575531 (ASCII "EWU1")
   * - CONTROL
     - 0
     - START
     - Writing 1 starts a job if BUSY is 0. Writing 0 has no effect.
   * - STATUS
     - 0
     - BUSY
     - Set by an accepted START, cleared by that job's done event.
   * - STATUS
     - 1
     - DONE
     - Set by a done event, normal or aborted, and cleared by an accepted
       START.
   * - STATUS
     - 2
     - ABORTED
     - Set by an aborted done, cleared by an accepted START.
   * - CONFIG
     - 0
     - MODE
     - 0 MUL (a x b), 1 AXPY (alpha x a + b)
   * - CONFIG
     - 1
     - FMT_A
     - operand A format, 0 E4M3, 1 E5M2
   * - CONFIG
     - 2
     - FMT_B
     - operand B format, 0 E4M3, 1 E5M2
   * - CONFIG
     - 5:4
     - OUT_FMT
     - output format, 0 E4M3, 1 E2M3, 2 E2M1. The value 3 is reserved,
       runs as E4M3 and reads back as 3.
   * - ALPHA
     - 31:0
     - ALPHA
     - FP32 value, any encoding
   * - BLOCKS
     - 31:0
     - BLOCKS
     - number of blocks in a job, 0 to 2^32 - 1
   * - IRQ_ENABLE
     - 0
     - DONE
     - enables ``irq`` for IRQ_STATUS.DONE
   * - IRQ_STATUS
     - 0
     - DONE
     - Set by every done event, normal or aborted. Writing 1 clears it.

``irq`` is high while IRQ_STATUS.DONE and IRQ_ENABLE.DONE are both 1. It is
driven from a register, so it follows a change of either bit one fabric cycle
later.

Concurrent requests
===================

The table gives the outcome wherever two requests can meet on one register,
port or resource. A rule marked free leaves the order to the design, and a
testbench must accept every order.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - START while BUSY is 1
     - The write is ignored and responds OKAY. The running job and its
       settings are not changed.
   * - START in the cycle in which a done event clears BUSY
     - The START is judged on BUSY at the start of the cycle, so it is
       ignored and the done event is reported.
   * - CONFIG, ALPHA or BLOCKS written during a job
     - The register changes and reads back the new value at once. The running
       job keeps the settings captured at its START, and the new value applies
       to the next job.
   * - IRQ_STATUS cleared in the cycle in which a done event sets it
     - IRQ_STATUS.DONE stays 1.
   * - a read and a write handshaking in the same cycle, to one address or
       to two
     - The read returns the value from before the write. This holds for
       STATUS read in the handshake cycle of a START, which still shows the
       previous state.
   * - a read in the cycle in which a done event updates STATUS or IRQ_STATUS
     - The read returns the value from before the event.
   * - a write with ``wstrb[0]`` low to CONTROL or IRQ_STATUS
     - No START is made and no bit is cleared.
   * - operand beats on one port only
     - That port accepts up to two beats, then its ``tready`` falls. No block
       starts until the other port delivers, and nothing times out.
   * - both operand ports offering in different cycles
     - Free. The beats are paired by their order on each port.
   * - ``m_axis_tready`` low in the cycle in which the last beat of a job is
       offered
     - The beat is held. The job ends only at the ``tlast`` handshake, and
       BUSY stays 1 until the done event that follows it.
   * - START written while the core is in reset
     - The job ends as an aborted done (BUSY 0, DONE 1, ABORTED 1,
       IRQ_STATUS.DONE 1), and no beat is accepted for it.
   * - core reset during a job, or during an open START or done handshake
     - If BUSY is still 1 when the fabric sees the core in reset, it reports an
       aborted done. A done that the fabric has already taken is not reported
       again. The remaining beats of the job are neither accepted nor sent.
   * - fabric reset during a job
     - The registers return to their reset values and STATUS reads 0. The job
       runs to the end with its own settings, accepting and sending all of its
       BLOCKS beats, and reports no done. A START written after the reset is
       held until that job has drained, and then runs as a new job whose done
       clears BUSY.
   * - fabric reset after an accepted START that the core has not committed
       (within 20 ns of the START, or while the START is held behind an
       orphaned job)
     - Free. The job either never starts, or runs as an orphaned job as in the
       row above.
   * - a job of BLOCKS = 0
     - The job ends at once with a normal done (DONE 1, ABORTED 0). No beat is
       accepted or sent.
   * - OUT_FMT = 3
     - The job runs as E4M3, and CONFIG reads back 3 in OUT_FMT.
   * - an unmapped address
     - A read returns 0, a write is ignored, and both respond OKAY.

Programming sequence
====================

#. Write CONFIG, ALPHA and BLOCKS.
#. For an interrupt, write 1 to IRQ_ENABLE and write 1 to IRQ_STATUS to clear
   an old event.
#. Write 1 to CONTROL. From the next cycle STATUS reads BUSY 1, DONE 0 and
   ABORTED 0.
#. Send BLOCKS beats on each operand port and take BLOCKS beats from the result
   port. The last one has ``tlast`` set.
#. Poll STATUS until BUSY is 0, or wait for ``irq`` and then write 1 to
   IRQ_STATUS. The done event comes within 10 ns of the tlast handshake, and
   within 40 ns of the START of a BLOCKS = 0 job that is not held behind an
   orphaned job.
#. Read STATUS. DONE 1 with ABORTED 0 means that the job completed. ABORTED 1
   means that a core reset came before the done event, so the results can be
   incomplete.

You can write the settings of the next job while a job runs. After a fabric
reset during a job, you must let that job's streams finish before a new job
can start.

Reset sequence
==============

#. Keep both clocks running and ``scan_mode`` at 0.
#. Drive ``core_rst_n`` and ``fabric_rst_n`` low for at least 32 ns each. That
   is 32 ``core_clk`` cycles and 16 ``fabric_clk`` cycles. The resets can be
   asserted together or alone, and released in either order.
#. Each domain leaves reset two edges of its own clock after its reset input
   rises. Until then its ports are closed (``s_axis_*_tready``,
   ``m_axis_tvalid``, and the AXI4-Lite readys and valids are 0). They fall
   asynchronously when the reset asserts. ``irq`` is 0 from the first
   ``fabric_clk`` edge of a fabric reset.
#. An access that starts in the first cycle after a reset ends completes
   normally once the ready comes up.
#. After a core reset, wait 10 ns before you write START, or the START can end
   as an aborted done.

A core reset alone keeps the register bank and reports an aborted done if BUSY
was 1. A fabric reset alone keeps the core running, as given in the table
above. An upstream source must drop the rest of an aborted job's operand
stream, because the next job counts its beats from zero.

Tile ports
==========

This section is for integration of the hardened tile ``ewu_tile`` into the
top. Each tile has two lanes. The north side faces the strip.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - description
   * - ``core_clk``
     - in
     - 1
     - clock, pin at the centre of the north edge
   * - ``north_op_in``
     - in
     - 256
     - 8 operand slots, slot ``k`` in bits ``32k+31`` down to ``32k``
   * - ``south_op_out``
     - out
     - 224
     - 7 operand slots, south slot ``k-1`` is north slot ``k`` (buffers only)
   * - ``north_bc_in``
     - in
     - 75
     - broadcast, layout below
   * - ``south_bc_out``
     - out
     - 75
     - broadcast feedthrough, equal to ``north_bc_in``
   * - ``north_res_out``
     - out
     - 128
     - 8 result slots, slot ``k`` in bits ``16k+15`` down to ``16k``. Slot 0 is
       this tile's result register and slot ``k`` is south slot ``k-1``.
   * - ``south_res_in``
     - in
     - 112
     - 7 result slots from the tile below
   * - ``north_max_out``
     - out
     - 15
     - chain register, layout below
   * - ``south_max_in``
     - in
     - 15
     - chain from the tile below, same layout
   * - ``south_chain_end``
     - in
     - 1
     - 1 in row 7, 0 in rows 0 to 6
   * - ``north_scan_in``
     - in
     - 4
     - scan chains in, from above
   * - ``south_scan_out``
     - out
     - 4
     - scan chains out, to the tile below (tied 0 in the RTL, rewired by
       scan insertion)
   * - ``south_scan_ret_in``
     - in
     - 4
     - scan chain return from below
   * - ``north_scan_ret_out``
     - out
     - 4
     - scan chain return feedthrough, equal to ``south_scan_ret_in``

.. list-table:: Slot layouts
   :header-rows: 1
   :widths: 30 20 50

   * - slot
     - bits
     - content
   * - operand (32 bits)
     - ``16l+7:16l``
     - lane ``l`` element of A
   * - operand (32 bits)
     - ``16l+15:16l+8``
     - lane ``l`` element of B
   * - result (16 bits)
     - ``8l+7:8l``
     - lane ``l`` code (E2M3 in bits 5:0, E2M1 in bits 3:0, upper bits 0)
   * - chain (15 bits)
     - 0
     - valid
   * - chain (15 bits)
     - 5:1
     - buffer index
   * - chain (15 bits)
     - 13:6
     - largest biased exponent
   * - chain (15 bits)
     - 14
     - NaN

All broadcast fields are driven by top registers on ``core_clk``, except
``scan_en``, which is the top's ``scan_en`` port passed through without a
register. The settings fields are loaded into the tile's settings register
every cycle, and the top keeps them constant during a job.

The result register in north result slot 0 loads only in the second cycle
after a valid ``x`` that no ``rst`` has cleared, and holds its value in every
other cycle. ``rst`` clears only the tile's valid bits, so a block that it
aborts is never written into the buffer, and the buffer's entries keep their
contents through it.

.. list-table:: Broadcast bus north_bc_in
   :header-rows: 1
   :widths: 12 14 74

   * - bits
     - field
     - description
   * - 0
     - blk_valid
     - a block's operands are in slot 0 in this cycle
   * - 5:1
     - wr_idx
     - buffer entry (0 to 19) for that block
   * - 13:6
     - scale_a
     - E8M0 scale of operand A for that block
   * - 21:14
     - scale_b
     - E8M0 scale of operand B for that block
   * - 22
     - mode
     - 0 MUL, 1 AXPY
   * - 23
     - fmt_a
     - 0 E4M3, 1 E5M2
   * - 24
     - fmt_b
     - 0 E4M3, 1 E5M2
   * - 26:25
     - out_fmt
     - 0 E4M3, 1 E2M3, 2 E2M1. The top maps the reserved value 3 to 0, so 3
       is never driven.
   * - 58:27
     - alpha
     - FP32 alpha
   * - 59
     - x_valid
     - the X of a block is on ``x`` in this cycle
   * - 67:60
     - x
     - shared exponent of that block
   * - 72:68
     - rd_idx
     - buffer entry that holds that block
   * - 73
     - rst
     - synchronous reset of the tile's control state, active high
   * - 74
     - scan_en
     - clock gate test enable

Tile timing
-----------

The table gives what a tile shows at its ports, cycle by cycle, so that you
can check it from its ports alone. Cycle ``n`` is a cycle in which
``blk_valid`` is 1, and cycle ``m`` is a cycle in which ``x_valid`` or the
valid bit of ``south_max_in`` is 1. A result is the FP32 value that a lane
computes from its A and B elements, the two scales, ``mode``, ``fmt_a``,
``fmt_b`` and ``alpha``, as given in the Lachute-EWU specification, section
Arithmetic. A block uses all of these fields as they are in cycle ``n``.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - cycle
     - port behaviour
   * - ``n``
     - slot 0, ``wr_idx``, the scales and the settings of the block are taken
   * - end of ``n+6``
     - the results of both lanes are written into entry ``wr_idx``
   * - ``n+7``
     - in row 7, ``north_max_out`` holds valid 1, ``wr_idx``, the larger biased
       exponent of the two results and a NaN flag that is 1 when either result
       is NaN
   * - ``m+1``
     - in rows 0 to 6, after a valid ``south_max_in`` in cycle ``m``,
       ``north_max_out`` holds valid 1, the south index, the largest of the
       south exponent and the biased exponents of the two results in the
       entry that the south index names, as that entry stands in cycle ``m``,
       and a NaN flag that is 1 when the south flag or either result is NaN
   * - ``m+1``
     - after an ``x_valid`` in cycle ``m``, entry ``rd_idx`` is read
   * - end of ``m+2``
     - after an ``x_valid`` in cycle ``m``, the result register loads the code
       of each lane's result in that entry, requantized against ``x`` in
       ``out_fmt``

The biased exponent of a result is 255 for Inf and NaN. In every cycle without
such an event the valid bit of ``north_max_out`` is 0, and its other fields
are defined only while it is 1. The codes that the result register loads are
defined only when ``out_fmt`` is the same in cycles ``m`` and ``m+1``.

A ``rst`` takes effect as follows:

* A ``rst`` in any cycle from ``n`` to ``n+5`` aborts the block. It is not
  written, and it does not start the chain in row 7.
* A ``rst`` in cycle ``n+6`` keeps the block off the chain, and its entry may
  or may not be written.
* A ``rst`` in cycle ``m`` or ``m+1`` clears that ``x``, and the result
  register holds. A ``rst`` in cycle ``m`` also clears the chain output of
  rows 0 to 6 in cycle ``m+1``.

Connections in the top
----------------------

* The top drives all of row 0's north inputs in each column, and row 0's north
  outputs return to the strip.
* Row ``r`` (1 to 7) takes ``north_op_in[223:0]``, ``north_bc_in`` and
  ``north_scan_in`` from the south outputs of row ``r-1``. Its
  ``north_op_in[255:224]`` is tied low.
* Row ``r`` (0 to 6) takes ``south_res_in`` from ``north_res_out[111:0]`` of row
  ``r+1``, and ``south_max_in`` and ``south_scan_ret_in`` from row ``r+1``.
  ``north_res_out[127:112]`` of rows 1 to 7 is left open.
* Row 7 has ``south_chain_end`` tied high, ``south_res_in`` and ``south_max_in``
  tied low, and ``south_scan_out`` looped back into ``south_scan_ret_in``. Its
  ``south_op_out`` and ``south_bc_out`` are left open.
* ``scan_in[3:0]`` enters row 0 of column 0 and ``scan_in[7:4]`` row 0 of
  column 1. The matching ``scan_out`` bits come from row 0's
  ``north_scan_ret_out``.
