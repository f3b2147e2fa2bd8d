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
flow's final report and GDS of the variant ``eco`` were cut off by the end
of that session and were made again afterwards with ORFS's ``do-6_report
do-gds`` on the same database (12 min).

Sign-off of E6 (X10)
====================

A run of ``frozen`` alone first failed on the one resized cell that the
legalization moved, as the configuration's comment expected::

    FAIL  frozen       9 of 10 items passed, 204 s
            fail placement: 1 changes: u_quantizer._11682_ (was 98.82 41.85 MX, is 98.766 41.85 MX)

That cell is now listed under ``except`` in ``signoff/beam_refine_eco.toml``
with its reason. X10 then ran ``make signoff-eco THREADS=12`` on E6's layout
(46 min 49 s, 12.7 GB) and ended in ``SIGNOFF FAIL``; its verdict lines are
in ``x10_signoff_eco.txt``. Passed: lock, size, structure, design, bench,
equiv, placement, coverage, crossings, frozen (with the one exception),
parasitics, electrical, slack, corners, grid, gatesim, macros, power,
exceptions, constrained, clocks, sdc, mutants, rtl and ir. Failed:

- ``routing``: 28,985 M2 minimum-area markers, 7,327 corner-spacing markers
  on M2 to M6 and a few end-of-line and spacing markers, with the tool's
  note ``no wire has a patch: extract_parasitics drops them, so write the
  database and the DEF before it``.
- ``drc``: on 77 of 384 windows, 24,301 of V1.M2.EN.2 (enclosure of V1 by
  M2), 1,422 of M3.S.6, 158 of M2.S.6 and 13 of V1.S.3, none of which R5's
  layout has.
- ``lvs`` and ``drc``: ``gds/wires``, 21 wire ends of the database missing
  from the GDS, all on M2.
- ``goals``: hold 9.923 ps at FF against the goal of 10 ps. Setup was
  +13.2 ps at SS (goal 7 ps) and no cell was removed.
- ``record``: ``runs/signoff.csv`` had no row for ``beam_refine-eco``.

The frozen check counted 75,226 rerouted nets, against 224 nets that the
stage took the wires off.

Cause: the stage wrote its database after its own extraction
=============================================================

The stage ran ``extract_parasitics`` for its after-repair report and wrote
the database after it. A probe on R5's routed database alone (read,
``extract_parasitics`` with the platform's rules, ``write_def``; 1 min)
shows what the extraction does to the wires: the NETS section of R5's DEF
holds 174,420 patch rectangles (``RECT``, the M2 end caps at the vias) and
after the extraction none, with every net's paths written again in another
order. E6's DEF has the same pattern: no ``RECT`` and the same path forms.
The missing end caps are the DRC and routing markers above. The rewritten
paths also hold 466 places where a segment ends on a plain point and the
next one ends with an explicit extension; the GDS stream (KLayout 0.30.8)
joins such collinear points into one path and so drops the first
segment's half-width end, which gave 22 warnings ``Joining path ...
because of short-edged begin or end segments`` in E6's merge log, against
none in R5's, and the 21 wire ends that ``gds/wires`` found. A probe
stream of E6's DEF with those 466 paths cut at the plain point (the same
geometry by the DEF standard) made ``lvs`` pass (7 of 7 items, 241 s), but
left the missing patches, so it was not adopted; the cause is fixed
instead.

The stage now writes its database before the extraction, as ORFS's final
report does, and extracts only to report the margins after repair. The
hold margin of the repair was raised from 10 to 12 ps, 2 ps above the
sign-off goal, because X10 read 9.923 ps after a repair to 10 ps on
sign-off's parasitics of R5: the rerouted nets' parasitics differ from
those that the repair reads. E7 is the stage's run with both changes.

ECO with the database written before the extraction (E7)
========================================================

