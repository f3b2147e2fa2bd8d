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

# Routing took up to 16 ps of hold from SRAM inputs that the repair at global
# route had left at its 15 ps margin (R2). A margin of 30 ps everywhere gave
# 17,119 hold endpoints to repair instead of 5,719 (R3), so only the SRAM
# clock pins get 16 ps more hold uncertainty.
set sram_hold_pins [get_pins -quiet {*/u_macro/clk */u_macro/wclk */u_macro/rclk}]
if {[llength $sram_hold_pins] != 10} {
  error "cts_repair: [llength $sram_hold_pins] SRAM clock pins found, 10 expected"
}
set_clock_uncertainty -hold 24 $sram_hold_pins

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
