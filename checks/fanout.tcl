# -----------------------------------------------------------------------------
# fanout.tcl: loads of the lane operand and enable registers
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
  g_lane[*].u_lane.operand_*
  g_lane[*].u_lane.digits_*
  g_lane[*].u_lane.stage6_cov*
  g_lane[*].u_lane.stage6_add_word*
  g_lane[*].u_lane.stage6_accumulate*
  g_lane[*].u_lane.stage6_add_acc*
  u_vector_file.bcast*
  u_vector_file.cov_*
  u_sequencer.g_lane_copy[*].copy_*
  u_sequencer.g_load_copy[*].copy_load*
}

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
# Scan
# -----------------------------------------------------------------------------

set regexes {}
set matched [dict create]
foreach pattern $patterns {
  lappend regexes [pattern_regex $pattern]
  dict set matched $pattern 0
}

set worst       0
set worst_name  ""
set registers   0
set over        {}
set every       {}
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set name [plain_name [$inst getName]]
  set hit ""
  foreach pattern $patterns regex $regexes {
    if {[regexp $regex $name]} {
      set hit $pattern
      break
    }
  }
  if {$hit eq ""} {
    continue
  }
  dict incr matched $hit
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
    lappend every [list $loads "$name/[[$iterm getMTerm] getName]"]
    if {$loads > $worst} {
      set worst $loads
      set worst_name "$name/[[$iterm getMTerm] getName]"
    }
    if {$loads > $load_limit} {
      lappend over [list $loads "$name/[[$iterm getMTerm] getName]"]
    }
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

puts [format "%-42s %9s" pattern registers]
foreach pattern $patterns {
  puts [format "%-42s %9d" $pattern [dict get $matched $pattern]]
}
foreach entry [lrange [lsort -integer -decreasing -index 0 $over] 0 19] {
  puts [format "  %4d loads  %s" {*}$entry]
}

set empty {}
foreach pattern $patterns {
  if {[dict get $matched $pattern] == 0} {
    lappend empty $pattern
  }
}
if {[llength $empty] > 0} {
  puts "$check: FAIL no register matches [join $empty {, }]"
  exit 1
}

# Every register output with its loads, when CHECK_LOADS_FILE names a file
if {[info exists env(CHECK_LOADS_FILE)] && $env(CHECK_LOADS_FILE) ne ""} {
  set loads_out [open $env(CHECK_LOADS_FILE) w]
  puts $loads_out [format "%5s  %s" loads "register output (limit $load_limit)"]
  foreach entry [lsort -integer -decreasing -index 0 [lsort -index 1 $every]] {
    puts $loads_out [format "%5d  %s" {*}$entry]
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
