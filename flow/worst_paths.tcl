# -----------------------------------------------------------------------------
# worst_paths.tcl: worst paths of one corner by unit
# -----------------------------------------------------------------------------

# Inputs come from the environment: PATHS_DB, PATHS_SPEF, PATHS_CORNER (SS, TT
# or FF), PATHS_CHECK (setup or hold), PATHS_COUNT, PATHS_SDC (default: the
# functional constraints) and FLOW_HOME. PATHS_SPEF=placement estimates the
# parasitics from placement instead, for a database before routing. Each
# corner runs in a session of its own, as in sign-off.

foreach name {PATHS_DB PATHS_SPEF PATHS_CORNER PATHS_CHECK PATHS_COUNT FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "worst_paths: $name is not set"
  }
}
set corner $::env(PATHS_CORNER)
if {$corner ni {SS TT FF}} {
  error "worst_paths: corner $corner is none of SS, TT and FF"
}
set check $::env(PATHS_CHECK)
if {$check ni {setup hold}} {
  error "worst_paths: check $check is neither setup nor hold"
}
set count $::env(PATHS_COUNT)
if {![string is integer -strict $count] || $count < 1} {
  error "worst_paths: path count $count is no positive integer"
}
set spef $::env(PATHS_SPEF)
set sdc [expr {[info exists ::env(PATHS_SDC)] ? $::env(PATHS_SDC) : "constraints/beam_refine_func.sdc"}]
set inputs [list $::env(PATHS_DB) $sdc]
if {$spef ne "placement"} {
  lappend inputs $spef
}
foreach file $inputs {
  if {![file readable $file]} {
    error "worst_paths: cannot read $file"
  }
}

# -----------------------------------------------------------------------------
# Design and parasitics
# -----------------------------------------------------------------------------

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libraries {}
foreach flavour {LVT SLVT} {
  lappend libraries {*}[glob -nocomplain $lib_dir/asap7sc7p5t_*_${flavour}_${corner}_nldm_2*.lib*]
}
if {[llength $libraries] != 10} {
  error "worst_paths: [llength $libraries] cell libraries found for $corner, 10 expected"
}
lappend libraries $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x128.lib
foreach library $libraries {
  read_liberty $library
}

read_db $::env(PATHS_DB)

# The extractor writes its own hierarchy divider, which the reader must use.
proc read_parasitics {file} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $file] 1]
  sta::set_path_divider $divider
  read_spef $file
  sta::set_path_divider /
}

if {$spef ne "placement"} {
  read_parasitics $spef
}

# Constraints with the tree marked built, so that the port budgets count from
# the mean arrival, as in sign-off
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The timer keeps the net models it reduced while the constraints asked for
# arrivals, so the parasitics are read again, as sign-off does.
if {$spef eq "placement"} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} else {
  read_parasitics $spef
}
set_cmd_units -time ps

# -----------------------------------------------------------------------------
# Units
# -----------------------------------------------------------------------------

# The lanes, the normalizer and the other kept modules come out of synthesis
# with their instance name and a slash, the flattened ones with dots. Cells
# that the flow added at the top (clock tree, hold and repair buffers) belong
# to no unit.
set unit_rules {
  {^g_lane\[(\d+)\]\.u_lane\.}         lane
  {^g_lane\[(\d+)\]\.u_bank\.}         bank
  {^g_codebook\[(\d+)\]\.u_codebook\.} codebook
  {^u_normalizer\.}                    normalizer
  {^u_vector_file\.}                   "vector file"
  {^u_sequencer\.}                     sequencer
  {^u_quantizer\.}                     quantizer
  {^u_snapshot_rx\.}                   "snapshot receiver"
  {^u_reg_port\.}                      registers
  {^u_result_port\.}                   "result port"
  {^u_reset_(core|cfg)\.}              reset
}

