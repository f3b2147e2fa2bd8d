=========================
E2: ECO stage on R5
=========================

E2 is the ECO stage rebuilt after E1 and run once on the routed database of
R5, the clean rebuild of commit a649182. E1 had routed every net globally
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

Run on R5
=========

The stage did not run on R5 by the end of the session. R5's detailed route
ended at 17:47 instead of about 16:10, and its sign-off run, whose
parasitics the stage reads, had not ended at 18:10. The stage is run on
R5 by copying R5's ``results/asap7/beam_refine/base``, its ``floorplan``
folder and ``signoff/beam_refine/parasitics/{SS,FF}.spef`` into the build
folder, then::

    make eco NUM_CORES=8
    signoff run signoff/beam_refine_eco.toml -j 8 --out build/signoff/eco

With a routed database in place but no sign-off parasitics, ``make eco``
stopped before any tool ran, with ``eco: no sign-off parasitics in
build/signoff/beam_refine/parasitics, run make signoff first`` and exit
code 2. No figure of R5 changed, and the table below holds only the start.

.. list-table::
   :header-rows: 1

   * - Figure
     - Start (R4, X7)
     - After E2
   * - Setup slack, SS
     - +7.3 ps
     - not run
   * - Hold slack, FF
     - +5.8 ps
     - not run
   * - Router violations, DRC
     - 0, 0
     - not run

Unchecked
=========

The stage has not yet run on a routed database of this block, so its time,
memory and the size of its incremental route are unknown, and the
configuration ``signoff/beam_refine_eco.toml`` has been validated but not
run. Its ``frozen`` check may count the resized cells that legalization
moves, which then stand under ``except`` with their reason. ``make signoff``
does not yet include the ECO.
