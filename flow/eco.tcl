# -----------------------------------------------------------------------------
# eco.tcl: functional ECO on the routed block
# -----------------------------------------------------------------------------

# Inputs come from the environment: ECO_IN (routed database), ECO_PATCH (from
# eco_patch.py), ECO_OUT, ECO_SPEF_DIR (sign-off parasitics of ECO_IN),
# ECO_SDC, ECO_SETUP_MARGIN and ECO_HOLD_MARGIN (ps), ECO_DONT_USE,
# ECO_FILL_CELLS, ECO_REPORT_DIR, ECO_THREADS and FLOW_HOME.

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM
set reports  $::env(ECO_REPORT_DIR)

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
set db    [ord::get_db]
set block [ord::get_db_block]
set_thread_count $::env(ECO_THREADS)
source $platform/setRC.tcl
set_dont_use $::env(ECO_DONT_USE)

foreach corner {slow fast} tag {SS FF} {
  set spef $::env(ECO_SPEF_DIR)/$tag.spef
  if {![file exists $spef]} {
    utl::error FLW 940 "ECO: no sign-off parasitics $spef"
  }
  read_spef -corner $corner $spef
}

# The functional constraints with the scan pins left free, as in the flow,
# so that one view holds the functional and the shift paths
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
unset_case_analysis [get_ports {scan_en test_mode}]
set_propagated_clock [all_clocks]

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_HOLD_MARGIN)

# -----------------------------------------------------------------------------
# Start state
# -----------------------------------------------------------------------------

remove_fillers

set start {}
foreach inst [$block getInsts] {
  lassign [$inst getOrigin] x y
  dict set start [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

set ::env(MIN_ROUTING_LAYER)     M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER)     M7
source $platform/fastroute.tcl
if {![grt::have_routes]} {
  utl::error FLW 946 "ECO: the routed database holds no route guides"
}
global_route -start_incremental

# -----------------------------------------------------------------------------
# Patch
# -----------------------------------------------------------------------------

set patch_lines {}
set patch_file [open $::env(ECO_PATCH)]
foreach line [split [read $patch_file] \n] {
  if {$line ne "" && ![string match "#*" $line]} {
    lappend patch_lines $line
  }
}
close $patch_file

set changed_nets {}
set new_insts    {}
set unit_of      {}
set tie_count    0

proc changed {net} {
  global changed_nets
  dict set changed_nets [$net getName] $net
}

# The database keeps the brackets of a register's bit escaped.
proc escaped {name} {
  string map [list "\[" "\\\[" "\]" "\\\]"] $name
}

proc find_inst {name} {
  global block
  set inst [$block findInst [escaped $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 950 "ECO: instance $name is not in the database"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    utl::error FLW 951 "ECO: [$inst getName] has no pin $pin"
  }
  return $iterm
}

proc named_net {name} {
  global block
  set net [$block findNet [escaped $name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block [escaped $name]]
  }
  return $net
}

# A reference of the patch names a new net, the pin of a start cell or of a
# new register, a port or a constant.
proc resolve {reference} {
  global block db new_insts unit_of tie_count
  lassign $reference kind first second
  switch $kind {
    net {
      return [named_net $first]
    }
    newpin {
      return [named_net "${first}_$second"]
    }
    pin {
      set net [[find_iterm [find_inst $first] $second] getNet]
      if {$net eq "NULL"} {
        utl::error FLW 952 "ECO: $first/$second drives no net"
      }
      changed $net
      return $net
    }
    port {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 953 "ECO: no net on port $first"
      }
      changed [$bterm getNet]
      return [$bterm getNet]
    }
    const {
      set master [$db findMaster [expr {$first ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
      set tie [odb::dbInst_create $block $master "eco_tie_[incr tie_count]"]
      set net [odb::dbNet_create $block "eco_tie_${tie_count}_net"]
      [$tie findITerm [expr {$first ? "H" : "L"}]] connect $net
      lappend new_insts $tie
      dict set unit_of [$tie getName] constant
      return $net
    }
  }
  utl::error FLW 954 "ECO: unknown reference $reference"
}

# Cone cells first, then the new registers with their own output nets
foreach line $patch_lines {
  if {[lindex $line 0] ne "cell"} {
    continue
  }
  lassign $line - name master unit connections
  set inst [odb::dbInst_create $block [$db findMaster $master] [escaped $name]]
  if {$inst eq "NULL"} {
    utl::error FLW 955 "ECO: cannot create $name ($master)"
  }
  lappend new_insts $inst
  dict set unit_of [escaped $name] $unit
}

set new_flops {}
foreach line $patch_lines {
  if {[lindex $line 0] ne "flop"} {
    continue
  }
  lassign $line - name master unit clock peers
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> drive flavour]} {
    utl::error FLW 956 "ECO: no scan twin for $master"
  }
  set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}] [escaped $name]]
  [find_iterm $inst QN] connect [named_net "${name}_QN"]
  lappend new_insts $inst
  lappend new_flops [list $inst $clock $peers]
  dict set unit_of [escaped $name] $unit
}

