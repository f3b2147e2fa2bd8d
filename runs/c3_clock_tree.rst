================================
C3 and G2: designed clock tree
================================

C3 built the clock tree on the placement of the current RTL (P4, which
repeats P3 exactly: +2.85 ps at SS, 102,004 instances). Against C2 it has
three changes, all in the flow settings and hook scripts:

- the clock wire model is M5's (``set_wire_rc -clock -layer M5``) in place of
  the platform's 51 ohm/um estimate;
- every level of the tree is one buffer type, ``BUFx12_ASAP7_75t_L``;
- the ten SRAM clock pins are taken off before the tree and hung on the
  nearest register leaf after it, as in C2.

The tree builder reported the ``-balance_levels`` option as obsolete, so the
gated branches are not balanced by it::

    [INFO FLW-0921] 10 SRAM clock pins taken off the tree
    [WARNING CTS-0132] -balance_levels is obsolete.
    [INFO CTS-0011]  Clock net "clk" for macros has 16 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 12989 sinks.
    [INFO RSZ-0046] Found 5487 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 10069 hold buffers.

The 16 "macro" sinks are the clock gates of the snapshot receiver. They sit
on a short tree of their own and are clocked at about 240 ps at SS, while the
flops see about 360 to 380 ps. The enable flops that drive the gates are
therefore launched about 130 ps after the gates' clock, which is the clock
skew that the reports show.

G2 then routed globally with repair, on eight threads, in under 15 minutes::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              782717        309545           39.55%             0 /  0 /  0
    M3             1089646        354084           32.50%             0 /  0 /  0
    M4              840659        140071           16.66%             0 /  0 /  0
    M5              843409         46030            5.46%             0 /  0 /  0
    M6              578272         45964            7.95%             0 /  0 /  0
    M7              400799          2455            0.61%             0 /  0 /  0
    Total          4535502        898149           19.80%             0 /  0 /  0

    [INFO RSZ-0094] Found 348 endpoints with setup violations.
    [INFO RSZ-0046] Found 276 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 275 hold buffers.

The table compares C2 (RTL before the lane rework, stock tree) with C3 and
G2. C3's slack is from a separate timing session on the functional
constraints, one corner at a time, with placement parasitics; G2's is the
flow's report with global-route parasitics.

.. list-table::
   :header-rows: 1

   * - Figure
     - C2
     - C3
     - G2
   * - WNS, TNS at SS
     - -0.36 ps, -0.36 ps
     - -8.2 ps, -128.5 ps
     - -1.3 ps, -3.2 ps
   * - Hold at FF
     - +10.5 ps
     - -10.2 ps
     - +14.4 ps
   * - Hold buffers
     - 12,587
     - 10,069
     - 10,344
   * - Instances
     - 121,167
     - 114,707
     - 115,038
   * - Skew, ``clk`` / ``cfg_clk``
     - 202 / 133 ps
     - 166 / 133 ps
     - 168 / 132 ps

The worst setup paths at G2 are in the normalizer (``rsq1_square``,
``rsq3_c``, ``narrow_t``), the stages that the stage-slack check also names.
The worst hold paths at C3 ran from the register port's codebook write data
to the codebook's write-data register, across 68 ps of skew between two
register leaves; G2's repair closed them.

What was not done: the clock gates were not balanced against the free
flops, and the skew figure is still set by them. A tree that lists the gated
nets in ``-clk_nets`` or inserts delay ahead of the gates is the next step
for the clock.