proc unit_of {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [string map {\\ {} / .} [get_full_name [$pin instance]]].
  foreach {pattern unit} $::unit_rules {
    if {[regexp $pattern $name -> index]} {
      return [expr {$unit in {lane bank codebook} ? "$unit $index" : $unit}]
    }
  }
  return "top level"
}

# -----------------------------------------------------------------------------
# Paths
# -----------------------------------------------------------------------------

set delay_type [expr {$check eq "setup" ? "max" : "min"}]
set path_ends [find_timing_paths -path_delay $delay_type -group_path_count $count \
                 -endpoint_path_count 1 -sort_by_slack]
set path_ends [lrange $path_ends 0 [expr {$count - 1}]]
if {[llength $path_ends] < $count} {
  error "worst_paths: [llength $path_ends] $check paths found, $count asked for"
}
foreach path_end $path_ends {
  if {[$path_end is_unconstrained]} {
    error "worst_paths: the path to [get_full_name [$path_end pin]] is unconstrained"
  }
}

# Clock figures come from the timer's own report of each path, because the
# path objects give neither the reconvergence pessimism nor the uncertainty.
# Every line of the report must be one of the kinds below.
sta::set_report_path_format full

proc report_figures {path_end} {
  sta::redirect_string_begin
  sta::report_path_end $path_end
  set text [sta::redirect_string_end]

  set figures [dict create launch_edge {} launch_network {} capture_edge {} capture_network {} \
                 crpr 0.0 external 0.0 margin 0.0 arrival {} required {} slack {}]
  set side launch
  foreach line [split $text \n] {
    set line [string trim $line]
    if {$line eq "" || [regexp {^-+$} $line] || [regexp {^(Startpoint|Endpoint|Path Group|Path Type|Delay|Corner):} $line]
        || [regexp {^Delay\s+Time\s+Description} $line] || [regexp {^\(.*\)$} $line]} {
      continue
    }
    if {[regexp {^(-?[\d.]+)\s+data (arrival|required) time$} $line -> time kind]} {
      if {[dict get $figures $kind] eq ""} {
        dict set figures $kind $time
        if {$kind eq "arrival"} {
          set side capture
        }
      }
      continue
    }
    if {[regexp {^(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$} $line -> time]} {
      dict set figures slack $time
      continue
    }
    if {![regexp {^(-?[\d.]+)\s+(-?[\d.]+)\s+(.*)$} $line -> delay time description]} {
      # A pin line on the capture side carries only its time.
      if {[regexp {^-?[\d.]+\s+[v^]\s+\S+ \(} $line]} {
        continue
      }
      error "worst_paths: unread report line \"$line\""
    }
    switch -regexp -- $description {
      {^clock \S+ \((rise|fall) edge\)$} { dict set figures ${side}_edge $time }
      {^clock network delay \(propagated\)$} { dict set figures ${side}_network $delay }
      {^clock reconvergence pessimism$} { dict set figures crpr $delay }
      {^input external delay$} { dict set figures external $delay }
      {^(clock uncertainty|library (setup|hold) time|output external delay|(max|min)_delay)$} {
        dict set figures margin [expr {[dict get $figures margin] + $delay}]
      }
      {^[v^] } {}
      default { error "worst_paths: unread report line \"$line\"" }
    }
  }
  # A bound set by set_max_delay -ignore_clock_latency has no clock lines.
  if {[$path_end is_path_delay]} {
    foreach key {launch_edge launch_network capture_edge capture_network} {
      if {[dict get $figures $key] eq ""} {
        dict set figures $key 0.0
      }
    }
  }
  dict for {key value} $figures {
    if {$value eq ""} {
      error "worst_paths: no $key in the report of the path to [get_full_name [$path_end pin]]\n$text"
    }
  }
  return $figures
}

puts "worst_paths: corner $corner, $check, [file tail $::env(PATHS_DB)], [file tail $spef], [file tail $sdc]"
puts [format "%3s %8s %7s %7s %7s %7s %7s %5s %5s %5s  %-18s %-18s %s" \
        "" "slack" "cell" "buffers" "wire" "skew" "outside" "cell%" "wire%" "skew%" "start unit" "end unit" "start / end"]

set rank 0
set details {}
foreach path_end $path_ends {
  incr rank
  set figures [report_figures $path_end]
  dict with figures {}

  # Cell and wire delay along the data path. The first step from the launch
  # clock pin is the register's clock-to-output delay. For an input, the
  # external delay, the driving cell and the wire to the first cell count as
  # outside. A step between an input and an output of the same instance is a
  # cell arc, every other step a wire. The buffers' share of the cell delay is
  # kept apart, because repeaters carry much of a long wire's delay.
  set points [get_property $path_end points]
  set cell 0.0
  set buffer 0.0
  set wire 0.0
  set units {}
  set start_pin [get_property [lindex $points 0] pin]
  set end_pin [get_property [lindex $points end] pin]
  set previous_pin {}
  foreach point $points {
    set pin [get_property $point pin]
    set time [get_property $point arrival]
    set unit [unit_of $pin]
    if {$unit ne [lindex $units end]} {
      lappend units $unit
    }
    if {$previous_pin eq ""} {
      if {![$pin is_top_level_port]} {
        set cell [expr {$cell + $time - $launch_edge - $launch_network}]
      }
    } elseif {$previous_pin eq $start_pin && [$start_pin is_top_level_port]} {
      # input wire, outside
    } elseif {![$pin is_top_level_port] && ![$previous_pin is_top_level_port] && [$pin is_driver]
              && [get_full_name [$pin instance]] eq [get_full_name [$previous_pin instance]]} {
      set cell [expr {$cell + $time - $previous_time}]
      if {[string match BUF* [get_property [$pin instance] ref_name]]} {
        set buffer [expr {$buffer + $time - $previous_time}]
      }
    } else {
      set wire [expr {$wire + $time - $previous_time}]
    }
    set previous_pin $pin
    set previous_time $time
  }
  set outside [expr {$arrival - $launch_edge - $launch_network - $cell - $wire}]

  # The data path and the report must agree: what is neither cell nor wire
  # can only be the input's external delay and driver.
  if {[$start_pin is_top_level_port] ? $outside < $external - 0.05 : abs($outside) > 0.05} {
    error [format "worst_paths: path %d splits into %.2f cell and %.2f wire ps, %.2f ps unaccounted" \
             $rank $cell $wire $outside]
  }

  # Skew is the launch clock's arrival less the capture clock's, net of the
  # pessimism of their common branch. It adds to the data path in both checks.
  set skew [expr {$launch_network - $capture_network - $crpr}]
  set total [expr {$cell + $wire + $skew}]
  set closed [expr {$check eq "setup"
                    ? $capture_edge - $launch_edge + $margin - $outside - $total
                    : $outside + $total - $margin - ($capture_edge - $launch_edge)}]
  if {abs($closed - $slack) > 0.05} {
    error [format "worst_paths: path %d adds up to %.2f ps against a slack of %.2f ps" $rank $closed $slack]
  }

  # Shares are of the three magnitudes together, because a skew that works
  # against the check has the other sign. The ps columns keep the signs.
  set magnitude [expr {abs($cell) + abs($wire) + abs($skew)}]
  set share {}
  foreach part [list $cell $wire $skew] {
    lappend share [expr {$magnitude > 0.01 ? 100.0 * abs($part) / $magnitude : 0.0}]
  }
  puts [format "%3d %8.1f %7.1f %7.1f %7.1f %7.1f %7.1f %5.0f %5.0f %5.0f  %-18s %-18s %s / %s" \
          $rank $slack $cell $buffer $wire $skew $outside {*}$share [unit_of $start_pin] [unit_of $end_pin] \
          [get_full_name $start_pin] [get_full_name $end_pin]]
  lappend details [format "%3d  %s" $rank [join $units " > "]]
}

puts ""
puts "units along each path:"
puts [join $details \n]
