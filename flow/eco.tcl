# -----------------------------------------------------------------------------
# eco.tcl: slew and scan-port hold repair on the routed block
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

# Places and cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

# Clock leaves that carry SRAM clock pins
# The SRAM clock pins join register leaves after the tree is built. Their pin
# capacitance made one leaf's slew 103 ps at TT, so every such leaf gets the
# strongest buffer.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set sram_pins 0
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[[$iterm getInst] getMaster] isBlock]} {
      incr sram_pins
    }
  }
  if {$sram_pins > 0 && $driver != "NULL"} {
    $driver swapMaster [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
    utl::info FLW 931 "[$driver getName] drives $sram_pins SRAM clock pins on [$net getName] and becomes BUFx24"
  }
}

# The repair sees global-route parasitics, as in the flow.
remove_fillers
global_route -congestion_iterations 30
estimate_parasitics -global_routing
global_route -start_incremental

# Slew on the long nets that detailed routing lengthened, then hold on the
# scan ports, which the functional constraints of the flow leave untimed. The
# routed wires read up to 12% more slew than global routing estimates, so
# repair aims 20% under the limit.
repair_design -slew_margin 20 -verbose
repair_timing -hold -hold_margin 15 -verbose

detailed_placement
check_placement -verbose

# Nets whose pins were added, resized or moved lose their wires, so that the
# router connects them again.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 930 "[dict size $touched] nets lose their wires for the ECO route"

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
