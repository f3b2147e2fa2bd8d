=======================================================
R3, R4, X4 to X6: normalizer re-cut, routed, signed off
=======================================================

X3 left two misses on R2: one SRAM write-data input 0.8 ps short of hold at
FF, and a stage-slack spread of 233.9 ps against 188 ps. The runs below
close both.

Cause of the spread
===================

The worst paths of the normalizer's stages were read on R2's routed netlist
with sign-off's SS parasitics (OpenSTA, ``report_checks -to`` each stage's
flops). Three stages carried structure that no repair could shorten:

- ``rsq1_`` (19.1 ps): the leading-zero count over 52 bits, the five-level
  mantissa shift, the rounding increment and the seed table in one cycle,
  840 ps of logic from ``norm_sum`` to ``rsq1_square``.
- ``scl1_`` (20.1 ps): the last two bits of the scaling shift sat in front
  of the multiplier rows, so ``rsq1_shift[1]`` drove 49 loads (121 ps of
  slew) and each shifted bit of t another 18 (162 ps) before six carry-save
  levels.
- ``rsq2_`` (28.7 ps): the Newton operand selects were decoded from the step
  counter in the same cycle, 170 ps before the first row AND, and one
  operand bit reached its 24 row gates at 204 ps of slew.

The other normalizer stages (``red1_``, ``red2_``, ``rsq3_``, ``scl2_``) kept
42 to 52 ps with deep but clean logic, while the lane multiplier's stages
kept 246 to 253 ps.

Fix
===

The RTL change, with the stage_slack report of R2 as its reason:

- The count and the shift take a cycle of their own (``nrm1_``), and the
  rounding and the seed lookup the next (``rsq1_``).
- The Newton operation and the one-hot operand selects are decoded from the
  next value of the step counter and registered.
- The store is read one cycle before t is shifted by the whole count, and
  each of the four scaling multipliers takes its own copy of r.

The iteration grows from 97 to 99 cycles (limit 112) and the workload's
report latency from 4,661 to 4,663 cycles. Bench and coverage pass and the
mutant check catches 27 of 30 and 19 of 20, as before, with survivors 15, 29,
30 and 109 (29 and 30 are the saturation and leading-zero count details that
26 and 27 were in M2).

The flow constraints give the normalizer's flops a setup uncertainty of
90 ps in place of 30, so that repair aims 60 ps further there. Sign-off
reads the project's own constraints and is not affected.

Hold at the SRAM inputs
=======================

R3 (commit 5929cab) raised ``HOLD_SLACK_MARGIN`` from 15 to 30 ps on the RTL
of R2. Repair after the tree then found 17,119 hold endpoints instead of
5,719::

    [INFO RSZ-0046] Found 17119 endpoints with hold violations.
          2180 |       0 |    3014 |            0 |    +1.2% | -37.202 | -7859.783 | g_lane[1].u_bank/u_macro/waddr_in[1]

R3 was stopped there. R4 keeps the margin at 15 ps and gives only the ten
SRAM clock pins a hold uncertainty of 24 ps in place of 8 after the tree, so
that their inputs are repaired with 16 ps more margin. The tree's repair then
inserted 9,909 hold buffers (9,485 on R2).

R4
==

R4 is the whole flow of commit 5f6e52e on eight threads. Synthesis,
floorplan and placement ran at commit c8082e0, whose inputs to those stages
are the same; the stage guard kept them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - R2
     - R4
   * - Synthesis
     - cells
     - 102,232
     - 102,692
   * - Placement
     - WNS at SS, flow constraints
     - -2.9 ps
     - -1.0 ps
   * - Clock tree
     - hold buffers
     - 9,485
     - 9,909
   * - Global route
     - overflow
     - 0
     - 0
   * - Global route
     - WNS at SS / hold at FF, flow constraints
     - -6.2 / +11.1 ps
     - -0.1 / +14.2 ps
   * - Global route
     - instances
     - 116,844
     - 117,261
   * - Detailed route
     - time, peak memory
     - 43 min, 34.5 GB
     - 56 min, 35.5 GB
   * - Detailed route
     - wire, vias
     - 518,206 um, 1,042,919
     - 517,407 um, 1,045,944

Detailed routing converged to 0 violations. It shared the machine with a CI
rehearsal for its first half hour, which explains part of the longer time.
The flow took 86 minutes from the detailed placement on.

Sign-off
========

X4 ran the whole sign-off on R4 at commit 5f6e52e's flow results with the
pending rows of X3 still in place, on eight threads, in 24 minutes::

    FAIL  slack        36 of 38 items passed, 388 s
        fail pending/hold/func/FF: nothing fails under the pending row beam_refine:slack:hold/func/FF: remove the row
        fail pending/hold/shift/FF: nothing fails under the pending row beam_refine:slack:hold/shift/FF: remove the row
    SIGNOFF FAIL beam_refine (not signed off): 28 passed; failed: slack

Every timing item passed. The pending rows were removed, and X5 repeated the
whole run with ``--record`` at commit 948db92, which renewed
``runs/signoff.csv``::

    SIGNOFF PASS beam_refine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

