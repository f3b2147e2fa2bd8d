======================
Design review record
======================

.. sectnum::
   :suffix: .

Scope
=====

The architecture plan of the beam refinement engine was reviewed against its
requirements before design work began. The reviewers had taken no part in the
plan. They worked concrete cases through it, recomputed its budgets and
reported only faults that they could show with a failing case. The first
review gave findings R1-1 to R1-20. The revised plan was reviewed again, which
gave R2-1 to R2-6. The plan was fixed in each case, and the fixes are part of
*Beam refinement engine specification* and *Beam refinement engine interface*.

Covering runs and checks
========================

Each finding is covered by a run of the testbench, by one of the project's own
checks, by a flow run or by the sign-off command. They are listed below under
the names used in the findings.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Run or check
     - What it does
   * - bench run workload
     - Sustained stream of full sets. It measures the snapshot interval and
       the report latency and gives the activity for power.
   * - bench run cases
     - Cases written by the reference model, checked bit-exact for results,
       shifts and frame-error counts. They cover iteration counts 1, 8 and
       16, different matrices in the two chains, an all-zero matrix, phase
       wrap from 63 to 0 and ties in correlation and local search. Each case
       is played again with the winning codeword rewritten after scoring.
   * - bench run regs
     - Register port with back-to-back requests, every register, codebook
       reads and quarter writes during accumulation and correlation, the
       acknowledge latency bound and control writes within a set
   * - bench run framing
     - Early and missing ``s_axis_tlast``, with fragments of every length
   * - bench run reset_stream
     - ``rst_n`` alone in mid-stream and ``cfg_rst_n`` alone during a set,
       each followed by a beat and an access in the first cycle after release
   * - bench run reset_reg
     - ``rst_n`` alone in each ``clk`` cycle of a register transfer, and
       ``cfg_rst_n`` alone in each ``cfg_clk`` cycle, codebook writes during
       correlation included
   * - bench run reset_both
     - Both resets at their minimum lengths at random times in traffic,
       released in either order, then an access and a full set
   * - own check iteration_latency
     - Measures each power iteration on the RTL from its first covariance
       read to its last vector write, on the cases snap5_it16 and workload
   * - own check xprop
     - Four-state Icarus run in which no control output may be unknown after
       reset
   * - own check stage_slack
     - Worst setup slack of each pipeline stage of *Beam refinement engine
       specification*, section 6.6, and their spread, after placement and
       after routing. Every other register of the lanes and the normalizer
       is in a reported group outside the spread.
   * - own check fanout
     - Loads of the lane operand registers, every sequencer register and
       every register that reaches a lane input through logic, on the
       routed netlist
   * - own check vt_mix
     - Share of SLVT cells in the final netlist
   * - own check scan_shift
     - Shifts a pattern through each of the eight chains of the scan-inserted
       netlist
   * - own check floorplan
     - Holds the placed design to the outline, utilization, keep-outs, pin
       sides, macro orientation, M7 reservation, scan chains and routing
       layers
   * - flow run of the placed design
     - Synthesis, floorplan and placement of the full design, with its
       density map and congestion report
   * - sign-off timing
     - Setup and hold in ``func`` and ``shift`` at the slow and fast
       corners, with the early run on the placed design
   * - sign-off crossing check
     - Clock-domain crossing check in both modes

Findings
========

