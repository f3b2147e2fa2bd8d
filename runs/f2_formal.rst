======================================
F2: sum-of-squares bound, formal proof
======================================

F2 is the first run of ``make formal`` at the commit that adds ``formal/``.
Mutant survivors 29 and 30 of M3, and the narrowing saturation of the
normalizer (``rtl/normalizer.sv`` lines 86 to 89, which coverage never
reached), had been explained only by reasoning about the size of the sum of
squares S. F2 replaces the part of that reasoning that concerns the normalizer
with a proof on the RTL, and the part that concerns the vector with a
computation over every mantissa. The RTL is unchanged.

What the ranges give
====================

The specification states the lane results as exact 40-bit sums whose parts
stay within 2\ :sup:`35` (section 2.4), and S as below 2\ :sup:`48`
(section 2.5). The second figure does not follow from the first. With every
part of a row group at the stated limit, one row group already gives
8 x 2\ :sup:`46`. The task ``reach`` lets each part take any value within
2\ :sup:`35` and finds such traces (SymbiYosys cover, Yices)::

    reached cover statement normalizer_bound._witness_.check_4253 at normalizer_bound.sv:156.11-157.86 step 1
    reached cover statement normalizer_bound._witness_.check_4259 at normalizer_bound.sv:158.11-159.86 step 1
    reached cover statement normalizer_bound._witness_.check_4235 at normalizer_bound.sv:149.9-149.63 step 7
    DONE (PASS, rc=0)

The first two are the positive and negative narrowing saturation of line 87
and line 89, and the third a sum of 354,604,073,929,999 (2\ :sup:`48.33`) at
the normalize stage, the case in which mutant 30 changes the leading-zero
count. The normalizer therefore keeps S small only because its input is the
product of the narrowed matrix with a vector of unit length, so the bound
was proved in two steps.

Lane result bound
=================

``formal/scale_bound.py`` runs the reciprocal square root of the reference
model for every mantissa M from 2\ :sup:`22` to 2\ :sup:`24` - 1 and, for
every exponent e from 1 to 26, takes the largest S that gives that M. Because
every element satisfies t\ :sup:`2` <= S, this bounds each written element
and the length of the written vector. The length plus the rounding of 32
parts is at most 32,771.3 (the start vector has 32,767). A narrowed matrix
entry is at most 2\ :sup:`15` in each part (section 2.3), so each part of a
lane result is at most 2\ :sup:`15` times the sum of the magnitudes of the
32 vector parts, which is at most the square root of 32 times the length::

    scale_bound: largest scaled element magnitude 32768.4954 (limit 32768.5)
    scale_bound: largest vector length 32771.3
    scale_bound: lane result part at most 6.0746e+09, narrowed at most 1483061 (assumed 2097151)
    scale_bound: PASS

Proof on the normalizer
=======================

The harness ``formal/normalizer_bound.sv`` instantiates the normalizer with
free lane results, chain and last flags, and a free reset after the first
cycle. It assumes each part within (2\ :sup:`21` - 1) x 2\ :sup:`12`, which
holds the figure above with a margin of 41%, and row groups at least 16
cycles apart (section 3.3). It asserts that S is below 2\ :sup:`47` whenever
it is registered for the normalize stage, that every narrowed t lies within
2\ :sup:`21` - 1, so that neither saturating assignment is taken, and, as the
invariant that closes the induction, that each chain's partial sum holds at
most eight squares of that size per row group taken. The task ``bound`` is a
k-induction of depth 20 in ``yosys-smtbmc`` with Yices. The induction closed
after 11 steps::

    engine_0.induction: ##   0:00:14  Temporal induction successful.
    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

The task ``witness`` runs the same harness with the same assumptions as a
cover, and reaches a sum of 2\ :sup:`45.12` after two row groups (step 23),
so the assumptions leave the datapath free. The figure of 2\ :sup:`46` used in
M3 cannot be proved in this form. It rests on the length of the whole lane
result, while a bound on each part allows four row groups at the limit, which
is 2\ :sup:`47` - 2\ :sup:`27`.

The run times of ``make formal`` were as follows, on one thread per task
(``bound`` runs its base case and its induction side by side).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time (s)
   * - ``scale_bound.py``
     - PASS
     - about 50
   * - ``bound``, k-induction, depth 20
     - PASS
     - 54
   * - ``witness``, cover, depth 24
     - PASS, step 23
     - 50
   * - ``reach``, cover, depth 12
     - PASS, steps 1 and 7
     - 4
   * - ``make formal``, whole
     - PASS
     - 165

Bad inputs
==========

The target was seen to fail three ways. With the harness's limit raised to
the stated range of 2\ :sup:`35` (``T_LIMIT`` = 2\ :sup:`23`), ``bound``
fails in the base case at step 7 with a sum of 275,903,979,026,796, and
``make formal`` stops::

    summary:   failed assertion normalizer_bound._witness_.check_4236 at normalizer_bound.sv:113.9-113.36 step 7
    DONE (FAIL, rc=2)
    make: *** [formal/formal.mk:13: formal] Error 2

With the asserted bound tightened below what is reachable (2\ :sup:`45`, at
depth 24), the base case fails at step 23 with 53,277,829,449,173. With the
script's limit set to 1,400,000, ``scale_bound: FAIL narrowed lane result
bound 1483061 > 1400000``. With ``SBY`` set to a missing program, make stops
with error 127. The bad inputs were made in a scratch copy and are not kept.

What is not proved
==================

The chain has two steps that no tool checks. The lane results must equal the
exact products of section 2.4, and the normalizer's reciprocal root and
scaling must equal section 2.5. Both are checked by the bench, bit-exact
against the model, but not proved, because a proof of the lanes' Booth
multipliers or of the Newton multiplier chain is beyond what a bit-level
solver finishes. The vector bound also uses the inequality between the sum
of magnitudes and the length, which is worked out above and not by a tool.
No assertion was added to the bench for the bound. It would have to read the
normalizer's sum inside the design, which the sign-off bench must not do, and
the RTL is frozen.
