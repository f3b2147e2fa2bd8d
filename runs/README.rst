====
Runs
====

The table below lists every run that decided something, with the figures of
the stage it reached. Slack is at the slow corner (SS) in ``func`` with the
project's constraints, hold at the fast corner (FF). A dash marks a figure
that the stage does not give. Each run has a record in this folder.

.. list-table::
   :header-rows: 1
   :widths: 8 20 10 9 10 9 7 12 15

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - synthesis (failed)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``s1_synthesis.rst``
   * - S2
     - synthesis
     - \-
     - \-
     - \-
     - \-
     - \-
     - 18,853
     - ``s1_synthesis.rst``
   * - F1
     - floorplan (PDN stopped)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``f1_pdn.rst``
   * - P1
     - detailed placement
     - +3.0
     - 0
     - -14.7
     - \-
     - \-
     - 18,685
     - ``p1_placement.rst``
   * - C1
     - clock tree
     - -0.36
     - -0.36
     - +10.5
     - \-
     - \-
     - 20,218
     - ``c1_clock_tree.rst``
   * - C2
     - clock tree
     - -0.36
     - -0.36
     - +10.5
     - \-
     - \-
     - 20,104
     - ``c1_clock_tree.rst``
   * - B1
     - bench, random start
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``b1_random_start.rst``
   * - M1
     - mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``m1_mutants.rst``
   * - G1
     - global route (on C2)
     - +0.5
     - 0
     - +15.0
     - 0
     - \-
     - \-
     - ``g1_global_route.rst``
   * - P2
     - detailed placement
     - -13.2
     - -298
     - -14.3
     - \-
     - \-
     - 17,990
     - ``p2_placement.rst``
   * - P3
     - detailed placement
     - +2.9
     - 0
     - -14.4
     - \-
     - \-
     - 18,094
     - ``p2_placement.rst``
   * - K1
     - own checks, bad inputs
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``k1_own_checks.rst``
   * - M2
     - mutants
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``m1_mutants.rst``
   * - C3
     - clock tree (on P4)
     - -8.2
     - -129
     - -10.2
     - \-
     - \-
     - \-
     - ``c3_clock_tree.rst``
   * - G2
     - global route
     - -1.3
     - -3
     - +14.4
     - 0
     - \-
     - \-
     - ``c3_clock_tree.rst``
   * - R1
     - detailed route, GDS
     - +13.9
     - 0
     - +8.9
     - \-
     - 0
     - 19,138
     - ``r1_route.rst``
   * - X1
     - whole sign-off run of R1
     - +13.9
     - 0
     - -171.2 (shift)
     - \-
     - 0
     - 19,138
     - ``x1_signoff.rst``
   * - P5
     - detailed placement, frozen RTL
     - +16.8
     - 0
     - -14.5
     - \-
     - \-
     - 18,488
     - ``p5_placement.rst``
   * - E1
     - ECO on R1 (stopped in routing)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``e1_eco.rst``
   * - R2
     - detailed route, GDS, frozen RTL
     - +6.9
     - 0
     - -0.8
     - 0
     - 0
     - 19,533
     - ``r2_route.rst``
   * - X3
     - whole sign-off run of R2
     - +6.9
     - 0
     - -0.8
     - \-
     - 0
     - 19,533
     - ``r2_route.rst``
   * - R3
     - clock tree (stopped in hold repair)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r4_route.rst``
   * - R4
     - detailed route, GDS, normalizer re-cut
     - +7.3
     - 0
     - +5.8
     - 0
     - 0
     - 19,597
     - ``r4_route.rst``
   * - X4
     - whole sign-off run of R4 (fail: pending rows)
     - +7.3
     - 0
     - +5.8
     - \-
     - 0
     - 19,597
     - ``r4_route.rst``
   * - X5
     - whole sign-off run of R4, recorded
     - +7.3
     - 0
     - +5.8
     - \-
     - 0
     - 19,597
     - ``r4_route.rst``
   * - X6
     - whole sign-off run of R4, seed-table cases, recorded
     - +7.3
     - 0
     - +5.8
     - \-
     - 0
     - 19,597
     - ``r4_route.rst``
   * - M3
     - mutants, seed carry cases
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``m1_mutants.rst``
   * - X7
     - whole sign-off run of R4, seed-carry cases, recorded
     - +7.3
     - 0
     - +5.8
     - \-
     - 0
     - 19,597
     - ``m1_mutants.rst``
   * - L1
     - clock insertion delay of R4
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``l1_clock_latency.rst``
   * - F2
     - formal proof of the normalizer's sum-of-squares bound
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``f2_formal.rst``
   * - I1
     - detailed placement, continuous integration
     - +4.4
     - 0
     - \-
     - \-
     - \-
     - 18,547
     - ``ci_timing.rst``
   * - P6
     - detailed placement, R5's floorplan
     - +4.4
     - 0
     - \-
     - \-
     - \-
     - 18,547
     - ``p6_placement.rst``
   * - P7
     - detailed placement, codebook gap capped at 50%
     - +5.6
     - 0
     - \-
     - \-
     - \-
     - 18,553
     - ``p6_placement.rst``
   * - P8
     - detailed placement, codebook gap capped at 30%
     - -0.01
     - -0.01
     - \-
     - \-
     - \-
     - 18,548
     - ``p6_placement.rst``
   * - H1
     - clock tree on R5's placement, flow of a649182
     - +1.0
     - 0
     - +7.0
     - \-
     - \-
     - 19,729
     - ``h1_hold.rst``
   * - H2
     - clock tree (stopped in the hook)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``h1_hold.rst``
   * - H3
     - clock tree, scan chains along the tree, SRAM clock branches
     - +1.0
     - 0
     - +9.9
     - \-
     - \-
     - 19,159
     - ``h1_hold.rst``
   * - H4
     - clock tree, H3 with the normalizer's hold uncertainty
     - +1.0
     - 0
     - +14.9
     - \-
     - \-
     - 19,162
     - ``h1_hold.rst``
   * - H5
     - global route (on H4)
     - -0.5
     - -0.5
     - +15.0
     - 0
     - \-
     - 19,175
     - ``h1_hold.rst``
   * - H4A
     - clock tree on R5's placement, flow of 1c4b75c (equals H4)
     - +1.0
     - 0
     - +14.9
     - \-
     - \-
     - 19,162
     - ``h1_hold.rst``
   * - H6
     - clock tree, SRAM branches three stages above the leaf
     - +0.8
     - 0
     - +15.0
     - \-
     - \-
     - 19,097
     - ``h1_hold.rst``
   * - H7
     - H6's input-port hold buffers removed and repaired again
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``h1_hold.rst``
   * - W1
     - worst paths by unit, R5 clock tree
     - +1.0
     - 0
     - +7.0
     - \-
     - \-
     - \-
     - ``w1_worst_paths.rst``
   * - W2
     - worst paths by unit, routed R5, sign-off parasitics
     - +7.3
     - 0
     - +5.8
     - \-
     - \-
     - \-
     - ``w1_worst_paths.rst``
   * - V1
     - hand-off views of R5's clock tree, placement parasitics
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``v1_views.rst``
   * - V2
     - hand-off views of the routed R5, flow parasitics (Liberty SS fails)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``v1_views.rst``
   * - V3
     - hand-off views of the routed R5, sign-off parasitics (Liberty SS fails)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``v1_views.rst``
   * - V4
     - views with input transitions and measured reference term, flow database
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``v1_views.rst``
   * - V5
     - views of sign-off's copy of R5 with its parasitics (every check passes)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``v1_views.rst``
   * - E2
     - ECO repair on R5's clock tree database (not run on the routed one)
     - +6.7
     - 0
     - \-
     - \-
     - \-
     - \-
     - ``e2_eco.rst``
   * - R5
     - clean rebuild, ``make signoff`` of a649182
     - +7.3
     - 0
     - +5.8
     - 0
     - 0
     - 19,597
     - ``r5_rebuild.rst``
   * - X8
     - release run on R5, ``--release``
     - +7.3
     - 0
     - +5.8
     - \-
     - 0
     - 19,597
     - ``r5_rebuild.rst``
   * - X9
     - record run on R5, ``--record``
     - +7.3
     - 0
     - +5.8
     - \-
     - 0
     - 19,597
     - ``r5_rebuild.rst``
   * - E3
     - ECO on the routed R5 (fails: 176 router violations left)
     - +7.3
     - 0
     - +5.8
     - \-
     - 176
     - \-
     - ``e2_eco.rst``
   * - E4
     - detailed route of R5 with no change, two iterations
     - \-
     - \-
     - \-
     - \-
     - 156
     - \-
     - ``e2_eco.rst``
   * - E5
     - detailed route of R5 with no change and no non-default rule
     - \-
     - \-
     - \-
     - \-
     - 0
     - \-
     - ``e2_eco.rst``
   * - E6
     - ECO on the routed R5, non-default rules off for the route
     - +13.2
     - 0
     - +8.8
     - \-
     - 0
     - \-
     - ``e2_eco.rst``
   * - X10
     - sign-off of E6, ``make signoff-eco`` (failed)
     - +13.2
     - 0
     - +9.9
     - \-
     - 28,985
     - 19,604
     - ``e2_eco.rst``
   * - E7
     - ECO on the routed R5, database written before extraction
     - +13.2
     - 0
     - +9.3
     - \-
     - 0
     - \-
     - ``e2_eco.rst``
   * - X11
     - sign-off of E7, ``make signoff-eco``, ``--record``
     - +13.2
     - 0
     - +12.0
     - \-
     - 0
     - 19,615
     - ``e2_eco.rst``
   * - I3
     - continuous integration through detailed placement, 36 min 36 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``ci_timing.rst``
   * - I4
     - continuous integration through global placement, 23 min 16 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``ci_timing.rst``
   * - I5
     - continuous integration at 7048313, beside R6, 23 min 10 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``ci_timing.rst``
   * - I6
     - continuous integration at 379afa3, 28 min 26 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``ci_timing.rst``
   * - I7
     - continuous integration at 6b146ac with the patched bench, 29 min
       34 s beside E8
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``ci_timing.rst``
   * - R6
     - ``make signoff`` of 7048313 on a fresh clone, release 1.1
     - +8.5
     - 0
     - +8.0
     - 0
     - 0
     - 18,955
     - ``r6_release.rst``
   * - X12
     - release run on R6 at b3e21ea
     - +8.5
     - 0
     - +8.0
     - \-
     - 0
     - 18,955
     - ``r6_release.rst``
   * - V6
     - ``make views`` on R6, every view check passed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r6_release.rst``
   * - L2
     - clock insertion delay of R6
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r6_release.rst``
   * - E8a
     - release 1.2 ECO script by hand on a copy of R6, stopped in its
       detailed route to free memory for E8
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``e8_eco.rst``
   * - E8
     - ``make eco`` (release 1.2) on a copy of R6, failed in detailed
       route
     - +8.5
     - 0
     - +7.1
     - \-
     - 504
     - \-
     - ``e8_eco.rst``
   * - X13
     - function checks of the ECO's configuration on the patched copy
       (lock, design, bench, coverage, mutants), all passed
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``e8_eco.rst``
   * - K2
     - fanout and stage-slack checks at full scope on a synthesis of
       release 1.1's RTL, both failed as expected
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``k2_check_scope.rst``
   * - R7
     - detailed route, GDS, RTL with the register copies and stage names
     - +13.3
     - 0
     - +12.3
     - 0
     - 0
     - 19,029
     - ``r7_rebuild.rst``
   * - X14
     - whole sign-off run of R7, ``SIGNOFF PASS``
     - +13.3
     - 0
     - +12.3
     - \-
     - 0
     - 19,029
     - ``r7_rebuild.rst``
   * - V7
     - stage-slack and fanout reports of the views on R7 (185.2 ps, 23
       loads)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``r7_rebuild.rst``
   * - I8
     - continuous integration at c3eba99, 23 min 1 s on an idle machine
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - ``ci_timing.rst``

