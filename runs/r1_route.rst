=========================
R1: first routed database
=========================

R1 routed G2 in detail on eight threads, then added fill, extracted the wires
and streamed the GDS. It is the first layout of the block to reach GDS, and
the database that the first whole sign-off run (X1) judged. Its RTL is the
one before the lane copies of the freeze, at 562 rows of 4,215 sites.

Detailed routing converged in five iterations and 46 min 26 s, with a peak of
33.8 GB::

    [INFO DRT-0199]   Number of violations = 27013.
    [INFO DRT-0199]   Number of violations = 2601.
    [INFO DRT-0199]   Number of violations = 1475.
    [INFO DRT-0199]   Number of violations = 22.
    [INFO DRT-0199]   Number of violations = 0.
    Total wire length = 520607 um.
    Total number of vias = 1036442.

The wire length by layer is listed below. M7 carries 1,492 um, because a
third of its tracks is reserved for the top level and the rest serves the
grid's via stacks.

.. list-table::
   :header-rows: 1

   * - Layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - Wire (um)
     - 148,459
     - 213,742
     - 105,733
     - 25,071
     - 26,108
     - 1,492

The flow's own final report, on the flow constraints with the wires
extracted, read a worst setup slack of +13.9 ps at the slow corner and no
negative TNS. The cell types of the final database are listed below.

.. list-table::
   :header-rows: 1

   * - Cell type
     - Count
     - Area (um2)
   * - Macros
     - 6
     - 3,932.5
   * - Registers
     - 14,655
     - 5,341.8
   * - Clock gates
     - 16
     - 4.2
   * - Combinational cells
     - 68,079
     - 7,904.4
   * - Inverters
     - 10,642
     - 472.1
   * - Repair and hold buffers
     - 13,507
     - 1,036.3
   * - Other buffers
     - 16
     - 1.2
   * - Clock buffers and inverters
     - 2,614
     - 433.8
   * - Tap and tie cells
     - 5,503
     - 164.3
   * - Fill and decap cells
     - 136,408
     - 14,487.5

The flow's drop analysis, with vectorless activity and the flow's own feed
points, read 14.1% on VDD and 17.4% on VSS at the slow corner. That figure
is not sign-off's, which feeds the grid at the block's M9 pins with the
workload's activity (record X1).

Not done in R1: the scan ports' hold in shift mode, which the flow's
constraints left untimed, and the slew of one long net that detailed routing
lengthened. Both are listed in X1.

The picture ``routed.png`` shows R1 by unit: the lanes in blue (0, 1) and
green (2, 3), the normalizer in red, the vector file in orange, the
quantizer in purple, the sequencer in brown, the snapshot receiver in pink,
the register port in cyan and the result port in olive. The six macros are
dark grey, and fill and other cells light grey.
