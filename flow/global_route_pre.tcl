# -----------------------------------------------------------------------------
# global_route_pre.tcl: slew margin of the repair after global routing
# -----------------------------------------------------------------------------

# Detailed routing lengthened one long net of R1 from under Liberty's 320 ps
# to 358 ps, so the repair at global route aims 20% under the limit.
set ::env(SLEW_MARGIN) 20
