================================
P2: placement of the current RTL
================================

P2 is the continuous-integration flow (synthesis through detailed placement)
on the RTL after the lane's area rework, run from a clean clone with an
empty home folder on eight threads. The whole integration run, including the
bench, the mutant check, the RTL own checks, the early sign-off run and the
floorplan check, took 26 min 32 s.

.. list-table::
   :header-rows: 1

   * - Figure
     - P1
     - P2
   * - Synthesized cells
     - 117,020
     - 99,371
   * - Core
     - 232.47 x 154.98 um
     - 226.80 x 151.20 um
   * - Placed instances
     - 106,939
     - 101,303
   * - Cell and macro area
     - 18,685 um2
     - 17,990 um2
   * - Utilization after placement
     - 51.9%
     - 52.5%
   * - WNS, TNS at SS (ideal clocks)
     - +3.0 ps, 0
     - -13.2 ps, -298 ps
   * - Hold at FF before repair
     - -14.7 ps
     - -14.3 ps

P2 stays within the placement target of -47 ps (5% of the period). Its setup
is worse than P1's although the design is smaller; the worst paths were not
yet read for this run. The early sign-off run on P2 passed lock, placement,
constrained (19 of 19), exceptions (3 of 3) and sdc (21 of 21), and the
floorplan check passed 49 of 49 items.

P3 repeated the same integration run after the lane's phase copies were split
by output slice (commit that also made the slice bounds generate constants).
It synthesized 100,229 cells and placed 102,004 instances (18,094 um2, 52.4%)
on a 227.61 x 151.74 um core, with WNS +2.9 ps and TNS 0 at SS and hold
-14.4 ps at FF before repair. The whole integration run took 26 min 32 s and
passed.
