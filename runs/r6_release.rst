==========================================================
R6, X12, V6 and L2: release 1.1, rebuilt with the hold fix
==========================================================

Release 1.0 (R5) carried 10,137 hold buffers in its routed database, 9,909
of them from the repair after the clock tree. Records H1 to H7 traced them
to the scan order, the SRAM clock taps and the normalizer's hold
uncertainty, and the flow of release 1.1 fixes all three at the tree stage
(``h1_hold.rst``). R6 is the clean rebuild of that flow and its sign-off.

1 The rebuild
=============

R6 is ``make signoff THREADS=8 SIGNOFF_FLAGS=--record`` on a fresh clone of
commit 7048313, with an empty build folder, an empty HOME and only PATH,
FLOW_HOME and PYTHON_EXE set, started at 11:25 and run to its end. Its flow
differs from R5's in the three tree-stage changes (commits e71b1c7, 3cff3fe,
06ecd55), the SRAM tap three stages above the leaf (af55197) and the routed
chain trace of the floorplan check (7048313). A first start of the same
command at 1c4b75c, with the tap two stages above the leaf, was stopped in
global placement once H6 had shown the third stage's figures.

Of these changes only the normalizer's hold uncertainty reaches the stages
before the tree, and it enters no setup analysis, so R6's ``3_place.odb``
equals R5's byte for byte (SHA-1 9354fc638047). Its
``4_cts.odb`` equals H6's (b33a6ef450b4), so the tree stage on eight threads
gave what H6 gave on three. The stage times from the flow's logs are listed
below. CI's rehearsal I5 ran beside the first 23 minutes.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stage
     - R6
     - R5
   * - Synthesis
     - 7 min 37 s
     - 7 min 50 s
   * - Floorplan
     - 2 min 9 s (first step)
     - 2 min 41 s
   * - Placement (global, resizing, detailed)
     - 18 min 25 s
     - 26 min 35 s
   * - Clock tree and repair
     - 8 min 47 s
     - 19 min 42 s
   * - Global route
     - 19 min 3 s
     - 27 min 21 s
   * - Detailed route
     - 1 h 56 min 9 s, 34.7 GB
     - 2 h 20 min 47 s, 35.2 GB
   * - Final report
     - 9 min 55 s
     - 13 min (with fill and merge)

The tree stage and global route reported::

    [INFO RSZ-0046] Found 636 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1237 hold buffers.
    ...
    Total          4623209        903972           19.55%             0 /  0 /  0
    [INFO RSZ-0094] Found 149 endpoints with setup violations.
    [INFO RSZ-0046] Found 58 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 58 hold buffers.
    worst slack max 0.87

Detailed routing went from 26,812 violations after the first iteration to
2,548, 1,362, 17, 2, 2 and 0. R5's global route had found 84 setup and 224
hold endpoints, inserted 228 hold buffers and ended at -0.15 ps.

2 Sign-off
==========

The sign-off run that ``make signoff`` started ended as below, with the
record written and not compared::

    PASS  slack        36 of 36 items passed, 562 s
    PASS  drc          3 of 3 items passed, 2214 s
    PASS  routing      5 of 5 items passed, 2274 s
    PASS  mutants      2 of 2 items passed, 2484 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_snapshot_cycles=128 bench_report_cycles=4663 synth_cells=1.0269e+05 die_area_um2=36280 core_area_um2=35279 cell_area_um2=15023 wire_length_um=5.2457e+05 power_mw=87.575 period_ns=0.941 setup_slack_ns=0.008481 hold_slack_ns=0.007989 timed_endpoints=64316 exceptions=17 excepted_endpoints=348 max_delays_ns=14.941
    SIGNOFF PASS beam_refine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The rows that it wrote were committed in b3e21ea.

3 Own checks
============

The own checks that ``make signoff`` then ran printed::

    iteration_latency: PASS iteration_cycles 99 <= 112
    xprop: PASS x_samples 0 over 527 clk and 127 cfg_clk cycles
    stage_slack: PASS spread 150.7 ps <= 188.0 ps over 11 stages
    fanout: PASS worst 22 loads <= 24 at g_lane[2].u_lane.stage6_accumulate[4]$_DFF_P_/QN over 3553 registers
    vt_mix: PASS SLVT 12.79% <= 35%
    scan_shift: PASS 8 chains, 15687 flops, longest 2223
    pass  M7 reservation after routing: 1797201 wire shapes, 20 on M7, 0 inside the stripes
    pass  routed chain 1: 2222 flops to scan_out[1]
    check_floorplan: 62 passed, 0 failed
    scale_bound: PASS
    SBY 15:31:05 [.../normalizer_bound_bound] DONE (PASS, rc=0)

``make signoff`` ended with exit 0 at 15:32, 4 h 7 min after its start. The
floorplan check now also traces the eight chains of the routed database,
as reordered by the tree stage, which gives 11 items more than R5's 51. The
scan shift check shifted a pattern through all eight reordered chains of
the routed netlist. The SLVT share rose from 11.79% to 12.79% of cells,
because the count holds 8,808 LVT cells fewer (98,776 to 89,968, the hold
buffers among them) and nearly the same SLVT cells (13,203 to 13,200).

