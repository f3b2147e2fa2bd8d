====================================
Beam refinement engine interface
====================================

.. sectnum::
   :suffix: .

Overview
========

The beam refinement engine has three functional interfaces. Snapshots of the
channel estimates arrive on an AXI4-Stream slave, results leave on a
one-cycle valid interface with no back-pressure, and a request/acknowledge
register port sets the control values and loads the codebooks. The stream and
the results run on ``clk`` and the register port on ``cfg_clk``. The two
clocks are asynchronous, and each has its own reset. The arithmetic behind the
results is defined in *Beam refinement engine specification*, section 2.

Every input is captured by a flop next to its pin and every output is driven
by a flop, so no output depends combinationally on an input.

Ports
=====

The ports of ``beam_refine`` are listed below. The module has one parameter,
``LANES``, which is 4 and is never overridden.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 14 48

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Compute clock, 941 ps
   * - ``cfg_clk``
     - in
     - 1
     -
     - Register port clock, 4.0 ns, asynchronous to ``clk``
   * - ``rst_n``
     - in
     - 1
     - async
     - Reset of the ``clk`` domain, active low, synchronized inside
   * - ``cfg_rst_n``
     - in
     - 1
     - async
     - Reset of the ``cfg_clk`` domain, active low, synchronized inside
   * - ``scan_en``
     - in
     - 1
     - static
     - Scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - static
     - Test mode, bypasses the reset synchronizers, 0 in functional mode
   * - ``scan_in``
     - in
     - 8
     - see text
     - Scan chain inputs, chain 0 on ``cfg_clk`` and chains 1 to 7 on
       ``clk``. Unused in the RTL.
   * - ``scan_out``
     - out
     - 8
     - see text
     - Scan chain outputs, numbered as ``scan_in``. Driven to 0 in the RTL.
   * - ``s_axis_tdata``
     - in
     - 96
     - ``clk``
     - Four complex estimates per beat (section 3.1)
   * - ``s_axis_tvalid``
     - in
     - 1
     - ``clk``
     - Beat valid
   * - ``s_axis_tlast``
     - in
     - 1
     - ``clk``
     - Last beat of a snapshot, expected on the eighth beat
   * - ``s_axis_tready``
     - out
     - 1
     - ``clk``
     - Block takes a beat, registered
   * - ``res_valid``
     - out
     - 1
     - ``clk``
     - High for one cycle per result
   * - ``res_chain``
     - out
     - 1
     - ``clk``
     - Chain of the result
   * - ``res_index``
     - out
     - 8
     - ``clk``
     - Codeword index found by correlation
   * - ``res_phase``
     - out
     - 96
     - ``clk``
     - Final phase states, 6 bits per element
   * - ``res_gain``
     - out
     - 24
     - ``clk``
     - Final gain, unsigned
   * - ``reg_req``
     - in
     - 1
     - ``cfg_clk``
     - Request, held until acknowledged
   * - ``reg_write``
     - in
     - 1
     - ``cfg_clk``
     - 1 for a write, 0 for a read
   * - ``reg_addr``
     - in
     - 12
     - ``cfg_clk``
     - Word address (section 5.3)
   * - ``reg_wdata``
     - in
     - 32
     - ``cfg_clk``
     - Write data
   * - ``reg_ack``
     - out
     - 1
     - ``cfg_clk``
     - Acknowledge, high for one cycle per request, registered
   * - ``reg_rdata``
     - out
     - 32
     - ``cfg_clk``
     - Read data, valid in the acknowledge cycle of a read, registered

Either clock may run slower than its rated period, up to 10 ns, in any
ratio, with the one rule for slow ``clk`` periods of section 7.2. The bound
of section 5.2 holds at the rated periods. ``cfg_clk`` may be stopped while
no register request is pending. The ``clk`` domain does not need it.

In ``shift`` mode both clock pins carry the 10 ns test clock. Scan chain 0
then shifts on ``cfg_clk`` and chains 1 to 7 on ``clk``.

Snapshot stream
===============

Beat format
-----------

A beat is transferred at each rising edge of ``clk`` at which ``s_axis_tvalid``
and ``s_axis_tready`` are both 1. The source must hold ``s_axis_tdata`` and
``s_axis_tlast`` stable while ``s_axis_tvalid`` is 1 and the beat has not been
taken. A beat carries four complex estimates, element *n* = 0 to 3 of the
beat in the bits listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits
     - Content
   * - 24\ *n* + 11 to 24\ *n*
     - I of element *n*, 12-bit two's complement
   * - 24\ *n* + 23 to 24\ *n* + 12
     - Q of element *n*, 12-bit two's complement

