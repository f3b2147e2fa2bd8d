# -----------------------------------------------------------------------------
# write_views.tcl: hand-off abstract, netlists or timing model
# -----------------------------------------------------------------------------

# Inputs come from the environment: VIEWS_STEP (abstract, SS, FF, slews_SS or
# slews_FF), VIEWS_DB, VIEWS_OUT and FLOW_HOME, and for a corner VIEWS_SPEF,
# VIEWS_SDC and VIEWS_SLEWS.
# VIEWS_SPEF=estimate takes placement estimates instead of extracted
# parasitics, for trials on a database before routing. Each corner runs in a
# session of its own, because with both corners loaded the fast model takes
# the slow clock-to-output delays.

foreach name {VIEWS_STEP VIEWS_DB VIEWS_OUT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "write_views: $name is not set"
  }
}
set step $::env(VIEWS_STEP)
set out  $::env(VIEWS_OUT)
if {$step ni {abstract SS FF slews_SS slews_FF}} {
  error "write_views: step $step is none of abstract, SS, FF, slews_SS and slews_FF"
}

# -----------------------------------------------------------------------------
# Abstract and netlists
# -----------------------------------------------------------------------------

# Parts of the die that no box of the list covers, as rectangles in database
# units
proc uncovered {die boxes} {
  lassign $die left bottom right top
  set edges [list $left $right]
  foreach box $boxes {
    lappend edges [lindex $box 0] [lindex $box 2]
  }
  set edges [lsort -integer -unique $edges]
  set free {}
  foreach x1 [lrange $edges 0 end-1] x2 [lrange $edges 1 end] {
    if {$x1 < $left || $x2 > $right} {
      continue
    }
    set spans {}
    foreach box $boxes {
      lassign $box box_left box_bottom box_right box_top
      if {$box_left <= $x1 && $box_right >= $x2} {
        lappend spans [list $box_bottom $box_top]
      }
    }
    set y $bottom
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span low high
      if {$low > $y} {
        lappend free [list $x1 $y $x2 $low]
      }
      set y [expr {max($y, $high)}]
    }
    if {$y < $top} {
      lappend free [list $x1 $y $x2 $top]
    }
  }
  return $free
}

proc box_list {boxes} {
  set found {}
  foreach box $boxes {
    lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  return $found
}

if {$step eq "abstract"} {
  read_db $::env(VIEWS_DB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [lindex [box_list [list [$block getDieArea]]] 0]

  # The reserved M7 stripes are the database's M7 obstructions, and the
  # supply pins its M9 straps.
  set stripes {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M7"} {
      lappend stripes [lindex [box_list [list $box]] 0]
    }
  }
  if {[llength $stripes] == 0} {
    error "write_views: the database has no M7 stripes"
  }
  set straps {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] eq "M9"} {
          lappend straps [lindex [box_list [list $box]] 0]
        }
      }
    }
  }
  if {[llength $straps] == 0} {
    error "write_views: the database has no M9 supply pins"
  }

  # The tool obstructs every occupied layer over the whole block. M7 is then
  # opened over the stripes that the top owns, and M9 over the supply pins, so
  # that the top's vias can land on them.
  set full_lef $out/beam_refine_occupied.lef
  write_abstract_lef -bloat_occupied_layers $full_lef
  set lef_in [open $full_lef]
  set lef_text [read $lef_in]
  close $lef_in
  file delete $full_lef

  set open_layers [dict create M7 $stripes M9 $straps]
  set lines {}
  set layer ""
  set in_obs 0
  set rewritten {}
  foreach line [split $lef_text \n] {
    set word [lindex [string trim $line] 0]
    if {$word eq "OBS"} {
      set in_obs 1
    } elseif {$in_obs && $word eq "END"} {
      set in_obs 0
    } elseif {$in_obs && $word eq "LAYER"} {
      set layer [lindex [string trim $line] 1]
    } elseif {$in_obs && $word eq "RECT" && [dict exists $open_layers $layer]} {
      if {$layer ni $rewritten} {
        lappend rewritten $layer
        foreach box [uncovered $die [dict get $open_layers $layer]] {
          lappend lines [format "     RECT  %.3f %.3f %.3f %.3f ;" {*}[lmap value $box {expr {double($value) / $dbu}}]]
        }
      }
      continue
    }
    lappend lines $line
  }
  if {[lsort $rewritten] ne {M7 M9}} {
    error "write_views: the abstract had no full obstruction on M7 and M9 to open ($rewritten)"
  }
  set lef_out [open $out/beam_refine.lef w]
  puts -nonewline $lef_out [join $lines \n]
  close $lef_out

  # Physical cells are those without a signal pin: taps, fill and decaps. The
  # timing netlist leaves them out, the LVS netlist keeps them with the supply
  # pins.
  set physical [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      dict set physical [$master getName] 1
    }
  }
  write_verilog -remove_cells [dict keys $physical] $out/beam_refine.v
  write_verilog -include_pwr_gnd $out/beam_refine_lvs.v

  puts "write_views: abstract with [llength $stripes] M7 stripes and [llength $straps] M9 supply pins open,\
        netlists without [dict size $physical] physical cell masters and with them"
  exit 0
}

# -----------------------------------------------------------------------------
# Timing model of one corner
# -----------------------------------------------------------------------------

