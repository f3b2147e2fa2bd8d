# -----------------------------------------------------------------------------
# fanout.tcl: loads of the registers that feed the lanes and the sequencer's
# enables
# -----------------------------------------------------------------------------

set check      fanout
set load_limit 24

if {![info exists env(CHECK_DB)] || ![file readable $env(CHECK_DB)]} {
  puts "$check: FAIL no readable database in CHECK_DB"
  exit 1
}
read_db $env(CHECK_DB)
set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Registers in scope
# -----------------------------------------------------------------------------

# The rule (specification, section 6.5) covers every register that feeds the
# lane operands or the sequencer's enables. The check takes three sets:
#   lane      the lane registers on the operand path, by the patterns below
#   sequencer every register of the sequencer, a superset of those that
#             drive an enable or a select, wherever its loads are
#   to_lane   every register outside the lanes whose output reaches an input
#             pin of a lane cell through logic alone, found by tracing back
#             from each net that enters a lane
# The lanes' clock and reset inputs are not operands or enables: the per-lane
# reset copies (rst_lane) and the reset synchronizers are reported apart, with
# their loads, and not judged. Scan inputs are test-only loads.
#
# Names are compared with escapes removed and every hierarchy separator
# written as a dot; * is the only wildcard. Yosys may name a register after
# the port it drives, so the vector file copies also match bcast and cov_a.
set patterns {
  g_lane[*].u_lane.in_*
  g_lane[*].u_lane.stage2_select_cov*
  g_lane[*].u_lane.lookup_phase*
  g_lane[*].u_lane.stage3_iter*
  g_lane[*].u_lane.stage3_cov*
  g_lane[*].u_lane.stage3_amount*
  g_lane[*].u_lane.stage3_reach*
  g_lane[*].u_lane.mul0_operand_*
  g_lane[*].u_lane.mul0_digits_*
  g_lane[*].u_lane.stage6_cov*
  g_lane[*].u_lane.stage6_add_word*
  g_lane[*].u_lane.stage6_accumulate*
  g_lane[*].u_lane.stage6_add_acc*
  u_vector_file.bcast*
  u_vector_file.cov_*
}
set sequencer_pattern {u_sequencer.*}
set excluded_patterns {rst_lane* u_reset_*}

proc pattern_regex {pattern} {
  set parts [split $pattern *]
  set quoted {}
  foreach part $parts {
    lappend quoted [regsub -all {[][\\.^$+?(){}|]} $part {\\&}]
  }
  return "^[join $quoted .*]\$"
}

proc plain_name {name} {
  return [string map {\\ {} / .} $name]
}

proc is_register {inst} {
  return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

# The lane of a cell, or "" outside the lanes
proc lane_of {inst} {
  if {[regexp {^g_lane\[([0-9]+)\]\.u_lane\.} [plain_name [$inst getName]] -> lane]} {
    return $lane
  }
  return ""
}

# -----------------------------------------------------------------------------
# Load count
# -----------------------------------------------------------------------------

# Loads are counted through buffers and inverters up to the first other gate,
# flop, macro pin or output port. Scan inputs are test-only loads.
proc is_repeater {master_name} {
  return [regexp {^(BUF|INV|HB[0-9]|CKINV|CLKBUF)} $master_name]
}

proc net_loads {net depth} {
  if {$net == "NULL" || $depth > 64} {
    return 0
  }
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          incr loads [net_loads [$output getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      incr loads
    }
  }
  return $loads
}

# -----------------------------------------------------------------------------
# Registers whose outputs reach a lane input through logic alone
# -----------------------------------------------------------------------------

# From the driver of every net that has a lane cell's input pin among its
# loads and a driver outside that lane, back through cells that are neither
# registers, macros nor lane cells, to the registers at the start. Clock and
# scan pins are not followed.
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set to_lane [dict create]
set visited [dict create]
set frontier {}
foreach inst [$block getInsts] {
  set lane [lane_of $inst]
  if {$lane eq ""} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name in {CLK SI SE}} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
      continue
    }
    set driver [driver_iterm $net]
    if {$driver eq ""} {
      continue
    }
    if {[lane_of [$driver getInst]] eq $lane} {
      continue
    }
    lappend frontier [$driver getInst]
  }
}
while {[llength $frontier] > 0} {
  set next {}
  foreach inst $frontier {
    set key [$inst getName]
    if {[dict exists $visited $key]} {
      continue
    }
    dict set visited $key 1
    if {[lane_of $inst] ne ""} {
      continue
    }
    if {[is_register $inst]} {
      dict set to_lane [plain_name $key] 1
      continue
    }
    if {[[$inst getMaster] getType] eq "BLOCK"} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net == "NULL" || [$net getSigType] in {CLOCK POWER GROUND}} {
        continue
      }
      set driver [driver_iterm $net]
      if {$driver ne ""} {
        lappend next [$driver getInst]
      }
    }
  }
  set frontier $next
}

