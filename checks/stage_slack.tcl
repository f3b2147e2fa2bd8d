# -----------------------------------------------------------------------------
# stage_slack.tcl: worst setup slack per arithmetic pipeline stage
# -----------------------------------------------------------------------------

source [file join [file dirname [info script]] load_design.tcl]

set check         stage_slack
set spread_limit  188
set stage_minimum 16

load_design $check

# -----------------------------------------------------------------------------
# Stage groups
# -----------------------------------------------------------------------------

# Names are compared with escapes and the Yosys cell suffix ($_DFF_P_ and the
# like) removed and every hierarchy separator written as a dot; * is the only
# wildcard. Yosys names a register after the port or wire it drives when that
# name wins over its own, so a stage also lists those names.
set stages {mul1 mul2 acc1 red1 red2 nrm1 rsq1 rsq2 rsq3 scl1 scl2}

# Lane
lappend patterns(mul1) {g_lane[*].u_lane.mul1_*}
lappend patterns(mul2) {g_lane[*].u_lane.mul2_*}
lappend patterns(acc1) {g_lane[*].u_lane.acc1_*}
# acc1_value drives the res_data port
lappend patterns(acc1) {g_lane[*].u_lane.res_data[*]}

# Normalizer sum of squares
lappend patterns(red1) {u_normalizer.red1_*}
# red1_rows feed the carry-save inputs of the accumulation tree
lappend patterns(red1) {u_normalizer.g_sum_level[*].g_csa[*].*}
lappend patterns(red2) {u_normalizer.red2_*}
# red2_total drives norm_sum
lappend patterns(red2) {u_normalizer.norm_sum[*]}

# Normalize, seed and Newton steps
lappend patterns(nrm1) {u_normalizer.nrm1_*}
lappend patterns(rsq1) {u_normalizer.rsq1_*}
lappend patterns(rsq2) {u_normalizer.rsq2_*}
# rsq2_rows feed the carry-save inputs of the second Newton tree
lappend patterns(rsq2) {u_normalizer.g_result_level[*].g_csa[*].*}
lappend patterns(rsq3) {u_normalizer.rsq3_*}

# Scaling
lappend patterns(scl1) {u_normalizer.scl1_*}
lappend patterns(scl2) {u_normalizer.scl2_*}
# scl2_v and scl2_chain drive the write_data and write_chain ports
lappend patterns(scl2) {u_normalizer.write_data[*]}
lappend patterns(scl2) {u_normalizer.write_chain}

proc pattern_regex {pattern} {
  set quoted {}
  foreach part [split $pattern *] {
    lappend quoted [regsub -all {[][\\.^$+?(){}|]} $part {\\&}]
  }
  return "^[join $quoted .*]\$"
}

set rules {}
foreach stage $stages {
  foreach pattern $patterns($stage) {
    lappend rules $stage $pattern [pattern_regex $pattern]
    dict set pattern_count $pattern 0
  }
  dict set stage_count $stage 0
}

# -----------------------------------------------------------------------------
# Slack per stage
# -----------------------------------------------------------------------------

set stage_worst [dict create]
set stage_pin   [dict create]
foreach pin [all_registers -data_pins] {
  set pin_name [get_full_name $pin]
  if {![string match */D $pin_name]} {
    continue
  }
  set cell_name [string map {\\ {} / .} [string range $pin_name 0 end-2]]
  regsub {\$[^.]*$} $cell_name {} cell_name
  set stage ""
  foreach {rule_stage pattern regex} $rules {
    if {[regexp $regex $cell_name]} {
      set stage $rule_stage
      dict incr pattern_count $pattern
      break
    }
  }
  if {$stage eq ""} {
    continue
  }
  dict incr stage_count $stage
  set slack [get_property $pin slack_max]
  if {$slack eq "" || [string match -nocase *inf* $slack]} {
    continue
  }
  if {![dict exists $stage_worst $stage] || $slack < [dict get $stage_worst $stage]} {
    dict set stage_worst $stage $slack
    dict set stage_pin $stage $pin_name
  }
}

# -----------------------------------------------------------------------------
# Report
# -----------------------------------------------------------------------------

puts [format "%-48s %9s" pattern registers]
foreach {stage pattern regex} $rules {
  puts [format "%-48s %9d" $pattern [dict get $pattern_count $pattern]]
}
puts ""
puts [format "%-6s %9s %14s  %s" stage registers "worst (ps)" "worst endpoint"]
foreach stage $stages {
  if {[dict exists $stage_worst $stage]} {
    puts [format "%-6s %9d %14.1f  %s" $stage [dict get $stage_count $stage] \
            [dict get $stage_worst $stage] [dict get $stage_pin $stage]]
  } else {
    puts [format "%-6s %9d %14s  %s" $stage [dict get $stage_count $stage] unconstrained -]
  }
}

# Every stage carries a datapath of at least 16 bits. A smaller group means
# that synthesis gave its data registers a name the list above lacks.
set problems {}
foreach stage $stages {
  set count [dict get $stage_count $stage]
  if {$count == 0} {
    lappend problems "no register in stage $stage"
  } elseif {$count < $stage_minimum} {
    lappend problems "only $count registers in stage $stage"
  } elseif {![dict exists $stage_worst $stage]} {
    lappend problems "no timed register in stage $stage"
  }
}

set slacks [dict values $stage_worst]
if {[llength $slacks] > 0} {
  set worst  [tcl::mathfunc::min {*}$slacks]
  set best   [tcl::mathfunc::max {*}$slacks]
  set spread [expr {$best - $worst}]
  puts [format "FIGURE stage_slack_spread_ps %.1f" $spread]
  puts [format "FIGURE stage_slack_worst_ps %.1f" $worst]
}
if {[llength $problems] > 0} {
  check_fail $check [join $problems {; }]
}
if {$spread > $spread_limit} {
  check_fail $check [format "spread %.1f ps > %.1f ps (worst %.1f, best %.1f)" $spread $spread_limit $worst $best]
}
puts [format "%s: PASS spread %.1f ps <= %.1f ps over %d stages" $check $spread $spread_limit [llength $slacks]]
exit 0
