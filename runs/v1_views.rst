=========================================
V1: hand-off views of R5's clock tree
=========================================

V1 ran ``make -j4 views`` at commit 4e26a1a on the clock-tree database of
R5 (``4_cts.odb``, copied from the rebuild), with placement estimates of the
parasitics (``VIEWS_PARASITICS=estimate``) and one thread per session. R5's
routed database and the parasitics of its sign-off run did not exist before
this record was written, so the views of the routed block are not yet made
and their figures are not measured. V1 shows that every step and check runs
and passes on R5's netlist, pins, grid and clock tree, and it gave the two
fixes below. It took 466 s.

The earlier views target wrote the abstract with
``write_abstract_lef -bloat_occupied_layers`` alone, which obstructs M7 over
the whole block, so the top could not route in the 38 stripes that the
block reserves for it. ``flow/write_views.tcl`` now obstructs M7 only
between the stripes, which it takes from the database's M7 obstructions, and
M9 only beside and beyond the supply straps. The first model written with the
``func`` constraints carried a clock-to-output of 473.8 ps at ``res_valid``
at 10 fF, where the timer gives 445.9 ps. With ``set_load`` in place,
``write_timing_model`` counts the load in the arrival and again in the
table's load axis, so the loads are now left out with the driving cell. The
check of the models also showed that OpenSTA takes the clock tree paths of a
model out of every arc when the clock is ideal, so a top must propagate its
clock (*Beam refinement engine integration notes*, section 1.1).

The verdicts of V1 are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Verdict
     - Line
   * - lef
     - PASS
     - ``views_lef: PASS 19 passed, 0 failed``, with
       ``M7 tracks: 1215 of 3645 tracks (33.3%) in the 38 stripes``
   * - netlist
     - PASS
     - ``timing cells: 111720 instances of 140 cells, database 111720``,
       ``LVS cells: 116996 instances of 141 cells``, 330 and 332 port bits
   * - liberty_SS
     - PASS
     - ``views_liberty: PASS SS: 648 slacks within tolerance of flat timing``
   * - liberty_FF
     - PASS
     - ``views_liberty: PASS FF: 648 slacks within tolerance of flat timing``
   * - stage_slack
     - PASS
     - ``stage_slack: PASS spread 119.4 ps <= 188.0 ps over 11 stages``
   * - fanout
     - PASS
     - ``fanout: PASS worst 22 loads <= 24`` over 3,553 registers

The largest differences between model and flat timing are listed below, in
ps, model less flat. The residual is the largest difference beyond the derate
term of the tolerance. The mean clock arrival was 351.5 ps (``clk``) and
124.8 ps (``cfg_clk``) at SS, 222.6 ps and 75.4 ps at FF, with placement
parasitics and the unrouted tree.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
     - Residual
   * - SS
     - +50.0 (55.7)
     - +50.5 (54.7)
     - -21.3 (27.6)
     - -11.3 (27.6)
     - 8.8 (``scan_in[0]`` hold)
   * - FF
     - +34.4 (38.1)
     - +26.8 (37.7)
     - -17.9 (21.1)
     - -3.5 (21.1)
     - 6.7 (``scan_out[2]`` setup)

The tolerance of each port is in parentheses. The worst inputs are the
stream's (``s_axis_tdata[73]``), whose paths hold seven buffers for hold
repair, and the worst outputs are scan outputs. The stage-slack and fanout
reports of V1 are excerpted in ``v1_stage_slack.txt`` and
``v1_fanout.txt``. Their figures are of the clock-tree database with
placement parasitics and are not the routed block's.

The changes are summarized below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Quantity
     - Before
     - After
   * - Reserved M7 stripes with an obstruction in the abstract
     - 38 of 38
     - 0 of 38
   * - M9 obstruction over the supply pins
     - whole block
     - none
   * - Clock-to-output of ``res_valid`` at 10 fF, SS (timer: 445.9 ps)
     - 473.8 ps
     - 446.6 ps
   * - ``make views``, on one thread per session
     - 1,204 s in turn (5d95d4c)
     - 466 s with ``-j4``

