=====================================================
K2: fanout and stage-slack checks at their full scope
=====================================================

The own checks fanout and stage_slack were widened to the registers that the
specification names (*Beam refinement engine specification*, sections 6.5
and 6.6). Before the RTL was changed, both were run on a synthesis of
release 1.1's RTL: ``make synth THREADS=4`` in a clone of commit 2beee8b,
whose RTL equals release 1.1's, and the checks of commit be94685 on its
``1_synth.odb`` with no parasitics and ideal clocks. Both failed, as they
should on that RTL.

The fanout check found the normalizer's take strobe and the codeword chain
select far over the limit, and the search-phase and diagonal-compare selects
as well (``_3436_`` is the register that Yosys made of the chain bit that
selects the largest diagonal for the comparison)::

    sequencer: u_sequencer.*                         429
    to_lane: reach a lane input                      353
    registers judged, each once                     2585
       271 loads  u_sequencer.take_line[8]$_SDFF_PP0_/QN (sequencer)
       258 loads  u_sequencer.corr_chain$_SDFFE_PP0P_/QN (sequencer,to_lane)
       104 loads  u_sequencer.position[2]$_SDFFE_PP0P_/QN (sequencer)
        68 loads  u_sequencer._3436_/QN (sequencer)
        58 loads  u_sequencer.position[1]$_SDFFE_PP0P_/QN (sequencer)
        31 loads  u_sequencer.position[4]$_SDFFE_PP0P_/QN (sequencer)
    fanout: FAIL no register in g_lane[*].u_lane.mul0_operand_*, g_lane[*].u_lane.mul0_digits_*

The stage check left the lane's operand and digit registers in no group::

    registers of the lanes and the normalizer in no group: 1280
        384  g_lane[*].u_lane.digits_imag[*]
        384  g_lane[*].u_lane.digits_real[*]
        256  g_lane[*].u_lane.operand_imag[*]
        256  g_lane[*].u_lane.operand_real[*]
    stage_slack: FAIL 1280 registers of the lanes and the normalizer in no group, first g_lane[0].u_lane.digits_imag[0]

On that netlist (ideal clocks, no wires) the stages' worst slacks were
287.7 ps (``nar1``) to 596.9 ps (``scr1``, the store read) and 542.1 ps
(``shf1``, the shift), against 300 to 390 ps for the multiplier, sum-of-squares
and Newton stages. The two stages of the scaling pipeline ahead of the
multiplier carry less logic than the others, so the spread was expected to
be at risk after routing.

A synthesis of the sequencer alone (Yosys ``synth -flatten`` and ABC with the
slow LVT Liberty, loads counted as the check counts them) was used while the
copies were chosen. After the copies of commit dea6afe the sequencer's
largest load was 24 on ``phase`` bit 5, the correlation phase of the
recoded state machine. The correlation counter, reads and issues were then
moved to the register ``corr_active``, and the largest load fell to 18.

The flow's synthesis of commit dea6afe passed the fanout check, but each
copy of the take strobe drove 22 to 24 loads, three per bit of its 8-bit
slice::

    fanout: PASS worst 24 loads <= 24 at u_sequencer.g_take_copy[0].copy_take$_DFF_P_/QN over 3924 registers

With no margin left for the flow's repair, the slice was cut to 6 bits (33
copies). The flow's synthesis of that RTL then put the chain bit of the
diagonal event counter at 78 loads (it had 6 in the synthesis before):
ABC spread it into the write enable of every bit of the two largest-value
registers, behind the late comparison. The per-chain registers and their
copies were replaced by a running maximum of the current chain, which needs
no chain select, and the iteration phase got a register of its own as the
correlation phase had (``iter_active``). The sequencer's largest load in its
own synthesis was then 21, on the shift phase. The stage check on that synthesis found every
register of the lanes and the normalizer in a group, and a spread of
334.8 ps between ``nar1`` (250.2 ps) and ``scr1`` (585.0 ps).

The three assertions that the copies brought were each seen to fail once on a
copy of the RTL made wrong on purpose, in a bench run (``signoff run
--only design,bench``) of that copy. The copies were of the RTL of commit
dea6afe, and for ``iter_active`` of the commit that added it, so the line
numbers are theirs:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bad input
     - Output
   * - ``corr_active`` cleared one cycle early
     - ``%Error: sequencer.sv:665: Assertion failed in
       beam_refine_tb.dut.u_sequencer``, every run failed
   * - ``iter_active`` cleared after chain 0's last row of the last
       iteration
     - ``%Error: sequencer.sv:668: Assertion failed in
       beam_refine_tb.dut.u_sequencer``, every run failed
   * - take copy 3 made from the take line's stage two before
     - ``%Error: normalizer.sv:883: Assertion failed in
       beam_refine_tb.dut.u_normalizer``, every run failed
