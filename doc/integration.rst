=============================================
Beam refinement engine integration notes
=============================================

.. sectnum::
   :suffix: .

The beam refinement engine (``beam_refine``) is delivered to chip integration
as one flat ASAP7 hard macro of 233.28 x 155.52 um. The snapshot stream from
the channel estimator enters on its west edge. The results and the register
port are on its east edge, and the clocks, resets and scan pins on its south
edge. Signals are routed on M1 to M7 inside the block, and its supply
pins are straps on M9. One third of the M7 tracks over the block is left free
for the top level. The ports and their behaviour are specified in *Beam
refinement engine interface*, and the design in *Beam refinement engine
specification*.

Every measured figure names the run that gave it. The runs are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Run
     - Content
   * - R4
     - Routed database of the whole flow at commit 5f6e52e
   * - X7
     - Whole sign-off run on R4 at commit 0e25b06, in both modes and at the
       three corners, ended in ``SIGNOFF PASS``
   * - L1
     - Clock insertion delay measured on R4 with the parasitics of X7
       (section 5)
   * - R5
     - Routed database of release 1.0, a clean rebuild of commit a649182
       with the same flow and settings as R4, and its sign-off run, which
       ended in ``SIGNOFF PASS``
   * - X8
     - Release run (``signoff run --release``) on R5, ended in ``SIGNOFF
       PASS``
   * - V1
     - ``make views`` on R5's clock-tree database with placement
       parasitics (section 1)
   * - V3
     - ``make views`` on R5 with the parasitics of its sign-off run
       (section 1), before the models took the input transitions
   * - V5
     - ``make views`` on the sign-off run's copy of R5 with the parasitics
       of that run, the views of release 1.0 (section 1)
   * - R6
     - Routed database of release 1.1, a clean rebuild of commit 7048313
       with the scan chains reordered along the clock tree and the SRAMs
       clocked from buffers of their own, and its sign-off run, which
       ended in ``SIGNOFF PASS``
   * - X12
     - Release run (``signoff run --release``) on R6
   * - V6
     - ``make views`` on the sign-off run's copy of R6 with the parasitics
       of that run, the views of release 1.1 (section 1)
   * - L2
     - Clock insertion delay measured on R6 with the parasitics of its
       sign-off run (section 5)
   * - E8
     - Release 1.2: the first CODEBOOK_SIZE ECO (``make eco``) on a copy of
       R6, which failed in its detailed route
   * - R7
     - Routed database of the RTL with the register copies and stage names
       (commit 456717d), not released, and its sign-off run, which ended in
       ``SIGNOFF PASS``

R5 reproduced R4 exactly: its layout picture is the same file, and every
figure of its sign-off run equals X7's. The figures that cite R4, X7 and L1
therefore hold for release 1.0. Release 1.1 (R6) keeps the RTL, the
constraints, the outline, the pins and the placement of release 1.0, and
changes the clock tree's SRAM branches, the scan order and the hold buffers.
Its figures (R6, X12, V6 and L2) replace release 1.0's where the two
differ. Figures of the outline, pins, RTL and bench that cite R4 or X7 hold
for both releases.

Release 1.2 is release 1.1 with the register CODEBOOK_SIZE, added as an
ECO on R6's routed database. The ECO keeps the outline, the pins, the pin
order, the M7 reservation and the place of every cell of R6 (its sign-off
configuration holds all of these), and in E8 it added 430 cells next to the
sequencer, the quantizer and the register port. Software that never writes
0x003 sees release 1.1's behaviour, and a read of 0x003 returns 63 after
reset instead of 0. Release 1.2 is not signed off, and no view of it has
been written, so every figure below is release 1.1's.

R7 lays out the RTL that follows release 1.1 with register copies of the
sequencer's wide selects and with stage names. Its outline, pin sides and M7
reservation pass the own floorplan check as release 1.1's do, and its
interface and function are release 1.1's. It is not released, its views have
not been written and its pins have not been compared with release 1.0's
listing, so the figures below stay those of release 1.1.

Views
=====

