# -----------------------------------------------------------------------------
# beam_refine_func.sdc: functional mode constraints
# -----------------------------------------------------------------------------
# Units are those of the ASAP7 Liberty: ps and fF.

source /opt/signoff/sdc.tcl

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk     -period 941  [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]

set_clock_uncertainty -setup 30  [get_clocks clk]
set_clock_uncertainty -hold  8   [get_clocks clk]
set_clock_uncertainty -setup 120 [get_clocks cfg_clk]
set_clock_uncertainty -hold  8   [get_clocks cfg_clk]

# -----------------------------------------------------------------------------
# Mode
# -----------------------------------------------------------------------------

# Scan shift and the reset bypass are off in functional operation.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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
# clk: snapshot stream and results
# -----------------------------------------------------------------------------

set core_edge [at_mean_arrival clk]

set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tlast}]
set_input_delay  {*}$core_edge -max 380 $stream_inputs
set_input_delay  {*}$core_edge -min 0   $stream_inputs
set_output_delay {*}$core_edge -max 380 [get_ports s_axis_tready]
set_output_delay {*}$core_edge -min 0   [get_ports s_axis_tready]

set_output_delay {*}$core_edge -max 520 [get_ports res_*]
set_output_delay {*}$core_edge -min 0   [get_ports res_*]

# -----------------------------------------------------------------------------
# cfg_clk: register port
# -----------------------------------------------------------------------------

set cfg_edge [at_mean_arrival cfg_clk]

set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay  {*}$cfg_edge -max 2000 $register_inputs
set_input_delay  {*}$cfg_edge -min 0    $register_inputs
set_output_delay {*}$cfg_edge -max 2000 [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$cfg_edge -min 0    [get_ports {reg_ack reg_rdata[*]}]

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

set_input_delay {*}$core_edge -max 0 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]
set_input_delay {*}$cfg_edge  -max 0 [get_ports cfg_rst_n]
set_input_delay {*}$cfg_edge  -min 0 [get_ports cfg_rst_n]

# Both reset pins are asynchronous and reach only the first stage of their
# synchronizer. Bound the wire to one period of that clock, and drop the hold
# check that an asynchronous edge cannot meet.
set_max_delay 941  -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# -----------------------------------------------------------------------------
# Crossings between clk and cfg_clk
# -----------------------------------------------------------------------------

# The register bridge holds its request fields and read data stable while a
# two-stage synchronizer passes the handshake level, so every path between the
# clocks is bounded to one clk period and its hold check is dropped.
set_max_delay 941 -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
set_max_delay 941 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

# -----------------------------------------------------------------------------
# Scan pins
# -----------------------------------------------------------------------------

# Chain 0 holds the cfg_clk registers, chains 1 to 7 the clk registers.
set cfg_scan_in   [get_ports {scan_in[0]}]
set cfg_scan_out  [get_ports {scan_out[0]}]
set core_scan_in  [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$cfg_edge  -max 2000 $cfg_scan_in
set_input_delay  {*}$cfg_edge  -min 0    $cfg_scan_in
set_output_delay {*}$cfg_edge  -max 2000 $cfg_scan_out
set_output_delay {*}$cfg_edge  -min 0    $cfg_scan_out
set_input_delay  {*}$core_edge -max 380  $core_scan_in
set_input_delay  {*}$core_edge -min 0    $core_scan_in
set_output_delay {*}$core_edge -max 380  $core_scan_out
set_output_delay {*}$core_edge -min 0    $core_scan_out

# The scan ports stay timed here although only shift uses them, because the
# flow repairs from these constraints: cut out, the scan inputs' hold went
# unrepaired and missed by up to 40 ps in shift on R1.