Area is cells and macros. P1 holds ideal clocks and placement parasitics, and
its hold figure is before hold repair. I1 and P6 to P8 hold ideal clocks and
placement parasitics after the setup repair of placement. C1, C2 and C3 hold
propagated clocks and placement parasitics, G2 global-route parasitics. H1
to H4, H4A, H6 and W1 hold propagated clocks and placement parasitics after the
tree's repair, read with the project's constraints, and H5 the flow's report
at global route. E2 holds the ECO's dry run on R5's clock tree database, at
placement parasitics and the slow corner alone. E3 holds the ECO session's
figures before its repair, with sign-off's parasitics, and its router's
violations, and E4 and E5 the router's violations alone. E6 and E7 hold the
ECO's figures after its route, with its own extraction, not sign-off's.
X10's DRC column is its count of M2 minimum-area markers from the routing
check; its deck also failed (24,301 V1.M2.EN.2 markers on 77 of 384 windows). R1, X1, R2 and X3 hold
sign-off's figures with extracted parasitics, as do R4, X4 to X7, R5, X8, X9,
X10, X11, W2, R6 and X12. Their hold column is the worst at FF in ``func`` and, for X1, the worst
in ``shift``. P4 repeated P3 exactly and has no row, as did I2 with I1. P1,
C1, C2 and G1 are of the RTL before the lane's area rework. P2 to R1, X1 and
E1 are of the RTL before the freeze, and P5, R2, X3 and R3 are of the frozen
RTL. R4, X4 to X7, I1, R5, X8, X9, P6 to P8, H1 to H7, W1, W2, V1 to V5, E2 to E7, X10,
X11, I3 to I7, R6, X12, V6 and L2 are of the RTL with the normalizer cut again after the freeze.
E8 holds the ECO session's figures after its repair, setup over every
endpoint and hold over the touched pins, with sign-off's parasitics of R6
and global-route estimates for the changed nets, and the router's
violations at the end of its third route. E8a, E8 and X13 are of release 1.1's
RTL with the release 1.2 patch. R7 and X14 hold sign-off's figures with
extracted parasitics and are of the RTL with the register copies and stage
names (commit 456717d); K2 is of release 1.1's RTL.
