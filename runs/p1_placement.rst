=======================
P1: first placed design
=======================

P1 took the full RTL (about 18:05) through floorplan, global placement with
scan stitching, buffer repair and detailed placement with setup repair, on
six threads. Timing is the ``func`` constraints at SS with ideal clocks,
placement parasitics, 5% OCV, 10% on the SRAM views and 30 ps of setup
uncertainty, with scan flops and the RTL's clock gates in the netlist.

The first pass sized the outline from the synthesized netlist and came out at
50.1% on the floorplan, because dead logic removal, tie and buffer repair took
about 10,000 cells out first. The outline is now sized a second time from the
netlist on the floorplan.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Core (574 rows x 4,305 sites)
     - 232.47 x 154.98 um, ratio 1.500
   * - Die
     - 235.71 x 157.14 um
   * - Utilization at the floorplan
     - 52.93% (cells, taps and macros over the core)
   * - Placed instances
     - 106,939 (SLVT 12.1%)
   * - WNS, TNS at SS
     - +3.0 ps, 0
   * - Hold at FF, before repair
     - -14.7 ps
   * - Time, synthesis to detailed placement
     - 22.5 min on six threads (global placement 439 s)
   * - Floorplan check
     - 49 of 49 items pass

The worst paths end in the normalizer (``norm_sum`` to ``rsq1_*``, 3 to
13 ps), where the leading-one search, the normalize shift and the seed lookup
share one cycle, and on the lane result into the normalizer's narrowing
(7 to 11 ps). The lanes keep more than 150 ps. These two stages are the first
candidates when the clock tree takes its share.

The own checks on P1 gave SLVT 12.7% of standard cells (limit 35%), scan
shift through all eight chains (130 flops on ``cfg_clk``, 2,089 or 2,090 on
each ``clk`` chain), and a fanout miss: the lanes' ``lookup_phase`` copies
drive 27 to 31 loads (limit 24). The per-stage slack report could not be
judged, because the accumulator and several normalizer stage registers take
port or wire names in synthesis. ``signoff run --early`` on P1 passed lock,
placement, constrained and exceptions; sdc failed only for port budgets in
``shift``, which the locked limits do not give, and the sign-off
configuration now budgets them.

The picture ``placed.png`` shows P1 by unit: lanes 0 and 1 north, lanes 2 and
3 south, the normalizer in the centre, the receiver and vector file west,
the codebooks east with the quantizer and register port beyond them.
