# -----------------------------------------------------------------------------
# beam_refine.toml: sign-off configuration of the block
# -----------------------------------------------------------------------------

include = ["signoff/beam_refine.limits.toml", "signoff/beam_refine.common.toml"]
design  = "design.json"

# The final layout is the flow's, and a stage's database before the final
# one is judged with -D stage=3_place. The ECO's layout has a configuration
# of its own, beam_refine_eco.toml.
[vars]
base    = "build/flow/results/asap7/beam_refine/base"
results = "build/flow/results/asap7/beam_refine/base"
stage   = "6_final"

[files]
synth = "$base/1_2_yosys.v"
odb   = "$results/$stage.odb"
gds   = "$results/$stage.gds"
