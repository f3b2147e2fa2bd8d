=================
M1: first mutants
=================

The first mutant check stopped before drawing a mutant, because the workload
run failed on the RTL as Yosys reads it::

    error run: with no mutant on, run test=workload of beam_refine_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL result mismatch in case
    workload: expected chain 0 index 193 gain 0x7f28b4 ..., got chain 0 index
    193 gain 0x8cfa64 ...

Substituting Yosys's reading module by module showed the quantizer alone,
and in it the one variable part-select on the left side of an assignment
(``best_phase[PHASE_W*step_elem +: PHASE_W] <= moved_phase``). Yosys lowers it
to a select with a negative base. That reading is right by the language
standard, and its gate netlist is right, but Verilator returns zero for such a
select, so every accepted search step on elements 1 to 15 wrote phase 0. The
quantizer now selects the element by comparison.

The check then ran in 337 s and caught 24 of 30 mutants in the general draw
(26 are needed) and 19 of 20 in control logic. The survivors, each answered
by a better test and not by a design change:

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place
   * - 11
     - reset synchronizer bypass, which the bench never used (test mode held at 0)
   * - 15
     - a bit of the seed table's next entry
   * - 21
     - a Booth digit of lane 1's real operand
   * - 26, 27
     - a rounding detail of the scaling and a leading-zero count bit
   * - 28
     - ``reg_rdata`` in the acknowledge cycle of a write, which the interface left open
   * - 109 (control)
     - ``stage6_cov[1]`` of lane 2 stuck at 1

M2 repeated the check after three tests were added to the bench: a check
that ``reg_rdata`` is 0 in every write acknowledge (now stated in the
interface), a test-mode section in which the reset pins bypass their
synchronizers, and the case ``antiphase``, whose iteration drives large
negative real parts through the lanes and runs the seed index over about
twelve entries. M2 caught 27 of 30 in the general draw (26 needed) and 19 of
20 in control logic. Mutants 11, 21 and 28 are now caught. Mutants 15, 26 and
27 still survive. By reasoning about the bounds of the arithmetic, 27 needs a
sum of squares of at least 2^48 and 26 a scaled element below -32768.5,
neither of which a covariance matrix of this form seems to reach, and 15
needs a rounding carry into the next seed index that the two Newton steps
then largely remove; none of the three was proved unreachable. Control
mutant 109 still survives.

M3: rounding carry into the seed table
======================================

