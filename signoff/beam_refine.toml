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
