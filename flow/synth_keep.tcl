# -----------------------------------------------------------------------------
# synth_keep.tcl: keep the per-lane copy registers apart
# -----------------------------------------------------------------------------

# A keep attribute on a signal does not stop opt_merge from joining registers
# that share their inputs, so it is copied onto the register that drives it.
yosys proc
yosys setattr -set keep 1 a:keep %ci1 {t:$*dff*} %i
