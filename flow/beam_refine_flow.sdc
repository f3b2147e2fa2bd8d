# -----------------------------------------------------------------------------
# beam_refine_flow.sdc: implementation constraints with scan pins free
# -----------------------------------------------------------------------------

source $::env(CONSTRAINTS_DIR)/beam_refine_func.sdc

# Repair must also see the shift paths between scan flops, which the
# functional mode holds off, so the scan pins are left free here.
unset_case_analysis [get_ports {scan_en test_mode}]

# The normalizer's stages must end within 188 ps of the lane multiplier's
# slack, which keeps about 250 ps. Repair therefore aims 60 ps further on the
# normalizer's flops. A pin uncertainty replaces both of the clock's values,
# so the 8 ps of hold is set again, or repair would leave these flops 8 ps
# short of sign-off's hold margin.
set normalizer_clock_pins [get_pins -quiet u_normalizer/*/CLK]
if {[llength $normalizer_clock_pins] < 1000} {
  error "flow constraints: [llength $normalizer_clock_pins] normalizer clock pins found"
}
set_clock_uncertainty -setup 90 $normalizer_clock_pins
set_clock_uncertainty -hold  8  $normalizer_clock_pins