The hand-off views are written by ``make views`` into ``build/flow/views``
from the routed database that was signed off and the parasitics that the
sign-off run extracted from it. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 26 50

   * - View
     - File
     - Content
   * - Layout (GDS)
     - ``beam_refine.gds``
     - The whole block, as the flow wrote it beside the routed database. The
       six SRAM instances refer to cells without layout, because the kit's
       SRAM views are abstracts only.
   * - Abstract (LEF)
     - ``beam_refine.lef``
     - Outline, signal pins on M4 and M5 (section 2), supply pins on M9
       (section 4) and obstructions. M1 to M6 and M8 are obstructed over the
       whole block. M7 is obstructed only between the reserved stripes
       (section 3), which stay open for the top level's router. M9 is
       obstructed only beside and beyond the supply straps, so that the top's
       vias can land on them.
   * - Timing models (Liberty)
     - ``beam_refine_SS.lib``, ``beam_refine_FF.lib``
     - One model of ``func`` at SS (0.63 V, 100 C) and one at FF (0.77 V,
       0 C), each with the setup and hold of every input, the clock to
       output of every output against its clock, input capacitances, output
       drive tables in load, and the clock tree's insertion delay
   * - Netlist for timing
     - ``beam_refine.v``
     - Verilog of the routed block, without supply pins and without
       physical cells
   * - Netlist for LVS
     - ``beam_refine_lvs.v``
     - Verilog of the routed block with its supply pins and its physical
       cells (taps, fill and decaps)
   * - Parasitics (SPEF)
     - ``beam_refine_SS.spef``, ``beam_refine_FF.spef``
     - The sign-off run's extraction at each corner
   * - Constraints (SDC)
     - ``beam_refine_func.sdc``, ``beam_refine_shift.sdc``
     - The ``func`` and ``shift`` modes as signed off. They take the clock's
       mean arrival at the registers from a Tcl file of the installed
       sign-off command, so they are read where that command is installed.
   * - Stage-slack report
     - ``stage_slack.rpt``
     - Worst setup slack of each stage of *Beam refinement engine
       specification*, section 6.6, at SS, and their spread against 188 ps,
       from the own check stage_slack. Release 1.1's report (V6) left out
       the lane's operand and digit registers and the normalizer's narrow,
       store-read and shift registers.
   * - Fanout report
     - ``fanout.rpt``
     - Loads after routing, against 24, of the registers in the three sets
       of *Beam refinement engine specification*, section 6.5, from the own
       check fanout. Release 1.1's report (V6) covered only the lane
       registers and the per-lane copies of the vector file and the
       sequencer.

How the views are made
----------------------

``make views`` reads the routed database as the last sign-off run wrote
it, with the parasitics that run extracted from it
(``build/signoff/beam_refine``), and takes
the GDS from the flow. The sign-off copy is read because the tree builder
escapes the slashes in the names of 144 clock buffers behind the snapshot
slots' gates and sign-off writes them plain, so the parasitics, read with
their own divider, do not match the flow's own database at 288 pins. ``VIEWS_SIGNOFF``, ``VIEWS_FROM``,
``VIEWS_PARASITICS`` and ``VIEWS_GDS`` name another run's files. The
abstract and both netlists come from ``flow/write_views.tcl`` in one
OpenROAD session. The tool's abstract obstructs every layer that the block
occupies over the whole die, so the script opens M7 over the block's own M7
obstructions, which are the reserved stripes, and M9 over the supply pins.

Each timing model is written by ``flow/write_views.tcl`` in OpenROAD
sessions of its own, because with both corners loaded the fast model takes
the slow clock-to-output delays. Both sessions of a corner read the corner's
Liberty, the database and the corner's SPEF, then the ``func`` constraints
with the clock tree marked built and clocks propagated, and the SPEF again,
as sign-off does. The first session keeps the transition that the
constraints' driving cell (BUFx2) gives at each input. The second reads the
constraints without two kinds of line, sets those transitions in their
place, and writes the model. The input driving cell would enter every arc
of the model, the clock port's included, and count twice at the top. An
output load enters the clock-to-output table once through the arrival and
again through the table's load axis (28 ps too much at 10 fF on the
clock-tree database of R5). The source latency is set to 0, so the models
carry the tree's insertion delay alone. The tool sets the constraints'
derates aside while it writes, so every value is nominal. A comment at the
head of each model states this, and that the figures resting on the
typical-only SRAM views are estimates.

The models' setup and hold values are single numbers, taken at the input
transitions of the model's session. They hold for a top that drives the
block's inputs with those transitions, which are listed below for the clock
pins as late analysis gives them (V6, in ps). A faster or slower clock edge changes the delay of the
tree's first buffer, and with it every setup and hold value of that clock,
by a few ps. Without these transitions the SS model was written at a 0 ps
clock edge, and its setup and hold values were about 10 ps off (V3).

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Corner
     - ``clk`` rise
     - ``clk`` fall
     - ``cfg_clk`` rise
     - ``cfg_clk`` fall
   * - SS
     - 69.2
     - 53.2
     - 42.4
     - 33.4
   * - FF
     - 34.4
     - 30.5
     - 21.1
     - 18.9

A top that times the block by its models must propagate its clock. With an
ideal clock OpenSTA takes the model's clock tree paths out of every arc, and
the insertion delay is then lost.

Checks of the views
-------------------

