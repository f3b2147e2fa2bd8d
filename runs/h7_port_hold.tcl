# -----------------------------------------------------------------------------
# h7_port_hold.tcl: input-port hold buffers removed and repaired again
# -----------------------------------------------------------------------------

# Run H7 through the ORFS run target in the tree stage's work folder, e.g.
# make -f $FLOW_HOME/Makefile DESIGN_CONFIG=... WORK_HOME=... FLOW_VARIANT=...
#   NUM_CORES=2 DONT_USE_CELLS="..." run RUN_SCRIPT=runs/h7_port_hold.tcl
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set_cmd_units -time ps
set block [ord::get_db_block]
proc port_buffers {block} {
set per [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getName] in {clk cfg_clk}} { continue }
  set names {}
  set pending [list [$bterm getNet]]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} { continue }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [regexp {(^|/)(hold|input)[0-9]+$} [$inst getName]]} {
        if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} { lappend names [$inst getName] }
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
  }
  dict set per [$bterm getName] $names
}
return $per
}
proc summary {tag per} {
  set groups [dict create]
  set all {}
  dict for {port names} $per {
    regsub {\[.*} $port {} group
    dict incr groups $group [llength $names]
    lappend all {*}$names
  }
  dict for {group count} $groups { puts "PROBE $tag $group $count" }
  return $all
}
set names [summary before [port_buffers $block]]
puts "PROBE port hold buffers found: [llength $names]"
foreach corner {slow fast} {
  puts [format "PROBE before %s worst hold %s" $corner [get_property [lindex [find_timing_paths -corner $corner -path_delay min] 0] slack]]
}
if {[llength $names] == 0} {
  error "h7: no hold buffer found behind an input port"
}
remove_buffers {*}$names
estimate_parasitics -placement
foreach corner {slow fast} {
  puts [format "PROBE stripped %s worst hold %s" $corner [get_property [lindex [find_timing_paths -corner $corner -path_delay min] 0] slack]]
  foreach port {s_axis_tdata[0] s_axis_tdata[50] reg_addr[0]} {
    set path [lindex [find_timing_paths -corner $corner -path_delay min -from [get_ports $port]] 0]
    puts "PROBE stripped $corner $port [get_property $path slack]"
  }
}
repair_timing -hold -setup_margin 0 -hold_margin 15 -repair_tns 100 -verbose
foreach corner {slow fast} {
  puts [format "PROBE repaired %s worst hold %s" $corner [get_property [lindex [find_timing_paths -corner $corner -path_delay min] 0] slack]]
}
set fresh 0
dict for {port names} [port_buffers $block] { incr fresh [llength $names] }
summary after [port_buffers $block]
report_checks -corner fast -path_delay min -from [get_ports s_axis_tdata[0]] -format full_clock_expanded -digits 1
report_checks -corner fast -path_delay min -from [get_ports reg_wdata[5]] -format full_clock_expanded -digits 1
