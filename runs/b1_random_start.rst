===========================
B1: bench from random start
===========================

The bench passed with every flop starting at zero, but sign-off simulates
from random and all-ones starts. B1 built it with random initial values
(Verilator ``--x-initial unique``, ``+verilator+rand+reset+2``) and ran all
eight runs for seeds 1 to 10: 120 of 160 passed. All 40 failures were the
schedule assertions of the lane and the normalizer, in the first clock
cycle::

    %Error: mac_lane.sv:717: Assertion failed in beam_refine_tb.dut.g_lane[0].u_lane: 'assert' failed.
    %Error: normalizer.sv:755: Assertion failed in beam_refine_tb.dut.u_normalizer: 'assert' failed.

For the first three edges each unit's reset is still a random flop value,
because the pin's level has to pass the two synchronizer stages and the
unit's own reset copy. No register can tell that time apart, so the checks
are now enabled by the reset pin itself. With that change all eight runs pass
from seeds 1 to 10 with random, all-ones and zero starts (240 of 240). With
the assertions removed, 240 of 240 passed before the change as well, so no
register was read before it was written.
