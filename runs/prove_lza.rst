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

Both proofs now run on the full width with no reduced copy. The real
``ewu_fma_lza`` and ``ewu_fma_lzc`` are read unchanged from rtl/tile. You run
them with ``make prove`` and the self-test with ``make prove-selftest``. Both
targets are in formal/prove.mk and are not part of CI.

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
       plus one, which is the +1 of an effective subtraction.
   * - window bound (``ewu_fma_window_bound``)
     - ``ewu_fma_csa`` (79), ``ewu_fma_adder`` (79, 7 levels), ``ewu_fma_lza``,
       ``ewu_fma_lzc``, ``ewu_fma_normalize``
     - product sum, carry and borrow with a value below 2^48, any 76-bit aligned
       addend, subtract, sticky
     - Through the stage 2 merge, the compound adder, the stage 3 magnitude
       select and the real normalizer, no magnitude bit is shifted out above the
       window, and window bit 25 or 24 is set whenever the magnitude is nonzero.

The window bound restates four lines of glue from ``ewu_fma``: the window
vectors of the merge, ``negative``, ``plus_one`` and the magnitude select. A
change to those lines must be copied into the wrapper by hand.

Results
=======

All four tasks run side by side under ``sby -j 4`` in one SBY file,
formal/ewu_fma_lza.sby, with a timeout of 3,600 s each. A task that ends in
anything but PASS fails the target, and a timeout or an error counts as a
failure. The tools were SBY v0.68, Yosys 0.69+post with ``read_slang``,
Z3 4.13.3 and the ABC of that Yosys. Yices was not used.

.. code-block:: text

    prove lza_z3: PASS in 2 s
    prove lza_pdr: PASS in 3 s
    prove window_z3: PASS in 54 s
    prove window_pdr: PASS in 6 s
    prove: PASS

.. list-table::
   :header-rows: 1

   * - property
     - width
     - smtbmc z3 (k-induction, depth 1)
     - abc pdr, traces by aigsmt z3
   * - anticipator bound
     - 79-bit sum, 78 indicator columns
     - PASS, 2 s
     - PASS, 3 s
   * - window bound
     - 79-bit sum, 77-bit magnitude
     - PASS, 54 s
     - PASS, 6 s

The design has no state, so the depth-1 base case is the whole check. The
wall time of ``make prove`` was 55 s.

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

Self-test
=========

``make prove-selftest`` runs formal/plant_fault.sh, which writes a copy of
``ewu_fma_lza`` to build/prove/selftest with indicator bit 64 held at 0. The
same four tasks then run on that copy and must end in FAIL with a
counterexample trace. All four did, each in 3 s or less. The lines for the
anticipator bound on z3, with the summary of formal/counterexample.py:

.. code-block:: text

    summary:   failed assertion ewu_fma_lza_bound._witness_.check_820 at ewu_fma_lza_bound.v:50.13-50.39
    summary:   failed assertion ewu_fma_lza_bound._witness_.check_823 at ewu_fma_lza_bound.v:53.13-53.41
      a = 0x7fff0ffffffffffffff8
      b = 0x1efffffffe0000400
      magnitude = 0xffffffffe00003f8
      count = 0x30
      leading one of the magnitude at bit 63, anticipated at bit 29 (count 48)

In the window bound, both engines found a sum whose leading one at bit 64 is
shifted out above the window (``assert (!lost)``). The z3 trace has a count
of 20, and the pdr trace a count of 35, where the right count is 13 or 12.

Besides the planted fault, the harness was checked by hand on a timeout of 20 s,
which failed ``make prove`` with ``status TIMEOUT``, and on a fault that the
property cannot see (bit 0 of ``zero_below`` at 0 instead of 1). That fault
proved PASS on both engines, so the self-test failed as it must. A simulation
of the anticipator's formula at 10 bits, every pair of operands, agreed with
both results.

Left out
========

* A zero sum with the +1 (``plus_one`` with ``total`` zero) is excluded from both
  properties. The indicator is empty there and the count is 127, so the
  unexcluded property fails, as a run without the exclusion showed. The FMA
  reaches that case only when the product equals the aligned addend plus one.
  The addend must then end at window bit 0 with no bit dropped, so it lies
  below 2^24 and the product of the two 24-bit significands below 2^22. Any
  normal factor makes that product at least 2^23, so both factors are
  subnormal, and then the addend is dominant, or zero, which cannot give the
  case. This argument was worked by hand, not proved.
* The dominant addend path, which forces the count to 2, is not covered.
* The multiplier and the aligner are replaced by free values: any product sum,
  carry and borrow whose value is below 2^48, and any 76-bit addend. The real
  operands are a subset, so the proof covers them, but it says nothing about the
  multiplier or the aligner.
* Stage 4 is not covered beyond the window bit that it reads.
