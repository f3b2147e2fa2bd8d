# -----------------------------------------------------------------------------
# write_views.tcl: hand-off timing model of one corner
# -----------------------------------------------------------------------------

# Inputs come from the environment: VIEWS_DB, VIEWS_SPEF, VIEWS_SDC,
# VIEWS_CORNER (slow or fast), VIEWS_OUT and FLOW_HOME. Each corner runs in a
# session of its own, because with both corners loaded the fast model takes
# the slow clock-to-output delays.

foreach name {VIEWS_DB VIEWS_SPEF VIEWS_SDC VIEWS_CORNER VIEWS_OUT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "write_views: $name is not set"
  }
}
set corner $::env(VIEWS_CORNER)
set out    $::env(VIEWS_OUT)

# Liberty of the corner
set corner_tag [dict get {slow SS fast FF} $corner]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {LVT SLVT} {
  lappend libraries {*}[glob -nocomplain $lib_dir/asap7sc7p5t_*_${flavour}_${corner_tag}_nldm_2*.lib*]
}
if {[llength $libraries] != 10} {
  error "write_views: [llength $libraries] cell libraries found for $corner, 10 expected"
}
lappend libraries $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x128.lib
foreach library $libraries {
  read_liberty $library
}

read_db $::env(VIEWS_DB)

# Functional constraints without the input driving cell, whose delay would
# otherwise enter every arc of the model and count twice at the top.
set sdc_in [open $::env(VIEWS_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set kept {}
set dropped 0
foreach line [split $sdc_text \n] {
  if {[string match set_driving_cell* [string trim $line]]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped == 0} {
  error "write_views: no set_driving_cell line in $::env(VIEWS_SDC)"
}
set sdc_copy $out/beam_refine_views_$corner.sdc
set sdc_out [open $sdc_copy w]
puts $sdc_out [join $kept \n]
close $sdc_out
read_sdc $sdc_copy

set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)

# The model carries the tree's insertion delay, not the source latency.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name beam_refine_$corner $out/beam_refine_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/beam_refine.lef
}
puts "write_views: $corner model written"
