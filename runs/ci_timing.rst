==========================================
I1, I2: run time of continuous integration
==========================================

I1 is the test command at commit cdcf5d8, run from a clean clone with an
empty home folder on eight threads, with every step one after the other.
It passed in 26 min 52 s, against the 20 minutes that CI aims at. The step
times below are read from the dates of the files that each step wrote.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Step
     - I1
     - Threads given
   * - Model self-test
     - under 1 s
     - 1
   * - Function sign-off run (lock to mutants)
     - 5 min 47 s
     - 8
   * - Iteration latency and four-state checks
     - 29 s
     - 3
   * - Synthesis
     - 3 min 21 s
     - 8
   * - Floorplan
     - 1 min 42 s
     - 8
   * - Placement
     - 13 min 37 s
     - 8
   * - Early sign-off run on the placed database
     - 1 min 52 s
     - 8
   * - Floorplan check
     - about 4 s
     - 1

The RTL steps took 6 min 17 s of the total, and the flow with its two
checks 20 min 36 s. No RTL step needs a result of the flow. The flow uses
few of its threads (2.3 on average in global placement, 1.6 in the two
later placement steps and one in synthesis), so the two groups can share
the 15 cores.

The test command therefore runs two branches side by side, each in a make
of its own (``Makefile``, section "Continuous integration"). The RTL branch
holds the self-test, the function run on 7 threads and the two RTL own
checks. The layout branch holds the flow, the early run and the floorplan
check, on 8 threads as before. Each branch writes its log to ``build/ci``,
and both logs are printed in turn when the second branch ends, followed by
each branch's verdict and time. The test fails when either branch fails,
and ``-k`` lets the checks that do not depend on a failed one still run.

I2 is the same test at commit 6fc70c7, run the same way. It passed::

    ci: rtl branch passed after 370 s
    ci: layout branch passed after 1235 s

    real	20m35.403s

The machine was loaded by a full rebuild on eight threads and by other runs
throughout I2, with a load average of 11.4 at the start and 8.5 at the end.
The load during I1 was not recorded. The table compares the two runs.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - I1
     - I2
   * - Whole test
     - 26 min 52 s
     - 20 min 35 s
   * - RTL steps
     - 6 min 17 s
     - 6 min 10 s
   * - Synthesis
     - 3 min 21 s
     - 3 min 41 s
   * - Floorplan
     - 1 min 42 s
     - 2 min 06 s
   * - Placement
     - 13 min 37 s
     - 13 min 22 s
   * - Early run and floorplan check
     - 1 min 56 s
     - 1 min 26 s

The layout branch is now the whole test, and it took as long as the same
steps in I1. A shorter test needs a shorter flow, which was not tried: the
flow's settings and thread count are those of ``make signoff``.

I2 repeated I1's results exactly. The flow wrote the same database at every
stage (the flow's digest of ``3_5_place_dp.odb`` is 9354fc63804712c736dc in
both, with WNS +4.4 ps and TNS 0 at SS after placement), and the function
run on 7 threads gave the same verdict on each of the 51 mutants as I1's on
8, 28 of 30 and 19 of 20 caught. Only the name of the first run to catch a
mutant changes with the thread count. As in I1, the early run passed its
five checks and the floorplan check passed 49 of 49 items.

The flow keeps its 8 threads. Global placement can depend on its thread
count, so it was repeated alone on I2's floorplan with 7 threads. It wrote
the same database as on 8 (``3_3_place_gp.odb``, SHA-1 3dca533a8b1e), so on
this design 7 and 8 threads give one result. Other counts, and the thread
counts of the later placement steps, were not compared.

A cancelled test stops both branches, because each runs in a process group
of its own that the test ends on an interrupt. This was seen once on a test
stopped 40 seconds in. A test with the self-test and the flow made to fail
on purpose failed with both branches marked ``FAILED``, while the function
run and the RTL own checks still ran and passed.

I3 and I4: the layout branch after the closure runs
====================================================

I3 is the test command at commit 041c610, run by ``.ci/run`` on a fresh
clone with an empty home folder and the machine otherwise idle. It passed
in 36 min 36 s::

    ci: rtl branch passed after 673 s
    ci: layout branch passed after 2195 s

