=============================================
P6 to P8: placement against the region plan
=============================================

The routed picture of R4 shows a cluster of normalizer cells in the
north-east corner, east of codebook 0 and about 100 um from the rest of the
normalizer, and cells of all four lanes east of the codebook zone. The cells
and their nets were read from the placed database of R5, the clean rebuild
of commit a649182, which repeats R4's flow.

P6 reran the floorplan hooks and placement from R5's synthesized netlist and
its first floorplan database (``2_1_floorplan.odb``) in a work folder of its
own, on two threads. Its global placement and its placed database are
identical to R5's, byte for byte, so P6 stands for R5 and R4 below. P7 and
P8 are the same run with the change described under Fix.

Cells and nets
==============

Synthesis kept the hierarchy of the lanes, the normalizer, the quantizer,
the vector file, the sequencer, the receiver and the codebook wrappers, so
their cells carry the unit as a prefix (``u_normalizer/``,
``g_lane[0].u_lane/``). The register and result ports are flattened into the
top and keep a dotted prefix (``u_reg_port.``). The table below counts the
standard cells of each unit in P6 east of the lane array (x above 161.6 um),
in the corner east of codebook 0 (x above 183.4 um, y above 70 um) and in
the east strip (x above 211.2 um).

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - East of the lane array
     - North-east corner
     - East strip
   * - ``u_normalizer``
     - 30,059
     - 4,185
     - 3,131
     - 876
   * - ``g_lane[0]``
     - 9,739
     - 1,342
     - 1,340
     - 508
   * - ``g_lane[1]``
     - 9,716
     - 1,368
     - 1,347
     - 192
   * - ``g_lane[2]``
     - 9,658
     - 1,372
     - 1,036
     - 1,089
   * - ``g_lane[3]``
     - 9,968
     - 2,643
     - 1,112
     - 1,080
   * - ``u_quantizer``
     - 9,622
     - 3,455
     - 1,262
     - 1,427
   * - ``u_sequencer``
     - 2,015
     - 1,762
     - 277
     - 293

The normalizer's cluster in the corner is its Newton-step unit: the step
counter and operand selects (``rsq_count``, ``newton_x_select``,
``newton_y_select``), the carry-save registers of the Newton multiplier
(``g_result_level``), ``rsq1_square``, ``rsq3_root``, ``rsq3_c`` and
``rsq3_square``. It holds 3,131 cells, 197 of them flops, and 421 um2 (a
tenth of the normalizer), with its median at x 202 um, y 133 um. The rest of
the normalizer is in the centre of the lane array (``norm_sum`` at x 82 um,
y 94 um). The unit meets the rest of the design through 119 nets with
4,301 um of the 407,943 um of signal HPWL. Apart from the scan chain and
scan enable, which are stitched by location after global placement, all of
them stay inside the normalizer. They carry the seed stage's operands in and
``rsq3_root`` out to the scaling. No net of the unit reaches an SRAM pin, a
port or another unit's logic, so only these few nets pull it toward the
normalizer's body.

The lane cells east of the codebook zone are each lane's codeword registers
(``next_phases``, ``current_phases`` and ``scored_phases``, 96 flops each),
their load, swap and score enables and the element select that reads them.
Lane 0's ``next_phases`` take their data from the ``rd_out`` pins of both
codebook macros (96 each) through the top's chain select, whose select is a
sequencer register, and the other lanes read the same pins. Its
``scored_phases`` drive only the quantizer's ``result_phase`` registers
(96), which sit by the ``res_phase`` pins. This placement follows the data
flow, and it is expected. The paths of these registers keep at least
+237 ps.

The table below gives the worst setup slack of the register groups that the
placement affects, at SS with ideal clocks and placement parasitics, under
the flow's constraints, which give the normalizer's flops 60 ps more
uncertainty. The placed WNS of P6 is +4.4 ps, from ``mag4_gain[24]`` to
``best_c[60]`` in the quantizer.

.. list-table::
   :header-rows: 1

   * - Group
     - Flops
     - Worst slack in P6 (ps)
   * - Into the Newton unit (``rsq1_``)
     - 68
     - +95.2
   * - Newton loop (``rsq2_``, ``rsq3_``, ``g_result_level``)
     - 171
     - +113.0
   * - Scaling (``scale_``, ``scl1_``, ``scl2_``)
     - 372
     - +102.6
   * - Lane codeword registers
     - 1,152
     - +237.0
   * - Quantizer best and magnitude registers
     - 198
     - +4.4

With the project's constraints the own stage report puts the seed stage
(``rsq1_``) lowest in P6 at 155.2 ps, against 268.5 ps for ``mul1``, which
is a spread of 113.3 ps (limit 188 ps). Its worst endpoint is
``rsq1_square[12]``, one of the registers in the corner. In R4 after routing
the same stage was also the lowest (101.6 ps) and the spread was 150.0 ps.

Cause
=====

