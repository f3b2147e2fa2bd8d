===============================================================
E8 and X13: the CODEBOOK_SIZE ECO on release 1.1's routed block
===============================================================

Release 1.2 adds the register CODEBOOK_SIZE (*Beam refinement engine
interface*, section 5.3) to release 1.1 as a functional ECO on R6, the
routed database of release 1.1. The patches in ``eco/`` change the RTL, the
model and the testbench of a copy of the project, and ``make eco`` takes
the changed cones from the copy's synthesis into a copy of R6's database.
E8 is the first run of that stage. Its layout has not been judged yet.
X13 is the function group of the ECO's sign-off configuration on the
patched copy.

1 The runs
==========

E8 is ``make eco THREADS=8`` at commit c934981, with an empty HOME and only
PATH, FLOW_HOME and PYTHON_EXE set, in a workspace whose build folder held
a copy of R6's flow folder (``6_final.odb`` SHA-256 b86d10e52f8a). The
stage's extraction of R6 (``signoff run --only parasitics``, 693 s) was
taken from run XP, the same command run on R6 before, whose SPEF files
equal those of R6's sign-off run apart from their date line. It was placed
in the workspace with the database's checksum, so the stage kept it. A first session of the same script by
hand (E8a) showed the patch, placement, clock, scan and repair steps as E8
repeats them, and was stopped in its detailed route, at 34.6 GB, to leave
the memory to E8.

E8's copy held the RTL and model patches only. The testbench patch was
added afterwards (commit 6c22847), and ``make eco-source`` at 5bbe9a1 wrote
the copy and the design description again in E8's workspace. The testbench
does not enter the synthesis or the ECO.

2 The patch
===========

The patched RTL synthesized to a netlist that differs from R6's in far more
than the change: the flow's synthesis picks drive strength, threshold
flavour and buffering from the loads, so unchanged modules (the lanes, the
vector file) came out with other gates and buffers. A structural comparison
of the register cones therefore marked 3,862 register pins as changed.
``flow/eco_patch.py`` compares functions instead. It evaluates both flat
netlists on 2,048 random vectors at the registers, macro outputs and ports,
matched by name, with the gate functions from the Liberty files, and it
marks a pin touched when its function differs or when its cone reads a new
register. Random vectors seldom meet a wide equality (the end of
correlation compares an 11-bit count), so the second rule is the one that
found the phase register. The sign-off equivalence check then proves every
other register unchanged on the final layout. One register copy that
synthesis names by number only was matched by its cone::

    eco_patch: register copy u_sequencer/_3609_ is u_sequencer/_3436_ of the base netlist
    eco_patch:   157 cone cells in top
    eco_patch:    67 cone cells in u_quantizer
    eco_patch:   184 cone cells in u_sequencer
    eco_patch:     9 cone cells in u_snapshot_rx

The touched register pins are listed below. The cone cells that the top
level lists come from the register port, which synthesis flattens into the
top, and the nine in ``u_snapshot_rx`` are the gates of the snapshot-done
signal that the copy of ``groups`` reads.

.. list-table::
   :header-rows: 1
   :widths: 45 15 40

   * - Register pins
     - Kind
     - Function
   * - ``u_reg_port.codebook_groups[5:0]``
     - new
     - CODEBOOK_SIZE.groups
   * - ``u_sequencer/corr_groups[5:0]``
     - new
     - copy of ``groups`` at the set's first snapshot
   * - ``u_reg_port.u_bridge.transfer_rdata[5:0]``
     - reads a new register
     - read data of 0x003
   * - ``u_sequencer/phase[5]``, ``phase[10]``
     - reads a new register
     - end of correlation
   * - ``u_sequencer/issue[6]``, ``issue[20]``
     - reads a new register
     - issue valid and codeword swap
   * - ``u_sequencer/cb_read[1:0]``, ``load_line[0][3:0]``
     - reads a new register
     - codebook reads and lane loads stop after the last group
   * - ``u_quantizer/mag1_last``
     - reads a new register
     - last codeword of the last scored group

3 Insertion
===========