A snapshot is eight beats. Beats 0 to 3 carry chain 0 and beats 4 to 7
chain 1, and beat *b* holds elements 4(*b* mod 4) to 4(*b* mod 4) + 3 of its
chain. ``s_axis_tlast`` is 1 on beat 7 and 0 on the other beats.

Flow control
------------

``s_axis_tready`` is registered and does not depend on ``s_axis_tvalid``. It
is 1 when the receiver has room and one of the following holds:

* no set is in progress and CONTROL.enable is 1, or
* a set is in progress and has not yet received its last snapshot.

A set is in progress from the acceptance of its first snapshot until its
second result has been output. Once the set's last snapshot has been taken,
``s_axis_tready`` falls and stays 0 until both results are out. Because it is
registered, up to three further beats can be taken before it falls. They
are held in the receiver and belong to the next set.

The receiver has two snapshot buffers and absorbs one snapshot per 128
``clk`` cycles in a sustained stream. Beats that arrive while both buffers
hold snapshots that the accumulation has not yet read out wait in a
two-entry skid buffer. The receiver has room while that skid buffer can
still hold every beat that may arrive. At most two beats are therefore taken
while both buffers are full, and ``s_axis_tready`` returns to 1 as the skid
buffer drains, once the accumulation has read out a buffer.

Clearing CONTROL.enable while the first snapshot of a set is only partly
received stops the stream until enable is set again, and the snapshot then
continues.

Framing
-------

A snapshot is accepted when its eighth beat carries ``s_axis_tlast``. A
snapshot with a misplaced or missing ``s_axis_tlast`` is discarded. A
discarded snapshot is not counted towards the snapshot count, does not start
a set and leaves the covariance unchanged. Each discard adds one to
STATUS.frame_errors, which wraps from 255 to 0. A discard is counted within
128 ``clk`` cycles of the transfer of the beat that decides it. The count
comes that late only when the beat arrives while both snapshot buffers are
full, because the beat then waits until the accumulation has read out a
buffer (section 3.2). ``s_axis_tready`` follows the rules of section 3.2
throughout, so discarded beats are taken at the normal rate. The cases are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``s_axis_tlast`` on beat 7 only
     - Snapshot accepted and counted
   * - ``s_axis_tlast`` on beat *b*, *b* = 0 to 6
     - Beats 0 to *b* discarded, one frame error. The next beat is beat 0 of
       a new snapshot.
   * - No ``s_axis_tlast`` on beat 7
     - Beats 0 to 7 discarded, and further beats up to and including the
       next one with ``s_axis_tlast``. One frame error. The beat after it is
       beat 0 of a new snapshot.

Results
=======

Each set gives two results, first chain 0 and then chain 1. ``res_valid`` is
1 for exactly one cycle per result. The other result outputs change only in
that cycle and hold their value until the next result. The two results can
come in consecutive cycles, so the receiver must take the fields in the cycle
in which ``res_valid`` is 1. The fields are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Output
     - Content
   * - ``res_chain``
     - 0 for the first result of a set, 1 for the second
   * - ``res_index[7:0]``
     - Index of the best codeword found by correlation, before local search
   * - ``res_phase[6i+5:6i]``
     - Final phase state of element *i* after local search, *i* = 0 to 15
   * - ``res_gain[23:0]``
     - Gain of the final phases

The second result comes within 6,000 ``clk`` cycles of the acceptance of the
set's last beat at eight iterations. After ``rst_n``, ``res_valid`` and all
result fields are 0.

Register port
=============

Protocol
--------