Each new check was seen to fail once on a bad input, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Check
     - Bad input
     - Output
   * - views_lef
     - the tool's abstract with every occupied layer obstructed
     - ``FAIL M7 stripes open: 38 stripes in the database, 38 with an M7
       obstruction inside``, ``views_lef: FAIL 17 passed, 2 failed``; through
       ``make views-check`` the target ended with exit 2
   * - views_lef
     - the abstract with ``clk`` moved by 0.06 um
     - ``FAIL pin shapes: 331 of 332 pins ... differ: ['clk']``
   * - views_netlist
     - the LVS netlist given as the timing netlist
     - ``FAIL timing cells: ... TAPCELL_ASAP7_75t_L 5276 for 0`` and
       ``FAIL timing ports: ... extra ['VDD', 'VSS']``
   * - views_netlist
     - the timing netlist cut after 10 MB
     - ``views_netlist: FAIL ...: module beam_refine has no end``
   * - views_liberty
     - the SS model against FF flat timing
     - ``views_liberty: FAIL FF: 476 problems``, exit 1
   * - views_liberty
     - a model whose clock-to-output tables were renamed to scalars
     - ``172 outputs without a clock-to-output table in load``
   * - stage_slack
     - a SPEF without a divider line
     - ``stage_slack: FAIL no divider line in /tmp/bad.spef``

What was not checked: the views of R5's routed database with the SS and FF
parasitics of its sign-off run. The run that makes them, once they exist,
is::

    make -j4 views VIEWS_FROM=<R5>/flow/results/asap7/beam_refine/base/6_final.odb \
      VIEWS_PARASITICS=<R5>/signoff/beam_refine/parasitics NUM_CORES=1

The clock-tree database has no GDS and no extraction, so an empty file stood
in for the GDS, which the target only copies, and no SPEF was copied. On the
routed block the GDS is not checked here either, because sign-off's drc and
lvs check it. No LVS was run on the LVS netlist, and no model of ``shift`` or of TT
was written. Beyond the checks, OpenROAD read the abstract after the kit's
technology LEF as one macro of 233.28 x 155.52 um with 332 pins and 189
obstruction rectangles, and Yosys read both models without a message.

V2: the routed R5 with the flow's parasitics
============================================

R5's routed database (``6_final.odb``) appeared at 17:48, before its GDS
and its sign-off run. V2 ran ``make -j4 views`` on a copy of it with the
flow's own extraction (``6_final.spef``) given as both SS and FF parasitics,
because the kit has one set of extraction rules, and with an empty file for
the GDS. It took 601 s and ended with exit 2, because one check failed.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Check
     - Verdict
     - Line
   * - lef
     - PASS
     - ``views_lef: PASS 19 passed, 0 failed``, 1,215 of 3,645 M7 tracks in
       the 38 stripes
   * - netlist
     - PASS
     - 111,985 instances in the timing netlist, 255,544 in the LVS netlist
   * - liberty_SS
     - FAIL
     - ``views_liberty: FAIL SS: 105 problems, first: s_axis_tdata[0] hold
       differs by +52.8 ps, tolerance 48.4 ps``
   * - liberty_FF
     - PASS
     - ``views_liberty: PASS FF: 648 slacks within tolerance of flat timing``
   * - stage_slack
     - PASS
     - ``stage_slack: PASS spread 150.0 ps <= 188.0 ps over 11 stages``
   * - fanout
     - PASS
     - ``fanout: PASS worst 22 loads <= 24`` over 3,553 registers

The largest differences of V2, model less flat, in ps with the port's
tolerance in parentheses, were: at SS input setup +34.9 (49.6), input hold
+52.8 (48.4), output setup -7.6 (24.8), output hold -17.9 (24.8), residual
15.0 (``scan_in[3]`` hold); at FF +23.9 (32.9), +25.6 (32.5), -9.2 (18.8),
-7.1 (18.8), residual 3.4. The SS miss is at the stream inputs' hold, where
the difference exceeds the derate term by up to 15 ps against the 10 ps
margin. Its cause is not yet found, and the margin was not widened. It
stands as a miss until the cause is known. V2 used the flow's parasitics and
no GDS, so the run with R5's sign-off parasitics, given above, is still to
be made.

V3: the routed R5 with sign-off's parasitics
============================================

