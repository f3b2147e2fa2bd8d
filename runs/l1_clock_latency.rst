================================
L1: clock insertion delay of R4
================================

L1 measured the insertion delay of ``clk`` and ``cfg_clk`` for balancing at
the top level. It ran ``make clock-latency`` on the layout of R4 as the
sign-off run X7 exported it, with X7's parasitics of each corner, the
functional constraints and the clock tree marked built. Each corner was
loaded in an OpenROAD session of its own, because with several corners loaded
the fast corner reports the slow latencies. The derates of the constraints
were taken out, so the figures are nominal. The SS session printed::

    clock_latency: corner SS, final.odb, SS.spef, no derate
    clock    sinks       count    min ps    max ps   mean ps  earliest / latest pin
    clk      registers   15557     271.5     315.9     294.8  u_quantizer/result_gain[10]$_DFFE_PP_/CLK / u_snapshot_rx/g_slot[9].data[58]$_DFF_P_/CLK
    clk      SRAM           10     294.4     324.8     310.9  g_codebook[1].u_codebook/u_macro/clk / g_lane[0].u_bank/u_macro/rclk
    cfg_clk  registers     130      91.4     107.7     100.8  u_reg_port.u_bridge.hold_wdata[23]$_DFFE_PP_/CLK / u_reset_cfg.u_sync.sync_stage1$_DFF_P_/CLK

The figures of all three corners are given in *Beam refinement engine
integration notes*, section 5. The latest ``clk`` registers are those of the
snapshot receiver, behind its clock gates.

The first version took the SRAM clock pins from the timer's list of
registers, which holds one clock pin per macro, and so counted 6 pins and
missed the write clocks of the four banks. The script now takes every clock
pin of each macro and counts 10. The minimum and maximum did not change at
SS, but the mean over the SRAM pins rose from 309.3 to 310.9 ps.

The mean over the registers is compared below with the mean arrival that X7
reports with the derates in place.

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - L1 (ps)
     - X7 (ps)
   * - ``clk``
     - SS
     - 294.8
     - 295.1
   * - ``clk``
     - TT
     - 218.9
     - 219.1
   * - ``clk``
     - FF
     - 175.8
     - 175.9
   * - ``cfg_clk``
     - SS
     - 100.8
     - 100.9
   * - ``cfg_clk``
     - TT
     - 74.3
     - 74.4
   * - ``cfg_clk``
     - FF
     - 59.7
     - 59.8

With a parasitics file that does not exist, the script stopped with
``clock_latency: cannot read .../none.spef`` and exit code 1. The latencies
with the derates in place were not reported, and the SRAM pins' loads come
from the typical-only SRAM views at every corner.
