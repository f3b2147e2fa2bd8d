# -----------------------------------------------------------------------------
# clock_latency.tcl: clock insertion delay at one corner
# -----------------------------------------------------------------------------

# Inputs come from the environment: LATENCY_DB, LATENCY_SPEF, LATENCY_CORNER
# (SS, TT or FF), LATENCY_SDC (default: the functional constraints) and
# FLOW_HOME. Each corner runs in a session of its own, because with several
# corners loaded the fast corner reports the slow latencies.

foreach name {LATENCY_DB LATENCY_SPEF LATENCY_CORNER FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock_latency: $name is not set"
  }
}
set corner $::env(LATENCY_CORNER)
if {$corner ni {SS TT FF}} {
  error "clock_latency: corner $corner is none of SS, TT and FF"
}
set sdc [expr {[info exists ::env(LATENCY_SDC)] ? $::env(LATENCY_SDC) : "constraints/beam_refine_func.sdc"}]
foreach file [list $::env(LATENCY_DB) $::env(LATENCY_SPEF) $sdc] {
  if {![file readable $file]} {
    error "clock_latency: cannot read $file"
  }
}

# Liberty of the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {LVT SLVT} {
  lappend libraries {*}[glob -nocomplain $lib_dir/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*]
}
if {[llength $libraries] != 10} {
  error "clock_latency: [llength $libraries] cell libraries found for $corner, 10 expected"
}
lappend libraries $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x128.lib
foreach library $libraries {
  read_liberty $library
}

read_db $::env(LATENCY_DB)

# The extractor writes its own hierarchy divider, which the reader must use.
proc read_parasitics {file} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  read_spef $file
  sta::set_path_divider /
}

read_parasitics $::env(LATENCY_SPEF)

# Constraints with the tree marked built, so that the port budgets count from
# the mean arrival, as in sign-off
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The timer keeps the net models it reduced while the constraints asked for
# arrivals, so the parasitics are read again, as sign-off does.
read_parasitics $::env(LATENCY_SPEF)

# The figures are for balancing at the top, which applies its own on-chip
# variation, so the constraints' derates are taken out.
unset_timing_derate
set_cmd_units -time ps

# Clock pins of the registers and of the SRAMs, by clock. The register file
# has a read and a write clock, of which only one counts as its register.
set sinks [dict create]
foreach pin [all_registers -clock_pins] {
  if {![[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    foreach clock [get_property $pin clocks] {
      dict lappend sinks [get_name $clock],registers $pin
    }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[sta::is_clock $pin]} {
      foreach clock [get_property $pin clocks] {
        dict lappend sinks [get_name $clock],SRAM $pin
      }
    }
  }
}

puts "clock_latency: corner $corner, [file tail $::env(LATENCY_DB)], [file tail $::env(LATENCY_SPEF)], no derate"
puts [format "%-8s %-10s %6s %9s %9s %9s  %s" clock sinks count "min ps" "max ps" "mean ps" "earliest / latest pin"]
foreach {clock kind} {clk registers clk SRAM cfg_clk registers} {
  if {![dict exists $sinks $clock,$kind]} {
    error "clock_latency: $clock reaches no $kind"
  }
  set pins [dict get $sinks $clock,$kind]
  set early {}
  set late {}
  foreach pin $pins {
    set low  [get_property $pin arrival_min_rise]
    set high [get_property $pin arrival_max_rise]
    if {![string is double -strict $low] || ![string is double -strict $high] || abs($high) > 1e5} {
      error "clock_latency: no arrival of $clock at [get_full_name $pin]"
    }
    lappend early [list $low [get_full_name $pin]]
    lappend late [list $high [get_full_name $pin]]
  }
  set first [lindex [lsort -real -index 0 $early] 0]
  set last  [lindex [lsort -real -index 0 $late] end]
  set sum 0.0
  foreach low $early high $late {
    set sum [expr {$sum + ([lindex $low 0] + [lindex $high 0]) / 2.0}]
  }
  puts [format "%-8s %-10s %6d %9.1f %9.1f %9.1f  %s / %s" $clock $kind [llength $pins] \
    [lindex $first 0] [lindex $last 0] [expr {$sum / [llength $pins]}] [lindex $first 1] [lindex $last 1]]
}
