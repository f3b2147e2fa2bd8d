=======================================
Beam refinement engine specification
=======================================

.. sectnum::
   :suffix: .

Design
======

Function
--------

The beam refinement engine (``beam_refine``) steers the analog beam of the
modem's two RF chains. Each chain drives a 16-element phase-shifter subarray.
For each chain the block sums the 16x16 spatial covariance over a set of
channel-estimate snapshots, finds the dominant eigenvector of that matrix by
power iteration, and maps the eigenvector to the best of 256 stored
phase-shifter codewords. A local search then refines the codeword one element
at a time. The block reports one codeword and its gain per chain.

The block is a flat ASAP7 hard macro with six SRAM macros, and its size is
given in section 1.2. Its datapath runs on
``clk`` at 941 ps. A register port on ``cfg_clk`` sets the control values,
reads the status and loads the two codebooks. The ports, registers and their
behaviour are specified in the document *Beam refinement engine interface*.

Four complex multiply-accumulate lanes serve every phase of a refinement.
The same lanes update the covariance, compute the matrix-vector products of
the power iteration, correlate codewords and evaluate the local-search steps.
The normalizer and the quantizer have multipliers of their own.
Every result is bit-exact against the reference model, which implements the
arithmetic of section 2.

Units
-----

The RTL has one module per file. The units and their cell counts at the first
synthesis of the full design are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - Unit
     - Function
     - Cells, first synthesis
   * - ``snapshot_rx``
     - Stream slave with a two-entry skid buffer, framing check and two
       snapshot buffers of 32 complex 12-bit estimates
     - 4,946
   * - ``mac_lane`` (x4)
     - Per-lane operand and select copies, covariance narrowing, complex
       16x16 multiplier, 40-bit accumulator, covariance read-modify-write,
       current and next codeword registers, phase-to-weight table
     - about 10,300 each
   * - ``cov_bank`` (x4)
     - Wrapper of ``fakeregfile_128x64``, two-port, 128 words of 64 bits
     - macro
   * - ``vector_file``
     - Vector registers for both chains (16 complex Q1.15 elements each) and
       the per-lane broadcast copies
     - 9,582
   * - ``normalizer``
     - One y store per chain, sum of squares, reciprocal square root, scaling
     - 30,003
   * - ``quantizer``
     - Gain magnitude unit, best-codeword tracking, local search, result
       formatting
     - 10,075
   * - ``codebook`` (x2)
     - Wrapper of ``fakeram_256x128``, single-port, 256 words of 128 bits,
       one per chain
     - macro
   * - ``sequencer``
     - Phase control, bank and codebook addressing, per-lane enables
     - 2,155
   * - ``reg_port``
     - Register port, clock-domain bridge, control and status registers,
       codebook access engine
     - not listed
   * - ``result_port``
     - Result output registers at the east edge
     - not listed
   * - ``clock_gate``, ``sync_bit``, ``reset_sync``
     - Wrappers of the kit's clock gate and of the synchronizers
     - not listed

The requirements give about 50,000 placed cells as an estimate. The first
synthesis of the full design at four lanes gave 117,020 cells, so the estimate
was corrected to the measured size. Nothing was added or removed to reach a
size: the lane count stays at four (section 1.3), and the later lane rework
implemented the same function in fewer cells (one phase-to-weight table, a
logarithmic shifter for the covariance narrowing and adders of Brent-Kung
form). The frozen RTL synthesizes to 102,686 standard cells and the six SRAM
macros, of which 15,720 cells are flops (run R5, flow synthesis with Yosys,
LVT and SLVT libraries). Scan replacement, the clock tree, hold buffers
(section 6.4) and timing repair are added in the flow, and the placed and
routed counts of R5 are given in the run records.
The specification's planned size is 100,000 cells, and the sign-off size
check allows 1.5 times that, 150,000 cells, for the synthesized netlist.

Lane count
----------

The lane count is fixed at four. Lane *l* owns the covariance rows *i* with
*i* mod 4 = *l* of both chains, so each lane holds 2 x 4 x 16 = 128 entries,
which is exactly one 128-word bank. A snapshot needs 2 x 16 x 16 = 512
complex multiply-accumulates, which four lanes finish in 128 cycles. A power
iteration needs 16 x 16 / 4 = 64 dispatch cycles.

Three lanes are rejected. Lane 0 would own six rows of each chain, so a
snapshot would take 6 x 16 x 2 = 192 cycles and could not be absorbed every
128 cycles. Lane 0 would also hold 192 entries, so every lane needs two banks, so six
banks and two codebooks would make eight macros against the six that the
block is given. Five lanes are rejected too, because lane 0 would still own
four rows of each chain. Neither the snapshot time nor the iteration would
shorten, and a seventh macro would be added.

Data formats and arithmetic
===========================

Notation
--------

All arithmetic is on integers and is exact unless a narrowing is written out.
The following operators define every narrowing of the block.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Operator
     - Definition
   * - RNE(*x*, *n*), *n* >= 1
     - *x* / 2\ :sup:`n` rounded to the nearest integer, ties to the even
       integer, for positive and negative *x* alike
   * - RNE(*x*, *n*), *n* <= 0
     - *x* x 2\ :sup:`-n`, exact
   * - satS(*x*, *w*)
     - *x* clamped to [-2\ :sup:`w-1`, 2\ :sup:`w-1` - 1]
   * - satU(*x*, *w*)
     - *x* clamped to [0, 2\ :sup:`w` - 1]
   * - bitlen(*x*)
     - number of bits of the unsigned integer *x*, with bitlen(1) = 1

A complex value is a pair (I, Q). Where a rule is written for a complex value,
it applies to I and Q separately.

Snapshots and covariance
------------------------

A snapshot holds one 12-bit complex estimate *x*\ :sub:`i` per element *i* =
0 to 15 of each chain. Its beat format is given in *Beam refinement engine
interface*, section 3.1.

For each chain *c* the block forms the sum over the snapshots of a set:

::

   R_c[i][j] = sum over snapshots of x_i * conj(x_j),   0 <= i, j <= 15
   I part    = xI_i * xI_j + xQ_i * xQ_j
   Q part    = xQ_i * xI_j - xI_i * xQ_j

