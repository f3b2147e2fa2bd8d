# -----------------------------------------------------------------------------
# beam_refine_shift.sdc: scan shift mode constraints
# -----------------------------------------------------------------------------
# Units are those of the ASAP7 Liberty: ps and fF.

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The tester drives both clock pins with one 100 MHz shift clock, so the two
# domains are timed together. Paths between them keep their setup check;
# their hold checks, and those from both reset pins, are cut at the end of
# this file.
create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 30 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold  8  [get_clocks {clk cfg_clk}]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Shift selects the scan inputs of every register and opens every clock gate,
# and test_mode hands both resets straight to their pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Drivers, loads and derates
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

set_load 10 [get_ports res_*]
set_load 4  [get_ports {s_axis_tready reg_ack reg_rdata[*] scan_out[*]}]

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are typical only, so their own delays carry twice the margin.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x128]

# -----------------------------------------------------------------------------
# clk: stream, results, resets and chains 1 to 7
# -----------------------------------------------------------------------------

set core_edge [at_mean_arrival clk]

set core_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast rst_n
                            scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$core_edge -max 2000 $core_inputs
set_input_delay  {*}$core_edge -min 0    $core_inputs

set core_outputs [get_ports {s_axis_tready res_*
                             scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_edge -max 2000 $core_outputs
set_output_delay {*}$core_edge -min 0    $core_outputs

# -----------------------------------------------------------------------------
# cfg_clk: register port, reset and chain 0
# -----------------------------------------------------------------------------

set cfg_edge [at_mean_arrival cfg_clk]

set cfg_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] cfg_rst_n scan_in[0]}]
set_input_delay  {*}$cfg_edge -max 2000 $cfg_inputs
set_input_delay  {*}$cfg_edge -min 0    $cfg_inputs

set cfg_outputs [get_ports {reg_ack reg_rdata[*] scan_out[0]}]
set_output_delay {*}$cfg_edge -max 2000 $cfg_outputs
set_output_delay {*}$cfg_edge -min 0    $cfg_outputs

# -----------------------------------------------------------------------------
# Crossings and resets
# -----------------------------------------------------------------------------

# Chain 0 holds every cfg_clk register and chains 1 to 7 only clk registers,
# so no shift path runs between the clocks. The paths between them end on
# data pins, which shift does not select, so their hold checks are dropped
# and a bound of one shift period is kept.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# The tester holds both reset pins through shift, and they reach only data
# pins, so they keep a bound of one shift period and no hold check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
