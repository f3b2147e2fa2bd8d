=================================
X1: first whole sign-off run
=================================

X1 ran ``signoff run signoff/beam_refine.toml --record`` on R1 at commit
15666f4, on eight threads, in 21 minutes. It is the first run of every check
on a routed database, in ``func`` and ``shift``, at the slow, typical and fast
corners. The verdict line was::

    SIGNOFF FAIL beam_refine (not signed off): 25 passed; failed: slack, clocks,
    electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Passing checks include lock, design, bench, gate-level simulation of both
netlists, coverage, mutants, size, structure, equivalence with the
synthesized netlist, comparison with the RTL, crossings, placement, macros,
grid, routing, power, IR drop, DRC, LVS, corners, parasitics, SDC,
exceptions and goals. The record check wrote ``runs/signoff.csv`` and
compared nothing, as the first recorded run.

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup slack, ``func``
     - +13.9 ps
     - +256.6 ps
     - +303.8 ps
   * - Hold slack, ``func``
     - +32.9 ps
     - +18.6 ps
     - +8.9 ps
   * - Hold slack, ``shift``
     - -171.2 ps
     - -134.2 ps
     - -117.5 ps
   * - Mean clock arrival, ``clk``
     - 297 ps
     - 221 ps
     - 178 ps

Other figures: clock skew 57 ps, port skew 14.8 ps, 60,172 timed endpoints,
13 exceptions covering 182 endpoints. Power with the workload's activity at
TT is 85.2 mW, of which the macros take 49.4 mW and the clock 15.6 mW. The
static drop is 1.61% (11.3 mV) against 2%, with the grid fed at its 23 M9
pin shapes on each rail. DRC found no violation in the 77 windows that it
ran, besides 33,917 markers in rules that stock blocks also break. LVS traced
the metal to every pin; the SRAMs are black boxes.

Failures
========

**Hold in shift mode.** Two kinds of path miss::

    fail hold/shift/SS: -0.17117 ns (at least 0), u_reg_port.u_bridge.request_level$_SDFFE_PP0P_/QN
    to u_reg_port.u_bridge.u_request_sync.sync_stage1$_DFF_P_/D; 56 of 29921 endpoints miss

Forty-six are paths from ``cfg_clk`` to ``clk`` registers (the request level
and the held request fields), which the shift constraints timed as one clock.
They end on data pins that shift does not select, and no chain crosses
between the clocks, so the shift constraints now bound them and drop their
hold check, as the functional constraints do. Eight are the scan inputs to
the first flop of each chain, by 10 to 40 ps, and two are the reset pins.
The functional constraints left the scan ports untimed, so the flow never
repaired them. They are timed now, so that the flow's repair sees them.

**Clock-pin slew.** Six flops on one register leaf see 103 ps at TT, against
60 ps. The leaf also carries the clock pins of bank 1 and codebook 0, which
the flow hangs on the nearest register leaf after the tree. The flow now
gives every leaf that carries SRAM clock pins a ``BUFx24`` driver.

**Signal slew.** One net of 87 loads, driven by a ``BUFx10`` from placement
repair, reaches 358 ps at SS against Liberty's 320 ps. Global routing had
estimated it under the limit. The repair after global routing now keeps a
20% slew margin.

The same three fixes were first tried as an ECO on R1 (record E1), whose
route did not converge.

Own checks on R1
================

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - fanout
     - FAIL, 30 loads at ``g_lane[0].u_lane.stage3_amount[24]`` (limit 24)
   * - stage_slack
     - FAIL, spread 217.6 ps (worst 13.9 ps, best 231.4 ps; limit 188 ps)
   * - vt_mix
     - PASS, SLVT 11.63%
   * - scan_shift
     - PASS, 8 chains, 14,655 flops, longest 2,075
   * - floorplan, routed
     - PASS, 51 items; 1,828,514 wire shapes read, 65 on M7, none in the
       reserved stripes

The fanout miss led to the lane copies of the freeze (record P5). The stage
spread is the normalizer's reciprocal square root and scaling stages (14 to
50 ps of slack) against the lane multiplier (about 230 ps); it needs a new
cut of the normalizer's stages and stays open.
