# -----------------------------------------------------------------------------
# eco.tcl: slew and shift-hold repair on the routed block
# -----------------------------------------------------------------------------

# Inputs come from the environment: ECO_IN (routed database), ECO_OUT,
# ECO_SDC (the shift constraints, which time the scan ports), ECO_DONT_USE,
# ECO_FILL_CELLS, FLOW_HOME and ECO_THREADS.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# Libraries of both repair corners
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  foreach flavour {LVT SLVT} {
    foreach library [lsort [glob $lib_dir/asap7sc7p5t_*_${flavour}_${tag}_nldm_2*.lib*]] {
      read_liberty -corner $corner $library
    }
  }
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
  read_liberty -corner $corner $lib_dir/fakeram_256x128.lib
}

read_db $::env(ECO_IN)
set block [ord::get_db_block]
source $platform/setRC.tcl
set_dont_use $::env(ECO_DONT_USE)
set_thread_count $::env(ECO_THREADS)

# Routing layers as in the flow, M2 to M7, clocks from M4
set ::env(MIN_ROUTING_LAYER)     M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER)     M7
source $platform/fastroute.tcl

# Parasitics of the routed wires. The port budgets follow the built tree, so
# the constraints are read with the tree marked as built.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

puts "ECO before repair"
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

# The repair sees global-route parasitics, as in the flow.
remove_fillers
global_route -congestion_iterations 30
estimate_parasitics -global_routing
global_route -start_incremental

# Slew on the long nets that detailed routing lengthened, then hold in shift.
# The routed wires read up to 12% more slew than global routing estimates, so
# repair aims 20% under the limit.
repair_design -slew_margin 20 -verbose
repair_timing -hold -hold_margin 15 -verbose

detailed_placement
check_placement -verbose

# Every signal net loses its wires and is routed again along the new guides.
# Rerouting only the touched nets left the router with the old wires of the
# others against guides for every net, which gave over a million markers in
# the first iteration (run E1).
set rerouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 930 "$rerouted nets lose their wires for the ECO route"

global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORT_DIR)/eco_route_drc.rpt -verbose 1

filler_placement $::env(ECO_FILL_CELLS)
check_placement
global_connect

puts "ECO after repair"
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
report_worst_slack -min -digits 1
report_check_types -max_slew -violators

write_db $::env(ECO_OUT)