All 256 entries of each chain are stored, not one triangle. The first snapshot
of a set writes its products and later snapshots add to them, so no clear pass
is needed. Each product part is at most 2 x 2\ :sup:`22` = 2\ :sup:`23` in
magnitude, so 64 snapshots stay within 2\ :sup:`29` and the 32-bit sums never
overflow. An entry is stored as one 64-bit bank word with I in bits 31:0 and
Q in bits 63:32. Row *i* is held by lane *i* mod 4 at the bank address below.

::

   address = 64 * c + 16 * (i div 4) + j          (7 bits)

Shift and start vector
----------------------

When the last snapshot of a set has been accumulated, each chain's largest
real diagonal entry D\ :sub:`c` and its index k\ :sub:`c` are known. On a tie
the lowest index is taken. The shift s\ :sub:`c` and the narrowed entries
n\ :sub:`ij` used by the power iteration follow from them.

::

   s_c  = bitlen(D_c) - 15            if D_c > 0
   s_c  = 0                           if D_c = 0 (all-zero matrix)
   n_ij = satS(RNE(R[i][j], s_c), 16)

The shift ranges from -14 to 15, because D\ :sub:`c` lies between 1 and
2\ :sup:`29`. A positive shift is a rounded right shift and a negative one is
an exact left shift, and in both cases the largest diagonal lands in
[2\ :sup:`14`, 2\ :sup:`15`). The shift is kept as a 6-bit two's-complement
value and is readable in the SHIFT register.

An all-zero matrix gives s\ :sub:`c` = 0 and k\ :sub:`c` = 0. Its power
iteration leaves the start vector unchanged (section 2.5), and correlation and
local search then run on that vector by the ordinary rules.

The start vector is e\ :sub:`k`, whose element k\ :sub:`c` is (32767, 0)
while every other element is (0, 0). Vectors are complex Q1.15 with 16-bit I and Q.

Power iteration
---------------

One iteration of chain *c* computes y = N v, where N is the narrowed matrix and
v the chain's current vector. Each y\ :sub:`i` is an exact 40-bit complex sum
of 16 products. Every real product is at most 2\ :sup:`30` in magnitude, so
each part of the sum stays within 2\ :sup:`35` and cannot overflow.

::

   yI_i = sum over j of (nI_ij * vI_j - nQ_ij * vQ_j)
   yQ_i = sum over j of (nI_ij * vQ_j + nQ_ij * vI_j)

The iteration count N\ :sub:`it` is 1 to 16 and applies to each chain. The
chains alternate in the order chain 0 iteration 1, chain 1 iteration 1,
chain 0 iteration 2, and so on.

Normalizer
----------

The normalizer scales y to unit length in Q1.15 and writes it back as the new
v. Its steps are listed below in order.

::

   t_i = satS(RNE(y_i, 12), 24)
   S   = sum over i of (tI_i^2 + tQ_i^2)            (exact, below 2^48)
   e   = (bitlen(S) + 1) div 2
   M   = satU(RNE(S, 2e - 24), 24)                  (in [2^22, 2^24))
   idx = 32 + M[22:18]   if M[23] = 1
   idx = M[21:17]        if M[23] = 0
   r   = seed[idx]
   two Newton steps, each:
       a = satU(RNE(r * r, 16), 19)
       b = satU(RNE(M * a, 24), 19)
       c = max(0, 196608 - b)                       (3.0 in Q2.16)
       r = satU(RNE(r * c, 17), 18)
   v_i = satS(RNE(t_i * r, e + 1), 16)

If S = 0 the vector is written back unchanged. The choice of *e* brings the
mantissa m = M / 2\ :sup:`24` into [1/4, 1), and r approximates
2\ :sup:`16` / sqrt(m) in unsigned Q2.16. Because r is close to
2\ :sup:`16+e` / sqrt(S), the last step gives v\ :sub:`i` close to
2\ :sup:`15` t\ :sub:`i` / sqrt(S), a unit vector in Q1.15.

The 64-entry seed table holds 18-bit unsigned Q2.16 values. Entries 32 to 63
cover m in [1/2 + (idx - 32)/64, 1/2 + (idx - 31)/64), and entries 0 to 31
cover m in [1/4 + idx/128, 1/4 + (idx + 1)/128). Each entry is
2\ :sup:`16` / sqrt(m\ :sub:`mid`) rounded half-even, where m\ :sub:`mid` is
the midpoint of its interval, computed at a precision that makes the rounding
exact. The resulting values are listed below, eight entries per row.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - idx
     - +0
     - +1
     - +2
     - +3
     - +4
     - +5
     - +6
     - +7
   * - 0
     - 130060
     - 128104
     - 126234
     - 124443
     - 122727
     - 121079
     - 119496
     - 117974
   * - 8
     - 116508
     - 115096
     - 113734
     - 112419
     - 111149
     - 109921
     - 108732
     - 107582
   * - 16
     - 106467
     - 105386
     - 104337
     - 103319
     - 102331
     - 101370
     - 100435
     - 99526
   * - 24
     - 98642
     - 97780
     - 96941
     - 96123
     - 95325
     - 94547
     - 93787
     - 93046
   * - 32
     - 91966
     - 90583
     - 89261
     - 87995
     - 86781
     - 85616
     - 84497
     - 83420
   * - 40
     - 82384
     - 81385
     - 80422
     - 79492
     - 78594
     - 77726
     - 76885
     - 76072
   * - 48
     - 75283
     - 74519
     - 73778
     - 73058
     - 72359
     - 71679
     - 71019
     - 70376
   * - 56
     - 69750
     - 69141
     - 68548
     - 67969
     - 67405
     - 66855
     - 66318
     - 65794

Phase weights
-------------

A phase state *p* = 0 to 63 stands for the angle 2 pi *p* / 64. Its weight
w(*p*) = (cos(*p*), sin(*p*)) is read from a quarter-wave table of 17 stored
values.

::

   s[k] = min(32767, RNE_real(32768 * sin(2 pi k / 64))),   k = 0 .. 16

