# -----------------------------------------------------------------------------
# views_liberty.tcl: timing model against flat timing at ports
# -----------------------------------------------------------------------------

# Inputs come from the environment: CHECK_STEP (flat or model), CHECK_CORNER
# (SS or FF), CHECK_SDC, CHECK_SLACKS, FLOW_HOME, and CHECK_DB with CHECK_SPEF
# (or "estimate") for the flat step under openroad, CHECK_LIB and
# CHECK_NETLIST for the model step under sta. The flat step writes each
# port's slack to CHECK_SLACKS, and the model step, in a session of its own,
# compares the model's with it.

proc check_fail {message} {
  puts "views_liberty: FAIL $message"
  exit 1
}

foreach name {CHECK_STEP CHECK_CORNER CHECK_SDC CHECK_SLACKS FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    check_fail "$name is not set"
  }
}
set step   $::env(CHECK_STEP)
set corner $::env(CHECK_CORNER)
if {$step ni {flat model} || $corner ni {SS FF}} {
  check_fail "step $step or corner $corner unknown"
}
if {![file readable $::env(CHECK_SDC)]} {
  check_fail "cannot read $::env(CHECK_SDC)"
}

# Tolerance of a port's slack, derived in the integration notes. A budget
# counts from the clock arrival at a reference register, which flat timing
# takes at its late arrival for setup and its early arrival for hold, while
# the model counts from the mean arrival. The reference term is the larger
# of the two offsets. The model carries no on-chip-variation derate, so at an
# input it also differs by the derate on the capture latency and the data
# delay inside. A margin covers the model's own approximations.
set derate 0.05
set margin 5.0

# The reset pins are bounded by set_max_delay -ignore_clock_latency inside the
# block, which a model's setup arc cannot carry, and the top gives them no
# timing relation to a clock. Their slacks are listed but not compared.
set asynchronous {rst_n cfg_rst_n}

# Liberty of the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {LVT SLVT} {
  lappend libraries {*}[glob -nocomplain $lib_dir/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*]
}
if {[llength $libraries] != 10} {
  check_fail "[llength $libraries] cell libraries found for $corner, 10 expected"
}
lappend libraries $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x128.lib
foreach library $libraries {
  read_liberty $library
}

set_cmd_units -time ps -capacitance fF

proc clock_ports {} {
  set sources {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend sources [get_full_name $source]
    }
  }
  return $sources
}

# Worst setup and hold slack through each port but the clocks, in ps; "-"
# where no path is timed, and the value of a port held constant
proc port_slacks {} {
  set sources [clock_ports]
  set found {}
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $sources} {
      lappend found [list [get_full_name $port] in $port]
    }
  }
  foreach port [all_outputs] {
    lappend found [list [get_full_name $port] out $port]
  }
  set slacks {}
  foreach entry [lsort -index 0 $found] {
    lassign $entry name direction port
    set logic [sta::pin_sim_logic_value [sta::get_port_pin_error port $port]]
    set values {}
    foreach property {slack_max slack_min} {
      set value [get_property $port $property]
      if {$logic in {0 1}} {
        set value constant_$logic
      } elseif {![string is double -strict $value] || abs($value) > 1e6} {
        set value -
      }
      lappend values $value
    }
    dict set slacks $name [list $direction {*}$values]
  }
  return $slacks
}

# -----------------------------------------------------------------------------
# Flat timing of the block
# -----------------------------------------------------------------------------

