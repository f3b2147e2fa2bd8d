===================================================================
R7, X14 and V7: the block rebuilt with the copies and stage names
===================================================================

R7 lays out the RTL of commit 456717d, whose register copies and stage names
follow from the widened own checks of K2 (``k2_check_scope.rst``). Its
flow, constraints and outline are release 1.1's.

1 The rebuild
=============

R7 is ``make final THREADS=8`` in the project's working tree at commit
456717d, with an empty build folder on a machine that held no earlier build.
It is not a fresh clone: the RTL, flow and constraints equal those of the
commit, and the uncommitted files were documents. Three earlier starts of
the same command were stopped in synthesis or placement, each after a check
on its database had shown a select over 24 loads (K2). The stage times from
the flow's logs are listed below with R6's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - R7
     - R6
   * - Synthesis
     - 6 min 57 s
     - 7 min 37 s
   * - Placement (global, resizing, detailed)
     - 17 min 59 s
     - 18 min 25 s
   * - Clock tree and repair
     - 10 min 18 s
     - 8 min 47 s
   * - Global route
     - 18 min 24 s
     - 19 min 3 s
   * - Detailed route
     - 2 h 0 min 16 s, 34.8 GB
     - 1 h 56 min 9 s, 34.7 GB
   * - Final report
     - 9 min 36 s
     - 9 min 55 s