RNE_real rounds the real value to the nearest integer, ties to even. The
stored values are listed below.

.. list-table::
   :header-rows: 1
   :stub-columns: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - s[k]
     - 0
     - 3212
     - 6393
     - 9512
     - 12540
     - 15447
     - 18205
     - 20788
     - 23170
   * - k
     - 9
     - 10
     - 11
     - 12
     - 13
     - 14
     - 15
     - 16
     -
   * - s[k]
     - 25330
     - 27246
     - 28899
     - 30274
     - 31357
     - 32138
     - 32610
     - 32767
     -

Full scale 1.0 would be 32768, which does not fit, so s[16] holds 32767. The
other three quadrants are formed by reflection and negation of the stored
value, as follows.

::

   sin(p) =  s[p]         for  0 <= p <= 16
   sin(p) =  s[32 - p]    for 17 <= p <= 32
   sin(p) = -s[p - 32]    for 33 <= p <= 48
   sin(p) = -s[64 - p]    for 49 <= p <= 63
   cos(p) =  sin((p + 16) mod 64)

A negative weight is the negated stored value, so -1.0 is -32767 and not
-32768. Every weight component therefore lies in [-32767, 32767], and
w(*p* + 32) = -w(*p*) holds exactly.

Correlation and gain
--------------------

A codeword is 128 bits. The phase of element *i* is held in bits 8\ *i* + 5
to 8\ *i*. Bits 8\ *i* + 7 and 8\ *i* + 6 are stored and read back but play no
part in the arithmetic. Each chain has 256 codewords, indexed 0 to 255.

The correlation of a codeword with the vector v and its gain are computed as
follows.

::

   cI   = sum over i of (wI(p_i) * vI_i + wQ(p_i) * vQ_i)      (exact, 40 bits)
   cQ   = sum over i of (wI(p_i) * vQ_i - wQ(p_i) * vI_i)
   cI'  = satS(RNE(cI, 14), 20)
   cQ'  = satS(RNE(cQ, 14), 20)
   gain = satU(RNE(cI'^2 + cQ'^2, 13), 24)

This is c = sum of conj(w(p\ :sub:`i`)) v\ :sub:`i`. For a unit vector the
correlation stays below 2\ :sup:`32`, so cI' and cQ' stay below
2\ :sup:`18` and the gain below 2\ :sup:`24`.

The codewords of a chain are scored in index order, starting with index 0 as
the best. A later codeword replaces the best only if its gain is strictly
larger, so the lowest index wins a tie. The quantizer keeps the scored
codewords until they are compared, and for the best one it keeps the index,
the phases, the exact correlation c and the gain. The codebook is not read
again after scoring.

Release 1.2 lets software score fewer codewords. The field ``groups`` of the
register CODEBOOK_SIZE (*Beam refinement engine interface*, section 5.3),
copied at the set's first accepted snapshot, sets the number of codeword
groups per chain minus one, a group being four codewords. Correlation then
scores codewords 0 to 4(``groups`` + 1) - 1 of each chain in index order,
with the same tie rule. Codewords above the last scored group are never read
and never compete, including those that the lanes' next-codeword registers
would fetch ahead. At the reset value of 63 all 256 codewords are scored, as
in releases 1.0 and 1.1. Local search is unchanged.

Local search
------------

Local search starts from the best codeword's phases, its exact correlation and
its gain. A step tries each of the 32 single-element changes of one phase
state, in the order below, with phases wrapping modulo 64.

::

   (i = 0, +1), (i = 0, -1), (i = 1, +1), (i = 1, -1), ... , (i = 15, -1)

A candidate's correlation is updated exactly from the current one, which
equals recomputing the whole sum.

::

   c_candidate = c - conj(w(p_i)) * v_i + conj(w(p_i +/- 1)) * v_i

The candidate's gain is formed as in section 2.7. The best candidate is the
first in the order above with the largest gain. It is taken only if its gain
is strictly larger than the current gain, and the search ends otherwise. At
most 16 steps are taken.

The result of a chain is the codeword index found by correlation, the final
16 phases and the final gain. Its output format is given in *Beam refinement
engine interface*, section 4.

Schedule
========

Phases
------

The sequencer runs a refinement in five phases: accumulation, shift, power
iteration, correlation and local search. Each cycle figure of this section
is marked as a budget, derived from the lane mapping and the pipeline depths
of the RTL, or as measured, with the run that measured it.

Accumulation
------------

Each snapshot takes 512 complex products, 128 cycles on four lanes. In each
cycle every lane reads one word of its own bank, adds the product and writes
the word back through the bank's second port. The same address comes round
again only after 128 cycles, so the read-modify-write pipeline has no hazard.
The block therefore absorbs one snapshot every 128 cycles, and two snapshot
buffers let the stream deliver the next one during that time. After the
configured number of snapshots the receiver takes no further beats until both
results of the set are out.

The shift needs no cycles of its own. Each chain's largest diagonal entry is
tracked as the diagonal entries of the last snapshot are written.

Iteration latency
-----------------

In an iteration each lane receives the same vector element v\ :sub:`j` in
every cycle and multiplies it by its own narrowed bank word, which takes 64
dispatch cycles. The two chains alternate, so one chain is dispatched while
the other is normalized. The normalizer keeps one y store per chain, because
the next chain's first row group arrives before the previous chain's scaling
has read its own.

One iteration, from the first covariance read to the last normalized element
written to the vector registers, is limited to 64 + 48 = 112 cycles. Its
parts are listed below. Cycles are counted from the cycle in which a lane
command is at the lane's inputs.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Part
     - Cycles
     - Figure
   * - Dispatch of 16 columns to four row groups
     - 64
     - budget
   * - Lane, from the last command to its row sum (``res_valid``)
     - 7
     - budget
   * - Normalizer, from the cycle of the last row group to the last vector
       write
     - 29
     - budget
   * - Less the cycle from the first command to the first bank read
     - -1
     - budget
   * - Iteration
     - 99
     - measured
   * - Limit
     - 112
     -