foreach line $patch_lines {
  if {[lindex $line 0] ne "cell"} {
    continue
  }
  lassign $line - name master unit connections
  set inst [find_inst $name]
  foreach {pin reference} $connections {
    [find_iterm $inst $pin] connect [resolve $reference]
  }
}

# Each touched register pin leaves its old cone for the new one.
set old_nets {}
set endpoints {}
foreach line $patch_lines {
  if {[lindex $line 0] ne "endpoint"} {
    continue
  }
  lassign $line - name pin state reference
  set iterm [find_iterm [find_inst $name] $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend old_nets $old
    changed $old
  }
  $iterm connect [resolve $reference]
  lappend endpoints [list [escaped $name] $pin $state]
}
utl::info FLW 960 "ECO: [llength $new_insts] cells and [llength $new_flops] registers added, [llength $endpoints] register pins take a new cone"

# -----------------------------------------------------------------------------
# Dead logic
# -----------------------------------------------------------------------------

proc is_sequential {inst} {
  regexp {^(DFF|SDF|ICG|DHL|DLL|fakeram|fakeregfile)} [[$inst getMaster] getName]
}

proc has_loads {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 1
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 1
    }
  }
  return 0
}

# Cells of the old cones that now drive nothing are removed, back to the
# registers; the clock tree, the macros and the registers stay.
set removed {}
set queue {}
foreach net $old_nets {
  lappend queue [$net getName]
}
while {[llength $queue] > 0} {
  set name  [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set net   [$block findNet $name]
  if {$net eq "NULL" || [has_loads $net]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_sequential $inst] || [$inst isBlock]} {
      continue
    }
    set dead 1
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL" && [has_loads [$other getNet]]} {
        set dead 0
      }
    }
    if {!$dead} {
      continue
    }
    foreach other [$inst getITerms] {
      set input [$other getNet]
      if {$input ne "NULL" && [$other isInputSignal]} {
        changed $input
        lappend queue [$input getName]
      }
    }
    lappend removed [list [$inst getName] [[$inst getMaster] getName]]
    odb::dbInst_destroy $inst
  }
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset changed_nets $name
    odb::dbNet_destroy $net
  }
}
utl::info FLW 961 "ECO: [llength $removed] cells of the old cones removed"

# -----------------------------------------------------------------------------
# Placement of the new cells
# -----------------------------------------------------------------------------

# Each new cell starts at the mean place of the start cells and new cells
# that it shares nets with, found by a few rounds of averaging.
set position {}
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}
foreach inst $new_insts {
  dict set position [$inst getName] {}
}
for {set round 0} {$round < 30} {incr round} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach other [neighbours $inst] {
      set name [$other getName]
      if {[dict exists $position $name]} {
        set place [dict get $position $name]
        if {$place eq ""} {
          continue
        }
        lassign $place x y
      } else {
        lassign [$other getLocation] x y
      }
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
    if {$count > 0} {
      dict set position [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_insts {
  set place [dict get $position [$inst getName]]
  if {$place eq ""} {
    utl::error FLW 962 "ECO: [$inst getName] has no placed neighbour"
  }
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
}

# -----------------------------------------------------------------------------
# Clock and scan of the new registers
# -----------------------------------------------------------------------------

proc distance {inst other} {
  lassign [$inst getLocation] x y
  lassign [$other getLocation] u v
  expr {abs($x - $u) + abs($y - $v)}
}

# A new register joins the leaf of the nearest register of its unit that is
# clocked from the same net in the patched netlist.
set reloaded {}
foreach entry $new_flops {
  lassign $entry inst clock peers
  set best ""
  foreach peer $peers {
    set other [$block findInst [escaped $peer]]
    if {$other eq "NULL"} {
      continue
    }
    set length [distance $inst $other]
    if {$best eq "" || $length < $best_length} {
      set best $other
      set best_length $length
    }
  }
  if {$best eq ""} {
    utl::error FLW 969 "ECO: no register of the unit of [$inst getName] is placed"
  }
  set leaf [[find_iterm $best CLK] getNet]
  [find_iterm $inst CLK] connect $leaf
  changed $leaf
  dict set reloaded [$leaf getName] $leaf
  utl::info FLW 963 "ECO: [$inst getName] clocked by [$leaf getName] beside [$best getName]"
}

# Chains are traced from their scan inputs through the SI pins, across
# buffers.
proc chain_flops {chain} {
  global block
  set flops {}
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  while {1} {
    set next ""
    set nets [list $net]
    while {[llength $nets] > 0 && $next eq ""} {
      set current [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next $inst
          break
        }
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend nets [$output getNet]
            }
          }
        }
      }
    }
    if {$next eq ""} {
      return $flops
    }
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
}