``make views`` checks every view against the database before it passes, with
the own checks listed below. Each check fails when it cannot run, and its log
is kept in ``build/flow/views/logs``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Compares
   * - ``checks/views_lef.py``
     - The abstract's size, name and pins against the database, each pin by
       name, direction, layer and rectangle. Every signal pin must lie on the
       edge and layer of the specification, and the supply pins must be the
       database's M9 straps. M1 to M6 and M8 must be obstructed over the
       whole block, M7 everywhere but inside the reserved stripes, and M9
       nowhere over a supply pin. Every pin shape must also equal release
       1.0's, listed in ``checks/release_1.0_pins.txt``, so that a top that
       integrated 1.0 takes the later views unchanged.
   * - ``checks/views_netlist.py``
     - The instance count of each cell and the port bits and directions of
       both netlists against the database. The timing netlist is compared
       without the physical cells and the supply pins.
   * - ``checks/views_liberty.tcl``
     - Each model against flat timing of the database with the same
       corner's SPEF, port by port, within the tolerance of section 1.3
   * - ``checks/stage_slack.tcl``
     - The stage-slack spread against 188 ps, with the SS parasitics
   * - ``checks/fanout.tcl``
     - The loads of the registers of *Beam refinement engine
       specification*, section 6.5, against 24

Timing model tolerance
----------------------

The check of a model loads it into a wrapper that has the block's ports, with
the corner's Liberty, and reads the ``func`` constraints with their port
budgets, loads, driving cells and derates. A budget counts from the clock's
arrival at a reference register, the register nearest the clock's mean
arrival at the block's registers (*M*). The model has no such register, so
every input delay grows by *M* and every output delay shrinks by it, which
the top must also do. *M* is taken from the flat timing of the same corner.
Flat timing is the block's database with the corner's sign-off SPEF and the
same constraints, timed as in sign-off. Both give the worst setup and hold
slack through each port.

The two cannot agree exactly, for two reasons. Flat timing takes the
reference register's late arrival where that is pessimistic (the launch of
an input's setup path and the required time of an output's setup check)
and its early arrival elsewhere, while the model counts from *M*. The early
and late arrivals differ by the constraints' derate *d* = 5%, and also
without it, because the ASAP7 Liberty gives every input pin a capacitance
range. Early arrivals are timed with the smallest capacitance and late ones
with the largest, so at SS the reference register of ``clk`` arrives at
288.6 ps early and 301.1 ps late with no derate, and at 274.1 ps and
316.2 ps with it (V5). The reference term *R* is the larger offset of the
two arrivals from *M*. It is about *d M* plus half the capacitance-range
spread (21.0 ps for ``clk`` at SS, of which 14.8 ps is *d M*). The
second reason is that the model holds no derate. The constraints derate
every delay inside the block, late paths up and early paths down, and the
top applies the same derate to the model's clock-to-output arcs, which are
cell delays, but not to its setup and hold values, which are checks. At an
input with the capture latency *L* and the data delay *D* of its worst path,
the model's slack is therefore better by about *R* + *d* (*L* + *D*). At an
output the clock-to-output path is derated alike in both, and only the
reference differs, by about *R*.

The tolerance of a port's slack is *R* + *d* (*L* + *D*) + 5 ps at an input
and *R* + 5 ps at an output, with *R* measured on the reference register and
*L* and *D* taken from that port's worst path in flat timing. The 5 ps cover
what the model approximates: each pin's wire is a lumped capacitance at the
top, which changes the delay of the driving cell there by a few ps, the
clock-to-output table is interpolated in load, and one clock-to-output value
serves both setup and hold. The margin was set to 5 ps after run V5
measured these at up to 3.5 ps, so it is not independent of R5. Before V5 the
tolerance had *d M* in place of *R* and a margin of 10 ps, which took up
the capacitance-range term without naming it. The reset pins ``rst_n`` and
``cfg_rst_n`` are listed but not compared. Inside the block they are bounded
by ``set_max_delay -ignore_clock_latency``, which a setup arc of a model
cannot carry, and the top gives them no timing relation to a clock
(section 6).

Run V6 checked the models of the routed R6 with the parasitics of its
sign-off run. Its largest differences, model less flat, are listed below in
ps, each with the tolerance of its port. The residual is the largest
difference beyond the reference and derate terms, which is the model's own
error.

.. list-table::
   :header-rows: 1
   :widths: 12 17 17 17 17 20

   * - Corner
     - Input setup
     - Input hold
     - Output setup
     - Output hold
     - Residual
   * - SS
     - +48.8 (52.4)
     - +41.4 (51.4)
     - -25.5 (27.0)
     - +4.7 (14.0)
     - 3.5
   * - FF
     - +28.3 (31.8)
     - +22.7 (31.3)
     - -15.1 (17.3)
     - +2.4 (10.0)
     - 2.8

