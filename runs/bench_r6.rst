==================================================================
bench_r6: a START handshaked as the core leaves reset
==================================================================

The specification, section Resets, asks the fabric to report an aborted done
whenever it sees the core in reset while BUSY is 1, and lets a START written
less than 10 ns after ``core_rst_n`` rises end as an aborted done. Such a START
must therefore end as an aborted done or run as a normal job.

Fault
=====

In the cycle in which a START meets BUSY 0 while the fabric's synchronized
view of the core reset (``core_up``) is still 0, ``ewu_fabric_ctrl`` set BUSY
(``start_accept``), but the request block's first branch,
``if (!rst_n | ~core_up)``, took priority over ``start_accept`` and cleared
``pending``. In the next cycle ``core_up`` was 1, so ``abort = ~core_up & busy``
was 0, and ``raise`` needs ``pending``. The request was never raised, no done
event came, and BUSY stayed 1 until a further reset.

Change
======

RTL change after freeze (commit 970a6da, ``rtl/top/ewu_fabric_ctrl.v``): the
request block takes ``!rst_n`` alone first, and in the ``~core_up`` branch sets
``pending <= start_accept`` while it holds ``start_req`` low. A START accepted
while the core is seen in reset stays pending for one cycle; that cycle
aborts it if the core is still seen in reset, and otherwise raises its
request. Every other state of the handshakes is dropped as before.

Test
====

The top-level bench's core_reset run (``tb/ewu_tb_tests.sv``,
``start_after_core_reset_sweep``) ends with a sweep. For each of eight phases
between the clocks, it stretches one low phase of ``fabric_clk`` during a core
reset so that the first fabric edge after ``core_rst_n`` rises comes 0.55,
0.65, 0.75 or 0.85 core periods after a core edge, or one core period later
still. It then handshakes a START (BLOCKS = 2, operand ports offering beats
throughout, ``m_axis_tready`` high) on each of the six fabric edges in the
first 12 ns after the rise, and checks the handshake edge. Each START must end
as an aborted done with no operand beat taken, or as a normal job with all of
its result beats out before the read that shows DONE. A normal job follows
each one.

Results, both with the bench built by ``signoff run signoff/ewu_top.toml
--only design,bench`` (Verilator 5.046), core_reset run alone:

.. list-table::
   :header-rows: 1

   * - RTL
     - result
   * - 970a6da~1 (before the change)
     - BENCH FAIL at the third START of the first phase (handshake 4.19 ns
       after the rise; the two before ended as aborted dones): "watchdog: the
       running job moved no beat for 2000 cycles"
   * - 970a6da
     - BENCH PASS; 16 aborted dones and 32 normal jobs, each followed by a
       normal job

At every phase the STARTs on the first two fabric edges after the rise
(0.2 to 3.5 ns) ended as aborted dones, and those on the third to sixth
(4.2 to 11.5 ns) as normal jobs. The run's cycle budget went from 30,000 to
45,000 core cycles (31,046 used); the core_reset run takes 2.0 s.

The full bench (``signoff run signoff/ewu_top.toml --only design,bench``) at
970a6da with this sweep: PASS, 16 of 16 items.

Not covered: the sweep runs the RTL with the bench's ideal clocks and its
two-flop synchronizers in zero delay. Where in the real fabric cycle the
synchronizer resolves is not modelled; a metastable first flop can move the
window by one fabric cycle, which the sweep covers by handshaking on every
edge of the window.