The script ``flow/eco.tcl`` creates the 417 cone cells and 12 flops (scan
twins, ``SDFHx1``), connects each touched pin to its new cone and removes the
old cones' cells that then drive nothing, back to the registers::

    [INFO FLW-0960] ECO: 429 cells and 12 registers added, 29 register pins take a new cone
    [INFO FLW-0961] ECO: 79 cells of the old cones removed

Each new cell starts at the mean place of its neighbours and is legalized
with every start cell locked. The legalization moved the new cells by
1,059 um in all, 2.5 um each on average, and no start cell.

The six CODEBOOK_SIZE flops take the leaves of CONTROL's registers
(``clknet_leaf_842_clk_regs`` beside ``control_snapshots[5]`` and
``clknet_leaf_839_clk_regs`` beside ``control_snapshots[1]``), and the
six copies the leaves of the sequencer's codebook-read registers (846 and
847). Neither unit is behind a clock gate. Each new flop went ahead of the
nearest flop of the shortest ``clk`` chain, which keeps chains 1 to 7
within one flop of each other (2,224 flops each, chain 7 2,225). The
nearest flops of the shortest chains lie far from the register port in
some cases (a lane and the normalizer), so six of the twelve scan links
cross the lane array.

4 Repair
========

Every pin of the 29 touched registers, the scan inputs of the new flops and
of the flops after them, and every register on the four reloaded leaves
counts as touched (138 pins). With the sign-off parasitics of R6 and global
route estimates for the changed nets::

    [INFO FLW-0966] ECO before repair: 138 touched pins, worst setup 134.125717, worst hold -14.490548
    [INFO RSZ-0098] No setup violations found
    [INFO RSZ-0046] Found 13 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    [INFO FLW-0966] ECO after repair: 138 touched pins, worst setup 134.125717, worst hold 7.078505

The worst of the 13 hold misses, -14.5 ps, was the scan input of
``g_lane[2].u_lane/mul1_imag_rows[61]``, which a new flop now drives. Setup repair had
the start cells marked don't-touch and found nothing under 7.5 ps. Hold
repair at 7 ps, below the untouched paths' 8.0 ps, changed no start cell.

X13: the function checks of the ECO's configuration
===================================================

X13 is ``signoff run signoff/beam_refine_eco.toml -j 7 --only
lock,design,bench,coverage,mutants`` in E8's workspace at commit ba06cd2,
after ``make eco-source`` there, so on the patched RTL and the patched bench
with its cases from the patched model. It ran beside E8's route in 10 min
24 s::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 30 s
    PASS  bench        14 of 14 items passed, 157 s
    PASS  coverage     3 of 3 items passed, 192 s
    PASS  mutants      2 of 2 items passed, 621 s
    figures: bench_snapshot_cycles=128 bench_report_cycles=4663 bench_groups63_report_cycles=2657 bench_groups0_report_cycles=641

Coverage was 99.56% of lines and 99.25% of branches (release 1.1: 99.6%
and 99.2%). The mutants caught were 29 of 30 and 19 of 20 in control
logic, and the survivors were the two that release 1.1 already had
(normalizer 30, lane 109). The bench's runs took 96 s in all, against
the 40 s that sign-off advises. The release 1.1 bench alone had already
exceeded that on this machine. The other checks of the configuration need
the ECO's layout and were not run.

5 Route
=======

The changed nets lost their wires (609 ``reroute`` lines in the stage's
``eco_changes.txt``, the four reloaded clock leaves and the scan-enable nets
of the flops that the new flops precede among them), and the tree's 47 non-default rules were taken off for the route as
in release 1.0's ECO. The detailed route then ran as a whole-block route at
34 to 35 GB, about 22 min an iteration while it ripped up every window.
Twice it stopped on DRT-1231 in its third iteration, on pins that the ECO
did not touch, and the stage destroyed that net's wires and started again::

    [INFO DRT-0199]   Number of violations = 2181.
    [INFO DRT-0199]   Number of violations = 316.
    [ERROR DRT-1231] Pin g_codebook\[1\].u_codebook/macro_write_data\[3\]$_DFF_P_/SI does not have access point
    [INFO DRT-0199]   Number of violations = 2429.
    [INFO DRT-0199]   Number of violations = 573.
    [ERROR DRT-1231] Pin g_lane\[3\].u_lane/in_cov_a\[14\]$_DFF_P_/SE does not have access point