The figure of 99 cycles was measured by the own check iteration_latency on the
case snap5_it16, and it leaves 13 cycles of the limit. The tail after the
dispatch cycles is 35 cycles against the allowed 48.

The lane multiplies in two stages. The first (``mul1_``) forms the radix-4
Booth rows of both products of a complex part and reduces them in carry-save
form, and the second (``mul2_``) is the final adder. The accumulate (``acc1_``)
follows. A covariance command writes its bank word back 7 cycles after the
command.

The normalizer takes 30 cycles from the last row group to the last vector
write, counting both end cycles. It has one Newton multiplier shared by both
Newton steps and four scaling multipliers. The rounded element is registered
(``scl2_``) before the write, so the write cycle holds no rounding.

Because the tail of 35 cycles is shorter than the other chain's 64 dispatch
cycles, the chains follow each other with no gap.

Correlation and local search
----------------------------

In correlation each lane scores its own codeword against the broadcast vector
element, using its own phase-to-weight table. Four codewords take 16 cycles.
The codebook is read once every four cycles into the lanes' next-codeword
registers, and register accesses use the other cycles. The quantizer's
magnitude unit forms each gain, so the lane multipliers are never needed for
it. A chain's 256 codewords thus take 64 x 16 = 1,024 cycles, and in
release 1.2 a chain's 4(``groups`` + 1) codewords take 16(``groups`` + 1)
cycles. The quantizer
holds the winner's phases and its exact correlation sum, so local search never
reads the codebook.

A local-search step sends one element every other cycle to three lanes. Lane
0 forms the product for the phase plus one, lane 1 for the phase minus one and
lane 2 for the current phase, and lane 3 is idle. The quantizer has one
magnitude unit, which takes the two candidates of an element in consecutive
cycles. A step takes 51 cycles, including the comparison.

Report latency
--------------

The report latency is counted from the cycle in which the last beat of a
set's last snapshot is accepted to the cycle in which the second result is
output. At eight iterations it must stay within 6,000 cycles. It is
budgeted below for eight iterations and 16 search steps on each chain,
without the fill of the pipelines between phases.

.. list-table::
   :header-rows: 1
   :widths: 60 25 15

   * - Phase
     - Derivation
     - Cycles
   * - Update of one buffered and the last snapshot
     - 2 x 128 + 8
     - 264
   * - Eight iterations per chain, chains alternating
     - 16 x 64 + 33
     - 1,057
   * - Correlation of 2 x 256 codewords (release 1.2: of
       2 x 4(``groups`` + 1) codewords)
     - 2 x 1,024 + 10 (release 1.2: 2 x 16(``groups`` + 1) + 10)
     - 2,058
   * - Local search, 16 steps per chain
     - 2 x 16 x 51
     - 1,632
   * - Result output
     -
     - 2
   * - Total
     -
     - 5,013

In release 1.2 the budget is 264 + 1,057 + 2 x 16(``groups`` + 1) + 10 +
1,632 + 2 cycles, which is 5,013 at ``groups`` = 63 and 2,997 at
``groups`` = 0. Only the correlation term depends on ``groups``, so a set
whose best codeword lies in group 0 on both chains, and whose local search is
therefore the same, reports 2 x 16 x 63 = 2,016 cycles sooner at
``groups`` = 0 than at 63.

The measured report latencies are listed below.

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - Case
     - Run
     - Cycles
   * - Sustained stream, eight iterations
     - bench run workload
     - 4,663
   * - 16 search steps on both chains, eight iterations (cases full_scale,
       rank_one and search_tie)
     - bench run cases
     - 5,071
   * - 16 iterations (case snap5_it16)
     - bench run cases
     - 5,738

The workload figure is the bench figure ``report_cycles``, and the same run
measures one snapshot per 128 cycles (``snapshot_cycles``). The cases at
eight iterations stay within the 6,000-cycle limit, those with 16 search
steps on both chains by 929 cycles. These figures are measurements of the
cases named and not a bound for every input. At 16 iterations the limit does
not apply. Eight more iterations per chain add 8 x 128 = 1,024 cycles, so
the cases with 16 search steps on both chains would take about 5,071 +
1,024 = 6,095 cycles at 16 iterations.

Clocks, resets and modes
========================

Clocks
------

The block has two clocks, asynchronous to each other, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 22 24 40

   * - Clock
     - Period
     - Uncertainty (setup / hold)
     - Domain
   * - ``clk``
     - 941 ps (1.0627 GHz)
     - 30 / 8 ps
     - Datapath, macros, registers and the far side of the bridge
   * - ``cfg_clk``
     - 4.0 ns (250 MHz)
     - 120 / 8 ps
     - Register port and its side of the bridge

The target of 1.0625 GHz is a period of 941.18 ps, which is rounded down to
941 ps.

Reset structure
---------------

Each clock domain has its own active-low reset pin, ``rst_n`` for ``clk`` and
``cfg_rst_n`` for ``cfg_clk``. The pin passes through a two-stage synchronizer
in its own domain, for assertion as well as release, and then through one
registered copy per unit. Every flop of the block is reset synchronously from
these copies, with three exceptions. The synchronizer stages and the datapath
registers whose value is never read before it is written carry no reset. The
bridge's request fields, read data and acknowledge level follow the handshake
instead (section 4.3). No flop has an asynchronous reset, so every flop
apart from the synchronizers can be a scan flop. The only clock gates are the
16 slot gates of the snapshot receiver. Each is enabled by its slot's write
enable alone, a register that the reset clears, and the slot registers
behind the gates carry no reset.

Effect of each reset
--------------------

