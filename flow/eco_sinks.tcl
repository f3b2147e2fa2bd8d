# -----------------------------------------------------------------------------
# eco_sinks.tcl: clock arrival and slack of listed registers
# -----------------------------------------------------------------------------

# Inputs come from the environment: SINKS_DB, SINKS_SPEF, SINKS_CORNER (SS,
# TT or FF), SINKS_LIST (lines of a clock net and a register, as the ECO
# writes them) and FLOW_HOME. One corner per session, as in sign-off.

foreach name {SINKS_DB SINKS_SPEF SINKS_CORNER SINKS_LIST FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "eco_sinks: $name is not set"
  }
}
set corner $::env(SINKS_CORNER)
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {LVT SLVT} {
  lappend libraries {*}[glob -nocomplain $lib_dir/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*]
}
if {[llength $libraries] != 10} {
  error "eco_sinks: [llength $libraries] cell libraries found for $corner, 10 expected"
}
lappend libraries $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x128.lib
foreach library $libraries {
  read_liberty $library
}

read_db $::env(SINKS_DB)
set block [ord::get_db_block]

proc read_parasitics {file} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  read_spef $file
  sta::set_path_divider /
}

read_parasitics $::env(SINKS_SPEF)
set ::clock_tree_built 1
read_sdc constraints/beam_refine_func.sdc
set_propagated_clock [all_clocks]
read_parasitics $::env(SINKS_SPEF)
set_cmd_units -time ps

proc pin_of {inst name} {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}

proc worst {kind pin} {
  set paths [find_timing_paths -path_delay $kind -to $pin -group_path_count 1]
  if {[llength $paths] == 0} {
    return "-"
  }
  format %.1f [get_property [lindex $paths 0] slack]
}

set list [open $::env(SINKS_LIST)]
foreach line [split [read $list] \n] {
  if {$line eq ""} {
    continue
  }
  lassign [split $line " "] leaf name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    puts "SINK $corner $name absent"
    continue
  }
  set clock [pin_of $inst CLK]
  set data  [pin_of $inst D]
  if {$clock eq "" || $data eq ""} {
    puts "SINK $corner $name no clock or data pin"
    continue
  }
  set arrival [get_property $clock arrival_max_rise]
  puts [format "SINK %s %-60s arrival %7.1f setup %7s hold %7s" $corner $name $arrival \
          [worst max $data] [worst min $data]]
}
close $list
