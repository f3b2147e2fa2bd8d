===========================
C1 and C2: first clock tree
===========================

C1 built the clock tree on P1 with the stock tree settings, then read the
constraints again with the tree built and repaired setup and hold at both
corners. The hook that takes the SRAM clock pins off the macro tree found only
one of the two clock pins of each covariance bank::

    [INFO FLW-0921] 6 SRAM clock pins taken off the tree
    [INFO RSZ-0046] Found 5655 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 14063 hold buffers.

The hook now takes every SRAM input on a net that also reaches a clock pin.
C2 repeated the tree with it::

    [INFO FLW-0921] 10 SRAM clock pins taken off the tree
    [INFO RSZ-0046] Found 5668 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 12587 hold buffers.

.. list-table::
   :header-rows: 1

   * - Figure
     - C1
     - C2
   * - WNS, TNS at SS
     - -0.36 ps, -0.36 ps
     - -0.36 ps, -0.36 ps
   * - Hold at FF
     - +10.5 ps
     - +10.5 ps
   * - Hold buffers
     - 14,063
     - 12,587
   * - Instances
     - 122,657
     - 121,167
   * - Skew, ``clk`` / ``cfg_clk``
     - 233 / 133 ps
     - 202 / 133 ps

The hold buffers come mainly from the stock tree: the 16 clock gates of the
receiver sit on the macro tree and are clocked at about 240 ps while the
flops see about 443 ps. The next tree gets a clock wire model on M5, a
buffer list and balanced gated branches before routing. Neither run was
routed.
