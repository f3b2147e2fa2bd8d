=====================================
W1: worst paths by unit and component
=====================================

The sign-off records give the worst setup slack at SS (+7.3 ps on R4) and
the worst hold slack at FF (+5.8 ps), but not the paths behind them.
``make worst-paths`` (``flow/worst_paths.tcl``) names them. It reads the
layout and the parasitics of one corner in an OpenROAD session of its own,
with the functional constraints as sign-off reads them: propagated clocks
with the tree marked built, so that the port budgets count from the mean
arrival, 5% early and late derates, 10% on the two typical-only SRAM views,
and the parasitics read again after the constraints. It reports the ten worst
setup paths at SS and the five worst hold paths at FF, one per endpoint.

Each path is split into the delay of its cells (clock-to-output included),
the part of that delay in buffers, the delay of its wires, and the clock
skew, which is the launch clock's arrival less the capture clock's, net of
the reconvergence pessimism of their common branch. A positive skew costs
setup slack and gives hold slack. The shares are of the three magnitudes
together. Start and end points are mapped to the units of the RTL by their
instance names. The kept modules (``u_quantizer/``, ``u_normalizer/``,
``g_lane[0].u_lane/`` and the like) carry their instance name and a slash,
the flattened ones dots (``u_reg_port.u_bridge.``). Cells that the flow adds
at the top (clock tree, hold and repair buffers) and the gates of flattened
modules belong to no unit and are listed as top level. The script stops when
a report line cannot be read, when the parts of a path do not add up to its
slack within 0.05 ps, or when fewer paths are found than asked for.

Development on R5's clock tree
==============================

The script was developed on a copy of R5's ``4_cts.odb`` with parasitics
estimated from placement (``PATHS_SPEF=placement``) on one thread, about
100 s and 1.3 GB a corner. The worst path was checked by hand against the
timer's own expanded report, which gives a launch clock arrival of 350.44 ps,
a capture arrival of 298.64 ps and 27.70 ps of reconvergence pessimism::

       0.43  350.44 ^ u_quantizer/feed_slot[0]$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_L)
       0.11 1239.64 ^ u_quantizer/mag1_re[0]$_SDFF_PN1_/CLK (SDFHx1_ASAP7_75t_L)
     -30.00 1209.64   clock uncertainty
      27.70 1237.34   clock reconvergence pessimism
     -29.39 1207.94   library setup time
               0.99   slack (MET)

That is a skew of 350.44 - 298.64 - 27.70 = 24.1 ps, as the script prints.
In each corner's session ``report_worst_slack`` gave +0.99 ps (setup, SS)
and +7.03 ps (hold, FF), the first rows of the tables below.

The figures below are of the clock tree with estimated parasitics and not of
the routed block. The ten worst setup paths at SS all lie inside the
quantizer's magnitude unit and best-codeword registers, at +1.0 to +4.0 ps,
with 90 to 94% of their delay in cells. Buffers take 71 to 277 ps of that
cell delay, most of it on the paths from ``feed_slot`` and ``mag4_gain``,
because the slot select and the gain comparison each steer a whole 80-bit
word.

