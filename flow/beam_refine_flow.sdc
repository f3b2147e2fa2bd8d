# -----------------------------------------------------------------------------
# beam_refine_flow.sdc: implementation constraints with scan pins free
# -----------------------------------------------------------------------------

source $::env(CONSTRAINTS_DIR)/beam_refine_func.sdc

# Repair must also see the shift paths between scan flops, which the
# functional mode holds off, so the scan pins are left free here.
unset_case_analysis [get_ports {scan_en test_mode}]
