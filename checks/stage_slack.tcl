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
#
# A stage is a register rank of the multiply, accumulate, sum-of-squares,
# normalize, reciprocal-square-root and scaling pipelines (specification,
# section 6.6), with the control registers that move with its data. Its
# registers carry the stage in their names. The spread is judged over these.
set stages {mul0 mul1 mul2 acc1 nar1 red1 red2 nrm1 rsq1 rsq2 rsq3 scr1 shf1 scl1 scl2}

# Lane: narrowed operands and Booth digits, partial-product rows, products,
# accumulation
lappend patterns(mul0) {g_lane[*].u_lane.mul0_*}
lappend patterns(mul0) {g_lane[*].u_lane.stage4_*}
lappend patterns(mul1) {g_lane[*].u_lane.mul1_*}
lappend patterns(mul1) {g_lane[*].u_lane.stage5_*}
lappend patterns(mul2) {g_lane[*].u_lane.mul2_*}
lappend patterns(mul2) {g_lane[*].u_lane.stage6_*}
lappend patterns(acc1) {g_lane[*].u_lane.acc1_*}
# acc1_value drives the res_data port; the bank write data is the same sum
lappend patterns(acc1) {g_lane[*].u_lane.res_data[*]}
lappend patterns(acc1) {g_lane[*].u_lane.res_valid}
lappend patterns(acc1) {g_lane[*].u_lane.bank_w*}
lappend patterns(acc1) {g_lane[*].u_lane.diag_valid}

# Normalizer: narrowed lane results (the squarer's input), sum of squares
lappend patterns(nar1) {u_normalizer.nar1_*}
lappend patterns(nar1) {u_normalizer.narrow_*}
# nar1_t of lane 0 drives the squarer's wires u and sign
lappend patterns(nar1) {u_normalizer.g_square_part[*].*}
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

# Scaling: store read, shift, product rows, rounding and write
lappend patterns(scr1) {u_normalizer.scr1_*}
lappend patterns(scr1) {u_normalizer.read_*}
lappend patterns(shf1) {u_normalizer.shf1_*}
# shf1_t drives the wire t of each scaling multiplier
lappend patterns(shf1) {u_normalizer.g_scale[*].t[*]}
lappend patterns(shf1) {u_normalizer.scale_index*}
lappend patterns(shf1) {u_normalizer.scale_last}
lappend patterns(shf1) {u_normalizer.scale_valid}
lappend patterns(shf1) {u_normalizer.scale_root*}
lappend patterns(scl1) {u_normalizer.scl1_*}
lappend patterns(scl2) {u_normalizer.scl2_*}
# scl2_v and scl2_chain drive the write_data and write_chain ports
lappend patterns(scl2) {u_normalizer.write_data[*]}
lappend patterns(scl2) {u_normalizer.write_chain}

# Every other register of the lanes and the normalizer is in one of these
# groups. They are reported with their worst slack and are not in the spread:
# the lane's input, command and operand-read ranks ahead of the narrowing,
# the codeword registers, the store of t, and the control of the squarer,
# the Newton steps and the scaling.
set others {lane_in lane_read codeword store control}
lappend patterns(lane_in)   {g_lane[*].u_lane.in_*}
lappend patterns(lane_in)   {g_lane[*].u_lane.g_in_*}
lappend patterns(lane_read) {g_lane[*].u_lane.stage2_*}
lappend patterns(lane_read) {g_lane[*].u_lane.g_stage2_copy[*].*}
lappend patterns(lane_read) {g_lane[*].u_lane.lookup_phase*}
lappend patterns(lane_read) {g_lane[*].u_lane.g_lookup_phase[*].*}
lappend patterns(lane_read) {g_lane[*].u_lane.stage3_*}
lappend patterns(lane_read) {g_lane[*].u_lane.g_stage3_*}
lappend patterns(lane_read) {g_lane[*].u_lane.early_*}
lappend patterns(lane_read) {g_lane[*].u_lane.read_word*}
lappend patterns(lane_read) {g_lane[*].u_lane.bank_r*}
lappend patterns(codeword)  {g_lane[*].u_lane.next_phases*}
lappend patterns(codeword)  {g_lane[*].u_lane.current_phases*}
lappend patterns(codeword)  {g_lane[*].u_lane.scored_phases*}
lappend patterns(codeword)  {g_lane[*].u_lane.res_codeword*}
lappend patterns(store)     {u_normalizer.store*}
lappend patterns(store)     {u_normalizer.g_store_chain[*].*}
lappend patterns(control)   {u_normalizer.group_count*}
lappend patterns(control)   {u_normalizer.square_*}
lappend patterns(control)   {u_normalizer.rsq_*}
lappend patterns(control)   {u_normalizer.newton_*}
lappend patterns(control)   {u_normalizer.scale_run}
lappend patterns(control)   {u_normalizer.scale_pair*}

proc pattern_regex {pattern} {
  set quoted {}
  foreach part [split $pattern *] {
    lappend quoted [regsub -all {[][\\.^$+?(){}|]} $part {\\&}]
  }
  return "^[join $quoted .*]\$"
}

set rules {}
foreach stage [concat $stages $others] {
  foreach pattern $patterns($stage) {
    lappend rules $stage $pattern [pattern_regex $pattern]
    dict set pattern_count $pattern 0
  }
  dict set stage_count $stage 0
}
set scope_regex {^(g_lane\[[0-9]+\]\.u_lane|u_normalizer)\.}

# -----------------------------------------------------------------------------
# Slack per stage
# -----------------------------------------------------------------------------

set stage_worst [dict create]
set stage_pin   [dict create]
set unassigned  {}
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
    if {[regexp $scope_regex $cell_name]} {
      lappend unassigned $cell_name
    }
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
puts [format "%-9s %9s %14s  %s" stage registers "worst (ps)" "worst endpoint"]
foreach stage [concat $stages {-} $others] {
  if {$stage eq "-"} {
    puts "not stages, reported only:"
    continue
  }
  if {[dict exists $stage_worst $stage]} {
    puts [format "%-9s %9d %14.1f  %s" $stage [dict get $stage_count $stage] \
            [dict get $stage_worst $stage] [dict get $stage_pin $stage]]
  } else {
    puts [format "%-9s %9d %14s  %s" $stage [dict get $stage_count $stage] unconstrained -]
  }
}
puts [format "registers of the lanes and the normalizer in no group: %d" [llength $unassigned]]
set stems [dict create]
foreach name $unassigned {
  dict incr stems [regsub -all {\[[0-9]+\]} $name {[*]}]
}
foreach stem [lsort [dict keys $stems]] {
  puts [format "  %5d  %s" [dict get $stems $stem] $stem]
}

# Every stage carries a datapath of at least 16 bits. A smaller group means
# that synthesis gave its data registers a name the list above lacks.
set problems {}
if {[llength $unassigned] > 0} {
  lappend problems "[llength $unassigned] registers of the lanes and the normalizer in no group, first [lindex [lsort $unassigned] 0]"
}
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

set slacks {}
foreach stage $stages {
  if {[dict exists $stage_worst $stage]} {
    lappend slacks [dict get $stage_worst $stage]
  }
}
set spread 0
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
