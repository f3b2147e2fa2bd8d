=====================================================
H1 to H5: hold buffers and clock skew after the tree
=====================================================

R5, the clean rebuild of commit a649182, repeated R4's clock tree exactly.
The repair after the tree found 5,151 hold endpoints and inserted 9,909 hold
buffers, which is 8.5% of the 116,996 instances after the tree. The runs
below break these buffers down by cause and remove most of them in the tree
stage. One of them was routed globally, and none was routed in detail or
signed off.

1 Method
========

H1 to H4 each ran the flow's tree stage (the ORFS ``cts`` step with the
project's hooks) on two threads, in a work folder and flow variant of their
own, from a copy of R5's ``3_place.odb``. H1 is the flow of a649182 as it
stands. Its ``4_cts.odb`` has the same SHA-1 as R5's (``3ac7fe6b``), so R5's
database stands for the baseline, and the thread count does not change the
tree or its repair.

The figures come from ``flow/hold_report.tcl`` on each ``4_cts.odb``, one
corner and one mode per session, with placement parasitics and the tree's
M5 clock wire model. Slack is read with the project's ``func`` and ``shift``
constraints as sign-off reads them. Clock arrival is the midpoint of early
and late arrival without derates, and skew is its spread over the ``clk``
flops (clock gates left out), with and without the ten SRAM clock pins.
Power is ``report_power`` with its default activity, so it serves only to
compare runs. Each hold buffer (an instance named ``hold*``) is traced
forward to the pins it serves and classed by them, and by its source for
input ports, so the classes follow from the netlist alone. The script stops with exit status 1 when an input is missing or unknown, as seen
with corner ``XX`` and with no database given.

2 Causes
========

The table below gives R5's hold buffers by the pins they serve. A buffer
that serves pins of two classes is counted once, in a row of its own.

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - Class
     - Buffers
   * - scan inputs (SI) only
     - 5,065
   * - SRAM inputs only, directly or through logic
     - 2,762
   * - SRAM inputs shared with flop inputs or scan inputs
     - 1,189
   * - functional flop inputs (D), directly or through logic
     - 409
   * - functional and scan inputs together
     - 78
   * - from input ports
     - 406
   * - crossings between ``clk`` and ``cfg_clk``
     - 0
   * - total
     - 9,909

There are no crossing buffers because the constraints drop the hold check
between the two clocks and from both reset pins.

2.1 Scan inputs
---------------

