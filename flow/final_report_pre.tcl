# -----------------------------------------------------------------------------
# final_report_pre.tcl: resistance of the top supply layers
# -----------------------------------------------------------------------------

# The platform leaves M8 and M9 without resistance, which stops the flow's own
# drop analysis (PSM-0021). These are estimates a little below M7's, for that
# report only; sign-off computes the drop with the kit's resistances.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0.15
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0.15