if {$step eq "flat"} {
  foreach name {CHECK_DB CHECK_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      check_fail "$name is not set"
    }
  }
  set spef $::env(CHECK_SPEF)
  foreach file [list $::env(CHECK_DB) {*}[expr {$spef eq "estimate" ? {} : [list $spef]}]] {
    if {![file readable $file]} {
      check_fail "cannot read $file"
    }
  }
  read_db $::env(CHECK_DB)

  proc read_parasitics {file} {
    if {$file eq "estimate"} {
      source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
      estimate_parasitics -placement
      return
    }
    set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
    sta::set_path_divider $divider
    read_spef $file
    sta::set_path_divider /
  }

  # As in sign-off: the tree marked built, so that the port budgets count
  # from the mean arrival, and the parasitics read again after the
  # constraints.
  read_parasitics $spef
  set ::clock_tree_built 1
  read_sdc $::env(CHECK_SDC)
  set_propagated_clock [all_clocks]
  read_parasitics $spef

  # Each timed port's clock, and at an input the late capture latency and the
  # data delay of its worst setup and hold paths, which set its tolerance
  set out [open $::env(CHECK_SLACKS) w]
  foreach clock {clk cfg_clk} {
    puts $out [format "mean %s %.2f" $clock [mean_clock_arrival $clock]]
  }

  # The register that each clock's budgets refer to, as the sign-off SDC
  # helpers chose it when the constraints were read
  if {![array exists ::clock_arrival::chosen]} {
    check_fail "the SDC helpers left no reference register"
  }
  foreach clock {clk cfg_clk} {
    set chosen [array names ::clock_arrival::chosen $clock,*]
    if {[llength $chosen] != 1} {
      check_fail "[llength $chosen] reference registers of $clock"
    }
    set pin $::clock_arrival::chosen([lindex $chosen 0])
    set early [get_property $pin arrival_min_rise]
    set late  [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      check_fail "no arrival at the reference register of $clock"
    }
    puts $out [format "reference %s %.2f %.2f" $clock $early $late]
  }
  set slacks [port_slacks]
  dict for {port values} $slacks {
    lassign $values direction setup hold
    set clock -
    set spans {}
    foreach side {max min} value [list $setup $hold] {
      set span -
      if {[string is double -strict $value]} {
        if {$direction eq "in"} {
          set path_end [find_timing_paths -from [get_ports $port] -path_delay $side]
        } else {
          set path_end [find_timing_paths -to [get_ports $port] -path_delay $side]
        }
        if {[llength $path_end] != 1} {
          check_fail "no worst $side path through $port"
        }
        set clock [get_name [get_property $path_end endpoint_clock]]
        set span 0
        if {$direction eq "in"} {
          set points [get_property $path_end points]
          set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
          set latency [get_property [get_property $path_end endpoint_clock_pin] arrival_max_rise]
          set span [format %.2f [expr {$latency + $data}]]
        }
      }
      lappend spans $span
    }
    puts $out "port $port $direction $clock $setup $hold $spans"
  }
  close $out
  puts "views_liberty: flat slacks of [dict size $slacks] ports at $corner written to [file tail $::env(CHECK_SLACKS)]"
  exit 0
}

# -----------------------------------------------------------------------------
# The model in a wrapper of its own
# -----------------------------------------------------------------------------

foreach name {CHECK_LIB CHECK_NETLIST} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    check_fail "$name is not set or not readable"
  }
}
if {![file readable $::env(CHECK_SLACKS)]} {
  check_fail "cannot read the flat slacks $::env(CHECK_SLACKS)"
}

set flat [dict create]
set means [dict create]
set references [dict create]
set slacks_in [open $::env(CHECK_SLACKS)]
foreach line [split [read $slacks_in] \n] {
  if {$line eq ""} {
    continue
  }
  if {[regexp {^mean (\S+) (-?[0-9.]+)$} $line -> clock value]} {
    dict set means $clock $value
  } elseif {[regexp {^reference (\S+) (-?[0-9.]+) (-?[0-9.]+)$} $line -> clock early late]} {
    dict set references $clock [list $early $late]
  } elseif {[regexp {^port (\S+) (in|out) (\S+) (\S+) (\S+) (\S+) (\S+)$} $line -> port direction clock setup hold setup_span hold_span]} {
    dict set flat $port [list $direction $clock $setup $hold $setup_span $hold_span]
  } else {
    check_fail "cannot parse '$line' in [file tail $::env(CHECK_SLACKS)]"
  }
}
close $slacks_in
if {[dict size $flat] == 0 || [dict size $means] != 2 || [dict size $references] != 2} {
  check_fail "[file tail $::env(CHECK_SLACKS)] holds [dict size $flat] ports, [dict size $means] clock means\
    and [dict size $references] reference registers"
}

# Offset of the flat reference from the mean, for each clock
set reference_term [dict create]
dict for {clock arrivals} $references {
  lassign $arrivals early late
  set mean [dict get $means $clock]
  dict set reference_term $clock [expr {max($late - $mean, $mean - $early)}]
}

read_liberty $::env(CHECK_LIB)

