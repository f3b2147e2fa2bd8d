# -----------------------------------------------------------------------------
# hold_report.tcl: hold buffers by class, clock skew and slack after the tree
# -----------------------------------------------------------------------------

# Inputs from the environment: HOLD_DB (a database after the tree), HOLD_CORNER
# (SS, TT or FF), HOLD_MODE (func, shift or flow), HOLD_CLASSES (1 to classify
# the hold buffers), FLOW_HOME and, for the flow mode, CONSTRAINTS_DIR. The
# flow mode reads the flow constraints with the SRAM hold uncertainty that
# cts_repair.tcl sets, as the tree's repair sees them. Parasitics are the
# placement estimate with the tree's clock wire model, or with HOLD_SPEF the
# named SPEF of the corner (a sign-off run's, with that run's database).

foreach name {HOLD_DB HOLD_CORNER HOLD_MODE FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold_report: $name is not set"
  }
}
set corner $::env(HOLD_CORNER)
set mode   $::env(HOLD_MODE)
if {$corner ni {SS TT FF} || $mode ni {func shift flow}} {
  error "hold_report: corner $corner or mode $mode unknown"
}
set root [file normalize [file dirname [info script]]/..]
set root [expr {[info exists ::env(HOLD_ROOT)] ? $::env(HOLD_ROOT) : $root}]

# Liberty of the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {LVT SLVT} {
  lappend libraries {*}[glob -nocomplain $lib_dir/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*]
}
if {[llength $libraries] != 10} {
  error "hold_report: [llength $libraries] cell libraries found for $corner, 10 expected"
}
lappend libraries $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x128.lib
foreach library $libraries {
  read_liberty $library
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# Constraints as the tree's repair or sign-off reads them
set ::clock_tree_built 1
switch $mode {
  func  { read_sdc $root/constraints/beam_refine_func.sdc }
  shift { read_sdc $root/constraints/beam_refine_shift.sdc }
  flow  {
    read_sdc $root/flow/beam_refine_flow.sdc
    set_clock_uncertainty -hold 24 [get_pins {*/u_macro/clk */u_macro/wclk */u_macro/rclk}]
  }
}
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  if {![file readable $::env(HOLD_SPEF)]} {
    error "hold_report: cannot read $::env(HOLD_SPEF)"
  }
  # The extractor writes its own hierarchy divider, which the reader must use.
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $::env(HOLD_SPEF)] 1]
  read_spef $::env(HOLD_SPEF)
  sta::set_path_divider /
  set parasitics "parasitics [file tail $::env(HOLD_SPEF)]"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "placement parasitics"
}
set_cmd_units -time ps -power mW

puts "hold_report: [file tail $::env(HOLD_DB)] corner $corner mode $mode, $parasitics"
report_design_area

# Slack
set setup_slack [sta::worst_slack_cmd max]
set hold_slack  [sta::worst_slack_cmd min]
puts [format "SLACK setup %.1f tns %.1f hold %.1f" [expr {$setup_slack * 1e12}] \
  [expr {[sta::total_negative_slack_cmd max] * 1e12}] [expr {$hold_slack * 1e12}]]
report_checks -path_delay min -format full_clock_expanded -digits 1 -fields {cap slew}
report_checks -path_delay max -format full_clock_expanded -digits 1

# SRAM pins
set sram_inputs {}
set sram_clocks {}
set sram_outputs {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ fake*" *] {
  foreach pin [get_pins -of_objects $cell] {
    set direction [get_property $pin direction]
    if {[sta::is_clock $pin]} {
      lappend sram_clocks $pin
    } elseif {$direction eq "input"} {
      lappend sram_inputs $pin
    } elseif {$direction eq "output"} {
      lappend sram_outputs $pin
    }
  }
}
puts "SRAM pins: [llength $sram_inputs] inputs, [llength $sram_clocks] clocks, [llength $sram_outputs] outputs"
if {[llength $sram_clocks] != 10} {
  error "hold_report: [llength $sram_clocks] SRAM clock pins, 10 expected"
}
proc worst {paths} {
  set slack inf
  foreach path $paths {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}
if {$corner eq "SS"} {
  puts [format "SRAM setup into inputs %.1f from outputs %.1f" \
    [worst [find_timing_paths -to $sram_inputs -path_delay max]] \
    [worst [find_timing_paths -from $sram_clocks -path_delay max]]]
}
puts [format "SRAM hold into inputs %.1f from outputs %.1f" \
  [worst [find_timing_paths -to $sram_inputs -path_delay min]] \
  [worst [find_timing_paths -from $sram_clocks -path_delay min]]]

foreach pin $sram_clocks {
  puts [format "SRAM_SLEW %-40s %5.1f" [get_full_name $pin] [get_property $pin slew_max_rise]]
}

# Power at this corner with the default activity
if {$mode eq "func"} {
  report_power
}

# Setup slack of each clock gate's enable path
set gate_enables {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "ENA"} {
      lappend gate_enables $pin
    }
  }
}
set gate_worst inf
foreach pin $gate_enables {
  set paths [find_timing_paths -to $pin -path_delay max]
  if {[llength $paths] == 0} {
    error "hold_report: no timed path to clock gate enable [get_full_name $pin]"
  }
  set slack [get_property [lindex $paths 0] slack]
  set gate_worst [expr {min($gate_worst, $slack)}]
  puts [format "GATE_ENABLE %-44s setup %7.1f" [get_full_name $pin] $slack]
}
puts [format "GATE_ENABLES %d worst setup %.1f" [llength $gate_enables] $gate_worst]