After the seed-table cases of R4's bench, the draw's survivors were 15, 29 and
30, and 109 in control logic. M3 is the check at the commit that adds the
cases ``seed_carry0`` to ``seed_carry3``, run with coverage alone
(``--only coverage,mutants``)::

    PASS  mutants      2 of 2 items passed, 258 s
            note: survivor 29 (all): rtl/normalizer.sv:813: '!(&q[PRODUCT_W-V_SHIFT-2:VECTOR_W-1])' stuck at 0, in the logic of u_normalizer.g_round[1].low
            note: survivor 30 (all): rtl/normalizer.sv:342: bit 1 of a constant inverted in 'lz_any[k-1][2*i+1] ? ...', in the logic of u_normalizer.lz_count (Yosys's $mux, pin B, bit 1 of 2)
            note: survivor 109 (control): rtl/mac_lane.sv:623: g_lane[2].u_lane.stage6_cov[1] stuck at 1

Mutant 15 clears bit 5 of the seed table's next column, which the normalizer
reads only when the rounding of the mantissa carries into the next index. The
other cases reach that column by chance, at entries where the two Newton
steps return the same root from either entry. The new cases put each chain's
first sum of squares in the half step below an entry's boundary, so that the
rounding carries onto it. The entries are those at which the entry below gives
another root (7, 9, 13, 14, 27, 31 and 37), and 32, the first of the upper
half. The generator keeps a draw only if the chain's result differs when the
entry is replaced by the one below, and asserts the carry in the model's
trace. The bench then fails under mutant 15::

    BENCH FAIL result mismatch in case seed_carry1: expected chain 1 index 166
    gain 0x297cfd ..., got chain 1 index 166 gain 0x297d31 ...

.. list-table::
   :header-rows: 1

   * - Figure
     - M2 and X6
     - M3
   * - Mutants caught, all modules
     - 27 of 30
     - 28 of 30
   * - Mutants caught, control logic
     - 19 of 20
     - 19 of 20
   * - Lines, branches covered
     - 99.6%, 99.2%
     - 99.6%, 99.2%

The three survivors left were studied by reasoning about the design. No tool
proof was made for any of them, and no test was found that could catch them.

* Mutant 30 changes the leading-zero count only for a sum of squares with its
  leading one in bits 48 to 51. Each narrowed entry is at most 32,768 in both
  parts, so a row's magnitudes add up to at most 2\ :sup:`19.5`, which bounds
  the norm of the Hermitian matrix. The vector's norm is about 2\ :sup:`15`,
  so the lane results have a norm of at most about 2\ :sup:`34.5`, and the
  sum of squares after the 12-bit shift stays below 2\ :sup:`46`. The same
  bound keeps every t below 2\ :sup:`23`, which is why the saturation of the
  t narrowing (normalizer lines 86 to 89) is never reached.
* Mutant 29 removes the negative saturation of the scaled element. It shows
  only for a scaled value below -32,768.5, which needs one negative real part
  to hold all but about 3 x 10\ :sup:`-5` of the sum of squares while the root
  is rounded up. The start element is the largest after the first iteration,
  and it stays positive and real in every iteration. A vector concentrated on
  another element needs the two largest eigenvalues to lie within about that
  fraction of each other, and 16 iterations then do not concentrate it. The
  case ``antiphase`` reaches -0.75 and no case reaches the limit.
* Mutant 109 makes byte 1 of lane 2's bank write data load in every cycle
  instead of with each covariance write. The write enable and the diagonal
  strobe come from the unmutated copy, and in every cycle that either is high
  the byte holds the value it has without the mutant. Only the bank's data
  pins change while the write is off, so no output can differ. The check
  sets such a mutant aside when its analysis of the RAM's pins finishes,
  which it did not on this design.

X7 is the whole sign-off run of R4 at the same commit. It ended in
``SIGNOFF PASS`` (29 passed, 5 not applicable) with the same three survivors.
Its figures equal X6's except the share of mutants caught (93.3% against
90.0%) and the bench's simulation time (34.6 s against 46.8 s)::

    PASS  mutants      2 of 2 items passed, 1321 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS beam_refine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Survivors 29 and 30 after F2
============================

The formal run F2 (``runs/f2_formal.rst``) settles part of the reasoning
above. Both mutants stay survivors, because neither is proved equivalent
from the design's ports, which is what the mutant check asks.

* Mutant 30 changes the count only when bits 48 to 51 of the sum are set.
  F2 proves on the normalizer that the sum stays below 2\ :sup:`47` at every
  normalize stage while each part of a lane result is within
  (2\ :sup:`21` - 1) x 2\ :sup:`12`. Its computation over every mantissa
  shows that lane results of any vector that the normalizer writes, or of the
  start vector, stay within 1,483,061 x 2\ :sup:`12`. The mutant is therefore
  equivalent if the lanes form the exact products of the specification,
  which the bench checks but no tool proves. F2 also shows that the stated
  range of 2\ :sup:`35` alone reaches a sum of 2\ :sup:`48.33`, so the
  mutant cannot be settled at the normalizer's own ports.
* Mutant 29 does not depend on the size of the sum. Over every mantissa and
  exponent, and every element with t\ :sup:`2` <= S, the largest scaled
  magnitude is 32,768.4954, because the reciprocal root exceeds the exact
  value by at most 1.52 x 10\ :sup:`-5`. No element rounds to -32,769, even
  when one negative element holds the whole sum, so the negative saturation
  never acts. The mutant is equivalent if the normalizer's Newton steps and
  scaling follow the specification, which again the bench checks and no tool
  proves.
* The narrowing saturation (normalizer lines 86 to 89) is unreached for the
  same reason as mutant 30. F2 proves that no narrowed t exceeds
  2\ :sup:`21` - 1 under the same bound.