Runs V2 and V3 on the routed R5, before the model took the input
transitions, failed the SS model: the stream and scan inputs' hold read up
to 52.2 ps better than flat timing. Of this, about 10 ps came from the 0 ps
clock edge at which the model was written and about 6 ps from the
capacitance-range term, which the tolerance did not yet hold. A model written at
0 ps transitions fails the present check too (run record V5).

Because the model is better than flat timing at the block's inputs, a top
timed by the models must keep *R* + *d* (*L* + *D*) of margin at the block's
inputs, up to 47.4 ps at SS in V6 (45.9 ps in V5), or be timed flat.

Outline and pins
================

Outline
-------

The outline was frozen at RTL freeze. Its figures, read from the R4 database
and the same in R5, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Quantity
     - Value
     - Run
   * - Die
     - 233.28 x 155.52 um, 36,279.7 um\ :sup:`2`
     - R4, X7
   * - Core
     - 230.04 x 153.36 um, 568 rows of 4,260 sites
     - R4, X7
   * - Core origin from the die's south-west corner
     - 1.62 um, 1.08 um
     - R4
   * - Die area limit, the specification's
     - 36,280 um\ :sup:`2`
     -

Pins
----

Every signal pin lies on the die edge. The pins on the west and east edges
are M4 rectangles 0.024 um wide that reach 0.192 um into the die, on the M4
track grid. The pins on the south edge are M5 rectangles 0.024 um wide that
reach 0.192 um into the die, on the M5 track grid. The north edge has no
pin. Positions are pin centres,
measured from the die's south-west corner, and were read from the R4
database. R5 places every pin at the same position, and the abstract of V1
holds each pin on its layer and edge with the database's rectangle (own check
views_lef).

The west edge holds the snapshot stream, listed below from south to north. A
bus is placed with its lowest bit first.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Pins
     - Layer
     - Pitch (um)
     - First y (um)
     - Last y (um)
   * - ``s_axis_tdata[0]`` to ``s_axis_tdata[47]``
     - M4
     - 0.384
     - 58.956
     - 77.004
   * - ``s_axis_tvalid``
     - M4
     - 0.384
     - 77.388
     - 77.388
   * - ``s_axis_tlast``
     - M4
     - 0.384
     - 77.772
     - 77.772
   * - ``s_axis_tready``
     - M4
     - 0.384
     - 78.156
     - 78.156
   * - ``s_axis_tdata[48]`` to ``s_axis_tdata[95]``
     - M4
     - 0.384
     - 78.540
     - 96.588

The east edge holds the register port in its south half and the results in
its north half, listed below from south to north.

.. list-table::
   :header-rows: 1
   :widths: 40 12 16 16 16

   * - Pins
     - Layer
     - Pitch (um)
     - First y (um)
     - Last y (um)
   * - ``reg_req``
     - M4
     - 0.576
     - 16.428
     - 16.428
   * - ``reg_write``
     - M4
     - 0.576
     - 17.004
     - 17.004
   * - ``reg_ack``
     - M4
     - 0.576
     - 17.580
     - 17.580
   * - ``reg_addr[0]`` to ``reg_addr[11]``
     - M4
     - 0.576
     - 18.156
     - 24.492
   * - ``reg_wdata[0]`` to ``reg_wdata[31]``
     - M4
     - 0.576
     - 25.068
     - 42.924
   * - ``reg_rdata[0]`` to ``reg_rdata[31]``
     - M4
     - 0.576
     - 43.500
     - 61.356
   * - ``res_valid``
     - M4
     - 0.384
     - 88.764
     - 88.764
   * - ``res_chain``
     - M4
     - 0.384
     - 89.148
     - 89.148
   * - ``res_index[0]`` to ``res_index[7]``
     - M4
     - 0.384
     - 89.532
     - 92.220
   * - ``res_gain[0]`` to ``res_gain[23]``
     - M4
     - 0.384
     - 92.604
     - 101.436
   * - ``res_phase[0]`` to ``res_phase[95]``
     - M4
     - 0.384
     - 101.820
     - 138.300

The south edge holds 22 pins on M5, listed below from west to east. The
clocks and resets of ``clk`` sit near the middle, those of ``cfg_clk`` near
the east end, and each chain's scan pins under the slice of the core that the
chain covers (section 8).

