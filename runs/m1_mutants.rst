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