# The wrapper has the block's ports, taken from the timing netlist's header.
set netlist_in [open $::env(CHECK_NETLIST)]
set declarations {}
set names {}
while {[gets $netlist_in line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[[0-9]+:[0-9]+\]\s+)?(\S+);} $line -> direction range name]} {
    lappend declarations [string trim $line]
    lappend names $name
  } elseif {[llength $declarations] > 0 && ![regexp {^\s*$} $line]} {
    break
  }
}
close $netlist_in
if {[llength $names] == 0} {
  check_fail "no port declarations in $::env(CHECK_NETLIST)"
}
set wrapper [file rootname $::env(CHECK_SLACKS)]_wrapper.v
set wrapper_out [open $wrapper w]
puts $wrapper_out "module views_top ([join $names {, }]);"
foreach declaration $declarations {
  puts $wrapper_out "  $declaration"
}
puts $wrapper_out "  beam_refine u_block ([join [lmap name $names {string cat ".$name" "($name)"}] {, }]);"
puts $wrapper_out "endmodule"
close $wrapper_out
read_verilog $wrapper
link_design views_top

# The block's constraints, with each budget counted from the clock's mean
# arrival inside the block: input delays grow by it and output delays shrink
# by it, because the model's clock pin is the reference. The sign-off
# command's SDC helpers need the block's registers, so they are replaced.
proc at_mean_arrival {clock} {
  return [list -clock $clock -mean_arrival $clock]
}

proc shift_delay {words sign} {
  set kept {}
  set offset 0.0
  set delay_at -1
  for {set i 0} {$i < [llength $words]} {incr i} {
    set word [lindex $words $i]
    if {$word eq "-mean_arrival"} {
      incr i
      set offset [expr {$sign * [dict get $::means [lindex $words $i]]}]
      continue
    }
    lappend kept $word
    if {$word in {-clock -reference_pin}} {
      incr i
      lappend kept [lindex $words $i]
    } elseif {$delay_at < 0 && [string is double -strict $word]} {
      set delay_at [expr {[llength $kept] - 1}]
    }
  }
  if {$offset != 0.0} {
    if {$delay_at < 0} {
      check_fail "no delay value in '$words'"
    }
    lset kept $delay_at [expr {[lindex $kept $delay_at] + $offset}]
  }
  return $kept
}

rename set_input_delay sdc_set_input_delay
rename set_output_delay sdc_set_output_delay
proc set_input_delay {args} {
  sdc_set_input_delay {*}[shift_delay $args 1]
}
proc set_output_delay {args} {
  sdc_set_output_delay {*}[shift_delay $args -1]
}