.. list-table::
   :header-rows: 1
   :widths: 30 20 30 20

   * - Pin
     - x (um)
     - Pin
     - x (um)
   * - ``scan_in[1]``
     - 5.964
     - ``scan_in[5]``
     - 121.644
   * - ``scan_out[1]``
     - 26.220
     - ``scan_out[5]``
     - 141.900
   * - ``scan_in[2]``
     - 34.860
     - ``scan_in[6]``
     - 150.540
   * - ``scan_out[2]``
     - 55.116
     - ``scan_out[6]``
     - 170.796
   * - ``scan_in[3]``
     - 63.804
     - ``scan_in[7]``
     - 179.484
   * - ``scan_out[3]``
     - 84.060
     - ``scan_out[7]``
     - 199.740
   * - ``scan_in[4]``
     - 92.700
     - ``cfg_clk``
     - 213.276
   * - ``test_mode``
     - 112.044
     - ``cfg_rst_n``
     - 215.580
   * - ``scan_out[4]``
     - 112.956
     - ``scan_in[0]``
     - 220.140
   * - ``scan_en``
     - 114.348
     - ``scan_out[0]``
     - 224.748
   * - ``clk``
     - 116.652
     -
     -
   * - ``rst_n``
     - 118.956
     -
     -

Halos and keep-out
------------------

Each SRAM has a halo of 1.08 um on every side, in which no standard-cell row
lies. The macros' own grid of M5 straps extends over the halo. These halos
are inside the block and need nothing from the top.

The block keeps its standard cells inside the core, 1.62 um from its east and
west edges and 1.08 um from its north and south edges. That band holds only
the pins and the ends of the block's supply grid. The top places no cell and
no wire inside the die, apart from its routes in the M7 stripes of section 3
and its supply connections above M9 (section 4). The block was checked for
DRC inside its die only (X7), so the spacing between the block and any cell
that the top places against its edge is checked at the top level.

M7 reservation
==============

M7 is vertical, with a track pitch of 0.064 um and the first track at
x = 0.016 um, which gives 3,645 tracks across the die. The top level owns 32
of every 96 tracks over the whole block for its baseband-to-front-end buses.
The floorplan script writes these stripes as M7 routing obstructions over the
full height of the die, and the abstract leaves them open. The pattern in the
R4 and R5 databases is listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Quantity
     - Value
   * - Direction
     - Vertical, from y = 0 to y = 155.52 um
   * - Stripe width
     - 32 tracks, 2.016 um from edge to edge of the outer wires
   * - Period
     - 96 tracks, 6.144 um
   * - Offset
     - Stripe 0 starts at track 62, 3.968 um from the die's west edge
   * - Stripe *n*, *n* = 0 to 37
     - Tracks 62 + 96\ *n* to 93 + 96\ *n*, x from 3.968 + 6.144\ *n* to
       5.984 + 6.144\ *n* um
   * - Last stripe, *n* = 37
     - Tracks 3,614 to 3,644, cut at the east edge, x from 231.296 to
       233.248 um
   * - Reserved tracks
     - 1,215 of 3,645 (33.3%) in 38 stripes

The 64-track bands between the stripes, and the 62 tracks west of the first
stripe, belong to the block. Each band between two stripes carries one M7
supply strap of the block, 0.288 um wide, with VSS and VDD in alternate
bands, and the block's own M7 signal wires. After routing, no wire of the
block lies in a stripe (own floorplan check on R4). A top-level wire in a
stripe connects to nothing in the block. The abstract obstructs M7 only in
the bands between the stripes and west of the first, so the top's router
sees every reserved track free (section 1).

Power pins
==========

The block's supply pins are vertical straps on M9, which run over the core
from y = 1.071 um to y = 154.449 um. They are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 10 12 12 16 40

   * - Net
     - Layer
     - Width
     - Straps
     - Pitch
     - Centres
   * - VSS
     - M9
     - 1.6 um
     - 23
     - 10 um
     - x = 3.62 + 10\ *k* um, *k* = 0 to 22
   * - VDD
     - M9
     - 1.6 um
     - 23
     - 10 um
     - x = 8.62 + 10\ *k* um, *k* = 0 to 22

The straps alternate between VSS and VDD every 5 um. Below them the block's
grid has horizontal M8 straps at the same pitch, M7 straps in the free bands, M5 and M6
straps and M1 and M2 rails. The SRAMs' M4 supply pins are joined by M5
straps over each macro.

Every strap is a pin, and the chip grid must join each of them. In ASAP7 the
layer above M9 is Pad, which is horizontal, so the chip grid crosses the
block with Pad straps and drops V9 arrays onto each M9 strap where they
cross. The sign-off drop analysis took all 46 straps as ideal supplies, so a
strap that the chip grid leaves unconnected raises the drop above the figures
below.

