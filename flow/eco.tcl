# -----------------------------------------------------------------------------
# eco.tcl: timing repair on the routed block
# -----------------------------------------------------------------------------

# Inputs come from the environment: ECO_IN (routed database), ECO_OUT,
# ECO_SPEF_DIR (sign-off parasitics), ECO_SDC, ECO_SETUP_MARGIN and
# ECO_HOLD_MARGIN (ps), ECO_DONT_USE, ECO_FILL_CELLS, ECO_REPORT_DIR,
# ECO_THREADS and FLOW_HOME.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# -----------------------------------------------------------------------------
# Libraries, database and parasitics
# -----------------------------------------------------------------------------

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
set_thread_count $::env(ECO_THREADS)
source $platform/setRC.tcl
set_dont_use $::env(ECO_DONT_USE)

# Each corner takes the parasitics that sign-off extracted from this layout.
foreach corner {slow fast} tag {SS FF} {
  set spef $::env(ECO_SPEF_DIR)/$tag.spef
  if {![file exists $spef]} {
    utl::error FLW 940 "ECO: no sign-off parasitics $spef"
  }
  read_spef -corner $corner $spef
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# The functional constraints with the scan pins left free, as in the flow, so
# that one view holds the functional paths and the shift paths. The port
# budgets follow the built tree.
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)