.. list-table:: Setup at SS on R5's clock tree (placement parasitics)
   :header-rows: 1
   :widths: 4 34 14 8 6 6 6 22

   * - Rank
     - Start / end (``u_quantizer``)
     - Units
     - Slack (ps)
     - Cell
     - Wire
     - Skew
     - Next to try
   * - 1
     - ``feed_slot[0]`` / ``mag1_re[0]``
     - quantizer
     - +1.0
     - 91%
     - 6%
     - 3%
     - one registered copy of the slot select per half-word
   * - 2
     - ``mag2_im[9]`` / ``mag3_im[38]``
     - quantizer
     - +1.4
     - 94%
     - 1%
     - 5%
     - square over two stages, its cycle counted in the result latency
   * - 3
     - ``split_second`` / ``diff_c[79]``
     - quantizer
     - +1.7
     - 93%
     - 5%
     - 2%
     - select the replaced entry a cycle ahead, from ``split_first``
   * - 4
     - ``split_second`` / ``diff_c[37]``
     - quantizer
     - +3.0
     - 93%
     - 5%
     - 2%
     - as rank 3, the lower half of the same subtraction
   * - 5
     - ``feed_slot[0]`` / ``mag1_im[18]``
     - quantizer
     - +3.1
     - 93%
     - 5%
     - 2%
     - as rank 1, the imaginary half
   * - 6
     - ``mag4_gain[24]`` / ``best_c[70]``
     - quantizer
     - +3.5
     - 90%
     - 8%
     - 2%
     - register the gain comparison, and load the best registers a cycle later
   * - 7
     - ``feed_slot[0]`` / ``mag1_im[15]``
     - quantizer
     - +3.5
     - 93%
     - 5%
     - 2%
     - as rank 1
   * - 8
     - ``mag4_gain[24]`` / ``best_c[57]``
     - quantizer
     - +3.7
     - 90%
     - 8%
     - 2%
     - as rank 6
   * - 9
     - ``mag4_gain[24]`` / ``best_c[71]``
     - quantizer
     - +3.7
     - 90%
     - 8%
     - 2%
     - as rank 6
   * - 10
     - ``mag4_gain[24]`` / ``best_c[58]``
     - quantizer
     - +4.0
     - 90%
     - 8%
     - 2%
     - as rank 6

The five worst hold paths at FF, all at +7.0 ps, run from one normalizer
flop's output to the scan input of its neighbour on the chain. They are
timed in ``func`` because the Liberty of ``SDFHx1_ASAP7_75t_L`` gives the
scan input an unconditional hold check beside those conditioned on ``SE``. Each is about 30 ps of clock-to-output against a
capture clock that arrives 10 to 20 ps after the launch clock.

.. list-table:: Hold at FF on R5's clock tree (placement parasitics)
   :header-rows: 1
   :widths: 4 40 12 8 6 6 6 18

   * - Rank
     - Start / end (``u_normalizer``)
     - Units
     - Slack (ps)
     - Cell
     - Wire
     - Skew
     - Next to try
   * - 1
     - ``store[733]`` / ``store[829]`` (SI)
     - normalizer
     - +7.0
     - 74%
     - 0%
     - 26%
     - stitch each chain in the order of clock arrival, not only of location
   * - 2
     - ``store[1109]`` / ``narrow_t[55]`` (SI)
     - normalizer
     - +7.0
     - 75%
     - 0%
     - 25%
     - as rank 1
   * - 3
     - ``g_result_level[0].g_csa[0].a[29]`` / ``g_result_level[0].g_csa[0].b[30]`` (SI)
     - normalizer
     - +7.0
     - 71%
     - 0%
     - 29%
     - as rank 1
   * - 4
     - ``g_sum_level[0].g_csa[0].a[17]`` / ``g_sum_level[0].g_csa[0].a[14]`` (SI)
     - normalizer
     - +7.0
     - 71%
     - 0%
     - 29%
     - as rank 1
   * - 5
     - ``store[955]`` / ``store[283]`` (SI)
     - normalizer, through a top-level buffer
     - +7.1
     - 67%
     - 0%
     - 33%
     - as rank 1; its hold buffer already carries 11.8 ps

In the skew column the launch clock is later than the capture clock for
every setup path (it costs 14 to 45 ps) and earlier for every hold path.

Failure on bad inputs
=====================

With a parasitics file that does not exist, the script stopped with
``worst_paths: cannot read build/dev/none.spef`` and exit code 1. With
constraints that hold no clock it stopped with ``worst_paths: 0 hold paths
found, 5 asked for`` and exit code 1. ``make worst-paths`` with a sign-off
folder that does not exist stopped at the first corner with
``worst-paths: FAIL at SS setup`` and a make error.

Not run
=======

R5's detailed routing had not finished when this record was written, so
neither its final layout nor sign-off's parasitics of it existed. The script
has therefore not run on a routed database, and its worst setup slack at SS
and worst hold slack at FF have not been compared with sign-off's items
``setup/func/SS`` and ``hold/func/FF``. That comparison
needs ``make worst-paths PATHS_FROM=`` with R5's sign-off folder, and the
tables above are to be replaced by its output. The paths may differ there,
because routing and the extracted parasitics move slack by several ps.
Shift mode, the TT corner, setup at FF and hold at SS were not reported. No
path in the tables touches an SRAM, so none rests on the typical-only SRAM
views.
