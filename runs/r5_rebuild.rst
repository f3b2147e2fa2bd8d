=====================================================
R5, X8 and X9: clean rebuild, release and record runs
=====================================================

R5 is ``make signoff THREADS=8`` on a fresh clone of commit a649182, with an
empty build folder and an empty HOME, started at 14:01 and run to its end.
Its flow inputs are those of R4 (commit 5f6e52e), since every change after
R4 touched documents, checks, the formal proof, CI and records only. The
rebuild reproduced R4 exactly. Synthesis gave 102,692 cells (102,686 standard
cells and six SRAMs), the tree's repair reported the same endpoints and
buffers::

    [INFO RSZ-0046] Found 5151 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9909 hold buffers.

the placement and tree databases equal R4's byte for byte (checked in P6 and
H1 against R5's files), and the layout picture of R5's ``6_final.odb``
equals the one committed from R4 byte for byte. Every figure of R5's
sign-off run equals X7's to the digits that the record keeps.

Stage times
===========

The machine was slower than R4's and was shared with trial runs on up to
seven threads, so detailed routing took 2.5 times as long as R4's. The
stage times of the flow's logs are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - Elapsed
     - Peak memory
   * - Synthesis
     - 7 min 50 s
     - \-
   * - Floorplan
     - 2 min 41 s
     - \-
   * - Placement
     - 26 min 35 s
     - \-
   * - Clock tree and repair
     - 19 min 42 s
     - 2.5 GB
   * - Global route
     - 27 min 21 s
     - 3.5 GB
   * - Detailed route (four iterations and three more, 0 violations)
     - 2 h 20 min 47 s
     - 35.2 GB
   * - Fill, merge and final report
     - 13 min
     - 4.0 GB
   * - Sign-off run
     - 44 min 41 s
     - \-

Detailed routing went from 26,979 violations after the first iteration to
2,342, 1,173, 10, 1, 1 and 0.

Sign-off and own checks
=======================

The sign-off run that ``make signoff`` starts ended as below::

    PASS  slack        36 of 36 items passed, 664 s
    PASS  drc          3 of 3 items passed, 2483 s
    PASS  mutants      2 of 2 items passed, 2681 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS beam_refine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals include the frozen outline, with a die of 36,279.7 um\ :sup:`2`
against at most 36,280. The own checks that ``make signoff`` then ran
printed::

    iteration_latency: PASS iteration_cycles 99 <= 112
    xprop: PASS x_samples 0 over 527 clk and 127 cfg_clk cycles
    stage_slack: PASS spread 150.0 ps <= 188.0 ps over 11 stages
    fanout: PASS worst 22 loads <= 24 at g_lane[2].u_lane.stage6_accumulate[4]$_DFF_P_/QN over 3553 registers
    vt_mix: PASS SLVT 11.79% <= 35%
    scan_shift: PASS 8 chains, 15687 flops, longest 2223
    pass  M7 reservation after routing: 1842804 wire shapes, 37 on M7, 0 inside the stripes
    check_floorplan: 51 passed, 0 failed
    scale_bound: PASS
    SBY 19:05:07 [.../normalizer_bound_bound] DONE (PASS, rc=0)

``make signoff`` ended with exit 0 at 19:07, 5 h 6 min after its start.

X8: the release run
===================

X8 is ``signoff run signoff/beam_refine.toml -j 6 --release`` at commit
12354d8, on R5's database in a clone of its own, started at 18:02 beside
R5's own sign-off run. It took 55 min 21 s and printed::

    PASS  slack        36 of 36 items passed, 802 s
    PASS  drc          3 of 3 items passed, 3069 s
    PASS  mutants      2 of 2 items passed, 3321 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_snapshot_cycles=128 bench_report_cycles=4663 synth_cells=1.0269e+05 die_area_um2=36280 core_area_um2=35279 cell_area_um2=15664 wire_length_um=5.1741e+05 power_mw=87.691 period_ns=0.941 setup_slack_ns=0.00733 hold_slack_ns=0.005768 timed_endpoints=64316 exceptions=17 excepted_endpoints=348 max_delays_ns=14.941
    SIGNOFF PASS beam_refine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``release: true``. The ``--release`` option cannot be
combined with ``--record`` (``SIGNOFF ERROR: CI and releases compare figures
with the record; write it in a run of your own``), so the record of the
figures is a third run on the same database.

What was not run
================

The DRC deck ran on 77 of the die's 384 windows, as in every sign-off run,
and 35,814 markers lie in 13 rules that stock blocks break too. No ECO ran on
R5. R5's picture and figures equal R4's, so the clock insertion delays of L1
and the figures of the integration notes, measured on R4, stand for R5 as
well. L1 was not repeated on R5.

X9: the record
==============

X9 is ``signoff run signoff/beam_refine.toml -j 8 --record`` on R5 at commit
178013c, started at 18:50 beside X8 and CI. It ended at 19:42 with::

    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS beam_refine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The file that it wrote equals the committed ``runs/signoff.csv`` byte for
byte, since R5's figures equal X7's, so the record needed no new commit.

A rehearsal of CI (``.ci/run`` on a fresh clone of cade0f1 with an empty
HOME) passed in 40 min 11 s, on a machine loaded by X9 and R5's own checks:
the RTL branch in 658 s, the layout branch in 2,410 s. The unloaded figure
of ``runs/ci_timing.rst`` (20 min 35 s) was not measured again.

A later rehearsal, on a fresh clone of a6ee271 with an empty HOME, passed in
38 min 45 s on a machine loaded by the router probe E4 and E5 (eight
threads): the RTL branch in 661 s, the layout branch in 2,325 s, with the
early run's five checks and the floorplan check's 49 items passing.