Its step times, from the flow's logs, show where the layout branch had
grown since I2: synthesis 7 min 46 s, floorplan 2 min 58 s, global
placement 11 min 38 s, and the resizing and legalization steps after it 4
min 59 s and 5 min 40 s. The early run and the floorplan check took about
2 min. Neither the early run nor the floorplan check needs those last two
placement steps: the early run judges constraints and the tap rule, and
the floorplan check the outline, macros, pins, the M7 reservation and the
scan chains, which the flow stitches at the end of global placement.

At commit 2889719 the layout branch stops the flow after global placement
(``3_3_place_gp.odb``) and runs the early run and the floorplan check on
that database; ``make place``, ``early`` and ``check-floorplan`` outside CI
still use the legalized ``3_place.odb``. I4 is the test command at that
commit, run the same way as I3. It passed in 23 min 16 s::

    ci: rtl branch passed after 561 s
    ci: layout branch passed after 1395 s

The early run passed its five checks (lock, placement, constrained,
exceptions, sdc) and the floorplan check 49 of 49 items. Synthesis took 6
min 24 s and global placement 10 min 39 s. I3's and I4's
``3_3_place_gp.odb`` equal R5's byte for byte (SHA-1 3dca533a8b1e), as in
I2. The test stays 3 min over the 20 minutes aimed at; the rest of it is
synthesis and global placement at the flow's own settings, which were not
changed.

I5: the test with the tree-stage hold fix
=========================================

I5 is the test command at commit 7048313, which changed the flow
constraints that synthesis and placement read and the floorplan check,
run by ``.ci/run`` on a fresh clone with an empty home folder. The clean
rebuild R6 ran beside it on eight threads, so the machine had 23 threads
of work on 15 cores for most of the test. It passed in 23 min 10 s::

    ci: rtl branch passed after 633 s
    ci: layout branch passed after 1390 s

The early run passed its five checks and the floorplan check 49 of 49
items. Synthesis took 7 min 23 s and global placement 9 min 28 s, and the
globally placed database equals R5's byte for byte (SHA-1 3dca533a8b1e).
The test keeps every check that it ran before. It was not timed again on
an idle machine.

I6: the test at release 1.1
===========================

I6 is the test command at commit 379afa3, after release 1.1's records, run
the same way on an otherwise idle machine. It passed in 28 min 26 s::

    ci: rtl branch passed after 687 s
    ci: layout branch passed after 1705 s

Its flow inputs equal I5's, and its globally placed database equals I5's
and R5's (SHA-1 3dca533a8b1e), yet synthesis took 7 min 59 s and global
placement 12 min 24 s, against 7 min 23 s and 9 min 28 s in I5 beside R6.
The same work took 3 min longer in global placement alone, so the
machine's speed varied between the two runs. The cause was not
investigated, and the test is 5 min over its 23 minutes of I4 and I5.

I7: the test with the release 1.2 patch
=======================================

I7 is the test command at commit 6b146ac, which adds ``make eco-function``
to the RTL branch: the patched copy, its cases and the patched bench on the
patched RTL. It ran by ``.ci/run`` on a fresh clone with an empty home
folder, beside E8's detailed route on eight threads (23 threads of work on
15 cores), and passed in 29 min 34 s::

    ci: rtl branch passed after 801 s
    ci: layout branch passed after 1774 s

The RTL branch took 168 s more than in I6, of which the patched copy and
its bench (14 of 14 items, 10 runs) are about 2.5 min. Synthesis took
6 min 56 s and global placement 14 min 4 s, and the globally placed
database again equals R5's (SHA-1 3dca533a8b1e), so the layout branch's
extra time is the machine's load. The test was not timed on an idle
machine.

I8: the test without the release 1.2 patch
==========================================

I8 is the test command at commit c3eba99, where the RTL branch no longer
runs the patched copy and the RTL carries the register copies of R7. It
ran by ``.ci/run`` on a fresh clone with an empty home folder, on an
otherwise idle machine, and passed in 23 min 1 s::

    ci: rtl branch passed after 721 s
    ci: layout branch passed after 1380 s
