==========================
E1: first ECO on R1
==========================

E1 ran the ECO stage on R1 to repair the misses of X1 in place: the hold of
the scan inputs in shift, the slew of one long net and the clock-pin slew on
the leaf that carries three SRAM clock pins. The repair itself did what was
asked::

    [INFO FLW-0931] clkbuf_leaf_498_clk_regs drives 3 SRAM clock pins on clknet_leaf_498_clk_regs and becomes BUFx24
    [INFO RSZ-0038] Inserted 9 buffers in 5 nets.
    [INFO RSZ-0046] Found 24 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 51 hold buffers.
    [INFO FLW-0930] 584 nets lose their wires for the ECO route

Five leaf buffers became ``BUFx24``, repair found five slew violations at
global-route parasitics with a 20% margin, and 51 hold buffers brought the
shift-mode hold to +15 ps at global-route parasitics. Legalisation moved
cells by 9.3 um at most.

The route did not converge. Global routing had been run again for every net,
so the router had guides for all of them while only the 584 touched nets had
lost their wires::

    Completing 30% with 1100911 violations.
    elapsed time = 00:03:49, memory = 38178.57 (MB).

The run was stopped there, 38 GB into a 48 GB machine. No database, GDS or
sign-off run came out of it, and no figure of R1 changed.

The stage now removes the wires of every signal net and routes the block
again along the new guides, which costs a full detailed route (about 50
minutes on R1). That version has not run yet. The clock-leaf buffers, the
slew margin and the scan-port timing went into the flow itself instead, for
R2.
