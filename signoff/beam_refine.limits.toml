# beam_refine.limits.toml: specification limits of the beam refinement engine

kind  = "block"
kit   = "asap7"
cells = 100000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"

# Clocks by mode

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = "cfg_clk"
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.120]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets by interface

[[timing.port]]
name      = "s_axis_*"
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = "res_*"
modes     = ["func"]
output_ns = [0.0, 0.520]
load_ff   = 10

[[timing.port]]
name      = "reg_*"
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Drivers and loads of every port in every mode

[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_L"
load_ff = 4

# Power assumed for the macros in IR analysis

[power]
macro_mw.fakeregfile_128x64 = 3.0
macro_mw.fakeram_256x128    = 4.0

# Throughput from the workload run

[[goal]]
figure = "bench_snapshot_cycles"
max    = 128

[[goal]]
figure = "bench_report_cycles"
max    = 6000

# Outline frozen at RTL freeze: 3:2 at 53% starting utilization
# (die 233.28 x 155.52 um)

[[goal]]
figure = "die_area_um2"
max    = 36280