if {[info exists ::env(HOLD_PATH_TO)]} {
  report_checks -path_delay min -to [get_pins $::env(HOLD_PATH_TO)] -format full_clock_expanded -digits 1
}
if {$mode eq "shift"} {
  exit
}

# Clock arrival without derate: flops, clock gates and SRAM clock pins of clk
unset_timing_derate
set flops {}
set gates {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  if {[lsearch -exact [lmap clock [get_property $pin clocks] {get_name $clock}] clk] < 0} {
    continue
  }
  lappend flops $pin
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq "CLK"} {
      lappend gates $pin
    }
  }
}
proc arrivals {pins} {
  set values {}
  foreach pin $pins {
    set low  [get_property $pin arrival_min_rise]
    set high [get_property $pin arrival_max_rise]
    lappend values [expr {($low + $high) / 2.0}]
  }
  return $values
}
proc spread {name values} {
  set sorted [lsort -real $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  puts [format "ARRIVAL %-16s %6d min %6.1f max %6.1f mean %6.1f skew %5.1f" $name [llength $values] \
    [lindex $sorted 0] [lindex $sorted end] [expr {$sum / [llength $values]}] [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}
set flop_arrivals [arrivals $flops]
set sram_arrivals [arrivals $sram_clocks]
spread flops $flop_arrivals
spread flops+SRAMs [concat $flop_arrivals $sram_arrivals]
spread SRAMs $sram_arrivals
spread clock_gates [arrivals $gates]
foreach pin $sram_clocks value $sram_arrivals {
  puts [format "SRAM_CLOCK %-40s %6.1f" [get_full_name $pin] $value]
}

if {![info exists ::env(HOLD_CLASSES)] || $::env(HOLD_CLASSES) ne "1"} {
  exit
}

# -----------------------------------------------------------------------------
# Hold buffers by class
# -----------------------------------------------------------------------------

# Clock path of a register: leaf net, clock gate and the drivers above it
proc clock_path {iterm} {
  set net [$iterm getNet]
  set leaf [expr {$net == "NULL" ? "" : [$net getName]}]
  set gate free
  set drivers {}
  while {$net != "NULL"} {
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver == "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] && $gate eq "free"} {
      set gate [$inst getName]
    }
    set drivers [linsert $drivers 0 [$inst getName]]
    set input "NULL"
    foreach candidate [$inst getITerms] {
      if {[$candidate isInputSignal] && [[$candidate getMTerm] getName] in {A CLK}} {
        set input $candidate
      }
    }
    if {$input == "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return [list $leaf $gate $drivers]
}

proc is_hold {inst} {
  return [string match hold* [lindex [split [$inst getName] /] end]]
}

# Register, SRAM and port endpoints behind a logic input, a few levels deep
proc cone_classes {iterm} {
  set classes {}
  set todo [list [list [$iterm getInst] 0]]
  set seen [dict create]
  while {[llength $todo] > 0 && [dict size $seen] < 200} {
    lassign [lindex $todo 0] inst depth
    set todo [lrange $todo 1 end]
    if {[dict exists $seen [$inst getName]] || $depth > 8} {
      continue
    }
    dict set seen [$inst getName] 1
    foreach output [$inst getITerms] {
      if {![$output isOutputSignal] || [$output getNet] == "NULL"} {
        continue
      }
      foreach bterm [[$output getNet] getBTerms] {
        lappend classes output_port
      }
      foreach load [[$output getNet] getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set next [$load getInst]
        set pin [[$load getMTerm] getName]
        if {[[$next getMaster] isBlock]} {
          lappend classes sram_input
        } elseif {[is_register $next]} {
          lappend classes [expr {$pin eq "SI" ? "scan_si" : "flop_d"}]
        } else {
          lappend todo [list $next [expr {$depth + 1}]]
        }
      }
    }
  }
  return [lsort -unique $classes]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Source of a hold chain: the driver above the first hold buffer
proc chain_source {inst} {
  while {[is_hold $inst]} {
    set net [[$inst findITerm A] getNet]
    set driver [net_driver $net]
    if {$driver == "NULL"} {
      if {[llength [$net getBTerms]] > 0} {
        return [list port [[lindex [$net getBTerms] 0] getName]]
      }
      return [list none ""]
    }
    set inst [$driver getInst]
  }
  return [list inst $inst]
}

# Endpoints reached through hold buffers
proc chain_ends {inst} {
  set ends {}
  set todo [list $inst]
  while {[llength $todo] > 0} {
    set current [lindex $todo 0]
    set todo [lrange $todo 1 end]
    set net [[$current findITerm Y] getNet]
    if {$net == "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[is_hold [$iterm getInst]]} {
        lappend todo [$iterm getInst]
      } else {
        lappend ends $iterm
      }
    }
    foreach bterm [$net getBTerms] {
      lappend ends $bterm
    }
  }
  return $ends
}

proc is_register {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match SDFH* $master] || [string match DFF* $master]}]
}

# A port behind its input buffer counts as the port, also where hold
# buffers stand between the port and that buffer.
proc behind_port {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^BUF} $master]} {
    return ""
  }
  set net [[$inst findITerm A] getNet]
  while {$net != "NULL"} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [net_driver $net]
    if {$driver == "NULL" || ![is_hold [$driver getInst]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set buffers 0
set classes [dict create]
set endpoints [dict create]
set relations [dict create]
set sram_by_macro [dict create]
foreach inst [$block getInsts] {
  if {![is_hold $inst]} {
    continue
  }
  incr buffers
  lassign [chain_source $inst] kind source
  set source_port ""
  if {$kind eq "port"} {
    set source_port $source
  } elseif {$kind eq "inst"} {
    set source_port [behind_port $source]
  }
  set ends [chain_ends $inst]
  set end_classes {}
  foreach end $ends {
    if {[string match *dbBTerm* $end] || [catch {$end getInst}]} {
      lappend end_classes output_port
      continue
    }
    set load [$end getInst]
    set pin [[$end getMTerm] getName]
    if {[[$load getMaster] isBlock]} {
      set class sram_input
      dict incr sram_by_macro [$load getName]
    } elseif {$source_port ne ""} {
      set class input_port
    } elseif {[is_register $load] && $pin eq "SI"} {
      set class scan_si
    } elseif {[is_register $load] && $pin eq "D"} {
      set class flop_d
    } else {
      set class logic_[join [cone_classes $end] +]
    }
    lappend end_classes $class
    dict set endpoints [$load getName]/$pin $class
  }
  set end_classes [lsort -unique $end_classes]
  set class [join $end_classes +]
  dict incr classes $class
}
puts "HOLD_BUFFERS $buffers"
dict for {class count} $classes {
  puts [format "HOLD_CLASS %-14s buffers %6d" $class $count]
}
set by_class [dict create]
dict for {pin class} $endpoints {
  dict incr by_class $class
}
dict for {class count} $by_class {
  puts [format "HOLD_ENDPOINTS %-14s %6d" $class $count]
}
dict for {macro count} $sram_by_macro {
  puts [format "HOLD_SRAM %-36s buffers %5d" $macro $count]
}

# Scan inputs: where the launching and the capturing flop sit on the tree
set scan_total [dict create]
set scan_buffers [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set si [$inst findITerm SI]
  set net [$si getNet]
  if {$net == "NULL"} {
    continue
  }
  set driver [net_driver $net]
  if {$driver == "NULL"} {
    continue
  }
  set count 0
  set source [$driver getInst]
  while {[is_hold $source]} {
    incr count
    set driver [net_driver [[$source findITerm A] getNet]]
    set source [$driver getInst]
  }
  if {![string match SDFH* [[$source getMaster] getName]]} {
    set relation from_port
  } else {
    lassign [clock_path [$inst findITerm CLK]] leaf gate drivers
    lassign [clock_path [$source findITerm CLK]] source_leaf source_gate source_drivers
    if {$leaf eq $source_leaf} {
      set relation same_leaf
    } elseif {$gate ne "free" && $source_gate ne "free" && $gate ne $source_gate} {
      set relation two_gates
    } elseif {($gate eq "free") != ($source_gate eq "free")} {
      set relation gate_and_free
    } else {
      # Depth below the last common driver
      set common 0
      foreach a $drivers b $source_drivers {
        if {$a ne $b} {
          break
        }
        incr common
      }
      set relation [format "leaves_split_%d" [expr {min(4, [llength $drivers] - $common)}]]
      if {$gate ne "free"} {
        set relation one_gate_$relation
      }
    }
  }
  dict incr scan_total $relation
  dict incr scan_buffers $relation $count
}
dict for {relation total} $scan_total {
  puts [format "SCAN_SI %-26s inputs %6d buffers %6d" $relation $total [dict get $scan_buffers $relation]]
}

# Tree shape: depth and leaf count
set leaves [dict create]
set depths [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [clock_path [$inst findITerm CLK]] leaf gate drivers
  dict incr leaves $leaf
  dict incr depths [llength $drivers]
}
puts "TREE leaves [dict size $leaves] depths [lsort -integer -stride 2 -index 0 $depths]"
