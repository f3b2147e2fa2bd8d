# -----------------------------------------------------------------------------
# cts_repair.tcl: SRAM clocks, propagated constraints and repair
# -----------------------------------------------------------------------------

global sram_clock_pins

# Each SRAM clock pin joins the nearest leaf net that clocks scan flops.
set leaves {}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver "NULL"
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$driver != "NULL" && $sinks > 0} {
    lappend leaves [list $net {*}[$driver getAvgXY]]
  }
}
foreach iterm $sram_clock_pins {
  lassign [$iterm getAvgXY] found x y
  set nearest {}
  set best inf
  foreach leaf $leaves {
    lassign $leaf net ok leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $net
    }
  }
  $iterm connect $nearest
}

# The SRAM pin load slows the edge on a leaf that takes SRAM clock pins (103 ps
# at TT on R1, against 60), so each such leaf gets the strongest buffer.
set strong_buffer [[ord::get_db] findMaster BUFx24_ASAP7_75t_L]
foreach iterm $sram_clock_pins {
  foreach driver [[$iterm getNet] getITerms] {
    if {[$driver isOutputSignal]} {
      [$driver getInst] swapMaster $strong_buffer
    }
  }
}

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
