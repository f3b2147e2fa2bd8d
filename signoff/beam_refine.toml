# -----------------------------------------------------------------------------
# beam_refine.toml: sign-off configuration of the block
# -----------------------------------------------------------------------------

include = "signoff/beam_refine.limits.toml"
design  = "design.json"

[files]
synth = "build/flow/results/asap7/beam_refine/base/1_2_yosys.v"
odb   = "build/flow/results/asap7/beam_refine/base/6_final.odb"
gds   = "build/flow/results/asap7/beam_refine/base/6_final.gds"

# -----------------------------------------------------------------------------
# Modes
# -----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/beam_refine_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/beam_refine_shift.sdc"]

# -----------------------------------------------------------------------------
# Memories
# -----------------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

# -----------------------------------------------------------------------------
# Scan shift budgets
# -----------------------------------------------------------------------------

# The locked limits budget the ports in func only. In shift every port is
# timed against the 10 ns test clock with a fifth of the period on each side.
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# -----------------------------------------------------------------------------
# Scan added by the flow
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches eight chains after global placement"