The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 33 18

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1-1
     - Five lanes still leave lane 0 with four rows per chain, so an
       iteration takes 64 + 37 = 101 cycles against a limit of 99. Three
       lanes pass by only 0.3 cycles.
     - Serious
     - Five lanes dropped. The lane count was later fixed at four
       (R2-4). The iteration was measured at 99 cycles, a tail of 35.
     - own check iteration_latency
   * - R1-2
     - A codebook access held until the set has reported leaves the port
       without an acknowledge if the stream stops mid-set, and no status
       read can get through.
     - Serious
     - Codebook accesses use the macro cycles that the sequencer leaves
       free, as read, merge and write.
     - bench run regs
   * - R1-3
     - With alternating chains, chain 1's first row group is ready at cycle
       86 while chain 0's scaling still reads its y store until cycle 90,
       so one store is overwritten.
     - Serious
     - One y store per chain.
     - bench run cases
   * - R1-4
     - A ``clk`` reset one edge after the bridge raises its acknowledge
       leaves a 941 ps pulse, which the 4 ns side sees only sometimes. One
       stimulus has two outcomes.
     - Serious
     - The ``clk`` side's acknowledge and read data follow the handshake
       through that reset. A request that reached the ``clk`` side
       completes, and any other waits for the end of the reset.
     - bench run reset_reg
   * - R1-5
     - Regions not sized from area put 37,000 cells in the lane array at
       about 79% local density while the east half held little but the
       codebooks.
     - Serious
     - Regions are sized from synthesized area at 60% local density at
       most. The lane array was widened and the codebooks moved east.
     - flow run of the placed design, own check floorplan
   * - R1-6
     - With the seed lookup (about 110 ps) and the mantissa shift (about
       370 ps) in separate cycles, the stage-slack spread exceeds 188 ps
       by construction.
     - Serious
     - Stages are cut by delay, not by operation, and depths are checked
       against the slow Liberty first.
     - own check stage_slack
   * - R1-7
     - Reset assertion reaches the ports a few cycles late, so beats can
       still be taken after the pin falls.
     - Minor
     - The window and its outcome are specified, and the minimum length
       counts from the end of the window.
     - bench run reset_stream, bench run reset_reg
   * - R1-8
     - A clock gate that is off blocks a synchronous reset, so the result
       registers can stay unknown.
     - Minor
     - The only clock gates, the 16 slot gates of the snapshot receiver,
       are enabled by their slot's write enable alone, which the reset
       clears. The slot registers behind them are never read before written
       and carry no reset.
     - own check xprop
   * - R1-9
     - ``cfg_rst_n`` can clear the request fields while the ``clk`` side
       still sees the request.
     - Minor
     - The request fields carry no reset and are copied in the first cycle
       the request is seen.
     - bench run reset_reg
   * - R1-10
     - Lowering the snapshot count from 64 to 10 after 20 snapshots of a
       set makes the counter wrap.
     - Minor
     - Control values are copied at the first snapshot of a set.
     - bench run regs
   * - R1-11
     - Full scale is +32767 but -32768, so a table mirrored by sign gives
       unequal weights for opposite phases.
     - Minor
     - The specification lists the 17 stored values and the sign rule, and
       the model uses the same table.
     - bench run cases
   * - R1-12
     - The structural crossing check fails in ``shift`` through the reset
       bypass unless that mode has its own entry.
     - Minor
     - The reset entry applies to ``func`` only. ``shift`` needs none,
       because ``scan_en`` selects the scan input of every flop, so the
       crossing search finds no functional path there, the reset bypass
       included.
     - sign-off crossing check, own check scan_shift
   * - R1-13
     - Macro pins and output ports have no scan multiplexer, so ``shift``
       cannot be limited to scan paths.
     - Minor
     - Every path is timed at 10 ns in ``shift``. Only the hold checks
       between ``clk`` and ``cfg_clk`` and from both reset pins are cut,
       and those paths keep a bound of one shift period. No shift path runs
       between the clocks, the cut paths end on flop data inputs that
       ``scan_en`` deselects, and the tester holds the reset pins steady.
     - sign-off timing
   * - R1-14
     - The port driver was an RVT cell, while only LVT and SLVT views are
       loaded.
     - Minor
     - ``BUFx2_ASAP7_75t_L`` drives every input.
     - sign-off timing
   * - R1-15
     - About 600 macro inputs have a 50 ps hold requirement and need two or
       three delay buffers each, which neither the cell count nor the
       floorplan allowed for.
     - Minor
     - About 1,500 hold buffers are counted and given room on the macros'
       pin sides.
     - sign-off timing
   * - R1-16
     - An outline of 168 x 112 um does not fall on the row and site grid.
     - Minor
     - An even row count and 7.5 sites per row keep the core exactly 3:2.
       The floorplan script derives the outline from the synthesized area,
       590 rows of 4,425 sites at the first synthesis.
     - own check floorplan
   * - R1-17
     - The 24-load rule also binds the shift amount and mode selects, and
       the shift alone reaches 64 sinks per lane.
     - Minor
     - Copies per lane, split further where needed, with loads counted
       through buffers and inverters.
     - own check fanout
   * - R1-18
     - One codeword register per lane cannot keep up with four codewords
       every 16 cycles.
     - Minor
     - A next-codeword register in each lane.
     - bench run workload
   * - R1-19
     - The lane multipliers have no free slot for the gain magnitude during
       correlation.
     - Minor
     - A magnitude unit in the quantizer.
     - bench run workload
   * - R1-20
     - It was unclear whether the phase weights are broadcast, which
       changes the fanout of every lane operand.
     - Minor
     - Each lane uses its own codeword's weights in correlation. Only the
       vector element, and in local search the current phase, are
       broadcast.
     - own check fanout
   * - R2-1
     - The winning codeword has left the lanes before its gain is known.
       Reading it again by index for local search can meet a register
       access, and a rewrite after scoring mixes new phases with the old
       correlation sum.
     - Serious
     - The quantizer holds the scored codewords until compared and keeps
       the winner's phases and exact correlation. Local search starts from
       them without reading the macro.
     - bench run cases, bench run regs
   * - R2-2
     - A codebook write overtaken by a ``clk`` reset can be acknowledged
       and never stored.
     - Serious
     - Only a finished access keeps its acknowledge through ``rst_n``. An
       unfinished one is performed again from the held request after the
       reset.
     - bench run reset_reg
   * - R2-3
     - Requests sent back to back can hang the port or lose a write.
     - Serious
     - ``reg_req`` in the cycle after ``reg_ack`` is a new request, and the
       sample taken in the acknowledge cycle is ignored.
     - bench run regs, with no idle cycle between requests
   * - R2-4
     - At three lanes a snapshot takes 192 cycles, over the 128-cycle goal,
       and the banks and codebooks make eight macros instead of six.
     - Serious
     - The lane count is fixed at four. The cell estimate is corrected
       instead, to 117,020 cells at the first synthesis.
     - bench run workload
   * - R2-5
     - Local-search steps of equal gain had no order, so the model and the
       RTL could take different steps.
     - Minor
     - Lowest element first, plus before minus, in the model and the RTL.
     - bench run cases
   * - R2-6
     - The outcome of a snapshot with an early or missing
       ``s_axis_tlast`` was not defined.
     - Minor
     - Such a snapshot is discarded and not counted, reception restarts
       after the next ``s_axis_tlast``, and STATUS counts the discard.
     - bench run framing

