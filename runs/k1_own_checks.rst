==========================================
K1: own checks seen to fail on bad inputs
==========================================

Each of the project's own checks was run once on an input made wrong on
purpose, and failed as below. The bad inputs were made in a scratch folder
and are not kept.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - Check
     - Bad input
     - Output
   * - iteration_latency
     - case ``zero``, whose vector is never written
     - ``iteration_latency: FAIL no iteration was measured``
   * - iteration_latency
     - case ``snap5_it16`` with the limit set to 96
     - ``iteration_latency: FAIL iteration_cycles 97 > 96``
   * - xprop
     - a copy of ``result_port.sv`` without the reset of ``res_gain``
     - ``X at 52.752 ns: res_gain = xxxxxx`` ... ``xprop: FAIL x_samples 527``
   * - stage_slack
     - a database whose normalizer had no stage registers yet
     - ``stage_slack: FAIL no timed register in stage group(s) red rsq scl``
   * - fanout
     - the same database
     - ``fanout: FAIL no register matches u_vector_file.bcast*, u_vector_file.cov_*``
   * - vt_mix
     - a netlist with two SLVT cells of three
     - ``vt_mix: FAIL SLVT 66.67% > 35%``
   * - scan_shift
     - a netlist with the scan enable of flop 100 of chain 3 tied low
     - ``scan_shift: FAIL 1 chains did not shift their pattern``
   * - check_floorplan
     - a placed database with codebook 0 turned R90 and one scan input unhooked
     - ``FAIL orientation g_codebook\[0\].u_codebook/u_macro: R90`` ...
       ``check_floorplan: 42 passed, 6 failed``
   * - check_floorplan, routed
     - R1 with an M7 blockage added over one of its 65 M7 wire pieces
     - ``FAIL  M7 reservation after routing: 1828514 wire shapes, 65 on M7,
       1 inside the stripes: _0229_`` ... ``check_floorplan: 50 passed, 1 failed``

Every check also fails when its input file is missing, with a ``FAIL cannot
read`` or ``no readable database`` line.

On the placed design P1 the checks gave: iteration 97 cycles (pass), no
unknown output after reset (pass), SLVT 12.7% (pass), scan shift through all
eight chains (pass), fanout 31 loads (miss) and a stage spread of 250.2 ps
(miss). The stage table of P1 and of the clock tree C2, worst setup slack in
ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Registers
     - P1
     - C2
   * - mul1
     - 504
     - 215.9
     - 184.8
   * - mul2
     - 264
     - 253.2
     - 223.1
   * - acc1
     - 320
     - 155.5
     - 109.2
   * - red1
     - 173
     - 89.9
     - 47.2
   * - red2
     - 158
     - 73.8
     - 55.1
   * - rsq1
     - 68
     - 3.0
     - 0.3
   * - rsq2
     - 110
     - 72.7
     - 69.8
   * - rsq3
     - 55
     - 40.7
     - -0.4
   * - scl1
     - 339
     - 51.1
     - 4.9
   * - scl2
     - 71
     - 38.4
     - 41.3
   * - spread
     -
     - 250.2
     - 223.4

The spread comes from the lane multiplier, which has slack to spare, against
the normalizer's first and third reciprocal-square-root stages and its first
scaling stage. Narrowing it needs the normalizer's leading-one search and seed
lookup split differently, or the lane stages made shorter in total.