A reset of one domain leaves the other domain running. The effect of each
reset on the state of the block is listed below. The outcome for traffic at
the ports is given in *Beam refinement engine interface*, section 7.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Reset
     - Effect
   * - ``rst_n``
     - The set in progress is abandoned and gives no result after edge 3
       of the assertion (section 4.4). The snapshot
       buffers are emptied. CONTROL, STATUS and SHIFT, and in release 1.2
       CODEBOOK_SIZE, return to their reset values, and the result outputs
       return to 0. Covariance and codebook contents are kept, and the first
       snapshot of the next set overwrites the covariance. On the ``clk`` side of the bridge the acknowledge level
       and the read data are not cleared. They follow the handshake, so an
       access that had finished keeps its acknowledge. An access that had not
       finished is dropped and restarted from the held request fields once
       the reset has ended. No access starts while the reset is in effect.
   * - ``cfg_rst_n``
     - The ``cfg_clk`` side of the bridge returns to idle with its request
       level and ``reg_ack`` at 0. The ``clk`` domain's registers, CODEBOOK_SIZE
       of release 1.2 included, keep their values. The held request fields
       carry no reset. An
       access that had reached the ``clk`` side is completed there. The
       ``cfg_clk`` side takes no new request until the ``clk`` side has
       withdrawn its acknowledge.
   * - Both
     - The effects of both rows above. Each pin must meet its own minimum
       length, and the two may be released in either order.

At power-up both resets must be asserted together. The acknowledge level on
the ``clk`` side of the bridge has no reset. It is cleared through the
handshake, because ``cfg_rst_n`` drops the request level and the ``clk`` side
then drops its acknowledge level, also while ``rst_n`` is in effect.

Assertion window and minimum length
-----------------------------------

Edges below are counted from the rising edge of the domain's clock that first
samples the pin low (assertion) or high (release), which is edge 0. The
windows are listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - Reset
     - Port stops accepting
     - Port may accept again
   * - ``rst_n``
     - ``s_axis_tready`` and ``res_*`` are 0 after edge 3. Beats can still be
       taken up to and including edge 3, and they are discarded with the set
       in progress.
     - A beat can be taken at edge 4 at the earliest. A register access
       starts on the ``clk`` side in the cycle after edge 3.
   * - ``cfg_rst_n``
     - ``reg_ack`` and ``reg_rdata`` are 0 after edge 3.
     - A request sampled at edge 2 is taken, once the ``clk`` side has
       withdrawn its acknowledge.

The minimum low time of ``rst_n`` is 48 ``clk`` cycles, and that of
``cfg_rst_n`` is 8 ``cfg_clk`` cycles. The design needs less, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 16 54 15 15

   * - Reset
     - Needed for
     - Needed
     - Margin
   * - ``rst_n``
     - Two cycles to be sampled. The reset must also outlast a codebook read
       that the register port issued just before it (3 cycles of read latency
       plus 2), so that the data returns while the port is still in reset.
     - 6 cycles
     - 42 cycles
   * - ``cfg_rst_n``
     - The ``clk`` side sees the request level low, and the acknowledge of an
       abandoned access settles.
     - 3 cycles
     - 5 cycles

Modes
-----

The block has two modes, which are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Mode
     - Settings
     - Use
   * - ``func``
     - ``scan_en`` = 0, ``test_mode`` = 0
     - Operation at the periods of section 4.1
   * - ``shift``
     - ``scan_en`` = 1, ``test_mode`` = 1, both clock pins at 10 ns
     - Scan shift at 100 MHz

In ``shift`` every path is timed at 10 ns, because macro pins and output
ports have no scan multiplexer in front of them. Only the hold checks of the
paths between ``clk`` and ``cfg_clk`` and of the paths from both reset pins
are cut, and those paths keep a bound of one shift period. The cuts are safe
because chain 0 holds only ``cfg_clk`` flops and chains 1 to 7 only ``clk``
flops, so no shift path runs between the clocks. The cut paths end on flop
data inputs, which ``scan_en`` deselects, and the tester holds both reset
pins steady through shift. Capture is exercised by the scan shift simulation
and is not a signed-off mode.

In ``test_mode`` each reset synchronizer is bypassed so that its pin drives
the reset directly. The sign-off configuration has one clock-crossing entry
for the resets, which applies to ``func``. ``shift`` needs none, because
``scan_en`` selects the scan input of every flop, so the crossing search
finds no functional path in that mode, the bypassed resets included.

Scan and clock gating
---------------------

The block has full scan on eight chains with inputs ``scan_in[7:0]`` and
outputs ``scan_out[7:0]``. Chain 0 holds the ``cfg_clk`` flops and chains 1
to 7 the ``clk`` flops. Chains 1 to 7 differ in length by at most one flop.
The chains are stitched by location after global placement and reordered
along the clock tree once it is built, so that neighbours in a chain share a
leaf of the tree wherever the chain's flops allow. The reordering keeps each
chain's flops, its last flop and its port buffers. No chain ends on the first
stage of a synchronizer. The chains are inserted by the flow, so the RTL leaves
``scan_in`` unused and drives ``scan_out`` to 0.

Clock gates are ASAP7 ``ICGx1_ASAP7_75t_L`` cells behind the ``clock_gate``
wrapper, with the test enable tied to ``scan_en``.

Clock tree
----------

Each clock has one tree of ``BUFx12_ASAP7_75t_L`` buffers, sized for M5
wires of about 19 ohm/um rather than the platform's estimate of 51 ohm/um.
The SRAM clock pins are taken off the tree before it is built, so that the
tree builder does not put the SRAMs on an early tree of their own. Once the
tree is built, each SRAM gets a ``BUFx12_ASAP7_75t_L`` of its own beside its
clock pins, fed from the tree three buffer stages above the nearest register
leaf. Every SRAM input needs 50 ps of hold, and the SRAMs are therefore
clocked ahead of the registers that drive them. Their inputs keep more than
400 ps of setup slack at SS, so the earlier clock takes hold from the setup
room instead of from delay buffers.
The 16 clock gates of the snapshot receiver sit on a short tree ahead of
their registers. The constraints are read again once the tree is built, so
that the port budgets count from the tree's mean arrival.

The figures of the sign-off run of R6, the database of release 1.1, are
listed below, as means over the block's registers, which the port budgets
count from.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - SS
     - TT
     - FF
   * - Mean arrival of ``clk`` at its registers
     - 303 ps
     - 225 ps
     - 181 ps
   * - Mean arrival of ``cfg_clk`` at its registers
     - 100 ps
     - 73 ps
     - 59 ps
   * - Mean arrival of ``clk`` at the SRAM clock pins (run L2)
     - 223 ps
     - 165 ps
     - 132 ps