V3 ran ``make -j2 views`` at commit 7c8cafb on R5's routed database, with
the SS and FF parasitics of R5's own sign-off run and R5's GDS
(``VIEWS_FROM`` and ``VIEWS_PARASITICS`` pointed at the rebuild's folders,
one thread a session). It took 10 min 38 s on a machine shared with two
sign-off runs, and ended with exit 2, because the SS model failed its check
again::

    views: lef PASS views_lef: PASS 19 passed, 0 failed
    views: netlist PASS views_netlist: PASS 4 passed, 0 failed
    views: liberty_SS FAIL views_liberty: FAIL SS: 105 problems, first: s_axis_tdata[0] hold differs by +52.2 ps, tolerance 48.3 ps; ...
    views: liberty_FF PASS views_liberty: PASS FF: 648 slacks within tolerance of flat timing
    views: stage_slack PASS stage_slack: PASS spread 150.0 ps <= 188.0 ps over 11 stages
    views: fanout PASS fanout: PASS worst 22 loads <= 24 at g_lane[2].u_lane.stage6_accumulate[4]$_DFF_P_/QN over 3553 registers

The worst differences of V3, model less flat, are listed below in ps, with
the port's tolerance in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
   * - SS
     - +34.3 (49.5)
     - +52.2 (48.3)
     - -7.0 (24.7)
     - -17.3 (24.7)
   * - FF
     - +23.8 (32.8)
     - +25.5 (32.4)
     - -9.2 (18.7)
     - -7.0 (18.7)

The residual beyond the derate term is 14.5 ps at SS and 3.4 ps at FF, both
at ``scan_in[3]`` hold. With sign-off's parasitics the figures moved by less
than 1 ps from V2, so the flow's extraction is not the cause of the SS miss.
The SS model reads the stream inputs' hold up to 52 ps better than flat
timing, which is optimistic. Hold at the top is judged at FF, where the model
passes, but the SS model's input hold figures must not be used until the
cause is found. The miss stands in the pending list of the sign-off folder
under the check's own name, and the tolerance was not widened.

V4 and V5: the SS model's miss found and fixed
==============================================

Reading the worst hold path of ``s_axis_tdata[0]`` at SS in both timings
(``report_checks -format full_clock_expanded``, with and without the
constraints' derates) gave two causes of V3's miss. Without the derates the
model was 15.1 ps better than flat timing at hold and 3.4 ps worse at setup.

- The model's setup and hold values are single numbers, taken at the
  transition of each input in the session that writes the model. With the
  driving cell left out, that is 0 ps at the clock pin, while behind the
  constraints' BUFx2 the clock arrives at the tree's first buffer with
  68.9 ps (rise, SS). That buffer was then about 10 ps faster in the model,
  so every hold value of ``clk`` was about 10 ps too good and every setup
  value 10 ps too poor. A model written at 0 ps transitions by the present
  script gave V3's figures to 0.1 ps (+52.2, +34.3, -7.0 and -17.3 ps).
- Flat timing counts an input budget from the reference register's early
  arrival for hold and its late arrival for setup. The ASAP7 Liberty gives
  every input pin a capacitance range, and OpenSTA times early arrivals
  with the smallest capacitance and late ones with the largest, so the two
  differ without any derate. The reference register of ``clk`` at SS,
  ``u_normalizer/red1_start[18]``, arrives at 288.6 and 301.1 ps without the
  derate and at 274.1 and 316.2 ps with it, around a mean of 295.1 ps. The
  tolerance held *d M* = 14.8 ps for this offset, and the measured offset is
  21.0 ps.

``flow/write_views.tcl`` now times the full constraints in a session of its
own, keeps the transition that the driving cell gives at every input, and
sets these transitions in the model's session in place of the driving cell
(commit 4b43b61). ``checks/views_liberty.tcl`` takes the reference
register's early and late arrivals from flat timing and uses the larger
offset from the mean in place of *d M*. With the offset measured, its margin
covers only the model's own approximations, and it was cut from 10 ps to
5 ps after the first run below had measured them at up to 3.5 ps.

V4 ran ``make -j2 views`` at commit 4b43b61 on R5's routed database from the
flow with the parasitics of R5's sign-off run (three threads a session). It
passed every check in 644 s. Its logs also held 576 warnings in each timing
session, such as::

    [WARNING STA-1648] .../parasitics/SS.spef line 601847, instance clkbuf_3_7_0_u_snapshot_rx/g_slot\[0\].u_gate.gated_clk:Y not found.

The tree builder escapes the slash in the names of the 144 clock buffers
behind the snapshot slots' gates (``clkbuf_3_7_0_u_snapshot_rx\/g_slot...``).
Sign-off writes its own copy of the database with plain slashes and
extracts from that, so with the flow's database those 288 pins read no
parasitics. ``report_parasitic_annotation`` gave 1,344 unannotated and 16
partly annotated drivers with the flow's database and 1,200 and 0 with
sign-off's copy. V3 and V4 are affected. The ECO stage reads the SPEF
without setting the divider, and OpenSTA then finds both forms of the
names: the flow's database read that way gave 1,200 and 0, as sign-off's
copy does.
``make views`` now reads sign-off's copy (``layout/final.odb`` of the
sign-off run) and takes the GDS from the flow (commit ffe9aa6).