E7 ran ``make eco NUM_CORES=12`` at commit 711869a on a copy of R5's flow
folder and sign-off parasitics. With the hold margin at 12 ps the repair
found 258 endpoints under it at FF and added 258 hold buffers (BUFx2); the
setup repair made E3's three changes::

    [INFO FLW-0941] before repair: 2 endpoints under 10 ps of setup at SS, 258 under 12 ps of hold at FF
    [INFO FLW-0942] 1 cells swapped threshold, 2 resized, 258 added, 1 moved, 0 removed
    [INFO FLW-0943] 524 nets lose their wires for the ECO route
    [INFO FLW-0947] 47 nets route without their non-default rule
    [INFO DRT-0199]   Number of violations = 288.
    [INFO DRT-0199]   Number of violations = 37.
    [INFO DRT-0199]   Number of violations = 33.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.
    worst slack max 13.2
    worst slack min 9.3
    [INFO FLW-0941] after repair: 0 endpoints under 10 ps of setup at SS, 138 under 12 ps of hold at FF

Of the 258 buffers, 251 drive scan inputs (SI) of normalizer flops, 3
drive normalizer inverters on such a path, and 4 drive another new hold
buffer; none is outside the normalizer (read from E7's database). The
moved cell is again the resized ``u_quantizer/_11682_``, by one site. The
detailed route took 29 min 25 s at a peak of 38.4 GB, the stage's session
46 min and the whole ``make eco`` with the final report and GDS 59 min
17 s. The slacks after repair are again the stage's own extraction.
E7's DEF holds 174,594 patch rectangles (R5's: 174,420), its GDS merge log
has no ``Joining path`` warning, and the path check used on E6 finds no
path to cut.

Sign-off of E7 (X11)
====================

X11 ran ``make signoff-eco THREADS=12 SIGNOFF_FLAGS=--record`` at commit
711869a on E7's layout. It ended in ``SIGNOFF PASS`` (39 min 15 s, 12.8
GB); its verdict lines are in ``x11_signoff_eco.txt``, and its figures are
the rows ``beam_refine-eco`` of ``signoff.csv``::

    PASS  frozen       11 of 11 items passed, 607 s
    PASS  lvs          7 of 7 items passed, 809 s
    PASS  drc          3 of 3 items passed, 2063 s
    PASS  routing      5 of 5 items passed, 2163 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS beam_refine-eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Against R5's sign-off figures (``report.json`` of R5's sign-off folder)
the ECO's layout measures:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - Figure (sign-off's)
     - R5
     - E7 (X11)
   * - worst setup slack, SS, ``func``
     - +7.3 ps
     - +13.2 ps
   * - worst hold slack, FF
     - +5.8 ps
     - +12.0 ps
   * - worst hold slack, TT and SS
     - +11.9 and +21.7 ps
     - +19.3 and +31.9 ps
   * - cell area
     - 15,663.9 um2
     - 15,682.7 um2
   * - wire length
     - 517,407 um
     - 517,501 um
   * - power (TT, sign-off's activity)
     - 87.691 mW
     - 87.692 mW

The frozen check counted 258 cells added, 3 resized, 1 moved (the listed
exception), 0 removed and 610 nets rerouted: the 524 whose wires the stage
took off and 86 that the router changed beside them. The router's and the
deck's markers were 0, with 35,820 markers in rules that stock blocks break
too, which the tool does not judge. The ECO's layout is signed off; the
release stays the flow's database (R5), because no change has been asked
for as an ECO.

Unchecked
=========

``make signoff`` does not include the ECO. The retry on DRT-1231 was
exercised once in E3 and worked, and not in E6 or E7. The nets that the ECO
reroutes keep only default spacing from the clock wires while the tree's
non-default rules are off; the routing and drc checks of X11 found no
marker, but no check compares them with the rule's double spacing (the
tool notes that nets with a non-default rule were held to the LEF's
spacing). The GDS stream's joining of collinear points was met only on
wires that the extraction had rewritten; the flow's own databases (R5,
E7) have no such path, and ``lvs`` would report one.