The skew at the port registers of ``clk`` is 17.2 ps at SS, and the worst
clock-pin slew at TT is 33.4 ps. Release 1.0 (R5) had 12.6 ps and 45.0 ps,
with the SRAMs clocked 16 ps after the registers' mean at SS.

Floorplan
=========

Outline
-------

The outline is a 3:2 rectangle, wider than tall, sized for a starting
utilization of 53%. Utilization is the area of the standard cells, tap cells
and macros over the core area, taken at the floorplan. The floorplan script
derives the outline from the synthesized area. It counts each flop at the
area of its scan twin, because scan replacement follows the floorplan. It
takes an even row count of 0.27 um rows and 7.5 sites of 0.054 um per row,
which makes the core exactly 3:2. The row count is the even number nearest
to the one at which the used area fills 53% of the core. The die adds a margin of 4 rows
(1.08 um) above and below the core and 30 sites (1.62 um) at each side.

The outline was frozen at RTL freeze at 568 rows of 4,260 sites, and the
flow now takes that row count instead of deriving it. The figures below are
those of the floorplan of run P5, whose netlist is the frozen RTL's. Run R1,
the first routed database, was made on the RTL before the freeze at 562 rows
of 4,215 sites (227.61 x 151.74 um core).

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Run P5 floorplan
   * - Standard cells, flops at scan size
     - 14,627.8 um\ :sup:`2`
   * - Four banks and two codebooks
     - 3,932.5 um\ :sup:`2`
   * - Tap cells
     - 182.2 um\ :sup:`2`
   * - Used area
     - 18,742.6 um\ :sup:`2`
   * - Rows x sites
     - 568 x 4,260
   * - Core
     - 230.04 x 153.36 um
   * - Die
     - 233.28 x 155.52 um
   * - Utilization
     - 53.1% predicted, 53.05% measured

The first synthesis gave 590 rows of 4,425 sites, which replaced the plan's
414 rows of 3,105 sites, an estimate from 50,000 cells. The lane area rework
then brought the outline to its frozen size. The flow sized the outline a
second time from the floorplan database, because dead-logic removal, tie
repair and unbuffering at the floorplan remove about 10,000 cells. The
measured utilization counts cells, taps and macros over the core of the
floorplan database.

Regions
-------

Regions are vertical strips sized from the synthesized area of their units
at a local density of at most 60%, with room for the hold buffers on each
macro's pin side. The regions of run P5 are listed
below, with x measured from the die's west edge.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Region
     - Contents
   * - West strip, x 1.62 to 12.37 um
     - ``snapshot_rx``, with the stream pins at mid height
   * - Lane array, x 12.37 to 161.54 um
     - Lanes 0 and 1 in the north half, lanes 2 and 3 in the south half.
       Banks 0 and 1 against the north edge and banks 2 and 3 against the
       south edge, the even lanes' banks at the west end and the odd lanes'
       banks at the east end.
   * - Centre band of the lane array
     - ``vector_file``, ``normalizer`` and ``sequencer``, at equal distance
       from the four lanes
   * - Codebook zone, x 161.54 to 211.06 um
     - Codebook 0 against the north edge and codebook 1 against the south
       edge, with logic in the space above and below them
   * - East strip, x 211.06 to 231.66 um
     - ``quantizer``, ``reg_port``, ``result_port`` and the remaining logic,
       next to the east pins

The west and east strips are sized at 60%. The lane array holds the four
lanes and the centre units, 11,743 um\ :sup:`2` of cells, at 54% density
after its four banks.

The regions size the outline and the strips, but no unit is held inside
its region. In the placement of R5 (record P6) the normalizer's Newton-step
unit (3,131 cells) sits in the free space of the codebook zone, east of
codebook 0, because it joins the rest of the normalizer by only 119 nets. The
lanes' codeword registers sit next to the codebooks' read-data pins, and
part of the quantizer's datapath sits in the lane array beside the lanes
that it reads. Blockages that kept the Newton-step unit out of that space
(P7, P8) cost 1.3 to 1.8% of wire length and did not improve the stage
spread, so the plan keeps the free placement.

Macros
------

Every macro has its pins on M4 along one vertical edge, which is the west edge
in orientation R0. Macros are therefore placed only in R0 or MY, because any
rotation would put the pins on a horizontal edge. Each bank faces into the
lane array, so banks 0 and 2 are in MY with their pins east and banks 1 and 3
in R0 with their pins west. Both codebooks are in R0, with their pins facing
west.

Each codebook is 84 um tall in a core of 154.98 um, so the two cannot sit one
above the other. They are offset in x, codebook 0 at the west side of its
zone and codebook 1 east of it. The zone is 5 um of room for hold buffers,
two codebooks of 16.72 um, a channel of 10 um between them and a 1.08 um
halo, 49.52 um in all. Macro origins sit on the 48 nm M4 grid, so their pins
land on tracks.

Pins
----

The pins are placed by edge as listed below. Each pin is a rectangle on the
die edge, on the track grid of its layer, which is the layer whose tracks
run across that edge.

.. list-table::
   :header-rows: 1
   :widths: 12 10 78

   * - Edge
     - Layer
     - Pins
   * - West
     - M4
     - Snapshot stream (``s_axis_*``), at mid height
   * - East
     - M4
     - Results (``res_*``) centred at 73% of the height, and the register
       port (``reg_*``) centred at 25%
   * - South
     - M5
     - ``clk``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``, ``scan_en``,
       ``test_mode``, ``scan_in[7:0]``, ``scan_out[7:0]``
   * - North
     -
     - None

Every input is captured by a flop next to its pin, and every output is driven
by a flop next to its pin.

Routing layers
--------------

