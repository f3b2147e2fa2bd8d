======================================
P5: placement of the frozen RTL
======================================

R1 missed the fanout target after routing::

    FIGURE max_register_loads 30
    fanout: FAIL 11 register outputs drive more than 24 loads, worst 30 at g_lane[0].u_lane.stage3_amount[24]$_DFF_P_/QN

The eleven registers were the narrowing amount copies (29 to 30 loads), one
weight-phase copy (26), one operand copy (25) and one accumulator feedback
enable (25). Each drives a fixed group of multiplexer selects or AND gates,
so buffering cannot help: the check counts through buffers and inverters.
The lane therefore got more copies, each serving a smaller group:

.. list-table::
   :header-rows: 1

   * - Register
     - Copies before
     - Copies now
   * - ``stage3_amount``
     - 3 per half
     - 6 per half
   * - ``lookup_phase``
     - 7 per part, one per two weight bits
     - 16 per part, one per weight bit
   * - ``operand_real``, ``operand_imag``
     - 1 per tree
     - 1 per row half of each tree
   * - ``stage3_iter``
     - 8
     - 16
   * - ``stage6_add_acc``
     - 1 per byte
     - 1 per half byte

This adds 872 registers over the four lanes. On the old outline of 562 rows
the utilization at the floorplan rose to 54.18%, over the 53% target, so the
outline grew to 568 rows of 4,260 sites (230.04 x 153.36 um core), where it
is frozen.

P5 is the continuous-integration flow of the frozen RTL on a clean checkout,
on four threads, through placement. It placed 103,980 instances at 52.4%
utilization, with a setup slack of +16.8 ps at SS under ideal clocks and TNS
0. The placed figures are listed below against P4, the same flow on the RTL
before the change.

.. list-table::
   :header-rows: 1

   * - Figure
     - P4
     - P5
   * - Synthesized cells
     - 100,229
     - 102,232
   * - Registers
     - 14,655
     - 15,527
   * - Rows x sites
     - 562 x 4,215
     - 568 x 4,260
   * - Utilization at the floorplan
     - 53.05%
     - 53.05%
   * - WNS at SS, ideal clocks
     - +2.9 ps
     - +16.8 ps
   * - Worst register loads (fanout check)
     - 30 (after routing, R1)
     - 22
   * - Stage slack spread
     - 243.3 ps
     - 246.7 ps

The bench (8 runs), coverage (99.5% of lines, 99.1% of branches) and mutant
checks pass on the frozen RTL. The mutant check catches 27 of 30 and 19 of
20, and the survivors are the same mutants as in X1 under new draw numbers:
the seed table bit (15), the normalizer's rounding term (27, was 26), a
constant bit of its leading-zero count (28, was 27) and the control survivor
109.

P5 was not routed. The stage spread is still over its limit.
