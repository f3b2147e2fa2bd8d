# -----------------------------------------------------------------------------
# beam_refine.common.toml: sign-off settings of the block and its ECO
# -----------------------------------------------------------------------------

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

# In func the scan ports are timed too, so that the flow repairs their hold,
# with the stream ports' budget on the clk chains and the register port's on
# chain 0.
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.380]
output_ns = [0.0, 0.380]

# -----------------------------------------------------------------------------
# Scan added by the flow
# -----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the flow swaps every flop for a scan flop after the floorplan and stitches eight chains after global placement"

# -----------------------------------------------------------------------------
# Clock-domain crossings
# -----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "each reset pin enters its own domain through a two-stage synchronizer, and no register has an asynchronous reset"

# The crossing search runs in each mode with its case analysis. In shift,
# scan_en selects the scan input of every flop, so neither reset pin nor any
# functional crossing reaches a selected data input, and the search finds
# nothing more to list in that mode.

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_port.u_bridge.request_level", "u_reg_port.u_bridge.ack_level"]
reason = "the register bridge's four-phase request and acknowledge levels, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_port.u_bridge.hold_write", "u_reg_port.u_bridge.hold_addr",
          "u_reg_port.u_bridge.hold_wdata", "u_reg_port.u_bridge.transfer_rdata"]
reason = "request fields are held from the request level's rise until the acknowledge, and read data from its capture until the next request; each side copies them on its synchronized level"