Signals are routed on M1 to M7, and M8 and M9 carry power. The top level
owns one third of the M7 tracks over the whole block for its
baseband-to-front-end buses. M7 is vertical with a pitch of 0.064 um. The
floorplan script covers 32 of every 96 tracks with a routing blockage, as
stripes 2.016 um wide at a period of 6.144 um. It shifts the stripes to bring
the reserved share nearest one third, and among equal shares it takes the
one with the most equal free ends. In the R5 database the die holds 3,645 M7
tracks, of which 1,215 (33.3%) are reserved in 38 stripes. The first stripe
starts at track 62, and the last is cut to 31 tracks by the east edge. The
loss of M7 moves routes between banks, lanes and normalizer onto M4 to M6,
which the region plan keeps short.

Power grid and IR drop
----------------------

The grid has M1 and M2 rails, M5 and M6 straps, M7 straps in the bands left
free by the reservation, and M8 and M9 straps. The M9 straps are the block's
supply pins. M5 straps over each macro join the macro's M4 supply pins.

Static IR drop is limited to 2% on each rail, counted from the block's supply
pins, so the drop in the chip's own grid comes on top of it. At the typical
corner's 0.7 V this is 14 mV on VDD and 14 mV on VSS. The analysis assumes
3 mW for each bank and 4 mW for each codebook, 20 mW for the six macros,
which is 28.6 mA at 0.7 V. The standard cells add the power of the workload
run. In R6's sign-off run the workload gave 87.6 mW at TT and the drop was
1.42% (9.9 mV), with the grid fed at its M9 pins.

Timing plan
===========

Corners and derates
-------------------

Setup is signed off at the slow corner (SS, 0.63 V, 100 C), and hold at the
slow and the fast corners. Cells and nets carry 5% on-chip-variation derates,
early and late. The SRAM macros have only a typical view, so their instances
carry a further 10% derate, and every figure that rests on them is an
estimate.

Clocks and port budgets
-----------------------

The constraints are arranged by clock and interface as listed below.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - Item
     - ``func``
     - ``shift``
     - Left inside the block in ``func``
   * - ``clk`` period, uncertainty
     - 941 ps, 30 / 8 ps
     - 10 ns, 30 / 8 ps
     -
   * - ``cfg_clk`` period, uncertainty
     - 4.0 ns, 120 / 8 ps
     - 10 ns, 30 / 8 ps
     -
   * - ``s_axis_*`` input delay
     - 380 ps
     -
     - 531 ps from pin to input flop
   * - ``s_axis_tready`` output delay
     - 380 ps
     -
     - 531 ps from clock to pin
   * - ``res_*`` output delay
     - 520 ps
     -
     - 391 ps from clock to pin
   * - ``reg_*`` input and output delay
     - 2.0 ns
     -
     - 1.88 ns in each direction

The stream budget is short because the channel estimator abuts the block, and
the results budget is shorter still because the beam-management controller
sits across the die. Delays are counted from the mean clock arrival at the
port registers, and their minimum is 0. Every input, the clocks included, is
driven by ``BUFx2_ASAP7_75t_L``, since LVT is the base flavour. Outputs are
loaded with 10 fF on ``res_*`` and 4 fF elsewhere.

Clock crossings
---------------

The only crossings are the bridge's handshake levels, which pass through
two-stage synchronizers, and the request fields and read data, which are held
stable for at least two cycles of the capturing clock before the synchronized
handshake qualifies them. Every path between the two clocks is bounded by
one ``clk`` period, 941 ps, in both directions, and has no hold check. The
reset pins are asynchronous inputs that enter only the first stage of their
own synchronizers, and each is bounded by one period of its own clock.

Critical paths
--------------

The paths below set the structure of the pipeline.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Path
     - Plan
   * - Bank read
     - The bank address register sits at the macro pins. The read takes
       218 ps, 240 ps with the 10% derate, and its data is captured raw in
       the lane's read register. Of the 941 ps period, 30 ps of uncertainty
       and the read leave 671 ps for the wire to the lane and the flop's
       setup. Narrowing is the next stage.
   * - Multiply
     - Radix-4 Booth rows of both products of a complex part, reduced in
       carry-save form in the first stage, and a final adder in the second
   * - Accumulate
     - A single-cycle 40-bit loop, with a registered product at its input
   * - Broadcast
     - One registered copy of the vector element per lane, and in local
       search one copy of the current element's phase (section 6.5)
   * - SRAM inputs
     - Each macro input has a 50 ps hold requirement in the typical view.
       The plan gave the roughly 600 inputs driven from registers next to
       the pins two or three delay buffers each, about 1,500 cells. The
       SRAMs are instead clocked ahead of those registers (section 4.7), and
       the hold repair at the tree stage buffered their inputs with 83 cells
       (run H6), as many as remain in the routed database of R6.

Fanout rule
-----------

After routing, no register that feeds the lane operands or the sequencer's
enables may drive more than 24 loads. Loads are counted through buffers and
inverters to the first logic gate or flop. The own check fanout judges three
sets of registers:

- the lane registers on the operand path (input, select, shift-amount,
  operand, digit and accumulate-control registers)
- every register of the sequencer, which includes every one that drives an
  enable or a select, wherever its loads are
- every register outside the lanes whose output reaches an input of a lane
  through logic alone, found by tracing back from the nets that enter the
  lanes

The lanes' clock and reset inputs are neither operands nor enables. The
per-lane reset copies are reported with their loads and not judged.

Each lane therefore has its own registered copy of the broadcast vector
element, the local-search phase, the shift amount, the mode selects and every
sequencer enable. Where one copy per lane would still exceed 24 loads, the
register is split further. The shift amount, for example, reaches 64 sinks
in a lane and needs at least three copies there. Selects that serve many
bits are copied per slice of the bits they select, each copy made from the
stage before so that it keeps the cycle of the register it replaces:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Register
     - Copies
     - Each copy selects or enables
   * - Normalizer take strobe
     - 33
     - 6 bits of the narrowed lane results, or the normalizer's control
       registers (one copy)
   * - Codeword chain select
     - 16
     - 8 bits of the codeword bus into the lanes
   * - Search element
     - 16 (one-hot)
     - the phase of one element of the local search
   * - Correlation phase
     - 1
     - the codebook reads, issues and correlation counter, apart from the
       phase register
   * - Iteration phase
     - 1
     - the iteration issue, apart from the phase register