proc report_margins {stage} {
  global setup_margin hold_margin
  set setup_paths [find_timing_paths -path_delay max -scenes slow -slack_max $setup_margin \
                     -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  set hold_paths  [find_timing_paths -path_delay min -scenes fast -slack_max $hold_margin \
                     -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  utl::info FLW 941 "$stage: [llength $setup_paths] endpoints under $setup_margin ps of setup at SS,\
    [llength $hold_paths] under $hold_margin ps of hold at FF"
}

report_margins "before repair"

# -----------------------------------------------------------------------------
# Start state
# -----------------------------------------------------------------------------

remove_fillers

set start {}
foreach inst [$block getInsts] {
  lassign [$inst getOrigin] x y
  dict set start [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

# Routing layers as in the flow, M2 to M7, clocks from M4
set ::env(MIN_ROUTING_LAYER)     M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER)     M7
source $platform/fastroute.tcl

# The global router takes its routes back from the guides in the database,
# and the repair estimates each net that it changes from them.
if {![grt::have_routes]} {
  utl::error FLW 946 "ECO: the routed database holds no route guides"
}
global_route -start_incremental

# Setup by threshold swap first and then by sizing, with no new buffer and no
# change of structure, on endpoints under the margin at SS.
repair_timing -setup -setup_margin $setup_margin -sequence "vt_swap,sizeup" \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal \
  -skip_size_down -skip_last_gasp -verbose

# Hold by buffers on endpoints under the margin at FF, without taking any
# setup endpoint under its margin.
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose

# A swap to another threshold keeps the footprint and the pins, so its nets
# keep their wires. Any other change moves pins.
proc base_cell {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master {}
}

# Only new and resized cells move: every other cell, swapped ones too, is
# locked for the legalization and released after it.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $start $name]
      && [base_cell [lindex [dict get $start $name] 0]] eq [base_cell [[$inst getMaster] getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# -----------------------------------------------------------------------------
# Changes
# -----------------------------------------------------------------------------

set changes [open $::env(ECO_REPORT_DIR)/eco_changes.txt w]
set touched {}
set swapped 0
set resized 0
set added 0
set moved 0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [$inst getOrigin] x y
  if {![dict exists $start $name]} {
    puts $changes "added   $name $master"
    incr added
    lappend touched $inst
    continue
  }
  lassign [dict get $start $name] old_master old_x old_y old_orient
  set place_changed [expr {$x != $old_x || $y != $old_y || [$inst getOrient] ne $old_orient}]
  if {$master ne $old_master} {
    if {[base_cell $master] eq [base_cell $old_master]} {
      puts $changes "swapped $name $old_master $master"
      incr swapped
    } else {
      puts $changes "resized $name $old_master $master"
      incr resized
      lappend touched $inst
    }
  }
  if {$place_changed} {
    puts $changes "moved   $name [expr {($x - $old_x) / 1000.0}] [expr {($y - $old_y) / 1000.0}] um"
    incr moved
    lappend touched $inst
  }
  dict unset start $name
}
foreach name [dict keys $start] {
  puts $changes "removed $name"
}
utl::info FLW 942 "$swapped cells swapped threshold, $resized resized, $added added,\
  $moved moved, [dict size $start] removed"

# Each net on a pin that is new or has moved loses its wires.
set reroute {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] $net
    }
  }
}
proc clear_wires {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
dict for {name net} $reroute {
  puts $changes "reroute $name"
  clear_wires $net
}
utl::info FLW 943 "[dict size $reroute] nets lose their wires for the ECO route"

global_route -end_incremental

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

set route_args [list -output_drc $::env(ECO_REPORT_DIR)/eco_route_drc.rpt -verbose 1]

# The router can stop with DRT-1231 on a pin of a net that the ECO did not
# touch, where a new neighbour takes its access point. That net then loses
# its wires too and the route starts again.
proc route_block {changes} {
  global route_args block
  for {set attempt 1} {$attempt <= 3} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$route_args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    set pins {}
    foreach line [split $log \n] {
      if {[string match {*DRT-1231]*} $line]} {
        lappend pins [lsearch -inline -glob [split $line " "] */*]
      }
    }
    if {![string match *DRT-1231* $message] || [llength $pins] == 0 || "" in $pins} {
      error $message
    }
    foreach pin [lsort -unique $pins] {
      set split [string last / $pin]
      set inst  [$block findInst [string range $pin 0 [expr {$split - 1}]]]
      if {$inst eq "NULL"} {
        error "ECO: DRT-1231 on $pin, whose instance is not found"
      }
      set net [[$inst findITerm [string range $pin [expr {$split + 1}] end]] getNet]
      puts $changes "reroute [$net getName] (DRT-1231 on $pin)"
      utl::info FLW 944 "[$net getName] loses its wires after DRT-1231 on $pin"
      clear_wires $net
    }
  }
  error "ECO: detailed route still stops with DRT-1231 after three attempts"
}

# In a new session the router takes the tree's non-default rules (double
# spacing) as a reason to reroute the clock nets' finished wires, and leaves
# them against the rails at the clock buffers' pins (E4: 156 violations on
# R5 with no change). The rules are taken off for the route, which then
# keeps those wires, and put back after it.
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend rules $net $rule
    $net setNonDefaultRule NULL
  }
}
utl::info FLW 947 "[expr {[llength $rules] / 2}] nets route without their non-default rule"

route_block $changes

# Rerouted long nets can break the antenna rule again.
for {set round 1} {$round <= 3 && [check_antennas] > 0} {incr round} {
  repair_antennas
  route_block $changes
}
close $changes

foreach {net rule} $rules {
  $net setNonDefaultRule $rule
}

set violations [drt::detailed_route_num_drvs]
if {$violations > 0 || [check_antennas] > 0} {
  write_db [file rootname $::env(ECO_OUT)]_failed.odb
  utl::error FLW 945 "ECO: $violations routing violations left, database kept as _failed"
}

# -----------------------------------------------------------------------------
# Fill and report
# -----------------------------------------------------------------------------

filler_placement $::env(ECO_FILL_CELLS)
check_placement
global_connect

# The database is written before the extraction. extract_parasitics orders
# every net's wires again, and that rewrite is not faithful: on R5 it dropped
# all patch shapes (the M2 end caps at the vias) and rewrote paths that the
# GDS stream then joins, so that E6's GDS broke the via enclosure and corner
# spacing rules and lacked 21 wire ends of the database.
write_db $::env(ECO_OUT)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO_REPORT_DIR)/eco.spef
read_spef $::env(ECO_REPORT_DIR)/eco.spef
report_margins "after repair"