X6 ran it once more at commit 456ad4e, on eight threads in 24 minutes, after
the seed-table cases below were added to the bench. Its figures, which
``runs/signoff.csv`` now holds, equal X5's::

    PASS  bench        13 of 13 items passed, 196 s
    PASS  coverage     3 of 3 items passed, 268 s
    PASS  slack        36 of 36 items passed, 341 s
    PASS  gatesim      18 of 18 items passed, 1034 s
    PASS  drc          3 of 3 items passed, 1338 s
    PASS  mutants      2 of 2 items passed, 1446 s
    SIGNOFF PASS beam_refine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - X3 (R2)
     - X4 (R4)
   * - Setup slack, ``func``, SS / TT / FF
     - +6.9 / +242.6 / +301.4 ps
     - +7.3 / +247.1 / +358.0 ps
   * - Hold slack, ``func`` and ``shift``, SS / TT / FF
     - +33.4 / +19.6 / -0.8 ps
     - +21.7 / +11.9 / +5.8 ps
   * - Worst hold endpoint at FF
     - SRAM ``wd_in[79]``
     - normalizer scan input, ``g_result_level`` flop
   * - Clock-pin slew at TT, worst
     - 53.5 ps
     - 45.0 ps
   * - Port skew at SS, mean arrival of ``clk``
     - 10.0 ps, 294 ps
     - 12.6 ps, 295 ps
   * - Power, workload at TT
     - 87.2 mW
     - 87.7 mW
   * - Static IR drop
     - 1.42% (9.9 mV)
     - 1.42% (10.0 mV)
   * - Coverage, lines and branches
     - 99.5%, 99.1%
     - 97.9%, 95.1%
   * - Router and DRC violations
     - 0, 0
     - 0, 0

Coverage fell in X4 because 22 of the 64 entries of the seed table were no
longer reached. Before the re-cut the table was read every cycle from the
running sum, so partial sums also counted, though only the final sum decides
a result. Now it is read from ``nrm1_``, which holds final sums only, and
the bench's final sums reached 42 entries. The other uncovered lines are the
ones of X3 (the narrowing saturation and two sequencer defaults).

Seed-table cases
================

The case generator now records the table entry of every sum of squares in
the other cases, at the unrounded mantissa as the RTL reads it, and searches
the amplitude of a single plane wave (one snapshot) for the entries left
over. Nine cases, ``seed_sweep0`` to ``seed_sweep8``, two chains each, reach
the 22 missing entries, and the generator stops with an assertion error if
the cases together miss any of the 64. They run as a ninth bench run. The
bench's runs grew from 41 s to 46 s, and the function checks then gave
99.6% of lines and 99.2% of branches (1,348 of 1,354 lines, 527 of 531
branches). Mutant 15, a bit of the next seed entry, still survives: that
entry is read only when the mantissa's rounding carries into the next index,
which the cases seldom do, and the two Newton steps largely remove a seed
that is one step off.

The own checks on R4, with the flow's extracted parasitics: stage spread
150.0 ps (pass), fanout 22 loads at most (pass), SLVT 11.8% (pass), scan
shift through 8 chains of 15,687 flops (pass) and the floorplan check with
the routed M7 stripes (51 items pass, 37 M7 wire pieces, none in the
stripes). The stage table, worst setup slack in ps:

.. list-table::
   :header-rows: 1

   * - Run
     - mul1
     - mul2
     - acc1
     - red1
     - red2
     - nrm1
     - rsq1
     - rsq2
     - rsq3
     - scl1
     - scl2
   * - R2
     - 245.7
     - 253.0
     - 133.6
     - 51.9
     - 51.2
     - \-
     - 19.1
     - 28.7
     - 49.9
     - 20.1
     - 42.4
   * - R4
     - 247.3
     - 251.5
     - 162.8
     - 123.9
     - 152.8
     - 173.9
     - 101.6
     - 156.8
     - 142.6
     - 154.3
     - 142.0

The stages without a structural change (``red1_``, ``red2_``, ``rsq3_``,
``scl2_``) gained 70 to 100 ps from the flow's 60 ps aim on the normalizer.
SLVT stayed at 11.8% of cells, so the repair reached it mostly by sizing.

Views
=====

``make views`` ran on R4 for the first time, in 2 minutes: a Liberty model
per corner, each in a session of its own, with the input driving cell left
out, and the abstract LEF. Clock to ``res_valid`` reads 364 ps in the slow
model and 218 ps in the fast one. The first call of the target went through
ORFS's finish target, which merges the GDS again on every call because its
rule has a phony prerequisite (``check-klayout``), and it did so while X4
was running. The merged GDS differed from a fresh merge only in the date
fields of its library and structure headers. The target no longer calls the
flow.

Not done
========

Mutant 15 survives; a case that carries the mantissa's rounding into many
seed indices would be its better test. The clock gates still hang on a short tree of their own, about 130 ps ahead
of the register leaves, and parts of lanes 1 and 3 are still placed east of
the codebook macros. ``make eco`` was not needed and has still not run to
its end.