set scan_pins {}
set chains {}
for {set chain 1} {$chain < 8} {incr chain} {
  dict set chains $chain [chain_flops $chain]
}

# Each new register goes ahead of the nearest register of the shortest clk
# chain, which keeps the chains within one flop of each other.
foreach entry $new_flops {
  set inst [lindex $entry 0]
  set shortest ""
  dict for {chain flops} $chains {
    if {$shortest eq "" || [llength $flops] < $shortest} {
      set shortest [llength $flops]
    }
  }
  set best ""
  dict for {chain flops} $chains {
    if {[llength $flops] != $shortest} {
      continue
    }
    foreach flop $flops {
      if {[lsearch -exact $new_insts $flop] >= 0} {
        continue
      }
      set length [distance $inst $flop]
      if {$best eq "" || $length < $best_length} {
        set best $flop
        set best_length $length
        set best_chain $chain
      }
    }
  }
  set scan_in [find_iterm $best SI]
  set link    [$scan_in getNet]
  $scan_in disconnect
  [find_iterm $inst SI] connect $link
  $scan_in connect [[find_iterm $inst QN] getNet]
  [find_iterm $inst SE] connect [[find_iterm $best SE] getNet]
  changed $link
  changed [[find_iterm $best SE] getNet]
  lappend scan_pins [list [$inst getName] SI] [list [$best getName] SI]
  set flops [dict get $chains $best_chain]
  set index [lsearch -exact $flops $best]
  dict set chains $best_chain [linsert $flops $index $inst]
  utl::info FLW 964 "ECO: [$inst getName] joins chain $best_chain ahead of [$best getName]"
}
dict for {chain flops} $chains {
  utl::info FLW 965 "ECO: chain $chain holds [llength $flops] registers"
}

# -----------------------------------------------------------------------------
# Legalization
# -----------------------------------------------------------------------------

# Start cells are locked, so only new cells move.
proc legalize {} {
  global block start
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $start [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}
legalize

# -----------------------------------------------------------------------------
# Timing of the touched paths
# -----------------------------------------------------------------------------

# Every register on a leaf that gained sinks counts as touched, together
# with the new and the changed register pins.
set touched_pins $scan_pins
foreach endpoint $endpoints {
  lassign $endpoint name pin
  lappend touched_pins [list $name $pin]
}
set sink_report [open $reports/eco_clock_sinks.txt w]
dict for {name leaf} $reloaded {
  foreach iterm [$leaf getITerms] {
    if {[$iterm isInputSignal]} {
      set sink [[$iterm getInst] getName]
      puts $sink_report "$name $sink"
      foreach pin {D SI} {
        if {[[$iterm getInst] findITerm $pin] ne "NULL"} {
          lappend touched_pins [list $sink $pin]
        }
      }
    }
  }
}
close $sink_report

# The routes of every changed net are estimated by the global router, and
# the other nets keep the sign-off parasitics.
global_route -end_incremental
estimate_parasitics -global_routing
foreach corner {slow fast} tag {SS FF} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$tag.spef
}