The third route passed its third iteration and then stopped improving,
and the stage failed with the database kept as ``6_1_fill_failed.odb``::

    [INFO DRT-0199]   Number of violations = 2666.
    [INFO DRT-0199]   Number of violations = 794.
    [INFO DRT-0199]   Number of violations = 705.
    [INFO DRT-0199]   Number of violations = 591.
    [INFO DRT-0199]   Number of violations = 504.
    [INFO ANT-0002] Found 0 net violations.
    [ERROR FLW-0945] ECO: 504 routing violations left, database kept as _failed

E8 took 3 h 0 min from the patched copy to this failure, almost all of it
in the three routes. The 504 markers are 175 end-of-line keep-outs, 134
shorts, 62 metal spacing, 58 cut spacing and 42 end-of-line spacing, 325 of
them on M2 and 108 on M3. 355 involve a net of the ECO, and 284 lie in one
window of 20 x 20 um at x 180 to 200 um, y 40 to 60 um, in the east strip
beside CONTROL's registers, where the register port's cones went::

    violation type: Lef58SpacingEndOfLine
        srcs: net:eco2782_Y net:eco5165_Y
        bbox = (191.9030, 41.9220) - (191.9290, 41.9400) on Layer M2

Release 1.0's ECO (E6) started at 123 violations with 224 rerouted nets and
ended clean. E8 started at 2,181 with 609, and the cause of its failure is
the density of new cells in one spot. Each new cell was placed at the mean
of its neighbours, so the 157 cells of the register port's cones (the
write of CODEBOOK_SIZE, and for each ``transfer_rdata`` bit a whole new copy
of the read multiplexer) and the CODEBOOK_SIZE flops landed in the few free sites
around the register port, in a strip already at 60% density. The two
DRT-1231 stops on pins that the ECO did not touch are in line with that.
The next attempt can build the read-data change as a delta on the existing
cone (an OR of ``select & groups`` into each bit, because 0x003 read 0
before), which keeps the old cells and adds a few gates a bit. It can also
spread the new cells over free sites with a density limit and take the
smallest scan-enable net nearby. None of these has been tried.

6 Reloaded clock leaves
=======================

The four leaves that gained sinks carry 61 sinks, of which 12 are the new
flops and one a tree dummy load. Their clock arrival and worst slack in R6
were read with ``flow/eco_sinks.tcl`` on R6's sign-off layout and
parasitics, one corner per session (``SINK`` lines, for instance)::

    SINK SS u_sequencer/status_sets_done\[1\]$_SDFFE_PP0P_   arrival   315.9 setup   522.3 hold    95.9
    SINK SS u_reg_port.control_snapshots\[5\]$_SDFFE_PP1P_   arrival   315.9 setup   469.7 hold   117.0

The same lines after the ECO need the sign-off parasitics of a routed ECO
layout, so the before-and-after table is still open.

7 Not run, and open
===================

- E8 failed in its detailed route with 504 violations. The ECO's sign-off
  run (``make signoff-eco``), the own checks on its database, ``make
  views`` and the picture of its cells (``make picture-eco``) need a routed
  layout and were not run.
- The clean ``make signoff`` of a release 1.2 candidate and the release run
  were not started: the rebuild of release 1.1 alone takes about four
  hours at eight threads (R6).
- Each new flop takes the scan enable of the flop after it in its chain,
  and a net that gains a pin is routed again whole. Taking the smallest
  enable net nearby would reroute less. Neither this nor a chain choice
  that keeps the scan links short has been tried.
- The functional comparison rests on random vectors. A register pin whose
  function changes only on a wide equality and reads no new register would
  be missed, and only the sign-off equivalence check would show it.
- Five hand-made mutants of the new logic survive the patched bench (the
  reset value of the copy, reads, swaps and issues continuing past the last
  group, and a correlation that ends one cycle later). They change no port
  that the bench sees, which was judged from the RTL and not proved. The
  draw of the sign-off mutants held one mutant of the new logic, which the
  groups run caught.
- ``check_unmapped`` of the locked bench drew random unmapped addresses
  from 0x003 upwards. The patch starts them at 0x004, as part of taking
  0x003 out of the unmapped addresses.
