========================================
R2 and X3: frozen RTL, routed and judged
========================================

R2 is the whole flow of commit b28d33e on a clean checkout, on eight
threads: the frozen RTL at its frozen outline of 568 rows, with the three
flow fixes that X1 called for.

- The functional constraints time the scan ports, so that repair after the
  tree and after global routing sees the scan inputs' hold.
- Every register leaf that carries SRAM clock pins gets a ``BUFx24`` driver
  after the tree. Eight leaves did.
- The repair after global routing keeps a 20% slew margin. It found five
  nets and buffered them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - R1
     - R2
   * - Synthesis
     - cells
     - 100,229
     - 102,232
   * - Placement
     - WNS / TNS at SS, ideal clocks
     - +2.9 / 0 ps
     - -2.9 / -5.8 ps
   * - Clock tree
     - hold buffers
     - 10,069
     - 9,485
   * - Global route
     - overflow
     - 0
     - 0
   * - Global route
     - WNS at SS / hold at FF
     - -1.3 / +14.4 ps
     - -6.2 / +11.1 ps
   * - Global route
     - instances
     - 115,038
     - 116,844

The placed slack is lower than P5's +16.8 ps because the scan outputs are now
timed against the stream ports' 380 ps budget. The worst path after global
routing ends in the quantizer (``diff_c[79]``), one endpoint at -3.7 ps before
the final report's -6.2 ps.

Detailed routing converged in five iterations and 43 min 21 s, with a peak
of 34.5 GB, to 518,206 um of wire and 1,042,919 vias. The whole flow took
90 minutes.

X3 then ran the whole sign-off on R2 at commit b28d33e, on eight threads, in
23 minutes::

    FAIL  slack        34 of 36 items passed, 306 s
        fail hold/func/FF: -0.000758 ns (at least 0), g_codebook[0].u_codebook/macro_write_data[79]$_DFF_P_/QN
        to g_codebook[0].u_codebook/u_macro/wd_in[79]; 1 of 31661 endpoints miss, by 0.000758 ns in all
    SIGNOFF FAIL beam_refine (not signed off): 27 passed; failed: slack

All three failures of X1 are gone: shift hold, clock-pin slew and signal slew.
What is left is one SRAM write-data input at FF, 0.8 ps short in both modes.
The flow had repaired it to its 15 ps margin at global-route parasitics. It
is listed in ``signoff/pending``, and one more hold buffer by ECO is the fix.

.. list-table::
   :header-rows: 1

   * - Figure
     - X1 (R1)
     - X3 (R2)
   * - Setup slack, ``func``, SS / TT / FF
     - +13.9 / +256.6 / +303.8 ps
     - +6.9 / +242.6 / +301.4 ps
   * - Hold slack, ``func``, SS / TT / FF
     - +32.9 / +18.6 / +8.9 ps
     - +33.4 / +19.6 / -0.8 ps
   * - Hold slack, ``shift``, SS / TT / FF
     - -171.2 / -134.2 / -117.5 ps
     - +33.4 / +19.6 / -0.8 ps
   * - Clock-pin slew at TT, worst
     - 103.2 ps
     - 53.5 ps
   * - Signal slew over Liberty's limit
     - 43 pins
     - none
   * - Mean arrival of ``clk``, SS
     - 297 ps
     - 294 ps
   * - Clock skew, port skew
     - 57 ps, 14.8 ps
     - 41 ps, 10.0 ps
   * - Power, workload at TT
     - 85.2 mW
     - 87.2 mW
   * - Static IR drop
     - 1.61%
     - 1.42% (9.9 mV)
   * - Placed cells, cell area
     - 109,792, 15,205 um2
     - 111,562, 15,601 um2
   * - Router and DRC violations
     - 0, 0
     - 0, 0

The own checks on R2: fanout 22 loads at most (pass, was 30 on R1), SLVT
11.1% (pass), scan shift through all 8 chains of 15,527 flops (pass), the
floorplan check with the routed M7 stripes (51 items pass, 79 M7 wire
pieces, none in the stripes) and a stage spread of 233.9 ps (miss). The
stage table, worst setup slack in ps with extracted parasitics:

.. list-table::
   :header-rows: 1

   * - Stage
     - mul1
     - mul2
     - acc1
     - red1
     - red2
     - rsq1
     - rsq2
     - rsq3
     - scl1
     - scl2
   * - R2
     - 245.7
     - 253.0
     - 133.6
     - 51.9
     - 51.2
     - 19.1
     - 28.7
     - 49.9
     - 20.1
     - 42.4

Not done: the hold buffer for the last endpoint, and the new cut of the
normalizer's stages that the spread needs. Coverage (99.5%, 99.1%) and
mutants (27 of 30, 19 of 20) pass in X3 as in X1.

After X3, a call of ``make views`` on the same build folder found the
shift constraints changed since the flow had started (R2 ran from commit
7c13d18 with the flow inputs of b28d33e; only the shift constraints, which
the flow does not read, differ). The stage guard counted every constraints
file as an input of synthesis, so it removed R2's results and started the
flow again, which was stopped in the clock-tree stage. R2's database and
GDS are therefore not kept; they rebuild from commit b28d33e. The guard now
counts only the constraint files that the flow reads, and ``make views`` has
not run to its end.