proc touched_slack {inst_name pin_name kind} {
  set cells [get_cells -quiet $inst_name]
  if {[llength $cells] == 0} {
    return ""
  }
  foreach pin [get_pins -of_objects $cells] {
    if {[get_property $pin lib_pin_name] eq $pin_name} {
      set paths [find_timing_paths -path_delay $kind -to $pin -group_path_count 1]
      if {[llength $paths] > 0} {
        return [get_property [lindex $paths 0] slack]
      }
    }
  }
  return ""
}

proc report_touched {stage} {
  global touched_pins
  set worst_setup inf
  set worst_hold inf
  foreach entry [lsort -unique $touched_pins] {
    lassign $entry inst pin
    set setup [touched_slack $inst $pin max]
    set hold  [touched_slack $inst $pin min]
    if {$setup ne ""} { set worst_setup [expr {min($worst_setup, $setup)}] }
    if {$hold ne ""} { set worst_hold [expr {min($worst_hold, $hold)}] }
  }
  utl::info FLW 966 "ECO $stage: [llength [lsort -unique $touched_pins]] touched pins, worst setup $worst_setup, worst hold $worst_hold"
}
report_touched "before repair"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# The margins lie under the untouched paths' own slack, so that only touched
# paths are repaired. Setup repair may size and buffer only new cells, so
# the start cells are kept from it. Hold repair adds delay buffers ahead of
# the failing pins and changes no cell, and it needs the start cells free to
# reach their pins.
proc keep_start_cells {flag} {
  global block start
  foreach name [dict keys $start] {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      $inst setDoNotTouch $flag
    }
  }
}
global_route -start_incremental
keep_start_cells 1
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -verbose
keep_start_cells 0
repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin -verbose
legalize
global_route -end_incremental
report_touched "after repair"

# -----------------------------------------------------------------------------
# Changes
# -----------------------------------------------------------------------------

proc base_cell {master} {
  regsub {_ASAP7_75t_(L|SL|R)$} $master {}
}

set changes [open $reports/eco_changes.txt w]
set counts {}
proc count {unit kind} {
  global counts
  dict incr counts "$unit $kind"
}
proc unit_name {name} {
  global unit_of
  if {[dict exists $unit_of $name]} {
    return [dict get $unit_of $name]
  }
  if {[regexp {^([^/]+)/} $name -> unit]} {
    return $unit
  }
  if {[regexp {^(u_\w+)\.} $name -> unit]} {
    return $unit
  }
  if {[regexp {^_\d+_$} $name]} {
    return top
  }
  return flow_buffers
}
set moved 0
foreach inst [$block getInsts] {
  set name   [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [$inst getOrigin] x y
  if {![dict exists $start $name]} {
    puts $changes "added   $name $master"
    count [unit_name $name] added
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        changed [$iterm getNet]
      }
    }
    continue
  }
  lassign [dict get $start $name] old_master old_x old_y old_orient
  if {$master ne $old_master} {
    puts $changes "swapped $name $old_master $master"
    count [unit_name $name] swapped
  }
  if {$x != $old_x || $y != $old_y || [$inst getOrient] ne $old_orient} {
    puts $changes "moved   $name"
    incr moved
  }
}
foreach entry $removed {
  lassign $entry name master
  puts $changes "removed $name $master"
  count [unit_name $name] removed
}
foreach {key value} $counts {
  utl::info FLW 967 "ECO: $key $value"
}
if {$moved > 0} {
  utl::error FLW 968 "ECO: $moved start cells moved"
}

# -----------------------------------------------------------------------------
# Route
# -----------------------------------------------------------------------------

proc clear_wires {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
foreach name [lsort [dict keys $changed_nets]] {
  set net [$block findNet $name]
  if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    puts $changes "reroute $name"
    clear_wires $net
  }
}
utl::info FLW 943 "ECO: [dict size $changed_nets] nets lose their wires for the ECO route"

global_route -start_incremental
global_route -end_incremental

set route_args [list -output_drc $reports/eco_route_drc.rpt -verbose 1]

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

# In a new session the router takes the tree's non-default rules as a reason
# to reroute the clock nets' finished wires and leaves them against the rails
# at the clock buffers' pins, so the rules are off for the route.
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

# The database is written before the extraction, which rewrites wires
# unfaithfully (it dropped the patch shapes of E6).
write_db $::env(ECO_OUT)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $reports/eco.spef
read_spef $reports/eco.spef
report_touched "after route"
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
