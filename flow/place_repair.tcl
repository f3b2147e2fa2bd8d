# -----------------------------------------------------------------------------
# place_repair.tcl: setup repair after detailed placement
# -----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Placed timing
report_tns
report_worst_slack -max
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $::env(REPORTS_DIR)/3_place_setup.rpt