The chains are stitched by location after global placement, before the
tree exists, so a flop and its scan neighbour fall on leaves of the tree
that have nothing to do with the chain. On R5 only 6,550 of the 15,687 scan
inputs were driven from a flop on the same leaf. A scan input has little
hold room even there: at FF the flop's clock to QN takes about 30 ps, against
8 ps of uncertainty, about 5 ps of library hold and the flow's 15 ps margin.
Between two leaves the 5% derate acts on every buffer below their last
common driver, which reconvergence pessimism removal does not credit, and
the leaves' own skew adds to it. The path below, from R5 at FF in the flow
constraints, joins two sibling leaves below ``clkbuf_7_2__f`` and keeps
14.0 ps of slack, about the flow's margin, without a buffer::

     9.2   10.2   19.2  185.3 ^ clkbuf_leaf_4_clk_regs/Y (BUFx12_ASAP7_75t_L)
     1.8   17.1   30.5  216.2 v g_lane[2].u_lane/bank_raddr[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
     8.9   10.1   23.0  212.0 ^ clkbuf_leaf_48_clk_regs/Y (BUFx12_ASAP7_75t_L)
                   8.0  220.4   clock uncertainty
                 -22.9  197.5   clock reconvergence pessimism
                   4.8  202.2   library hold time
                        14.0   slack (MET)

The 16 clock gates of ``snapshot_rx`` sit on a short tree of their own and
are clocked at 144 ps at FF (243 ps at SS), against a flop mean of 196 ps
(335 ps). Their 1,536 flops sit one level deeper, on subtrees behind the
gates. The gated flops of the 16 slots are placed among one another, so a
chain that runs by location often passes from one gate's flops to
another's.

The table below gives the scan inputs by where their driving flop sits on
the tree. "Split n" means that the capturing flop's leaf lies n buffer
levels below the last driver that both flops share.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Driving flop
     - R5 inputs
     - R5 buffers
     - H4 inputs
     - H4 buffers
   * - same leaf
     - 6,550
     - 12
     - 14,077
     - 78
   * - split 1 (sibling leaves)
     - 4,818
     - 1,635
     - 1,219
     - 156
   * - split 2
     - 1,461
     - 603
     - 134
     - 25
   * - split 3
     - 836
     - 642
     - 43
     - 8
   * - split 4 and more
     - 397
     - 395
     - 17
     - 1
   * - behind another clock gate
     - 1,293
     - 1,586
     - 30
     - 5
   * - one behind a clock gate, one on the free tree
     - 314
     - 866
     - 3
     - 3
   * - behind the same clock gate, sibling leaves
     - 8
     - 8
     - 153
     - 24
   * - scan input port
     - 10
     - 13
     - 11
     - 7

2.2 SRAM inputs
---------------

The SRAM clock pins were hung on the nearest register leaf after the tree,
and that leaf's driver became a BUFx24. At FF they were clocked at 198 to
217 ps, 2 to 20 ps after the flop mean of 196.4 ps. Every SRAM input needs
50 ps of hold in the typical view, and the flow adds 24 ps of hold
uncertainty at the SRAM clock pins, 16 ps above the clock's (R4). The worst
hold slack before repair was an SRAM input::

    [INFO RSZ-0046] Found 5151 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -57.230 | -27277.729 | g_lane[1].u_bank/u_macro/wdata_in[33]
    [INFO RSZ-0032] Inserted 9909 hold buffers.

Setup left room to clock the SRAMs earlier: at SS the worst setup slack
was +565.8 ps into the SRAM inputs and +433.2 ps from their outputs.

2.3 Input ports and functional paths
------------------------------------

The 406 buffers behind input ports serve inputs whose minimum input delay
is 0 ps against the mean clock arrival. They follow from the port budgets
and are left alone. The functional flop-to-flop paths took 409 buffers.

2.4 Hold uncertainty of the normalizer flops
--------------------------------------------

The flow constraints give the normalizer's clock pins a setup uncertainty of
90 ps. A pin uncertainty replaces both of the clock's values, so in the
flow's repair these pins had no hold uncertainty at all. In R5 the scan path
from ``u_normalizer/store[733]`` to ``store[829]`` reads 7.0 ps of slack
with the ``func`` constraints::

                   8.0  216.6   clock uncertainty
                 -15.5  201.1   clock reconvergence pessimism
                   4.8  205.8   library hold time
                          7.0   slack (MET)

and 15.0 ps with the flow constraints, where the uncertainty line is
missing::

   -15.5  193.1   clock reconvergence pessimism
     4.8  197.8   library hold time
           15.0   slack (MET)

The repair therefore left the normalizer's flops 8 ps closer to sign-off's
limit than the rest. R4's worst hold endpoint at sign-off, a normalizer scan
input at +5.8 ps, belongs to this group.

3 Fix
=====

The three changes below were first kept as a patch against commit a649182.
They entered the flow as commits e71b1c7 (change 3), 3cff3fe (change 2) and
06ecd55 (change 1) for release 1.1, and section 7 gives the tap that the SRAM
branches took after that:

1. ``flow/scan_restitch.tcl``, sourced by ``cts_repair.tcl`` before the
   repair, reorders each chain along the built tree. A chain keeps its
   flops, its last flop and its port buffers, so lengths, balance and the
   rule on synchronizer first stages stay as they were. Flops are sorted by
   the drivers above them from the root down, and sibling branches in the
   order of their flops' mean place in the location order, so that a chain
   still runs through its own slice. The chain listing is written again.
2. ``cts_repair.tcl`` gives each SRAM a BUFx12 of its own beside its clock
   pins, fed from the net two buffer stages above the nearest free register
   leaf. No leaf driver is made a BUFx24 any longer. The SRAM hold
   uncertainty stays at 24 ps, so their inputs are still repaired 16 ps
   beyond sign-off's uncertainty.
3. ``beam_refine_flow.sdc`` sets the normalizer pins' hold uncertainty to
   8 ps again.

H2 was the first run of changes 1 and 2, and it stopped in the hook.
``cts_repair.tcl`` had set a local variable named ``block`` in the procedure
that ORFS sources hooks in, and ``scan_restitch.tcl`` then declared the same
name global::

    Error: cts.tcl, 90 variable "block" already exists

The restitch script now uses the local name. H3 ran changes 1 and 2, and H4
all three. The tree stage of H4 reported::

    [INFO FLW-0923] SRAM g_lane\[1\].u_bank/u_macro: 2 clock pins on clknet_3_6_0_clk_regs through sram_clock_buffer_3
    [INFO FLW-0935] Scan chain 1: 2222 flops restitched along the tree, 4436 um to 11211 um between flops
    [INFO FLW-0935] Scan chain 4: 2222 flops restitched along the tree, 4506 um to 5573 um between flops
    [INFO RSZ-0046] Found 980 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -51.539 | -5060.292 | u_snapshot_rx/port_data[89]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 2132 hold buffers.

4 Results
=========

The table below compares the tree stage of R5 (equal to H1) with H3 and H4.
Slack and skew are read at the tree stage with placement parasitics, so they
are no sign-off figures.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Figure
     - R5, H1
     - H3
     - H4
   * - Hold endpoints found by the repair
     - 5,151
     - 940
     - 980
   * - Hold buffers
     - 9,909
     - 2,093
     - 2,132
   * - of which serving scan inputs only
     - 5,065
     - 248
     - 284
   * - of which serving SRAM inputs
     - 3,951
     - 974 (22 shared ones not split)
     - 994
   * - of which behind input ports
     - 406
     - 396
     - 396
   * - Design area (cells and macros)
     - 19,729 um2
     - 19,159 um2
     - 19,162 um2
   * - Setup slack at SS, ``func``
     - +1.0 ps
     - +1.0 ps
     - +1.0 ps
   * - Hold slack at FF, ``func`` / ``shift``
     - +7.0 / +7.0 ps
     - +9.9 / +9.9 ps
     - +14.9 / +14.9 ps
   * - Hold slack at TT, ``func``
     - +13.3 ps
     - +19.8 ps
     - +22.9 ps
   * - Setup slack at SS into / from the SRAMs
     - +565.8 / +433.2 ps
     - +494.8 / +503.2 ps
     - +494.8 / +503.2 ps
   * - Hold slack at FF from the SRAM outputs
     - +182.2 ps
     - +140.8 ps
     - +140.8 ps
   * - Skew of ``clk`` over flops, SS / TT / FF
     - 34.5 / 27.4 / 23.7 ps
     - 30.4 / 23.2 / 20.3 ps
     - 30.4 / 23.2 / 20.3 ps
   * - Skew with the SRAM clock pins, SS / TT / FF
     - 45.1 / 37.7 / 33.9 ps
     - 76.3 / 57.4 / 47.0 ps
     - 76.3 / 57.4 / 47.0 ps
   * - SRAM clock against the flop mean at FF
     - +2.0 to +20.5 ps
     - -38.9 to -23.1 ps
     - -38.9 to -23.1 ps
   * - SRAM clock-pin slew at TT, worst
     - 49.7 ps
     - \-
     - 34.2 ps
   * - Clock power at TT, default activity
     - 17.8 mW
     - 17.9 mW
     - 17.9 mW
   * - Total power at TT, default activity
     - 541 mW
     - 538 mW
     - 538 mW
   * - Scan wire between flops, Manhattan at placement
     - 32,761 um
     - 47,052 um
     - 47,052 um
   * - Time of the repair after the tree
     - 391 s (R5, 8 threads), 447 s (H1, 2 threads)
     - 204 s (2 threads)
     - 186 s (2 threads)

The skew with SRAMs grows on purpose, since the SRAMs are now clocked
ahead of the flops. The flop skew fell by 3 to 4 ps. This fits the SRAM
pins no longer loading register leaves, but the cause was not traced. Hold at FF rose from +7.0 to +14.9 ps, the
part from 9.9 to 14.9 ps being the normalizer's restored uncertainty, which
cost 39 buffers.

5 Global route (H5)
===================

H5 ran the flow's global route with its repair on H4's database, on three
threads in 40 minutes (R5: 27 minutes on eight). The table below sets it
beside R5's own global route. Its slack is the flow's report with
global-route parasitics and the flow constraints.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - R5
     - H5 (on H4)
   * - Overflow
     - 0
     - 0
   * - Routing demand, total / M2
     - 19.32% / 38.78%
     - 19.56% / 39.57%
   * - Setup endpoints found by the repair
     - 84
     - 148
   * - Hold endpoints found, hold buffers inserted
     - 224, 228
     - 56, 56
   * - Worst setup slack and TNS after the repair
     - -0.15 ps, -0.20 ps
     - -0.51 ps, -0.51 ps
   * - Worst hold slack after the repair
     - +15.03 ps
     - +15.03 ps
   * - Design area
     - 19,750 um2
     - 19,175 um2
   * - Clock power, total power at SS, default activity
     - 14.9 mW, 493 mW
     - 15.0 mW, 490 mW

The longer chains raise the routing demand by 1.3% without overflow. Setup
after global routing is 0.4 ps worse than R5's. R4 went from -0.1 ps at
global route to +7.3 ps at sign-off, so whether H4 keeps that figure is
open until it is routed and signed off. The flow's clock skew report still
gives about 170 ps for ``clk`` (167.5 ps in R5, 172.4 ps in H5), which is
the clock gates' distance from the enable flops that drive them, not the
register skew.

6 What remains and what was not checked
=======================================

The chains got 14,291 um longer between flops, mostly chains 1 and 2, whose
slices hold the clock-gated slots of ``snapshot_rx``. Global routing absorbed
this (H5), but detailed routing and setup with extracted parasitics were not
checked. The SRAM inputs still take 994 buffers: the worst of them needed
57 ps at FF, and two buffer stages give about 40 ps. One stage more would
feed the SRAM buffers from nets 30 to 100 um away and was not tried. The
input ports keep their 396 buffers.

The floorplan check, given H4's tree database as the placed one, traces all
eight chains with their flop counts unchanged (130, and 2,222 to 2,223) and
passes. The scan shift check (``checks/scan_shift.py``) on the netlist of
H4's tree database shifted a pattern through all eight chains in 12 minutes::

    scan_shift: PASS 8 chains, 15687 flops, longest 2223

It was not run on a routed netlist.

No run was routed in detail or signed off. Clocking the SRAMs earlier
changes their insertion delay in the integration notes (L1), and the
specification's estimate of the SRAM hold buffers. The change is adopted
only after a clean rebuild with it signs off with setup at SS of at least
+7.3 ps, R4's figure, and hold at FF met in both modes.

7 Adoption and the SRAM tap (H4A, H6)
=====================================

H4A ran the tree stage of commit 1c4b75c, the first with the three changes
as commits, on three threads from a copy of R5's ``3_place.odb``. The scan
listing of the placement stage is now read and never written by the tree
stage, whose order goes to ``4_scan_chains.txt``, so that the stage can run
again on the same placement. H4A's ``4_cts.odb`` has the same SHA-1 as
H4's (``3dc5e9a2``), so the committed flow repeats H4 exactly.

H6 is H4A with the SRAM clock buffers fed three buffer stages above the
nearest register leaf instead of two, which section 6 left untried. It ran
the same way in 8 min 23 s. The tree stage reported::

    [INFO FLW-0923] SRAM g_lane\[1\].u_bank/u_macro: 2 clock pins on clknet_2_3_0_clk_regs through sram_clock_buffer_3
    [INFO RSZ-0046] Found 636 endpoints with hold violations.
            0 |       0 |       0 |            0 |    +0.0% | -49.516 | -4702.084 | u_snapshot_rx/port_data[89]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 1237 hold buffers.

The figures below come from ``flow/hold_report.tcl`` on both tree databases
with placement parasitics (H4A at SS only, since its database equals H4's).
The classes of H6 are counted with the report of commit 2e8217d, which fixes
how input-port buffers were told apart (section 8).

.. list-table::
   :header-rows: 1
   :widths: 46 18 18

   * - Figure
     - H4, H4A (two stages)
     - H6 (three stages)
   * - Hold buffers
     - 2,132
     - 1,237
   * - of which serving SRAM inputs, alone or shared
     - 994
     - 83
   * - of which serving scan inputs only
     - 284
     - 289
   * - of which behind input ports
     - 396 (counted as in section 2)
     - 741
   * - of which functional flop inputs, alone or through logic
     - \-
     - 122
   * - Design area (cells and macros)
     - 19,162 um2
     - 19,097 um2
   * - Setup slack at SS, ``func``
     - +1.0 ps
     - +0.8 ps
   * - Setup slack at SS into / from the SRAMs
     - +494.8 / +503.2 ps
     - +466.6 / +541.0 ps
   * - Hold slack at FF into / from the SRAMs
     - \-
     - +30.9 / +119.2 ps
   * - SRAM clock against the flop mean at SS
     - -49.4 ps (mean)
     - -83.1 ps (mean)
   * - Skew of ``clk`` over flops at SS
     - 30.4 ps
     - 36.1 ps
   * - Skew of ``clk`` over flops at FF
     - 20.3 ps
     - 26.2 ps
   * - Worst setup slack of the 16 clock-gate enables at SS
     - +589.0 ps
     - +581.7 ps

The third stage takes the SRAM clocks about 34 ps earlier, and the SRAM
inputs' buffers fall from 994 to 83 while their setup slack keeps +467 ps.
The cost is on the tree: the branches to the SRAM buffers run 30 to 100 um
from nets two levels below the root, and their load widened the flops'
skew by about 6 ps at both corners. Worst setup moved by 0.2 ps. The third
stage was adopted in commit af55197, and release 1.1 routes and signs it
off (R6). The two-stage tap was routed only globally (H5), and the
three-stage tap in detail only in R6, so the two were not compared after
detailed routing.

8 Input ports (H7)
==================

Section 2 counted a hold buffer as behind an input port only if the port
drove its chain directly or through the port's own input buffer. Where the
repair had put hold buffers on both sides of that input buffer, the ones
after it were counted as serving functional flop inputs. The report of
commit 2e8217d follows such chains back to the port. Counted so, R5's
routed database holds 756 buffers behind input ports and 83 on functional
flop inputs alone, where section 2 gave 406 and 409, and H6 holds 741 and
122.

The input ports' buffers follow from their budget. Every input is timed
with a minimum input delay of 0 ps from a register that the constraints take
at the clock's mean arrival, and the capture flop next to the pin lies on
another branch of the tree. In the flow's own view of H6 at FF, with
placement parasitics, the path from ``s_axis_tdata[0]`` launches at that
register's early arrival and is captured at the late arrival of
``u_snapshot_rx/port_data[0]``::

      0.6  191.6 ^ g_lane[1].u_lane/digits_real[27]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      0.0  191.6 v input external delay
      9.6  202.0 v hold10201/Y (BUFx2_ASAP7_75t_L)
      ...
      9.6  259.4 v hold10204/Y (BUFx2_ASAP7_75t_L)
      0.5  223.0 ^ u_snapshot_rx/port_data[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)
      8.0  231.0   clock uncertainty
      4.9  236.0   library hold time
            23.5   slack (MET)

The two arrivals are 31.4 ps apart, most of it the 5% early and late
derates on about 200 ps of tree, which the pessimism removal does not take
back on a path from a port. With 8 ps of uncertainty and 4.9 ps of library
hold, the path needs 44.3 ps, and 59.3 ps with the flow's repair margin of
15 ps. The port's own input buffer gives 9.6 ps, and each hold buffer about
as much, so the repair needs five or six buffers on each such port.

H7 checked that the count is the repair's need and not an overshoot. In an
OpenROAD session on H6's tree database, with the flow's settings (ORFS
``run`` target, the flow's excluded cells, the tree's clock wire model), it
removed the 734 hold buffers that lie between an input port and its first
register or logic gate, and ran the hold repair again with the flow's margin
(``repair_timing -hold -setup_margin 0 -hold_margin 15 -repair_tns 100``).
The script is ``h7_port_hold.tcl`` in this folder::

    [INFO RSZ-0026] Removed 734 buffers.
    [INFO RSZ-0046] Found 153 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 734 hold buffers.

Without the buffers the path above had -32.4 ps at FF and -42.2 ps at SS.
The repair put back the same count. Of the 734 removed, 576 stood on the
96 ``s_axis_tdata`` inputs, 98 on ``reg_wdata``, 36 on ``reg_addr``, 11 on
``scan_in`` and 13 on the other inputs. Traced the same way after the
repair, 725 stand on the port paths (574 on ``s_axis_tdata``, 98 on
``reg_wdata``, 36 on ``reg_addr``), and 9 went to paths that the trace does
not reach. The buffers therefore follow from the minimum input delay of
0 ps, the derates and the flow's margin, none of which this release changes,
and none was removed. A first H7 session without the flow's excluded cells
repaired the same paths with 250 cells, mostly ``HB4xp67`` delay cells, which
the flow does not use.