The regions are strips in x that the floorplan script derives, and only the
macros, the pin-side room and the pins hold them. The codebook zone and the
east strip together are 70 um wide, because the two codebooks stand side by
side with a 10 um channel, but the logic planned for them (quantizer,
register and result ports, codebook wrappers and the top's glue logic) is
only 1,886 um2. The space east of codebook 0 and above codebook 1, 3,219 um2
of free core, has no unit assigned to it. Global placement has no guide for
the centre units, and it fills that space with the block that pulls least
toward the centre, which is the Newton unit. The quantizer, planned for the
east strip, moves the other way: its capture of the four lane results and
its magnitude datapath sit in the south of the lane array (x 80 to 178 um),
next to the lanes that feed them. The region plan thus holds for the macros
and pins, but not for the units between them. The centre band itself is
large enough: the lane array holds its cells at 51.5% after global
placement, under the 60% target.

Fix
===

A partial placement blockage over the space east of codebook 0 and above
codebook 1, up to the core's east edge (x 184.44 to 231.66 um, y 86.18 to
154.44 um), lowers its capacity during global placement. It is released
after global placement with the pin-side room, so detailed placement and
repair see the full core. P7 caps the space at 50% and P8 at 30%. Global
placement counts the rest of the capped area as blocked. Its lines in P6, P7
and P8, in that order::

    [INFO GPL-0017] Fixed instances area:         5362.991 um^2
    [INFO GPL-0017] Fixed instances area:         6963.160 um^2
    [INFO GPL-0017] Fixed instances area:         7602.143 um^2

The figures below are from the placed databases, with the flow's constraints
unless noted. HPWL is the sum over signal nets of the pins' bounding boxes.
The Newton unit is the 3,131 cells of P6's cluster, found again by name.

.. list-table::
   :header-rows: 1

   * - Figure
     - P6 (as R5)
     - P7, cap 50%
     - P8, cap 30%
   * - Newton unit median x, y (um)
     - 202, 133
     - 138, 144
     - 138, 143
   * - Newton unit cells still in the corner
     - 3,131
     - 254
     - 0
   * - Newton unit boundary nets, their HPWL
     - 119, 4,301 um
     - 332, 4,977 um
     - 234, 4,177 um
   * - Signal HPWL, whole block
     - 407,943 um
     - 413,044 um
     - 415,330 um
   * - HPWL after detailed placement and repair (placer's count)
     - 409,939 um
     - 415,118 um
     - 417,445 um
   * - WNS, TNS at placement
     - +4.4 ps, 0
     - +5.6 ps, 0
     - -0.01 ps, -0.01 ps
   * - Into the Newton unit (``rsq1_``)
     - +95.2 ps
     - +129.0 ps
     - +118.5 ps
   * - Newton loop (``rsq2_``, ``rsq3_``)
     - +113.0 ps
     - +60.9 ps
     - +108.5 ps
   * - Scaling
     - +102.6 ps
     - +110.2 ps
     - +95.4 ps
   * - Lane codeword registers
     - +237.0 ps
     - +258.9 ps
     - +217.3 ps
   * - Quantizer best and magnitude registers
     - +4.4 ps
     - +36.4 ps
     - +41.3 ps
   * - Stage spread, project constraints (lowest stage)
     - 113.3 ps (``rsq1`` 155.2)
     - 146.8 ps (``rsq3`` 120.9)
     - 117.1 ps (``red1`` 150.4)
   * - Floorplan check
     - 49 of 49 pass
     - 49 of 49 pass
     - 49 of 49 pass
   * - Utilization at the floorplan
     - 53.25%
     - 53.25%
     - 53.25%
   * - Cell and macro area after placement
     - 18,547 um2
     - 18,553 um2
     - 18,548 um2

The placer's last lines of P6 and of P8, after the setup repair of
placement::

    legalized HPWL         409939.0 u
    tns max 0.00
    worst slack max 4.43

    legalized HPWL         417444.8 u
    tns max -0.01
    worst slack max -0.01

P7's cap moves most of the Newton unit next to the seed stage but leaves
part of the Newton multiplier's carry-save registers by codebook 0, so its
loop is split and ``rsq3`` falls from 179.8 to 120.9 ps. P8 moves the whole
unit, 64 um west and next to ``rsq1_m`` and ``scale_root``, and its own
wiring shrinks. The seed stage gains 23 ps, but the sum of squares
(``red1``) loses 15 ps and becomes the lowest stage, and the spread grows by
3.8 ps. The block's signal HPWL grows by 1.8%. P8's worst path,
``split_second`` to ``diff_c[79]`` in the quantizer, is outside the moved
unit, and the quantizer's paths move by several picoseconds from one
placement to the next.

Decision
========

The lane cells east of the codebook zone are expected. The Newton unit in
the corner is a weakness of the region plan, which leaves the space beside
the codebooks to whichever block pulls least, but it costs little: the
unit's boundary keeps +95 ps at placement, and its entry stage, though the
lowest, kept the spread 38 ps inside its limit after routing in R4. Neither
cap improves the stage spread, the one judged figure that the unit sets, and
both cost 1.3 to 1.8% of wire length, so the floorplan stays as it is and no
change is proposed. The cap of P8 is kept on the branch ``place-fix`` for
reference. Like any floorplan change, it could only be adopted after a clean
rebuild with it signs off.

What was run
============

P6, P7 and P8 ran the floorplan script, ORFS's macro, tap and grid steps
and the whole placement stage (global placement, resizing, detailed
placement and the setup repair of ``place_repair.tcl``) on two threads from
R5's ``2_1_floorplan.odb``, in about 36 minutes each. Cells, nets and HPWL
were read from the placed databases with OpenROAD's Python interface, and
slack with OpenSTA in ORFS's own setting of each database. The stage spread
is the own check ``stage_slack.tcl`` on each placed database with a
placement estimate, and the floorplan check is ``check_floorplan.py`` as
``make check-floorplan`` runs it. No clock tree, routing or sign-off run was
made on P7 or P8, so their hold, routed slack and stage spread after routing
are unknown.