The specification limits the static IR drop to 2% on each rail, which is
14 mV at the typical 0.7 V. The limit is counted from the block's M9 pins, so
the drop in the chip grid up to those pins adds to it, and the chip's budget
must leave the block its share. The measured drops are listed below. They
were taken at TT with the standard cells at the power of the bench's workload
run and the SRAMs at the specification's assumed 3 mW per bank and 4 mW per
codebook, so they are estimates.

.. list-table::
   :header-rows: 1
   :widths: 15 25 25 20 15

   * - Rail
     - Drop
     - Limit
     - Worst at
     - Run
   * - VSS
     - 1.42% (9.95 mV)
     - 2% (14 mV)
     - bank 0
     - X7
   * - VDD
     - 1.41% (9.88 mV)
     - 2% (14 mV)
     - bank 0
     - X7

Clock insertion delay
=====================

The insertion delay of each clock, from its pin to the clock pins of the
registers and of the SRAMs, is given below for balancing at the top level.
Run L2 measured it with OpenSTA on the R6 database as R6's sign-off run
exported it, with that run's extracted parasitics and the functional constraints,
and with the clock tree marked built so that the constraints count from the
mean arrival as in sign-off. Each corner was loaded in an OpenROAD session of
its own, because with several corners loaded the fast corner reports the slow
latencies.

Each clock pin is driven by ``BUFx2_ASAP7_75t_L``, as in the constraints, and
the source latency is 0. The on-chip-variation derates of the constraints are
taken out, so the figures are nominal and the top applies its own derates.
The minimum is the earliest arrival of the rising edge over the pins of a
row, and the maximum the latest. The SRAM rows cover the clock pins of both
codebooks and the read and write clocks of the four banks.

.. list-table::
   :header-rows: 1
   :widths: 12 16 10 10 14 14 14 10

   * - Clock
     - Sinks
     - Pins
     - Corner
     - Min (ps)
     - Max (ps)
     - Mean (ps)
     - Run
   * - ``clk``
     - registers
     - 15,557
     - SS
     - 277.0
     - 322.5
     - 302.4
     - L2
   * - ``clk``
     - registers
     - 15,557
     - TT
     - 205.2
     - 239.0
     - 224.5
     - L2
   * - ``clk``
     - registers
     - 15,557
     - FF
     - 164.5
     - 194.6
     - 180.4
     - L2
   * - ``clk``
     - SRAMs
     - 10
     - SS
     - 203.6
     - 234.5
     - 222.6
     - L2
   * - ``clk``
     - SRAMs
     - 10
     - TT
     - 148.1
     - 173.9
     - 164.5
     - L2
   * - ``clk``
     - SRAMs
     - 10
     - FF
     - 116.9
     - 140.0
     - 131.6
     - L2
   * - ``cfg_clk``
     - registers
     - 130
     - SS
     - 90.5
     - 106.6
     - 99.6
     - L2
   * - ``cfg_clk``
     - registers
     - 130
     - TT
     - 65.3
     - 79.4
     - 73.4
     - L2
   * - ``cfg_clk``
     - registers
     - 130
     - FF
     - 51.3
     - 64.4
     - 59.0
     - L2

The SRAMs are clocked about 80 ps ahead of the registers at SS, because
each has a clock buffer of its own fed three buffer stages above the
register leaves. In release 1.0 (L1) they were clocked 16 ps after them. The
SRAM pins load the tree through the typical-only SRAM views, so the
figures to the SRAM pins are estimates. The mean over the registers of each
clock agrees within 0.5 ps with the mean arrival that R6's sign-off run
reports with the derates in place. ``make clock-latency`` measures the
figures again from the layout and parasitics of the last sign-off run, with
``flow/clock_latency.tcl``, one corner per session. L1 is recorded in
*L1: clock insertion delay of R4*, and L2 in the record of R6.

Port budgets
============

The clocks of the two modes are listed below. Both clock pins carry one
10 ns test clock in ``shift``.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Clock
     - ``func`` period
     - Uncertainty, setup / hold
     - ``shift`` period
   * - ``clk``
     - 941 ps
     - 30 / 8 ps
     - 10 ns
   * - ``cfg_clk``
     - 4.0 ns
     - 120 / 8 ps (30 / 8 ps in ``shift``)
     - 10 ns

The block was closed to the port budgets listed below. The functional
budgets of the stream, the results and the register port are the
specification's, held in the locked limits. Those of the scan ports in
``func`` and of every port in ``shift`` come from the block's sign-off
configuration. The constraints of each mode apply them. A delay is the time that the top takes outside the block, counted
from the clock's mean arrival at the block's registers, and the minimum of
every delay is 0. Every input, the clock pins included, is driven by
``BUFx2_ASAP7_75t_L``.

