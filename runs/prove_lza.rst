====================================================
prove_lza: the FMA's anticipator bound at full width
====================================================

Stage 2 of the FMA anticipates the leading digit of the 79-bit window sum from
its two carry-save halves (``merged_sum``, ``merged_carry``) while the adder
runs. Stage 3 shifts the magnitude left by that count, and stage 4 takes the
leading one from window bit 25, or from bit 24 when the anticipator placed it
one bit high. Every other count gives a wrong result. Until this run the bound
rested on simulation, which the README gives as exhaustive to 11 bits and
400,000 random cases. No script of that simulation is in the repository, so it
was not rerun here.

Every proof runs on the full width with no reduced copy, on the real modules
read unchanged from rtl/tile. You run them with ``make prove`` and the
self-test with ``make prove-selftest``. Both targets are in formal/prove.mk and
are not part of CI.

Properties
==========

.. list-table::
   :header-rows: 1

   * - property
     - RTL bound
     - free inputs
     - claim
   * - anticipator bound (``ewu_fma_lza_bound``)
     - ``ewu_fma_lza``, ``ewu_fma_lzc``
     - ``a``, ``b``, 79 bits each
     - For every sum whose bits 78 and 77 are equal, the magnitude (the sum, or its
       one's complement when negative) shifted left by the count has its leading
       one in bit 77 or 76, and nothing above. The same holds for a positive sum
       plus one, which is the +1 of an effective subtraction. A zero sum gives a
       count of 127.
   * - window bound (``ewu_fma_window_bound``)
     - ``ewu_fma_csa`` (79), ``ewu_fma_adder`` (79, 7 levels), ``ewu_fma_lza``,
       ``ewu_fma_lzc``, ``ewu_fma_normalize``
     - product sum, carry and borrow with a value below 2^48, any 76-bit aligned
       addend, subtract, sticky
     - Through the stage 2 merge, the compound adder, the stage 3 magnitude
       select and the real normalizer, no magnitude bit is shifted out above the
       window, and window bit 25 or 24 is set whenever the magnitude is nonzero.
       The one exception is a zero total with the +1, where the magnitude is 1,
       the count 127 and the window empty.
   * - zero total (``ewu_fma_zero_sum_bound``)
     - ``ewu_fma`` with every submodule, ``ewu_clock_gate``
     - ``x``, ``y``, ``z``, ``in_valid`` and ``rst`` in every cycle, from reset
     - Stage 2 never takes the +1 on a zero total while ``stage1_valid`` is set.
   * - canonical NaN (``ewu_fma_nan_bound``)
     - ``ewu_fma`` with every submodule, ``ewu_clock_gate``
     - as for the zero total
     - Every NaN at the output while ``out_valid`` is set is 0x7FC00000.

The window bound restates four lines of glue from ``ewu_fma``: the window
vectors of the merge, ``negative``, ``plus_one`` and the magnitude select. A
change to those lines must be copied into the wrapper by hand. The two bounds
on ``ewu_fma`` read its own signals (``u_fma.plus_one``, ``u_fma.total``,
``u_fma.stage1_valid``) and copy nothing.

Zero total with the +1
======================

An effective subtraction adds the inverted aligned addend and a +1 in stage 3
(``plus_one``). When the total is zero, the true sum is 1 at window bit 0, but
the indicator is empty and the count is 127. The normalizer then shifts the one
out of the window, ``zero`` stays low, and stage 4 would see an empty window
and an exponent 51 below the right one. It would return a zero, or a wrong
power of two. The window bound now states exactly this.

The RTL is safe because the FMA never gets there. A zero total with the +1
needs a product equal to the aligned addend plus one with no addend bit in the
sticky. The addend then ends at window bit 0 and lies below 2^24, while any
normal factor puts the product at window bit 25 or higher. Two subnormal
factors make the addend dominant, or it is zero, which cannot give the case.
That argument was worked by hand before, and the zero total bound now proves
the result on the whole FMA.

The bound holds ``test_enable`` at 1, so every stage loads on each clock.
With the gates in use a stage that holds still holds a value formed from some
earlier input, so stage 2 sees the same set of stage 1 contents. formal/icg_cell.v
models the clock gate cell as ``CLK & (ENA | SE)``, which folds to a wire with
SE at 1. The first cycle is in reset, and k-induction runs to depth 3 for the
zero total (reset, input, check) and to depth 6 for the NaN (reset, input and
four stages), so that the base case reaches a checked cycle.

Results
=======

All six tasks run side by side under ``sby -j 4`` in one SBY file,
formal/ewu_fma_lza.sby, with a timeout of 3,600 s each. A task that ends in
anything but PASS fails the target, and a timeout or an error counts as a
failure. The tools were SBY v0.68, Yosys 0.69+post with ``read_slang``,
Z3 4.13.3 and the ABC of that Yosys. Yices was not used. Other jobs loaded the
machine (load average 18 to 24 on 15 cores) during these runs.

.. code-block:: text

    prove lza_z3: PASS in 4 s
    prove lza_pdr: PASS in 5 s
    prove window_z3: PASS in 78 s
    prove window_pdr: PASS in 11 s
    prove zero_sum_z3: PASS in 172 s
    prove nan_z3: PASS in 401 s
    prove: PASS

.. list-table::
   :header-rows: 1

   * - property
     - width
     - smtbmc z3 (k-induction)
     - abc pdr, traces by aigsmt z3
   * - anticipator bound
     - 79-bit sum, 78 indicator columns
     - PASS, 4 s
     - PASS, 5 s
   * - window bound
     - 79-bit sum, 77-bit magnitude
     - PASS, 78 s
     - PASS, 11 s
   * - zero total
     - whole FMA, 24 × 24 multiplier, 79-bit window
     - PASS, 172 s
     - not run in ``make prove``
   * - canonical NaN
     - whole FMA
     - PASS, 401 s
     - not run

The anticipator and window bounds have no state, so their depth-1 base case
is the whole check. The wall time of ``make prove`` was 6 min 41 s, set by the
NaN task's base case. An earlier run of the same properties took 5 min 33 s. abc pdr was tried once on the zero total and ended in
TIMEOUT after 1,200 s, repeating its frame 2 without progress, so the bounds
on ``ewu_fma`` rest on z3 alone.

.. list-table::
   :header-rows: 1

   * - evidence
     - before
     - after
   * - anticipator bound
     - simulation, exhaustive to 11 bits and 400,000 random cases
     - proof on the full 79-bit sum, two engines
   * - use in stages 2 and 3
     - the FMA unit bench and the top-level testbench
     - proof through the merge, adder and normalizer, over an abstract product
       and addend
   * - zero total with the +1
     - left out of both proofs, argued by hand
     - the RTL's behaviour there proved, and the case proved unreachable on
       the whole FMA
   * - NaN encoding at the FMA output
     - read from the RTL
     - proved on the whole FMA (the tile bench checks the path to the
       requantizer, bench_r5)

Self-test
=========

``make prove-selftest`` runs formal/plant_fault.sh, which writes three faulty
copies to build/prove/selftest. The same six tasks then run on them and must
end in FAIL with a counterexample trace.

.. list-table::
   :header-rows: 1

   * - fault
     - tasks
     - outcome
   * - ``ewu_fma_lza`` with indicator bit 64 held at 0
     - anticipator and window bounds, both engines
     - FAIL in 1 to 4 s each
   * - ``ewu_fma`` with the product two bits low in the window
     - zero total, z3
     - FAIL in 19 s, at step 2
   * - ``ewu_fma`` with no overflow at exponent 255
     - canonical NaN, z3
     - FAIL in 248 s, at step 5

All six failed as required, and the target passed in 4 min 10 s. The z3
self-tests run as BMC to the same depth as the proofs. In prove mode SBY stops
the induction once the base case fails, and SBY 0.68 keeps the job slot of
each process that it stops (read in its source), so under ``-j 4`` the fourth
stop left the window pdr self-test waiting for a slot. prove.sh reported that run as ``FAIL (status
missing)`` after the SBY process was stopped.

The lines for the anticipator bound on z3, and the two bounds on ``ewu_fma``,
with the summary of formal/counterexample.py:

.. code-block:: text

    prove-selftest lza_z3_selftest: PASS, the faulty copy fails in 1 s with this counterexample:
      a = 0x4701ed8000050041
      b = 0xb8fe118001faf040
      total = 0xffffff0001fff081
      magnitude = 0xffffff0001fff081
      count = 0x26
      leading one of the magnitude at bit 63, anticipated at bit 39 (count 38)
    prove-selftest zero_sum_z3_selftest: PASS, the faulty copy fails in 19 s with this counterexample:
      x = 0x3690d7b1 (sign 0, exponent 109, fraction 0x10d7b1)
      y = 0x08291151 (sign 0, exponent 16, fraction 0x291151)
      z = 0x8005fa83 (sign 1, exponent 0, fraction 0x05fa83)
      stage 2 forms a zero total with the +1 in step 2
    prove-selftest nan_z3_selftest: PASS, the faulty copy fails in 248 s with this counterexample:
      x = 0xfc904539 (sign 1, exponent 249, fraction 0x104539)
      y = 0x42d82185 (sign 0, exponent 133, fraction 0x582185)
      z = 0xfca91a03 (sign 1, exponent 249, fraction 0x291a03)
      result = 0xfff63f00 (sign 1, exponent 255, fraction 0x763f00) in step 5

In the window bound, both engines found a sum whose leading one at bit 64 is
shifted out above the window (``assert (!lost)``).

The new branches were also checked once by hand for reach: with the count of
a zero sum asserted to differ from 127, the anticipator bound on z3 and the
window bound on pdr both failed at once, so the zero total with the +1 does
occur in both harnesses. When the anticipator bound was first written, the
harness was checked by hand on a timeout of 20 s, which failed ``make prove``
with ``status TIMEOUT``, and on a fault that the property cannot see (bit 0 of
``zero_below`` at 0 instead of 1). That fault proved PASS on both engines, so
the self-test failed as it must. A simulation of the anticipator's formula at
10 bits, every pair of operands, agreed with both results. These checks were
not repeated for this run.

Left out
========

* The dominant addend path, which forces the count to 2, is not covered by the
  anticipator and window bounds.
* The anticipator and window bounds replace the multiplier and the aligner by
  free values: any product sum, carry and borrow whose value is below 2^48,
  and any 76-bit addend. The real operands are a subset, so the proof covers
  them, but it says nothing about the multiplier or the aligner.
* Stage 4 is covered for the NaN encoding only, not for its rounding.
* The bounds on ``ewu_fma`` run with the clock gates open and a cell model
  without its latch.