V5 ran ``make -j2 views`` at commit ffe9aa6 on the layout and parasitics of
R5's sign-off run and R5's GDS (``VIEWS_SIGNOFF`` and ``VIEWS_GDS`` set to
the rebuild's folders, three threads a session). It took 773 s, wrote no
STA-1648 warning, and passed every check::

    views: lef PASS views_lef: PASS 19 passed, 0 failed
    views: netlist PASS views_netlist: PASS 4 passed, 0 failed
    views: liberty_SS PASS views_liberty: PASS SS: 648 slacks within tolerance of flat timing
    views: liberty_FF PASS views_liberty: PASS FF: 648 slacks within tolerance of flat timing
    views: stage_slack PASS stage_slack: PASS spread 150.0 ps <= 188.0 ps over 11 stages
    views: fanout PASS fanout: PASS worst 22 loads <= 24 at g_lane[2].u_lane.stage6_accumulate[4]$_DFF_P_/QN over 3553 registers
    make views exit 0 after 773 s

The two reports of V5 are excerpted in ``v5_stage_slack.txt`` and
``v5_fanout.txt``. V3's row ``views_liberty_SS`` was taken out of the
pending list of the sign-off folder after V5, which left the list empty.

The worst differences of V4 and V5, model less flat, are listed below in ps,
with the port's tolerance in parentheses and the residual beyond the
reference and derate terms. The reference term of ``clk`` was 20.4 ps at SS
and 11.9 ps at FF in V4, and 21.0 and 11.9 ps in V5.

.. list-table::
   :header-rows: 1
   :widths: 12 16 16 16 16 12 12

   * - Run, corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
     - Residual
     - Verdict
   * - V3, SS
     - +34.3 (49.5)
     - +52.2 (48.3)
     - -7.0 (24.7)
     - -17.3 (24.7)
     - 14.5
     - FAIL
   * - V4, SS
     - +46.7 (50.3)
     - +39.2 (49.3)
     - -23.9 (25.4)
     - +5.5 (25.4)
     - 3.5
     - PASS
   * - V5, SS
     - +47.4 (50.9)
     - +39.8 (49.9)
     - -24.5 (26.0)
     - +5.3 (14.3)
     - 3.5
     - PASS
   * - V5, FF
     - +27.5 (31.0)
     - +21.9 (30.6)
     - -14.7 (16.9)
     - +2.9 (10.2)
     - 2.8
     - PASS

The changed check was seen to fail on two bad inputs, each against V4's
flat slacks at SS:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Output
   * - the SS model written at 0 ps input transitions, as before the fix
     - ``views_liberty: FAIL SS: 137 problems``, residual 8.7 ps at
       ``scan_in[3]`` hold, exit 1
   * - the FF model
     - ``views_liberty: FAIL SS: 496 problems``, exit 1

With the 10 ps margin the check would have passed the first of these, so
the margin was cut before the model's fix was accepted. The FF model of
V3, written at 0 ps transitions, passes the present check (residual
0.3 ps), because the clock's transition at FF is 34 ps and the tree's
first buffer depends on it less. The 1,200 drivers that read no parasitics
in every case are the outputs of the tree builder's 1,200 dummy loads
(``clkload*``), listed by ``report_parasitic_annotation
-report_unannotated``. V5's models are the views
of release 1.0, and the views of the ECO's database are not made.