Global route ended at ``worst slack max -0.58`` (ps, flow's estimate).
Detailed routing went from 26,938 violations after the first iteration to
2,592, 1,344, 27, 4, 4 and 0. The final report gave ``worst slack max
13.25``.

2 Sign-off (X14)
================

X14 is ``signoff run signoff/beam_refine.toml -j 8 --record`` at commit
8cc0cf5 on R7, started when the flow ended and run beside the own checks.
The configuration is release 1.1's. It ended::

    PASS  slack        36 of 36 items passed, 392 s
    PASS  mutants      2 of 2 items passed, 2537 s
            note: survivor 6 (all): rtl/codebook.sv:22: g_codebook[0].u_codebook.macro_enable stuck at 1
            note: survivor 29 (all): rtl/normalizer.sv:834: '!(&q[PRODUCT_W-V_SHIFT-2:VECTOR_W-1])' stuck at 0, in the logic of u_normalizer.g_round[1].low
            note: survivor 110 (control): rtl/mac_lane.sv:623: g_lane[2].u_lane.stage6_cov[1] stuck at 1
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS beam_refine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutants are drawn from the RTL, so the changed RTL drew another set than
release 1.1's, whose survivors were 29 and 30. Survivor 6 keeps the codebook macro enabled in every cycle. Its read data
is used only in the cycles that a read was issued for, so it was judged
invisible at the ports, from the RTL and not by proof. Survivor 110 holds
one of lane 2's eight copies of the covariance flag of its accumulation
stage. It was not analysed, and no test was added for it.

The figures are listed below against R6's.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - R7
     - R6
   * - Setup slack, ``func``, SS
     - +13.25 ps
     - +8.48 ps
   * - Hold slack, FF (``func`` and ``shift``)
     - +12.34 ps
     - +7.99 ps
   * - Cells, synthesized / placed
     - 103,212 / 103,710
     - 102,686 / 103,168
   * - Registers
     - 15,784
     - \-
   * - Standard-cell area
     - 15,096.8 um\ :sup:`2`
     - 15,022.8 um\ :sup:`2`
   * - Power, workload at TT (clock, macros)
     - 87.68 mW (16.74, 49.37)
     - 87.57 mW (16.72, 49.4)
   * - Wire length
     - 525,359 um
     - 524,566 um
   * - Static IR drop
     - 1.42% (9.9 mV)
     - 1.42% (9.9 mV)
   * - Coverage, lines and branches
     - 99.58%, 99.14%
     - 99.6%, 99.2%
   * - Mutants, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 19 of 20

The branch that coverage misses in the iteration phase (``iter_go`` low
while iterating) is now counted twice, once more in the next value of
``position``, which explains the lower branch figure.

3 Own checks and V7
===================

``make checks check-routed formal CHECK_THREADS=3`` on R7's ``6_final.odb``
(with the flow's SPEF) passed every check: iteration 99 cycles, no unknown
value after reset, stage spread 185.2 ps, largest fanout 23, SLVT 11.92%,
8 chains of 15,751 scan flops (longest 2,232), 62 floorplan items, and the
bound proof. V7 is ``make views-check-stage_slack views-check-fanout`` on
the sign-off run's copy of R7 with its SS parasitics. It gave the same two
figures. The stage table of V7::

    stage     registers     worst (ps)  worst endpoint
    mul0           1301          172.8  g_lane[3].u_lane/mul0_operand_real[6]$_DFF_P_/D
    mul1            553          269.2  g_lane[3].u_lane/mul1_imag_rows[13]$_DFF_P_/D
    mul2            481          256.9  g_lane[1].u_lane/mul2_real[32]$_DFF_P_/D
    acc1            613          137.1  g_lane[2].u_lane/res_data[39]$_DFFE_PP_/D
    nar1            197           84.0  u_normalizer/nar1_t[152]$_SDFFCE_PN0P_/D
    red1            173           86.3  u_normalizer/g_sum_level[0].g_csa[0].a[37]$_DFF_P_/D
    red2            158          132.6  u_normalizer/red2_sum[103]$_DFFE_PP_/D
    nrm1             33          109.4  u_normalizer/nrm1_top[19]$_DFFE_PP_/D
    rsq1             68          117.8  u_normalizer/rsq1_m[7]$_SDFFCE_PP1P_/D
    rsq2            109          148.2  u_normalizer/g_result_level[0].g_csa[0].b[17]$_DFF_P_/D
    rsq3             55          124.2  u_normalizer/rsq3_root[7]$_SDFFCE_PP1P_/D
    scr1            101          229.2  u_normalizer/scr1_t[42]$_DFF_P_/D
    shf1            131          258.0  u_normalizer/g_scale[2].t[16]$_DFF_P_/D
    scl1            339          100.5  u_normalizer/scl1_sum[147]$_DFF_P_/D
    scl2             71           94.3  u_normalizer/write_data[28]$_SDFF_PP1_/D
    not stages, reported only:
    lane_in         533          377.3  g_lane[1].u_lane/in_codeword_score[0]$_DFF_P_/D
    lane_read      2206          211.7  g_lane[2].u_lane/lookup_phase[28]$_DFF_P_/D
    codeword       1152          474.5  g_lane[1].u_lane/next_phases[4]$_DFFE_PP_/D
    store          1536          274.3  u_normalizer/store[881]$_DFFE_PP_/D
    control          25          429.0  u_normalizer/scale_run$_SDFF_PP0_/D
    registers of the lanes and the normalizer in no group: 0
    stage_slack: PASS spread 185.2 ps <= 188.0 ps over 15 stages

The spread passes by 2.8 ps. It is set by the narrowed lane results
(``nar1``, 84.0 ps), which cross from the lanes to the normalizer, against
the lane's first multiplier stage (``mul1``, 269.2 ps). The store read
(``scr1``) and the shift (``shf1``) carry less logic than the other stages
and kept 229.2 and 258.0 ps. On the way the spread was 239.9 ps after
placement and 228.2 ps after the tree, so the last figure rests on the
flow's repair of the normalizer's paths and may move in another run.

The fanout check judged 3,914 registers: 3,425 by the lane patterns, 489 in
the sequencer and 368 that reach a lane input. No output was over 24 loads.
The largest were lane digit registers at 23, and in the sequencer 19. The
per-lane reset copy ``rst_lane[0]`` drove 73 loads and was not judged.

4 Not run
=========

R7 was not rebuilt from a fresh clone, ``make views`` wrote no LEF, Liberty
or netlist view of it, the clock insertion delay was not measured again, and
no release run was made.