The largest diagonal of each chain is found as a running maximum over that
chain's diagonal writes, so the comparison needs no chain select. Synthesis
keeps all copies and does not merge them. The vector file's select
registers feed its per-lane copy registers rather than the lanes, so they are
in none of the three sets and their loads are not judged.

Stage balance
-------------

The register ranks of the multiply, accumulate, sum-of-squares, reciprocal
square root and scaling pipelines carry their stage in their names. Control
registers that move with a rank's data belong to its stage. The stages are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Prefix
     - Stage
   * - ``mul0_``
     - Lane operands, narrowed bank words or phase weights, and Booth digits
       (with ``stage4_``)
   * - ``mul1_``
     - Lane multiplier, Booth rows and carry-save reduction (with
       ``stage5_``)
   * - ``mul2_``
     - Lane multiplier, final adder (with ``stage6_``)
   * - ``acc1_``
     - Lane accumulator, the single-cycle 40-bit loop, and the bank write
       data
   * - ``nar1_``
     - Normalizer, lane results narrowed to t, the squarer's input (with
       ``narrow_``)
   * - ``red1_``, ``red2_``
     - Normalizer, squarer rows and sum of squares
   * - ``nrm1_``
     - Leading-zero count and mantissa shift
   * - ``rsq1_``
     - Mantissa rounding and seed lookup
   * - ``rsq2_``, ``rsq3_``
     - Newton multiplier, first and second half with rounding
   * - ``scr1_``
     - t read from the store (with ``read_``)
   * - ``shf1_``
     - t shifted by the exponent, and the copies of r (with ``scale_``)
   * - ``scl1_``, ``scl2_``
     - Scaling multiplier trees, then final add, rounding and saturation

The own check stage_slack groups the endpoints by these names and reports
the worst setup slack of each stage. The spread between the best and the
worst stage must stay within 188 ps, which is 20% of the 941 ps period
rounded down. Every other register of the lanes and the normalizer belongs
to one of the groups below, which the check reports with their worst slack
but leaves out of the spread. A register of the lanes or the normalizer in
no group fails the check.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Group
     - Registers
   * - lane_in
     - Lane input registers (``in_``)
   * - lane_read
     - Lane command ranks ahead of the narrowing, phase-weight lookup and
       bank read (``stage2_``, ``stage3_``, ``lookup_phase``, ``early_``,
       ``read_word``, ``bank_r``)
   * - codeword
     - Held codeword phases (``next_phases``, ``current_phases``,
       ``scored_phases``)
   * - store
     - The normalizer's store of t
   * - control
     - Control of the squarer, the Newton steps and the scaling
       (``group_count``, ``square_``, ``rsq_``, ``newton_``, ``scale_run``,
       ``scale_pair``)

Stages are cut by delay and not by operation. A first estimate from the slow
Liberty put the seed lookup at about 110 ps of logic and the mantissa shift
at about 370 ps, so the two first shared a cycle. On the routed R2 that
cycle held 840 ps of logic and kept 19 ps of slack against the multiplier's
253 ps. The count and the shift now take one cycle (``nrm1_``), and the
rounding of the mantissa and the seed lookup the next (``rsq1_``). In the
same change the Newton operand selects are decoded one cycle ahead from the
step counter, each scaling multiplier takes its own copy of r, and t is
read from the store one cycle before it is shifted, so that no multiplier
tree starts behind a decoder or a shifter. The rounded element is registered
in ``scl2_`` before the write to the vector registers.
Synthesis sizes an unregistered output path of a unit to the unit's worst
depth, because it does not see the budget at the unit's port, so rounding in
the write cycle arrived at the port 875 ps after the clock.

Threshold-voltage mix
---------------------

LVT is the base flavour, for flops and clock buffers too. SLVT cells are used
only by timing repair on critical paths and may make up at most 35% of all
cells, to keep the block inside the thermal budget of the modem.

Targets
=======

The targets and the run or check that judges each are listed below.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Target
     - Judged by
   * - Periods, uncertainties and port budgets of section 6.2
     - Sign-off timing in ``func`` and ``shift`` at the slow and fast
       corners
   * - One snapshot per 128 cycles, both results within 6,000 cycles
     - Bench run workload (``bench_snapshot_cycles``,
       ``bench_report_cycles``)
   * - One iteration within 112 cycles
     - Own check iteration_latency
   * - At most 24 loads on operand and enable registers
     - Own check fanout on the routed netlist
   * - Stage-slack spread within 188 ps
     - Own check stage_slack after placement and after routing
   * - 53% utilization, 3:2 outline, M7 reservation, pin sides, macro
       orientation, scan chains, routing layers
     - Own check floorplan
   * - SLVT at most 35% of cells
     - Own check vt_mix on the final netlist
   * - Static IR drop at most 2% per rail
     - Sign-off IR analysis
   * - No control output unknown after reset
     - Own check xprop
   * - Scan shift through every chain
     - Own check scan_shift

The figures measured so far against these targets are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Run
   * - Snapshot interval
     - 128 cycles
     - Bench run workload
   * - Report latency, workload
     - 4,663 cycles
     - Bench run workload
   * - Report latency, 16 search steps on both chains, eight iterations
     - 5,071 cycles
     - Bench run cases
   * - Power iteration
     - 99 cycles
     - Own check iteration_latency
   * - Register access latency
     - 5 to 6 ``cfg_clk`` cycles
     - Bench run regs
   * - Cells, synthesized
     - 103,212
     - Sign-off run of R7
   * - Utilization at the floorplan
     - 53.45%
     - Run R7
   * - Setup and hold slack, worst corner, ``func``
     - +13.3 ps, +12.3 ps
     - Sign-off run of R7
   * - Power, workload at TT
     - 87.7 mW
     - Sign-off run of R7
   * - Static IR drop
     - 1.42%
     - Sign-off run of R7
   * - Stage-slack spread, largest register fanout
     - 185.2 ps, 23 loads
     - Own checks stage_slack and fanout on R7

The Vt share is reported by the own check vt_mix. Its latest figure, and the
placed cell count, are given in the project's run records.
