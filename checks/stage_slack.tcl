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

# Registers go by the stage prefix of their own name, after the last
# hierarchy separator (flattened names keep g_lane[0].u_lane. or a slash).
# Unnumbered control registers such as rsq_count are no stage.
set stage_pattern {(?:^|[/.])(mul1|mul2|acc1|red[0-9]+|rsq[0-9]+|scl[0-9]+)_[A-Za-z0-9_]*(?:\\?\[[0-9]+\\?\])*(?:\$[^/.]*)?$}
set families     {mul1 mul2 acc1 red rsq scl}

set stage_worst [dict create]
set stage_count [dict create]
set stage_pin   [dict create]
foreach pin [all_registers -data_pins] {
  set pin_name [get_full_name $pin]
  if {![string match */D $pin_name]} {
    continue
  }
  set cell_name [string range $pin_name 0 end-2]
  if {![regexp $stage_pattern $cell_name -> stage]} {
    continue
  }
  set slack [get_property $pin slack_max]
  dict incr stage_count $stage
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

puts [format "%-6s %9s %14s  %s" stage registers "worst (ps)" "worst endpoint"]
foreach stage [lsort -dictionary [dict keys $stage_count]] {
  if {[dict exists $stage_worst $stage]} {
    puts [format "%-6s %9d %14.1f  %s" $stage [dict get $stage_count $stage] \
            [dict get $stage_worst $stage] [dict get $stage_pin $stage]]
  } else {
    puts [format "%-6s %9d %14s  %s" $stage [dict get $stage_count $stage] unconstrained -]
  }
}

set problems {}
foreach family $families {
  set found 0
  foreach stage [dict keys $stage_worst] {
    if {[regexp "^${family}\[0-9\]*\$" $stage]} {
      set found 1
    }
  }
  if {!$found} {
    lappend problems "no timed register in group $family"
  }
}

# Every stage carries a datapath of at least 16 bits. A smaller group means
# that synthesis renamed its data registers and only control bits remain.
foreach stage [dict keys $stage_count] {
  if {[dict get $stage_count $stage] < $stage_minimum} {
    lappend problems "only [dict get $stage_count $stage] registers in stage $stage"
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