4 Against release 1.0
=====================

The table below sets R6 beside R5. Slack, power, areas, counts, wire length
and skew at the port registers are sign-off's figures. Hold buffers by
class, clock skew over the flops and the clock-gate enables come from
``flow/hold_report.tcl`` on each sign-off run's layout with that run's SPEF,
one corner per session, clock arrivals taken without derates. Power is on
the workload at TT.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - R5 (release 1.0)
     - R6 (release 1.1)
     - Target
   * - Hold buffers in the routed database
     - 10,137
     - 1,295
     - at most 2,500
   * - of which behind input ports
     - 756
     - 745
     - \-
   * - of which on scan inputs only
     - 5,201
     - 328
     - \-
   * - of which on SRAM inputs, alone or shared
     - 4,018
     - 83
     - \-
   * - of which on functional flop inputs alone
     - 83
     - 137
     - \-
   * - of which on flop inputs, functional and scan
     - 79
     - 2
     - \-
   * - Setup slack at SS, ``func``
     - +7.33 ps
     - +8.48 ps
     - at least +7.3 ps
   * - Hold slack at FF, ``func`` and ``shift``
     - +5.77 ps
     - +7.99 ps
     - at least R5's
   * - Hold slack at TT, ``func`` and ``shift``
     - +11.88 ps
     - +12.24 ps
     - at least R5's
   * - Hold slack at SS, ``func`` and ``shift``
     - +21.68 ps
     - +15.39 ps
     - \-
   * - Total power, workload at TT
     - 87.691 mW
     - 87.575 mW
     - below R5's
   * - of which clock
     - 16.718 mW
     - 16.721 mW
     - \-
   * - Standard-cell area
     - 15,663.9 um2
     - 15,022.8 um2
     - below R5's
   * - Cells after routing (no taps, fill or decap)
     - 111,979
     - 103,168
     - below R5's
   * - Wire length
     - 517,407 um
     - 524,566 um
     - \-
   * - Vias
     - 1,045,944
     - 1,016,341
     - \-
   * - Skew of ``clk`` over its flops, SS / TT / FF
     - 32.2 / \- / 23.0 ps
     - 32.1 / 24.9 / 23.3 ps
     - \-
   * - The same with the SRAM clock pins, SS / TT / FF
     - 41.8 / \- / 32.6 ps
     - 108.7 / 84.4 / 72.6 ps
     - \-
   * - SRAM clock against the flops' mean, SS
     - +16.1 ps
     - -79.8 ps
     - \-
   * - Skew at the port registers, sign-off
     - 12.6 ps
     - 17.2 ps
     - \-
   * - Clock-pin slew at TT, worst
     - 45.0 ps
     - 33.4 ps
     - 60 ps
   * - Static IR drop
     - 1.42%
     - 1.42%
     - 2%
   * - DRC, LVS, router
     - 0, clean, 0
     - 0, clean, 0
     - pass

R5's TT figures by ``hold_report.tcl`` are missing because its sign-off run
extracted no TT parasitics. The worst paths are listed below, from the
sign-off report. The worst setup path is the one that W2 named, and it kept
1.15 ps more. Hold is now limited by a scan input port instead of the
normalizer's restored uncertainty::

    R5  setup/func/SS  0.00733 ns   u_quantizer/split_second$_SDFF_PP0_/QN to u_quantizer/diff_c[39]$_DFF_P_/D
    R6  setup/func/SS  0.008481 ns  u_quantizer/split_second$_SDFF_PP0_/QN to u_quantizer/diff_c[39]$_DFF_P_/D
    R5  hold/func/FF   0.005768 ns  u_normalizer/g_result_level[0].g_csa[0].c[30]$_DFF_P_/QN to u_normalizer/g_result_level[0].g_csa[0].a[30]$_DFF_P_/SI
    R6  hold/func/FF   0.007989 ns  scan_in[4] to u_normalizer/red1_start[45]$_SDFF_PP0_/SI

The hold buffers went from 10,137 to 1,295, and the standard-cell area fell
by 641 um2 (4.1%). Power fell by 0.12 mW, all of it in sign-off's
combinational group (2.468 to 2.343 mW), where the buffers are counted, and
the clock power stayed the same. Why the removed buffers carried so little
of the workload's power was not analysed. The longer scan chains added
7,158 um of wire (1.4%). The SRAMs are clocked ahead of the flops on
purpose, so the skew counted with their clock pins grew. Their inputs kept
+521.7 ps of setup slack at SS, against +539.1 ps in R5, and their outputs
+533.3 ps, against +413.6 ps.

5 Clock gates
=============