foreach name {VIEWS_SPEF VIEWS_SDC VIEWS_SLEWS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "write_views: $name is not set"
  }
}
set spef $::env(VIEWS_SPEF)
foreach file [list $::env(VIEWS_SDC) {*}[expr {$spef eq "estimate" ? {} : [list $spef]}]] {
  if {![file readable $file]} {
    error "write_views: cannot read $file"
  }
}
set corner [regsub {^slews_} $step {}]

# Liberty of the corner
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {LVT SLVT} {
  lappend libraries {*}[glob -nocomplain $lib_dir/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*]
}
if {[llength $libraries] != 10} {
  error "write_views: [llength $libraries] cell libraries found for $corner, 10 expected"
}
lappend libraries $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x128.lib
foreach library $libraries {
  read_liberty $library
}

read_db $::env(VIEWS_DB)

# The extractor writes its own hierarchy divider, which the reader must use.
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

read_parasitics $spef

# -----------------------------------------------------------------------------
# Input transitions of the budgets
# -----------------------------------------------------------------------------

# The model's setup and hold values are scalars, taken at the transition that
# each input has while the model is written. Without a driving cell that is
# 0 ps, and at SS the tree's first buffer is then about 10 ps faster than
# behind the budgets' driving cell, which moves every arc of the clock. This
# session times the full constraints and keeps each input's transition, which
# the model's session sets instead of the driving cell. A driving cell cannot
# be taken back in a session, hence a session of its own.
if {[string match slews_* $step]} {
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  read_parasitics $spef
  set_cmd_units -time ps -capacitance fF

  set slews_out [open $::env(VIEWS_SLEWS) w]
  set count 0
  foreach port [lsort [lmap port [all_inputs] {get_full_name $port}]] {
    foreach side {max min} {
      foreach edge {rise fall} {
        set slew [get_property [get_ports $port] slew_${side}_$edge]
        if {![string is double -strict $slew] || $slew <= 0} {
          error "write_views: no $side $edge transition at $port"
        }
        puts $slews_out [format "set_input_transition -%s -%s %.2f \[get_ports {%s}\]" $edge $side $slew $port]
      }
    }
    incr count
  }
  close $slews_out
  puts "write_views: $corner input transitions of $count inputs written"
  exit 0
}

# Functional constraints without the input driving cell and the output
# loads. The driving cell's delay would otherwise enter every arc of the
# model, and an output load enters the clock-to-output table once through the
# arrival and again through the table's load axis. The top gives both.
set sdc_in [open $::env(VIEWS_SDC)]
set sdc_text [read $sdc_in]
close $sdc_in
set kept {}
set dropped [dict create set_driving_cell 0 set_load 0]
foreach line [split $sdc_text \n] {
  if {[regexp {^\s*(\S+)} $line -> command] && [dict exists $dropped $command]} {
    dict incr dropped $command
    continue
  }
  lappend kept $line
}
dict for {command count} $dropped {
  if {$count == 0} {
    error "write_views: no $command line in $::env(VIEWS_SDC)"
  }
}
set sdc_copy $out/beam_refine_views_$corner.sdc
set sdc_out [open $sdc_copy w]
puts $sdc_out [join $kept \n]
close $sdc_out

set ::clock_tree_built 1
read_sdc $sdc_copy
set_propagated_clock [all_clocks]
file delete $sdc_copy

if {![file readable $::env(VIEWS_SLEWS)]} {
  error "write_views: cannot read the input transitions $::env(VIEWS_SLEWS)"
}
set transitions [llength [lsearch -all [split [exec cat $::env(VIEWS_SLEWS)] \n] set_input_transition*]]
if {$transitions != 4 * [llength [all_inputs]]} {
  error "write_views: $transitions input transitions for [llength [all_inputs]] inputs"
}
source $::env(VIEWS_SLEWS)

# The timer keeps the net models it reduced while the constraints asked for
# arrivals, so the parasitics are read again.
read_parasitics $spef

# The model carries the tree's insertion delay, not the source latency.
set_clock_latency -source 0 [all_clocks]

set model $out/beam_refine_$corner.lib
write_timing_model -library_name beam_refine_$corner $model

# Header note on what the figures rest on
set conditions [dict get {SS {SS, 0.63 V, 100 C} FF {FF, 0.77 V, 0 C}} $corner]
set model_in [open $model]
set model_text [read $model_in]
close $model_in
set model_out [open $model w]
puts $model_out "/*"
puts $model_out " * beam_refine timing model at $conditions, written by flow/write_views.tcl"
puts $model_out " * from [file tail $::env(VIEWS_DB)] with [expr {$spef eq "estimate" ? "placement estimates of the parasitics" : "the parasitics [file tail $spef]"}] and the func"
puts $model_out " * constraints without the input driving cell and the output loads. Setup and"
puts $model_out " * hold values are taken at the input transitions that the constraints'"
puts $model_out " * driving cell gives at each input, the clock's included."
puts $model_out " *"
puts $model_out " * The SRAM timing views are typical only and serve every corner, so every"
puts $model_out " * figure that rests on an SRAM (its read paths and its clock pins' load on"
puts $model_out " * the clock tree, which enters every clock-to-output and setup value) is an"
puts $model_out " * estimate. The values are nominal: the block's on-chip-variation derates"
puts $model_out " * are not in them, and the top applies its own."
puts $model_out " */"
puts -nonewline $model_out $model_text
close $model_out

puts "write_views: $corner model written"
