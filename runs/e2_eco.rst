============================
E2 and E3: ECO stage on R5
============================

E2 is the ECO stage rebuilt after E1, tried on R5's clock-tree database and
on a small block. E3 is its first run on the routed database of R5, the
clean rebuild of commit a649182. E1 had routed every net globally
again and then left the router the old wires of all but the 584 touched
nets, which gave over a million markers in the first iteration. The stage
now keeps the global routes that the database holds, and only the nets
whose pins moved lose their wires before an incremental route.

The stage reads R5's database with the parasitics that R5's sign-off run
extracted, SS at the slow corner and FF at the fast one. It times the
functional constraints with ``scan_en`` and ``test_mode`` left free, so that
the shift paths are repaired too. Setup is repaired on the endpoints under
10 ps at SS, by threshold swap and then by sizing, and hold on the endpoints
under 10 ps at FF, by buffers that take no setup endpoint under 10 ps. Every
cell that the repair left unchanged is locked while the new and resized
cells are legalized. The changes are listed in
``reports/asap7/beam_refine/eco/eco_changes.txt``.

Dry run on the clock tree database
==================================

Before R5 was routed, the repair part ran on a copy of R5's ``4_cts.odb``
with placement parasitics and the slow corner alone, in one thread, to keep
the session under 2 GB (peak 1.6 GB). It printed::

    [INFO FLW-0941] before repair: 61 endpoints under 10 ps of setup at SS, 0 under 10 ps of hold at FF
    [INFO RSZ-0100] Repair move sequence: VTSwapSpeed SizeUpMove
    [INFO RSZ-0051] Resized 60 instances: 13 up, 0 up match, 0 down, 47 VT
    [INFO RSZ-0033] No hold violations found.
    max displacement            0.2 u
    [INFO FLW-0942] 43 cells swapped threshold, 11 resized, 0 added, 4 moved, 0 removed
    [INFO FLW-0943] 26 nets lose their wires for the ECO route

The worst setup slack at placement parasitics rose from -7.9 to +6.7 ps in
the quantizer, short of the 10 ps aimed at. Four resized cells moved by one
to four sites, and no locked cell moved. A threshold swap keeps every pin in
place (the ASAP7 LVT and SLVT views differ only in the implant layers), so
the nets of swapped cells keep their wires.

Route part on a small block
===========================

The routing half could not run on R5 before R5 itself was routed, so the
whole script ran once, in one thread, on ORFS's ``gcd`` example built
outside the repository with LVT and SLVT cells, with its own extracted
parasitics standing in for sign-off's at both corners and margins of 30 ps
to force changes. The database's route guides were found, and the
incremental route converged::

    [INFO FLW-0942] 72 cells swapped threshold, 2 resized, 22 added, 1 moved, 0 removed
    [INFO FLW-0943] 48 nets lose their wires for the ECO route
    [INFO DRT-0199]   Number of violations = 68.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The detailed route took 1 min 43 s for about 300 cells. In the first try a
threshold-swapped inverter was left unlocked and moved by 11 sites, so
swapped cells are now locked too, and only the resized buffer moved. The
retry on DRT-1231 was not exercised, since that error did not occur.

Run on R5 (E3)
==============

E3 ran ``make eco NUM_CORES=8`` at commit ceecda6 on R5's routed database
and the SS and FF parasitics of R5's sign-off run, copied with R5's flow
folder into the build folder of a fresh clone. It started at 20:24 and
stopped after 2 h 43 min, in its detailed route, with 176 violations left,
so no ECO database, report or GDS was written and ``make signoff-eco`` was
not run.

The repair part did what the dry run did, at sign-off's figures. Before
repair the session read the worst setup slack at SS and hold slack at FF of
sign-off exactly::

    worst slack max 7.3
    worst slack min 5.8
    [INFO FLW-0941] before repair: 2 endpoints under 10 ps of setup at SS, 108 under 10 ps of hold at FF
    [INFO RSZ-0051] Resized 3 instances: 2 up, 0 up match, 0 down, 1 VT
    [INFO RSZ-0032] Inserted 108 hold buffers.
    max displacement            0.8 u
    [INFO FLW-0942] 1 cells swapped threshold, 2 resized, 108 added, 1 moved, 0 removed
    [INFO FLW-0943] 224 nets lose their wires for the ECO route

The three setup changes are in the quantizer. Every hold buffer (BUFx2) went
on the scan input of a normalizer register, and the repair's own estimate
of the worst hold slack at FF rose from 5.8 to 10.0 ps. One resized cell
moved by one site, and no locked cell moved.

The detailed route took 11 min for pin access and then 27 to 31 min an
iteration while it ripped up every window, at 34 to 37 GB. Its second
iteration stopped on the error that the stage retries::

    [INFO DRT-0199]   Number of violations = 279.
    [INFO DRT-0199]   Number of violations = 174.
    [ERROR DRT-1231] Pin u_snapshot_rx/g_slot\[14\].data\[10\]$_DFF_P_/D does not have access point
    [INFO FLW-0944] u_snapshot_rx/write_data\[10\] loses its wires after DRT-1231 on u_snapshot_rx/g_slot\[14\].data\[10\]$_DFF_P_/D