The block samples ``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` at
every rising edge of ``cfg_clk``. A requester raises ``reg_req`` with the
other fields and holds all four unchanged until it sees ``reg_ack`` at 1.
``reg_ack`` is 1 for exactly one cycle per request, and for a read
``reg_rdata`` is valid in that cycle. In the acknowledge cycle of a write,
``reg_rdata`` is 0. In every other cycle it has no meaning. Requests are
served one at a time, in order. A requester that changes the fields or lowers
``reg_req`` before the acknowledge gets no defined outcome.

``reg_req`` at 1 in the cycle after the acknowledge cycle is a new request.
The sample taken at the end of the acknowledge cycle, where the requester
still holds the old request, is ignored. A requester may therefore send
requests back to back with no idle cycle, as shown below for two reads
(``A`` and ``B``).

::

   cfg_clk cycle   0   1   2  ..   8   9  10  ..  20  21
   reg_req         1   1   1  ..   1   1   1  ..   1   0
   reg_addr        A   A   A  ..   A   B   B  ..   B   -
   reg_ack         0   0   0  ..   1   0   0  ..   1   0
   reg_rdata       -   -   -  ..  dA   -   -  ..  dB   -

The cycle numbers in the example are illustrative. The acknowledge latency is
bounded as in section 5.2.

Latency
-------

A request crosses to the ``clk`` domain through a four-phase handshake with
two-stage synchronizers in both directions. The ``clk`` side performs the
access and raises its acknowledge level, the ``cfg_clk`` side then pulses
``reg_ack`` and withdraws its request, and the next request is taken once the
``clk`` side has withdrawn its acknowledge. The latency of one access,
counted at the worst synchronizer phases, is budgeted below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Step
     - Budget
   * - Input flop and request level, 2 ``cfg_clk`` cycles
     - 8.0 ns
   * - Request synchronizer and field copy, 4 ``clk`` cycles
     - 3.8 ns
   * - Access, at most 7 ``clk`` cycles (a codebook write during correlation)
     - 6.6 ns
   * - Acknowledge level, 1 ``clk`` cycle
     - 0.9 ns
   * - Acknowledge synchronizer and ``reg_ack``, 4 ``cfg_clk`` cycles
     - 16.0 ns
   * - Total, 9 ``cfg_clk`` cycles
     - 35.3 ns

A request that follows directly on an acknowledge first waits for the
previous handshake to close, which takes 4 ``cfg_clk`` cycles more. The bound
for verification is therefore 16 ``cfg_clk`` cycles from the first sample of a
request to its ``reg_ack``, when no reset intervenes. The testbench checks
this bound on every access.

The latencies measured by the bench run regs, from the first sample of a
request to its ``reg_ack``, are listed below.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Block activity
     - ``cfg_clk`` cycles
   * - Idle, or accumulating snapshots
     - 5
   * - Computing (iteration, correlation or local search)
     - 6

Register map
------------

Addresses are word addresses with 32-bit data. The map is listed below.

.. list-table::
   :header-rows: 1
   :widths: 22 18 10 50

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - CONTROL
     - rw
     - Enable, iteration count, snapshot count
   * - 0x001
     - STATUS
     - ro
     - Busy, frame errors, completed sets
   * - 0x002
     - SHIFT
     - ro
     - Covariance shift of each chain
   * - 0x003
     - CODEBOOK_SIZE
     - rw
     - Codeword groups scored per chain (release 1.2 only; unmapped in
       releases 1.0 and 1.1)
   * - 0x400 to 0x7FF
     - CODEBOOK0
     - rw
     - Codebook of chain 0, four words per codeword
   * - 0x800 to 0xBFF
     - CODEBOOK1
     - rw
     - Codebook of chain 1, four words per codeword
   * - All others
     -
     -
     - Read as 0, writes ignored

Every request is acknowledged, including those to unmapped addresses and
writes to read-only registers, which change nothing. Bits not listed below
read as 0 and ignore writes. Reads have no side effects. CONTROL, STATUS,
SHIFT and, in release 1.2, CODEBOOK_SIZE live in the ``clk`` domain and are
reset by ``rst_n`` only.

The fields of CONTROL are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 10 46

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0
     - enable
     - rw
     - 0
     - 1 lets a new set start. Clearing it during a set lets that set finish.
   * - 11:8
     - iterations
     - rw
     - 7
     - Power iterations per chain minus one (1 to 16)
   * - 21:16
     - snapshots
     - rw
     - 63
     - Snapshots per set minus one (1 to 64)

The iteration and snapshot counts are copied when the first snapshot of a set
is accepted, so a write to them takes effect at the next set.

The fields of STATUS are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 10 46

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 0
     - busy
     - ro
     - 0
     - A set is in progress (section 3.2)
   * - 15:8
     - frame_errors
     - ro
     - 0
     - Discarded snapshots, wrapping at 256 (section 3.3)
   * - 23:16
     - sets_done
     - ro
     - 0
     - Sets whose second result has been output, wrapping at 256

The fields of SHIFT are listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 10 46

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 5:0
     - shift0
     - ro
     - 0
     - Shift of chain 0, two's complement
   * - 13:8
     - shift1
     - ro
     - 0
     - Shift of chain 1, two's complement

Both shifts are written when a set's last snapshot has been accumulated,
which is after the set's last beat and before its first result. They hold
their value until the next set reaches that point.

CODEBOOK_SIZE (release 1.2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2 adds the register CODEBOOK_SIZE at 0x003, which releases 1.0
and 1.1 leave unmapped. Its field is listed below.

.. list-table::
   :header-rows: 1
   :widths: 14 20 10 10 46

   * - Bits
     - Field
     - Access
     - Reset
     - Description
   * - 5:0
     - groups
     - rw
     - 63
     - Codeword groups scored per chain minus one. A group is four
       codewords, so 4(``groups`` + 1) codewords, 4 to 256, are scored.

Bits 31:6 read as 0 and ignore writes. The register sits in the ``clk``
domain beside CONTROL and is reset by ``rst_n`` alone: ``cfg_rst_n`` leaves
it as it is. Correlation then scores codewords 0 to 4(``groups`` + 1) - 1 of
each chain, and the codewords above them are neither read nor compared
(*Beam refinement engine specification*, section 2.7).

``groups`` is copied together with CONTROL's iteration and snapshot counts
when the first snapshot of a set is accepted, and the set uses the copy to
its end. A write therefore takes effect at the next set, whether it lands
while the block is idle, while it accumulates, or while it correlates. If
the write and the first snapshot of a set fall in the same ``clk`` cycle,
the set uses the old value, as for CONTROL's counts. From the port, the
order of a write in flight and the start of a set is free (section 6).

Software written for release 1.1 read 0 at 0x003 and its writes there were
ignored. In release 1.2 a read of 0x003 gives the value of ``groups``, 63
(0x0000_003F) after reset, and a write there sets it. Software that never
writes 0x003 gets the results and cycle counts of release 1.1 exactly.

Codebook window
---------------

Each codebook is a window of 1,024 words. Within CODEBOOK0, address *a* gives
codeword (*a* - 0x400) div 4 and quarter *q* = *a* mod 4, and CODEBOOK1 is
laid out in the same way from 0x800. Quarter *q* is bits 32\ *q* + 31 to
32\ *q* of the 128-bit codeword, which hold elements 4\ *q* to 4\ *q* + 3 in
8-bit fields. The phase state of each element is the low 6 bits of its field.
The upper 2 bits are stored and read back but are not used.

A codebook read returns the quarter as stored. The macro has no write mask,
so a codebook write reads the codeword, replaces the addressed quarter and
writes the codeword back. The other three quarters keep their contents.
Codebook contents are undefined after power-up and are kept through both
resets.

Concurrent requests
===================

Requests can meet on one address or one resource in the cases listed below.
Each row gives the outcome, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - Register request while the previous one is being served
     - The requester holds its request, which is served once the previous
       handshake has closed (section 5.2).
   * - Codebook access during accumulation, iteration, local search or with
       no set in progress
     - The macro is free, so the access does not wait. A write acknowledged
       before the set's last snapshot is accepted is used by that set's
       correlation.
   * - Codebook access during correlation
     - Correlation reads the macro once in four cycles, and the access takes
       the free cycles, waiting at most 2 ``clk`` cycles. It stays within the
       latency bound of section 5.2.
   * - Codebook write and the correlation read of the same codeword
     - The order is free. Correlation scores each codeword as stored when it
       is read. A codeword rewritten in four accesses during correlation can
       therefore be scored with old and new quarters mixed. The scored copy
       is kept for the result, so a write after scoring does not change it.
   * - Partial codeword write
     - Read, merge of one quarter, write. A correlation read sees the
       quarter either entirely before or entirely after the write.
   * - Write of the iteration or snapshot count during a set
     - Takes effect at the next set. If the write and the first snapshot of
       a set fall in the same ``clk`` cycle, the set uses the old value. From
       the port, the order of a write in flight and the start of a set is
       free.
   * - Write of CODEBOOK_SIZE during a set (release 1.2)
     - Takes effect at the next set. If the write and the first snapshot of
       a set fall in the same ``clk`` cycle, the set uses the old value. From
       the port, the order of a write in flight and the start of a set is
       free.
   * - CONTROL.enable cleared during a set
     - The set finishes and reports. No further set starts until enable is
       set again.
   * - STATUS read while its counters change
     - All fields come from one ``clk`` cycle. The order of the read and a
       concurrent count is free.
   * - SHIFT read during a set
     - Returns the shifts of the previous set until the current set's last
       snapshot has been accumulated, and the new shifts after it.

Resets at the ports
===================

The reset windows and minimum lengths are given in *Beam refinement engine
specification*, section 4.4. Every statement below assumes that each reset
meets its minimum length.

With ``test_mode`` at 1 and ``scan_en`` at 0, each reset pin acts on its
domain without its synchronizer, so a port takes nothing after the first edge
of its clock after the pin is first sampled low, and the outcomes below
otherwise apply. Functional mode is entered from test mode with a reset of
both domains, with ``test_mode`` lowered while both pins are low.

Reset of ``clk`` alone
----------------------

The outcome of traffic during and across ``rst_n`` is listed below.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Traffic
     - Outcome
   * - Beats offered as ``rst_n`` falls
     - Beats are taken until ``s_axis_tready`` falls, up to the third
       ``clk`` edge after the pin is first sampled low, and are discarded.
       The set in progress is abandoned with no result. A source that
       resumes within a snapshot causes one framing discard.
   * - Beats offered during ``rst_n``
     - Not taken, ``s_axis_tready`` is 0.
   * - Result due as ``rst_n`` falls
     - Output with its correct fields if it falls due up to edge 3 of the
       assertion (*Beam refinement engine specification*, section 4.4).
       The set is then abandoned, so the other chain's result may never
       come. A result due after edge 3 is not output, and ``res_valid`` and
       the result fields are 0.
   * - Register access finished before ``rst_n`` took effect
     - Acknowledged as usual, with its read data, even while ``rst_n`` is
       low.
   * - Register access not finished when ``rst_n`` took effect
     - Dropped and performed again from the held request after the reset
       ends, then acknowledged. A repeated codebook write stores the same
       data.
   * - Register request arriving during ``rst_n``
     - Held and performed after the reset ends.
   * - CONTROL write meeting ``rst_n``
     - Either cleared by the reset or performed after it, and acknowledged
       in both cases. The order is free, so CONTROL must be written again
       after a reset of the ``clk`` domain.

Reset of ``cfg_clk`` alone
--------------------------

The stream, the results and the set in progress are not affected by
``cfg_rst_n``, and the registers keep their values. The outcome for the
register port is listed below.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Traffic
     - Outcome
   * - Request pending as ``cfg_rst_n`` falls, or first sampled at edge 0
       or 1 of the assertion
     - It can still be acknowledged up to the third ``cfg_clk`` edge after
       the pin is first sampled low. Otherwise it
       is never acknowledged, although its access is completed on the
       ``clk`` side if it had reached it. The requester presents it again
       after the reset, and the block treats it as new. A repeated write
       stores the same value.
   * - Request first sampled from edge 2 of the assertion until the reset
       ends
     - Ignored, also when it is lowered before the reset ends. ``reg_ack``
       stays 0.

Where the ``clk`` period is two thirds of the ``cfg_clk`` period or more, the
``clk`` side can copy the fields of a request of the first row at edge 4 of
the assertion or later, when a request presented during the reset may
already have replaced them. The requester must then keep ``reg_req`` at 0,
or the fields of the pending request unchanged, until ``cfg_rst_n`` has
ended. Otherwise the request presented during the reset can be performed in
place of the pending one, without an acknowledge.

Reset of both domains
---------------------

When both resets are asserted, the outcomes of sections 7.1 and 7.2 apply
together. At power-up both resets must be asserted together, because the
``clk`` side's acknowledge level has no reset and is cleared through the
handshake. A pending request that has not been acknowledged by edge 3 of the
assertion of ``cfg_rst_n`` is never acknowledged. If ``rst_n`` is still low
at that edge, the request is not performed after the reset. A pending
register write is then lost with the reset of the registers, and a pending
codebook write is stored only if it had finished before ``rst_n`` took
effect, so the requester writes it again. If ``rst_n`` ends before that
edge, the request can still be performed after ``rst_n`` ends, as in
section 7.1. The resets may be released in either order once each has met
its minimum length. If ``cfg_rst_n`` is released first, a request is taken
and waits until ``rst_n`` has ended. If ``rst_n`` is released first, the
stream stays stopped until CONTROL.enable is written.

First access after a reset
--------------------------

The outcome of an access in the first cycle after each reset ends is listed
below.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Reset
     - Outcome
   * - ``rst_n``
     - A register request is performed once the ``clk`` side has left reset,
       from the cycle after the third ``clk`` edge after the pin is first
       sampled high, and is acknowledged within the bound of section 5.2.
       The port could take a beat at the fourth edge, but a beat is not
       taken until CONTROL.enable has been written to 1, because the reset
       cleared it.
   * - ``cfg_rst_n``
     - A register request sampled at the second ``cfg_clk`` edge after the
       pin is first sampled high is taken, but not before the ``clk`` side
       has withdrawn the acknowledge of any access left from before the
       reset. It is then acknowledged within the bound of section 5.2.
   * - Both
     - As above. A register request is performed after the later of the
       two releases.