The 16 clock gates of ``snapshot_rx`` sit on a short branch of their own
ahead of their registers. At SS they are clocked at 209.0 ps against a flop
mean of 302.4 ps in R6 (209.0 against 294.8 ps in R5), so their enable
paths, which start at free flops, lose about 90 ps of the period. The worst
setup slack of the 16 enable paths at SS was +609.0 ps in R5 and is +593.2
ps in R6, and +737.0 ps at FF. The gated flops' own skew is part of the flop
figures above, which did not grow. No figure calls for moving the gates or
their branches, so neither was moved. The flow's own skew report (about
170 ps for ``clk``) counts the gates as sinks beside the flops and so
measures their distance from the flops, not register skew.

6 Input ports
=============

The input ports' 745 buffers follow from their budget, a minimum input
delay of 0 ps from the clock's mean arrival, with the derates and the
flow's 15 ps repair margin. H7 removed the 734 that stood on the port paths
of H6's tree database, which equals R6's, and the flow's repair put the
same count back. The derivation is in section 8 of
``h1_hold.rst``. They were left as they are.

7 Release run, views and clock latency
======================================

X12 is ``signoff run signoff/beam_refine.toml -j 6 --release --out
build/signoff/release`` at commit b3e21ea, on R6's database in a clone of its
own whose build folder is R6's, started at 15:20 after R6's sign-off run
had ended. It took 54 min 38 s and printed::

    PASS  slack        36 of 36 items passed, 1208 s
    PASS  routing      5 of 5 items passed, 2582 s
    PASS  drc          3 of 3 items passed, 3100 s
    PASS  mutants      2 of 2 items passed, 3263 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_snapshot_cycles=128 bench_report_cycles=4663 synth_cells=1.0269e+05 die_area_um2=36280 core_area_um2=35279 cell_area_um2=15023 wire_length_um=5.2457e+05 power_mw=87.575 period_ns=0.941 setup_slack_ns=0.008481 hold_slack_ns=0.007989 timed_endpoints=64316 exceptions=17 excepted_endpoints=348 max_delays_ns=14.941
    SIGNOFF PASS beam_refine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its report gives ``release: true``, and the record check compared R6's
figures with the rows committed in b3e21ea. The sign-off list of open items
is empty.

V6 is ``make -j2 views THREADS=4`` at commit b3e21ea in the same clone, on
the sign-off run's copy of R6 and its SS and FF parasitics. It took 9 min
46 s, and every check passed::

    views: lef PASS views_lef: PASS 20 passed, 0 failed
    views: netlist PASS views_netlist: PASS 4 passed, 0 failed
    views: liberty_SS PASS views_liberty: PASS SS: 648 slacks within tolerance of flat timing
    views: liberty_FF PASS views_liberty: PASS FF: 648 slacks within tolerance of flat timing
    views: stage_slack PASS stage_slack: PASS spread 150.7 ps <= 188.0 ps over 11 stages
    views: fanout PASS fanout: PASS worst 22 loads <= 24 at g_lane[2].u_lane.stage6_accumulate[4]$_DFF_P_/QN over 3553 registers

The abstract check now compares every pin shape with
``checks/release_1.0_pins.txt``, written from the abstract of R5::

    pass  pins as released: 376 pin shapes, 376 in release_1.0_pins.txt, 0 missing [], 0 new []

The models' largest differences from flat timing, model less flat, were
+48.8 ps (tolerance 52.4 ps) for input setup and -25.5 ps (27.0 ps) for
output setup at SS, with a residual of 3.5 ps, against +47.4, -24.5 and
3.5 ps in V5. The stage-slack and fanout reports are excerpted in
``v6_stage_slack.txt`` and ``v6_fanout.txt``.

L2 is ``make clock-latency THREADS=2`` in the same clone, on R6's sign-off
layout and parasitics, one corner per session, without derates::

    clock_latency: corner SS, final.odb, SS.spef, no derate
    clk      registers   15557     277.0     322.5     302.4
    clk      SRAM           10     203.6     234.5     222.6
    cfg_clk  registers     130      90.5     106.6      99.6
    clock_latency: corner FF, final.odb, FF.spef, no derate
    clk      registers   15557     164.5     194.6     180.4
    clk      SRAM           10     116.9     140.0     131.6
    cfg_clk  registers     130      51.3      64.4      59.0

The columns are count, minimum, maximum and mean in ps. The integration
notes give all three corners.


8 The ECO stage
===============

``make eco`` and ``make signoff-eco`` were not run on R6. The ECO's rows in
``runs/signoff.csv`` (``beam_refine-eco``) and the cell named under
``frozen.except`` in ``signoff/beam_refine_eco.toml`` belong to E7 and X11,
the ECO on R5, and judge nothing of release 1.1.

9 What was not run
==================

The DRC deck ran on 77 of the die's 384 windows, as in every sign-off run,
and 35,612 markers lie in 13 rules that stock blocks break too. The tap two
stages above the leaf was routed globally (H5) but not in detail, so the two
taps were compared at the tree stage and global route only. The scan order
is judged by the scan shift check, which shifts a pattern through each
chain; capture through the reordered chains was not simulated, as before.