# -----------------------------------------------------------------------------
# Scan
# -----------------------------------------------------------------------------

set regexes {}
set matched [dict create]
foreach pattern $patterns {
  lappend regexes [pattern_regex $pattern]
  dict set matched $pattern 0
}
set sequencer_regex [pattern_regex $sequencer_pattern]
set excluded_regexes {}
foreach pattern $excluded_patterns {
  lappend excluded_regexes [pattern_regex $pattern]
}
set set_count [dict create lane 0 sequencer 0 to_lane 0 excluded 0]

set worst       0
set worst_name  ""
set registers   0
set over        {}
set every       {}
set excluded    {}
foreach inst [$block getInsts] {
  if {![is_register $inst]} {
    continue
  }
  set name [plain_name [$inst getName]]
  set sets {}
  foreach pattern $patterns regex $regexes {
    if {[regexp $regex $name]} {
      dict incr matched $pattern
      lappend sets lane
      break
    }
  }
  if {[regexp $sequencer_regex $name]} {
    lappend sets sequencer
  }
  if {[dict exists $to_lane $name]} {
    set left_out 0
    foreach regex $excluded_regexes {
      if {[regexp $regex $name]} {
        set left_out 1
      }
    }
    if {$left_out} {
      dict incr set_count excluded
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
          lappend excluded [list [net_loads [$iterm getNet] 0] "$name/[[$iterm getMTerm] getName]"]
        }
      }
    } else {
      lappend sets to_lane
    }
  }
  if {[llength $sets] == 0} {
    continue
  }
  foreach set_name $sets {
    dict incr set_count $set_name
  }
  incr registers
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net == "NULL"} {
      continue
    }
    set loads [net_loads $net 0]
    set entry [list $loads "$name/[[$iterm getMTerm] getName]" [join $sets ,]]
    lappend every $entry
    if {$loads > $worst} {
      set worst $loads
      set worst_name "$name/[[$iterm getMTerm] getName]"
    }
    if {$loads > $load_limit} {
      lappend over $entry
    }
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

puts [format "%-42s %9s" "set or pattern" registers]
foreach pattern $patterns {
  puts [format "%-42s %9d" "lane: $pattern" [dict get $matched $pattern]]
}
puts [format "%-42s %9d" "lane, all patterns" [dict get $set_count lane]]
puts [format "%-42s %9d" "sequencer: $sequencer_pattern" [dict get $set_count sequencer]]
puts [format "%-42s %9d" "to_lane: reach a lane input" [dict get $set_count to_lane]]
puts [format "%-42s %9d" "registers judged, each once" $registers]
puts [format "%-42s %9d" "not judged: reset copies and synchronizers" [dict get $set_count excluded]]
foreach entry [lsort -integer -decreasing -index 0 $excluded] {
  puts [format "  %4d loads  %s (reset, not judged)" {*}$entry]
}
puts "Registers that reach a lane input, outside the lanes:"
foreach name [lsort [dict keys $to_lane]] {
  puts "  $name"
}
puts "Register outputs over $load_limit loads: [llength $over]"
foreach entry [lrange [lsort -integer -decreasing -index 0 $over] 0 29] {
  puts [format "  %4d loads  %s (%s)" {*}$entry]
}

set empty {}
foreach pattern $patterns {
  if {[dict get $matched $pattern] == 0} {
    lappend empty $pattern
  }
}
foreach set_name {sequencer to_lane} {
  if {[dict get $set_count $set_name] == 0} {
    lappend empty $set_name
  }
}
if {[llength $empty] > 0} {
  puts "$check: FAIL no register in [join $empty {, }]"
  exit 1
}

# Every register output with its loads and sets, when CHECK_LOADS_FILE names
# a file
if {[info exists env(CHECK_LOADS_FILE)] && $env(CHECK_LOADS_FILE) ne ""} {
  set loads_out [open $env(CHECK_LOADS_FILE) w]
  puts $loads_out [format "%5s  %s" loads "register output (sets; limit $load_limit)"]
  foreach entry [lsort -integer -decreasing -index 0 [lsort -index 1 $every]] {
    puts $loads_out [format "%5d  %s (%s)" {*}$entry]
  }
  close $loads_out
}

puts "FIGURE max_register_loads $worst"
if {[llength $over] > 0} {
  puts "$check: FAIL [llength $over] register outputs drive more than $load_limit loads, worst $worst at $worst_name"
  exit 1
}
puts "$check: PASS worst $worst loads <= $load_limit at $worst_name over $registers registers"
exit 0
