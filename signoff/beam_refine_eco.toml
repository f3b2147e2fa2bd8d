# -----------------------------------------------------------------------------
# beam_refine_eco.toml: sign-off configuration of the release 1.2 ECO
# -----------------------------------------------------------------------------

include = ["signoff/beam_refine.limits.toml", "signoff/beam_refine.common.toml"]
name    = "beam_refine-eco"

# The patched copy that make eco writes: its RTL, bench, cases and
# resynthesized netlist, named from the project's root
design  = "build/eco/design.json"

[vars]
base    = "build/flow/results/asap7/beam_refine/base"
results = "build/flow/results/asap7/beam_refine/eco"

[files]
synth = "build/eco/flow/results/asap7/beam_refine/base/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen design
# -----------------------------------------------------------------------------

# The ECO adds the CODEBOOK_SIZE register and its cones to release 1.1's
# routed database, removes the old cones that the new ones replace, and
# reroutes the nets that it touched. The ports, pins, outline and the
# supply straps on M8 and M9 stay as they were. Start cells that stay are
# held in place by the cells_moved goal below, since the placement entry
# would also count the removed cone cells.
[frozen]
start  = "$base/6_final.odb"
keep   = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "functional ECO of release 1.2 on release 1.1's routed block"

# -----------------------------------------------------------------------------
# Targets of release 1.2
# -----------------------------------------------------------------------------

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "setup_slack_func_SS_ns"
min    = 0.0073

[[goal]]
figure = "hold_slack_func_FF_ns"
min    = 0.0058

[[goal]]
figure = "hold_slack_shift_FF_ns"
min    = 0.0058

[[goal]]
figure = "hold_slack_func_TT_ns"
min    = 0.0119

[[goal]]
figure = "hold_slack_shift_TT_ns"
min    = 0.0119