.. list-table::
   :header-rows: 1
   :widths: 30 11 9 14 14 10 12

   * - Ports
     - Clock
     - Mode
     - Input delay
     - Output delay
     - Load
     - Inside
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tlast``
     - ``clk``
     - ``func``
     - 380 ps
     -
     -
     - 531 ps
   * - ``s_axis_tready``
     - ``clk``
     - ``func``
     -
     - 380 ps
     - 4 fF
     - 531 ps
   * - ``res_*``
     - ``clk``
     - ``func``
     -
     - 520 ps
     - 10 fF
     - 391 ps
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``cfg_clk``
     - ``func``
     - 2.0 ns
     -
     -
     - 1.88 ns
   * - ``reg_ack``, ``reg_rdata``
     - ``cfg_clk``
     - ``func``
     -
     - 2.0 ns
     - 4 fF
     - 1.88 ns
   * - ``scan_in[7:1]``, ``scan_out[7:1]``
     - ``clk``
     - ``func``
     - 380 ps
     - 380 ps
     - 4 fF
     - 531 ps
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``cfg_clk``
     - ``func``
     - 2.0 ns
     - 2.0 ns
     - 4 fF
     - 1.88 ns
   * - Every port
     - both
     - ``shift``
     - 2.0 ns
     - 2.0 ns
     - as ``func``
     - 7.97 ns

The last column is the time left inside the block, which is the period less
the delay and the setup uncertainty. The scan ports are also timed in
``func``, so that the flow repairs their hold. ``scan_en`` and ``test_mode``
are held constant in each mode, at 0 in ``func`` and at 1 in ``shift``. The
reset pins ``rst_n`` and ``cfg_rst_n`` are asynchronous. Inside the block the wire
from each to the first stage of its synchronizer is bounded to one period of
its clock and has no hold check, so the top gives them no timing relation to
either clock.

The reference of the budgets, the clock's mean arrival at the registers, and
the spread of the port registers about it are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 30 18

   * - Clock
     - Corner
     - Mean arrival
     - Port registers, furthest from the mean
     - Run
   * - ``clk``
     - SS
     - 302.7 ps
     - 17.2 ps (243 registers)
     - R6
   * - ``clk``
     - TT
     - 224.7 ps
     - 13.1 ps
     - R6
   * - ``clk``
     - FF
     - 180.6 ps
     - 10.9 ps
     - R6
   * - ``cfg_clk``
     - SS
     - 99.8 ps
     - 5.1 ps (80 registers)
     - R6
   * - ``cfg_clk``
     - TT
     - 73.5 ps
     - 5.1 ps
     - R6
   * - ``cfg_clk``
     - FF
     - 59.1 ps
     - 5.2 ps
     - R6

Resets
======

Each clock domain has its own active-low reset pin. The pin passes a
two-stage synchronizer of its own clock, for assertion as well as release,
and then registered copies, and every flop is reset synchronously from them.
The clock must therefore run while the pin is low. The rules below are those
of *Beam refinement engine specification*, section 4.4, and *Beam refinement
engine interface*, section 7. Edge 0 is the first rising edge of the domain's
clock that samples the pin low (assertion) or high (release).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Rule
     - ``rst_n``
     - ``cfg_rst_n``
   * - Domain
     - ``clk``
     - ``cfg_clk``
   * - Minimum low time, with the clock running
     - 48 ``clk`` cycles
     - 8 ``cfg_clk`` cycles
   * - Length that the design needs
     - 6 cycles
     - 3 cycles
   * - Ports stop accepting
     - After edge 3 of assertion (``s_axis_tready`` and ``res_*`` at 0)
     - After edge 3 of assertion (``reg_ack`` and ``reg_rdata`` at 0)
   * - First transfer after release
     - A beat at edge 4 at the earliest, once CONTROL.enable has been
       written again. A register access from the cycle after edge 3.
     - A request sampled at edge 2, once the ``clk`` side has withdrawn the
       acknowledge of any earlier access

The two resets are sequenced as follows:

* At power-up both resets are asserted together, because the acknowledge
  level on the ``clk`` side of the register bridge has no reset and is
  cleared through the handshake.
* Each reset must meet its own minimum length. The two may be released in
  either order.
* A reset of one domain alone leaves the other domain running. After a reset
  of ``clk``, CONTROL must be written again, because the reset cleared it.
* ``scan_en`` and ``test_mode`` are 0 in functional operation. With
  ``test_mode`` at 1 each reset pin acts on its domain without its
  synchronizer. Functional mode is entered from test mode with a reset of
  both domains, in which ``test_mode`` is lowered while both pins are low.

Scan chains
===========

