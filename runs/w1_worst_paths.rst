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

W2: the routed R5 with sign-off's parasitics
============================================

W2 ran ``make worst-paths`` at commit 8ae9437 on R5's sign-off layout
(``layout/final.odb``) with the SS and FF parasitics of R5's own sign-off
run, on one thread. Its worst setup slack at SS, +7.3 ps, and its worst hold
slack at FF, +5.8 ps, equal the sign-off figures of R5 and of X7 on R4 to
the 0.1 ps that they are given in. The ten worst setup paths at SS::

    worst_paths: corner SS, setup, final.odb, SS.spef, beam_refine_func.sdc
           slack    cell buffers    wire    skew outside cell% wire% skew%  start unit         end unit           start / end
      1      7.3   809.2    86.2    49.3    21.6     0.0    92     6     2  quantizer          quantizer          u_quantizer/split_second$_SDFF_PP0_/QN / u_quantizer/diff_c[39]$_DFF_P_/D
      2     10.0   814.1   112.8    45.4    22.7    -0.0    92     5     3  quantizer          quantizer          u_quantizer/split_second$_SDFF_PP0_/QN / u_quantizer/diff_c[79]$_DFF_P_/D
      3     10.6   810.0    86.2    49.4    20.9     0.0    92     6     2  quantizer          quantizer          u_quantizer/split_second$_SDFF_PP0_/QN / u_quantizer/diff_c[37]$_DFF_P_/D
      4     20.4   765.3   174.1    70.3    25.5     0.0    89     8     3  quantizer          quantizer          u_quantizer/feed_slot[0]$_SDFFE_PP0P_/QN / u_quantizer/mag1_re[0]$_SDFF_PN1_/D
      5     21.4   793.6    86.2    48.6    21.3     0.0    92     6     2  quantizer          quantizer          u_quantizer/split_second$_SDFF_PP0_/QN / u_quantizer/diff_c[30]$_DFF_P_/D
      6     25.2   794.4   137.7    45.1    22.6    -0.0    92     5     3  quantizer          quantizer          u_quantizer/split_second$_SDFF_PP0_/QN / u_quantizer/diff_c[77]$_DFF_P_/D
      7     25.4   794.3   217.7    42.8    18.3    -0.0    93     5     2  quantizer          quantizer          u_quantizer/feed_slot[0]$_SDFFE_PP0P_/QN / u_quantizer/mag1_im[18]$_SDFF_PN1_/D
      8     25.7   790.7    86.2    49.2    21.4    -0.0    92     6     2  quantizer          quantizer          u_quantizer/split_second$_SDFF_PP0_/QN / u_quantizer/diff_c[38]$_DFF_P_/D
      9     25.9   765.5   174.1    69.5    21.5    -0.0    89     8     3  quantizer          quantizer          u_quantizer/feed_slot[0]$_SDFFE_PP0P_/QN / u_quantizer/mag1_re[6]$_SDFF_PN1_/D
     10     26.2   765.7   174.1    70.0    20.3     0.0    89     8     2  quantizer          quantizer          u_quantizer/feed_slot[0]$_SDFFE_PP0P_/QN / u_quantizer/mag1_re[4]$_SDFF_PN1_/D

The five worst hold paths at FF::

    worst_paths: corner FF, hold, final.odb, FF.spef, beam_refine_func.sdc
           slack    cell buffers    wire    skew outside cell% wire% skew%  start unit         end unit           start / end
      1      5.8    33.3     0.0     0.2   -14.8    -0.0    69     0    31  normalizer         normalizer         u_normalizer/g_result_level[0].g_csa[0].c[30]$_DFF_P_/QN / u_normalizer/g_result_level[0].g_csa[0].a[30]$_DFF_P_/SI
      2      6.5    30.0     0.0     0.2   -10.7    -0.0    73     0    26  normalizer         normalizer         u_normalizer/store[1288]$_DFFE_PP_/QN / u_normalizer/store[808]$_DFFE_PP_/SI
      3      6.7    31.9     0.0     0.2   -12.3    -0.0    72     0    28  normalizer         normalizer         u_normalizer/rsq1_root[11]$_DFFE_PP_/QN / u_normalizer/scale_root[59]$_DFF_P_/SI
      4      6.7    29.8     0.0     0.2   -10.3     0.0    74     1    26  normalizer         normalizer         u_normalizer/store[706]$_DFFE_PP_/QN / u_normalizer/store[125]$_DFFE_PP_/SI
      5      6.8    37.6     0.0     0.9   -19.0     0.0    65     2    33  normalizer         normalizer         u_normalizer/g_sum_level[0].g_csa[0].a[4]$_DFF_P_/QN / u_normalizer/write_data[45]$_SDFF_PP1_/SI

Every setup path lies inside the quantizer, from ``split_second`` to the
``diff_c`` registers (+7.3 to +25.7 ps) and from ``feed_slot[0]`` to the
``mag1`` registers (+20.4 ps on). About 90% of their delay is in cells and
5 to 8% in wires, and the skew costs them 2 to 3%. The next step on each
is listed below.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Paths
     - Next to try
   * - ``split_second`` to ``diff_c`` (1, 2, 3, 5, 6, 8)
     - decide the entry being replaced one cycle earlier, so that the
       select is a register of its own, or copy ``split_second`` per
       half-word (86 ps of its 810 ps are buffers)
   * - ``feed_slot[0]`` to ``mag1_re`` and ``mag1_im`` (4, 7, 9, 10)
     - one registered copy of the slot select per half-word, which removes
       the 174 to 218 ps of buffers that spread it over 80 bits

Every hold path runs from one normalizer flop to the scan input of the next
flop in its chain, with 65 to 74% of the delay in the launching cell and
the capture clock 10 to 19 ps later than the launch clock. They are timed
in ``func`` because the scan flop's hold check on SI does not depend on
``scan_en``. The next step for all five is to stitch the chains in the
order of the tree (the H4 trial of the H1 record), which keeps neighbours
on one leaf.

Not run
=======

Shift mode, the TT corner, setup at FF and hold at SS were not reported. No
path in the tables touches an SRAM, so none rests on the typical-only SRAM
views.