set sdc_in [open $::env(CHECK_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set sdc_copy [file rootname $::env(CHECK_SLACKS)]_model.sdc
set kept {}
set dropped 0
foreach line [split $sdc_text \n] {
  if {[regexp {^\s*source\s+\S*/sdc\.tcl\s*$} $line]} {
    incr dropped
    continue
  }
  lappend kept $line
}
if {$dropped != 1} {
  check_fail "expected one source of the sign-off SDC helpers in $::env(CHECK_SDC), found $dropped"
}
set sdc_out [open $sdc_copy w]
puts $sdc_out [join $kept \n]
close $sdc_out
read_sdc $sdc_copy

# The clock is propagated, as at a top with a built tree. With an ideal clock
# the timer takes the model's clock tree paths out of every arc.
set_propagated_clock [all_clocks]

# -----------------------------------------------------------------------------
# Model contents
# -----------------------------------------------------------------------------

set problems {}
set cell [get_lib_cells */beam_refine]
if {[llength $cell] != 1} {
  check_fail "the model has [llength $cell] cells named beam_refine"
}
set no_cap {}
foreach port [all_inputs] {
  set port [get_full_name $port]
  if {$port in [clock_ports]} {
    continue
  }
  set cap [get_property [get_lib_pins [get_full_name $cell]/$port] capacitance]
  if {![string is double -strict $cap] || $cap <= 0} {
    lappend no_cap $port
  }
}
if {[llength $no_cap] > 0} {
  lappend problems "[llength $no_cap] inputs without capacitance ([lrange $no_cap 0 4])"
}

# Every output's clock-to-output arc must be a table in load, which is the
# output drive that the top sees.
set model_in [open $::env(CHECK_LIB)]
set model_text [read $model_in]
close $model_in
set no_drive {}
foreach port [all_outputs] {
  set port [get_full_name $port]
  set start [string first "pin(\"$port\")" $model_text]
  set end [string first "pin(" $model_text [expr {$start + 4}]]
  set group [string range $model_text $start [expr {$end < 0 ? "end" : $end - 1}]]
  if {$start < 0 || ![regexp {timing_type\s*:\s*rising_edge;} $group] || ![regexp {cell_rise\(template_} $group]} {
    lappend no_drive $port
  }
}
if {[llength $no_drive] > 0} {
  lappend problems "[llength $no_drive] outputs without a clock-to-output table in load ([lrange $no_drive 0 4])"
}

# -----------------------------------------------------------------------------
# Slack at each port
# -----------------------------------------------------------------------------

set model [port_slacks]
set report {}
set worst [dict create]
set compared 0
foreach port [lsort [dict keys $flat]] {
  lassign [dict get $flat $port] direction clock flat_setup flat_hold setup_span hold_span
  if {![dict exists $model $port]} {
    lappend problems "$port is not a port of the model"
    continue
  }
  lassign [dict get $model $port] model_direction model_setup model_hold
  set compare [expr {$port ni $asynchronous}]
  set line [format "%-20s %-3s %-8s" $port $direction $clock]
  foreach kind {setup hold} flat_value [list $flat_setup $flat_hold] model_value [list $model_setup $model_hold] span [list $setup_span $hold_span] {
    set flat_timed  [string is double -strict $flat_value]
    set model_timed [string is double -strict $model_value]
    if {!$flat_timed || !$model_timed} {
      if {$flat_value ne $model_value} {
        lappend problems "$port $kind is $flat_value flat and $model_value in the model"
      }
      append line [format " %9s %9s %7s %5s" [string map {constant_ =} $flat_value] [string map {constant_ =} $model_value] - -]
      continue
    }
    set difference [expr {$model_value - $flat_value}]
    if {![dict exists $means $clock] || ![string is double -strict $span]} {
      lappend problems "$port $kind has no clock or span in the flat slacks"
      continue
    }
    set spread [expr {[dict get $reference_term $clock] + $derate * $span}]
    set tolerance [expr {$spread + $margin}]
    append line [format " %9.1f %9.1f %+7.1f %5.1f" $flat_value $model_value $difference $tolerance]
    if {!$compare} {
      continue
    }
    incr compared
    if {![dict exists $worst $kind,$direction] || abs($difference) > abs([lindex [dict get $worst $kind,$direction] 0])} {
      dict set worst $kind,$direction [list $difference $tolerance $port]
    }
    set residual [expr {abs($difference) - $spread}]
    if {![info exists worst_residual] || $residual > [lindex $worst_residual 0]} {
      set worst_residual [list $residual $port $kind]
    }
    if {abs($difference) > $tolerance} {
      lappend problems [format "%s %s differs by %+.1f ps, tolerance %.1f ps" $port $kind $difference $tolerance]
    }
  }
  if {!$compare} {
    append line "  not compared"
  }
  lappend report $line
}

puts [format "views_liberty: %s model, flat means clk %.1f ps, cfg_clk %.1f ps, reference terms %.1f ps, %.1f ps, derate %.2f, margin %.1f ps" \
        $corner [dict get $means clk] [dict get $means cfg_clk] [dict get $reference_term clk] [dict get $reference_term cfg_clk] $derate $margin]
puts [format "%-20s %-3s %-8s %9s %9s %7s %5s %9s %9s %7s %5s" port dir clock "flat su" "model su" diff tol "flat ho" "model ho" diff tol]
foreach line $report {
  puts $line
}
foreach key [lsort [dict keys $worst]] {
  lassign [dict get $worst $key] difference tolerance port
  lassign [split $key ,] kind direction
  puts [format "FIGURE liberty_%s_%s_%s_worst_difference_ps %+.1f (%s, tolerance %.1f)" $corner $kind $direction $difference $port $tolerance]
}
if {[info exists worst_residual]} {
  puts [format "FIGURE liberty_%s_worst_residual_ps %.1f (%s %s, beyond the reference and derate terms)" $corner {*}$worst_residual]
}
if {$compared == 0} {
  lappend problems "no port timed in both"
}
if {[llength $problems] > 0} {
  puts "views_liberty: FAIL $corner: [llength $problems] problems, first: [join [lrange $problems 0 4] {; }]"
  exit 1
}
puts "views_liberty: PASS $corner: $compared slacks within tolerance of flat timing"
exit 0
