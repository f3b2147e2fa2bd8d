# -----------------------------------------------------------------------------
# beam_refine_eco.toml: sign-off configuration of the ECO
# -----------------------------------------------------------------------------

include = ["signoff/beam_refine.limits.toml", "signoff/beam_refine.common.toml"]
name    = "beam_refine-eco"

[vars]
base    = "build/flow/results/asap7/beam_refine/base"
results = "build/flow/results/asap7/beam_refine/eco"

[files]
synth = "$base/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# -----------------------------------------------------------------------------
# Frozen design
# -----------------------------------------------------------------------------

# The ECO starts from the flow's routed database. It may swap, size and add
# cells, and must leave the ports, pins, outline, clock tree, the place of
# every other cell and the supply straps on M8 and M9 as they were.
[frozen]
start  = "$base/6_final.odb"
keep   = ["logic", "placement", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9"]
reason = "timing repair on the routed block"
# On release 1.0's database (R5, run E7) the ECO sized u_quantizer/_11682_
# up from AO21x1 to AO21x2, and the legalization moved it one site (54 nm)
# west to fit; every other start cell kept its place (the stage locks them).
# The entry belongs to that database. An ECO on another database names the
# sized cells that it moved here, from its eco_changes.txt.
except = ["u_quantizer._11682_"]

# -----------------------------------------------------------------------------
# Targets of the ECO
# -----------------------------------------------------------------------------

# Hold gains a margin of 10 ps for flat timing at the top level, where the
# paths inside the block see the top's loads and clock. Setup may not fall
# below the 7.3 ps of the routed database (X7), and no cell is removed.
[[goal]]
figure = "hold_slack_ns"
min    = 0.010

[[goal]]
figure = "setup_slack_ns"
min    = 0.007

[[goal]]
figure = "cells_removed"
max    = 0