The second route ran 1 h 13 min. Its violations went 456, 350, 356 and 178
in the iterations that rip up every window, and stayed at 176 from the sixth
iteration to the 64th, about a minute each::

    [INFO DRT-0199]   Number of violations = 176.
    [ERROR FLW-0945] ECO: 176 routing violations left, database kept as _failed

Of the 176 markers, 158 are metal spacing and 18 are shorts, all on M1 and
M2. Only 21 lie within 2 um of a cell that the ECO added, resized or moved.
The others lie a median of 44 um away, at the output pins of clock buffers
(``clkbuf_3_3_0_clk_regs``, ``delaybuf_0_clk``, the buffers behind the
snapshot slots' gates) against the VDD and VSS rails, on nets that the ECO
did not touch. Those nets' wires did change: ``clknet_0_clk`` holds 61 wire
elements after the route against 37 in R5. So the router rerouted clock
nets that it had been given routed, and left them against the rails. Why
it ripped them up is found by E4 and E5 below.

The help for ECOs on this kind of flow gives a second way: destroy every
signal wire, keep the global routes, and route the whole block again. On
this machine that is a detailed route of about 2 h 20 min, as in R5.

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (R5, X8)
     - After E3
   * - Setup slack, SS
     - +7.3 ps
     - not signed off (no database)
   * - Hold slack, FF
     - +5.8 ps
     - not signed off (repair estimate 10.0 ps)
   * - Router violations
     - 0
     - 176 (stage failed)
   * - Cells changed
     - \-
     - 1 swapped, 2 resized, 108 added, 1 moved, 0 removed
   * - Time, memory
     - \-
     - 2 h 43 min to the failure, 37 GB peak

Route of R5 with no change (E4)
===============================

E4 gave R5's routed database to the router with no change at all: the
same session as the stage's route (fillers removed, the platform's routing
layers, ``global_route -start_incremental`` and ``-end_incremental``), then
``detailed_route -droute_end_iter 1`` on eight threads. The router assigned
tracks to every net again and ripped up every window in both iterations,
27 min each at 34 GB, and ended with violations on wires that had been
clean in R5::

    [INFO DRT-0199]   Number of violations = 156.
    [INFO DRT-0199]   Number of violations = 156.

All 156 are metal spacing on M1 (55) and M2 (101), and 155 of them involve
a clock net, 130 of those against VDD or VSS. Every marker position of E4
(147 distinct, to 0.1 um) is also one of E3's. So E3's failure does not come
from the ECO's changes: the router, run again on R5's finished wires,
reroutes the clock nets at the clock buffers' output pins and leaves them
against the rails, which it then cannot clear. The 20 marker positions of
E3 that E4 does not have all lie on or within 0.5 um of a cell that the ECO
added, sized or moved, so those 20 come from the ECO's own changes.

Route of R5 without the non-default rules (E5)
==============================================

The tree gives 47 nets a non-default rule of double spacing
(``CTS_NDR_1``), and 15 of them carry E3's markers. E5 repeated E4 with
these rules taken off every net before the global and detailed route, and
the router then kept R5's wires::

    PROBE non-default rules cleared on 47 nets
    [INFO DRT-0199]   Number of violations = 0.

The route ended after its first iteration, which took 22 min. The stage
now takes the rules off before its detailed route and puts them back
after it (commit 1c534d8). Nets that the ECO reroutes then keep the default
spacing from the clock wires, not the double spacing of the rule. E6 is the
stage's run with this change.

ECO with the rules taken off (E6)
=================================

E6 ran ``make eco NUM_CORES=12`` at commit 1c534d8 on the same copy of R5.
The repair made exactly E3's changes, and the detailed route ended clean
in 33 min, at 38.7 GB::

    [INFO FLW-0942] 1 cells swapped threshold, 2 resized, 108 added, 1 moved, 0 removed
    [INFO FLW-0943] 224 nets lose their wires for the ECO route
    [INFO FLW-0947] 47 nets route without their non-default rule
    [INFO DRT-0199]   Number of violations = 123.
    [INFO DRT-0199]   Number of violations = 18.
    [INFO DRT-0199]   Number of violations = 24.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    worst slack max 13.2
    worst slack min 8.8
    [INFO FLW-0941] after repair: 0 endpoints under 10 ps of setup at SS, 61 under 10 ps of hold at FF

The stage's own session took 47 min, against 2 h 43 min for E3's failure.
The slacks after repair are read with the stage's own extraction, whose via
resistances differ from sign-off's, so they are not sign-off's figures. By
them setup at SS rose from +7.3 to +13.2 ps and hold at FF from +5.8 to
+8.8 ps, short of the 10 ps that the ECO aims at on 61 endpoints. The
flow's final report and GDS of the ECO were still being written when this
record was made, and ``make signoff-eco`` has not run, so the ECO's
database is not signed off and its ``frozen`` check has not been seen.

Unchecked
=========

The stage ended on the routed block once (E6), but its sign-off run has
not been made, so the configuration ``signoff/beam_refine_eco.toml`` has
been validated and not run, and its ``frozen`` check, which may count the
resized cell that legalization moved, has not been seen. ``make signoff`` does not include
the ECO, because no change has been asked for as an ECO and the release is
the flow's database. The retry on DRT-1231 was exercised once in E3 and
worked.
