# -----------------------------------------------------------------------------
# scan_restitch.tcl: reorder each scan chain along the clock tree
# -----------------------------------------------------------------------------

set block [ord::get_db_block]

# Chains as stitched after global placement. The placement stage's listing is
# read and never written here, so that the tree stage can run again on the
# same placement; the new order goes to 4_scan_chains.txt.
set listing [open $::env(RESULTS_DIR)/scan_chains.txt]
set chains [dict create]
foreach line [split [read $listing] \n] {
  if {[regexp {^chain (\d+) (\d+)$} $line -> chain length]} {
    dict set chains $chain {}
  } elseif {[regexp {^\s+(\S+)$} $line -> name]} {
    set inst [$block findInst $name]
    if {$inst == "NULL"} {
      utl::error FLW 931 "Scan flop $name of chain $chain not found"
    }
    dict lappend chains $chain $inst
  }
}
close $listing
if {[dict size $chains] != 8} {
  utl::error FLW 932 "[dict size $chains] scan chains listed, 8 expected"
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Drivers of a register's clock from the root down to its leaf
proc clock_drivers {inst} {
  set drivers {}
  set net [[$inst findITerm CLK] getNet]
  while {$net != "NULL"} {
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      break
    }
    set parent [$driver getInst]
    set drivers [linsert $drivers 0 $parent]
    set net "NULL"
    foreach iterm [$parent getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
        set net [$iterm getNet]
      }
    }
  }
  return $drivers
}

# The scan input of a flop is driven by its predecessor through buffers and
# inverters at most. Returns the source instance and the cells in between.
proc scan_source {inst} {
  set between {}
  set net [[$inst findITerm SI] getNet]
  while {$net != "NULL"} {
    set driver [driver_of $net]
    if {$driver == "NULL"} {
      return [list "NULL" $between]
    }
    set source [$driver getInst]
    if {![regexp {^(BUF|INV|HB)} [[$source getMaster] getName]] || [string match scan_in_buffer_* [$source getName]]} {
      return [list $source $between]
    }
    lappend between $source
    set net [[$source findITerm A] getNet]
  }
  return [list "NULL" $between]
}

# Order along the tree: siblings by the mean place of their flops in the
# stitched order, which keeps the chain's course through the area. The last
# flop stays last, because a chain must not end on a synchronizer's first
# stage.
proc tree_order {flops} {
  set last [lindex $flops end]
  set flops [lrange $flops 0 end-1]
  set paths {}
  set sums [dict create]
  set counts [dict create]
  set index 0
  foreach inst $flops {
    set path [lmap driver [clock_drivers $inst] {$driver getName}]
    lappend paths $path
    foreach node $path {
      dict incr counts $node
      dict set sums $node [expr {([dict exists $sums $node] ? [dict get $sums $node] : 0) + $index}]
    }
    incr index
  }
  set keyed {}
  set index 0
  foreach inst $flops path $paths {
    set key {}
    foreach node $path {
      lappend key [format %012.3f [expr {double([dict get $sums $node]) / [dict get $counts $node]}]]
    }
    lappend key [format %012.3f $index]
    lappend keyed [list [join $key .] $inst]
    incr index
  }
  set order [lmap entry [lsort -ascii -index 0 $keyed] {lindex $entry 1}]
  lappend order $last
  return $order
}

proc chain_length {flops} {
  set length 0.0
  set previous ""
  foreach inst $flops {
    lassign [$inst getLocation] x y
    if {$previous ne ""} {
      set length [expr {$length + abs($x - [lindex $previous 0]) + abs($y - [lindex $previous 1])}]
    }
    set previous [list $x $y]
  }
  return [expr {$length / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Restitch
set report [open $::env(RESULTS_DIR)/4_scan_chains.txt w]
dict for {chain flops} $chains {
  set scan_in [$block findInst scan_in_buffer_$chain]
  if {$scan_in == "NULL"} {
    utl::error FLW 933 "Scan input buffer of chain $chain not found"
  }

  # The listed order must be the one in the netlist.
  set expected $scan_in
  set spare {}
  foreach inst $flops {
    lassign [scan_source $inst] source between
    if {$source != $expected} {
      utl::error FLW 934 "Chain $chain: [$inst getName] is not driven by [$expected getName]"
    }
    lappend spare {*}$between
    set expected $inst
  }

  set order [tree_order $flops]
  set previous_net [[$scan_in findITerm Y] getNet]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous_net
    set previous_net [[$inst findITerm QN] getNet]
  }

  # Buffers left between two flops that drive nothing now are removed.
  foreach buffer [lreverse $spare] {
    set net [[$buffer findITerm Y] getNet]
    if {$net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $net
    }
  }

  puts $report "chain $chain [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  utl::info FLW 935 [format "Scan chain %d: %d flops restitched along the tree, %.0f um to %.0f um between flops" \
    $chain [llength $order] [chain_length $flops] [chain_length $order]]
}
close $report