Release 1.2 review
==================

Release 1.2 adds the CODEBOOK_SIZE register (*Beam refinement engine
interface*, section 5.3) as a functional ECO on release 1.1's routed
database. Section 9 of the plan, which describes the change and the ECO, was
reviewed against the requirements, with the rest of the plan as context. The
review gave findings R3-1 to R3-7, three of them serious. They apply to
release 1.2 only and are listed below.

.. list-table::
   :header-rows: 1
   :widths: 7 33 9 33 18

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R3-1
     - The plan took the difference between the two synthesized netlists
       as the ECO. A flat resynthesis renumbers every combinational cell,
       and the routed database holds scan, tree, hold and repair cells that
       no synthesized netlist has, so such a difference replaces placed
       cells far outside the sequencer and the register port.
     - Serious
     - The patch holds only the fan-in cones of the register pins whose
       function the change alters, bounded by register pins, and is
       inserted by script. The resynthesized patched RTL is the
       equivalence reference.
     - sign-off of the ECO (frozen, equiv, goal cells_moved), the ECO's
       listing of cells added and removed by unit
   * - R3-2
     - A new flop on an existing clock leaf moves that leaf's other sinks
       by up to 2 ps, which can take an untouched path below the setup and
       TT hold targets.
     - Serious
     - Every register on a leaf that gains sinks counts as touched, with
       the new and changed paths, and touched paths are repaired.
     - sign-off timing of the ECO, the table of the reloaded leaf's sinks
       in the ECO's run record
   * - R3-3
     - A leaf chosen by place alone can sit behind a clock gate that is
       closed when software writes, so the write is lost and the next set
       scores 256 codewords.
     - Serious
     - Each new register is clocked from the leaf of a register of its
       unit that the patched netlist clocks from the same net. CODEBOOK_SIZE
       takes CONTROL's leaf, and neither is gated.
     - bench run groups (writes while idle, accumulating and correlating),
       also in gate simulation of the ECO's netlist, equiv
   * - R3-4
     - The nearest chain to the register port can be the ``cfg_clk``
       chain 0.
     - Minor
     - The new ``clk`` flops join chains 1 to 7 only.
     - own check scan_shift, routed chain trace of own check floorplan
   * - R3-5
     - The latency at ``groups`` = 0 was stated as 3,007 cycles, while the
       formula gives 2,997.
     - Minor
     - 2,997 cycles, with the fixed terms of the specification's
       report-latency table.
     - bench run groups (``groups`` = 0 against 63)
   * - R3-6
     - The abstract is compared with release 1.0's pins while the frozen
       table starts at release 1.1.
     - Minor
     - No change. Release 1.1's pins equal release 1.0's (V6), so both
       checks hold the same pins.
     - views check lef
   * - R3-7
     - Repairing a touched path by upsizing a start cell widens it, and
       legalization then moves a neighbour.
     - Minor
     - Start cells are locked before every legalization and kept from
       repair. Sizing and buffering use new cells.
     - goal cells_moved of the ECO's sign-off

Changes to the plan
===================

The design as built departs from the reviewed plan in the points listed below,
each with the run or check that covers it.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Change
     - Effect
     - Covered by
   * - Lane multiplier in two stages (``mul1_``, ``mul2_``) instead of three
     - Lane result 7 cycles after its command
     - own check iteration_latency, own check stage_slack
   * - Rounded normalizer output registered in ``scl2_`` before the write
     - Normalizer tail 28 cycles, iteration 97 cycles
     - own check iteration_latency, own check stage_slack
   * - Mantissa count and shift in a stage of their own (``nrm1_``) ahead
       of the seed lookup, and the store read one cycle ahead of the
       scaling shift, after the routed R2 kept 19 ps in the shared cycle
     - Normalizer tail 30 cycles, iteration 99 cycles
     - own check iteration_latency, own check stage_slack
   * - One magnitude unit in the quantizer, one search element every other
       cycle
     - 51 cycles per search step, and a report latency of 5,071 cycles
       with 16 search steps on both chains at eight iterations
     - bench run workload, bench run cases
   * - Cell count corrected from 50,000 to the first synthesis
     - 117,020 cells, outline 590 rows of 4,425 sites
     - flow run of the placed design, own check floorplan