The flow gives the block full scan on eight chains without compression.
Every flop becomes a scan flop after the floorplan, and the chains are
stitched by location after global placement. Once the clock tree is built,
each chain is reordered along it, so that most neighbours in a chain share a
leaf. The reordering keeps each chain's flops, its last flop and its port
buffers, so the lengths and ends below do not change. Chain 0 holds the ``cfg_clk``
flops and chains 1 to 7 the ``clk`` flops, each chain a vertical slice of the
core. No chain ends on the first stage of a synchronizer. Each scan input and
output has a ``BUFx2_ASAP7_75t_L`` next to its pin.

Shift needs ``scan_en`` = 1 and ``test_mode`` = 1, with one 10 ns clock on
both clock pins. The top must therefore be able to bring one test clock to
``clk`` and ``cfg_clk``. ``scan_en`` also opens every clock gate, whose test
enable it drives. In ``shift`` every port is timed with 2.0 ns outside the
block (section 6), and X7 signed that mode off. Capture is not a signed-off
mode. The chains of R6 are listed below. Their lengths and ends are those
of R4, since the reordering keeps them.

.. list-table::
   :header-rows: 1
   :widths: 10 14 12 24 14 14 12

   * - Chain
     - Clock
     - Flops
     - Data at ``scan_out``
     - ``scan_in`` x (um)
     - ``scan_out`` x (um)
     - Run
   * - 0
     - ``cfg_clk``
     - 130
     - as shifted in
     - 220.140
     - 224.748
     - R6
   * - 1
     - ``clk``
     - 2,222
     - as shifted in
     - 5.964
     - 26.220
     - R6
   * - 2
     - ``clk``
     - 2,222
     - as shifted in
     - 34.860
     - 55.116
     - R6
   * - 3
     - ``clk``
     - 2,223
     - inverted
     - 63.804
     - 84.060
     - R6
   * - 4
     - ``clk``
     - 2,222
     - as shifted in
     - 92.700
     - 112.956
     - R6
   * - 5
     - ``clk``
     - 2,223
     - inverted
     - 121.644
     - 141.900
     - R6
   * - 6
     - ``clk``
     - 2,222
     - as shifted in
     - 150.540
     - 170.796
     - R6
   * - 7
     - ``clk``
     - 2,223
     - inverted
     - 179.484
     - 199.740
     - R6

The chains hold 15,687 flops in all, and a full load takes 2,223 shift
cycles. The ASAP7 scan flop has only an inverted output, so a chain of an odd
number of flops gives its data inverted at ``scan_out``. The flow writes the
order of each chain, from ``scan_in`` to ``scan_out``, to
``4_scan_chains.txt`` beside the routed database (``scan_chains.txt`` holds
the order after placement). The own check scan_shift simulated R6's netlist
with the kit's cell models and shifted a random pattern of the chain's length
plus 64 bits through every chain, with no bit wrong.

Known limits
============

The limits of what was checked, as of R6's sign-off run, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 62 14

   * - Item
     - Limit
     - Run
   * - SRAM views
     - The SRAM timing views are typical only and serve every corner, with
       a further 10% derate on their delays. Every figure through an SRAM
       (its read paths, the insertion delay to its clock pins, the macros'
       power and the IR drop) is an estimate.
     - X7, L1
   * - Equivalence with the RTL
     - 44 of 48,909 compare points, in the quantizer's magnitude unit
       (``u_quantizer.mag3_im`` and others), rest on random simulation
       (64 runs of 20,000 cycles without a difference) and not on a proof.
       Both equivalence checks compare with ``scan_en`` at 0 only. The
       routed netlist is proved equal to the synthesized one at every
       output, register and macro input.
     - X7
   * - Mutants
     - 28 of 30 mutants are caught, and 19 of 20 in control logic. The
       survivors 29 and 30 (the normalizer's negative saturation and its
       leading-zero count) and 109 (a byte of lane 2's bank write data) are
       caught by no test and are currently unproved. The reasoning on each
       is given in the run record *M1: first mutants*, under M3.
     - X7
   * - Open items
     - The sign-off list of open items (``signoff/pending``) is empty.
     - R6
   * - DRC
     - The deck ran on 77 of the die's 384 windows, which the sign-off tool
       draws by its own sampling. The other windows were not checked by the
       deck. The 35,612 markers of 13 rules that stock blocks also break
       are not judged (35,814 in X7). The SRAMs are checked as black boxes
       with their LEF pins.
     - R6
   * - LVS
     - ASAP7 has no LVS deck. The metal and vias of the GDS were traced to
       the cells' pins, and no device was extracted.
     - X7
   * - Timing models
     - The Liberty models are of ``func`` only, at SS and FF, and hold no
       derate. Against flat timing they are better at the inputs by the
       reference and derate terms (section 1.3). Their setup and hold
       values hold at the input transitions of section 1.1 only.
     - V6
