# -----------------------------------------------------------------------------
# cts_repair.tcl: SRAM clocks, scan order, constraints and repair
# -----------------------------------------------------------------------------

global sram_clock_pins

# SRAM clock branches
# The SRAM inputs need 50 ps of hold. Hung on register leaves, the SRAMs were
# clocked up to 20 ps after the flops, and 3,951 of R5's 9,909 hold buffers
# served their inputs. Each SRAM therefore gets a buffer of its own, fed from
# the tree three buffer stages above the nearest free register leaf, so that
# it is clocked about 80 ps ahead of the flops' mean arrival at SS. At the
# tree stage, two stages left 2,132 hold buffers and three 1,237; the SRAM
# inputs kept +495 and +467 ps of setup slack at SS, the SRAM outputs +503 and
# +541 ps (H4, H6). The longer branches load the tree's upper nets, which
# widened the flops' skew at SS from 30.4 to 36.1 ps.
set block [ord::get_db_block]
set stages_ahead 3

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# The net that feeds the buffer a number of stages above a leaf, if every
# driver on the way is a buffer.
proc trunk_above {leaf stages} {
  set driver [clock_driver $leaf]
  for {set stage 0} {$stage <= $stages} {incr stage} {
    if {$driver == "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return "NULL"
    }
    set net [[$driver findITerm A] getNet]
    if {$stage == $stages || $net == "NULL"} {
      return $net
    }
    set driver [clock_driver $net]
  }
}

set leaves {}
foreach net [$block getNets] {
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
  if {$driver == "NULL" || $sinks == 0} {
    continue
  }
  set trunk [trunk_above $net $stages_ahead]
  if {$trunk != "NULL"} {
    lappend leaves [list $trunk {*}[$driver getAvgXY]]
  }
}

set srams [dict create]
foreach iterm $sram_clock_pins {
  dict lappend srams [[$iterm getInst] getName] $iterm
}
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set core [$block getCoreArea]
set index 0
dict for {name pins} $srams {
  lassign [[lindex $pins 0] getAvgXY] found x y
  set trunk "NULL"
  set best inf
  foreach leaf $leaves {
    lassign $leaf net ok leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best} {
      set best $distance
      set trunk $net
    }
  }
  if {$trunk == "NULL"} {
    utl::error FLW 922 "No clock trunk found for SRAM $name"
  }

  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  set branch [odb::dbNet_create $block sram_clock_$index]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $trunk
  [$buffer findITerm Y] connect $branch
  foreach iterm $pins {
    $iterm connect $branch
  }

  # Beside the clock pins, on the side away from the macro
  set box [[[lindex $pins 0] getInst] getBBox]
  set offset [expr {$x < ([$box xMin] + [$box xMax]) / 2 ? -2000 : 1000}]
  set buffer_x [expr {max([$core xMin], min([$core xMax] - 2000, $x + $offset))}]
  set buffer_y [expr {max([$core yMin], min([$core yMax] - 1000, $y))}]
  $buffer setLocation $buffer_x $buffer_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 923 "SRAM $name: [llength $pins] clock pins on [$trunk getName] through [$buffer getName]"
  incr index
}

# Scan chains were stitched by location before the tree existed, so most
# neighbours in a chain sat on different leaves or clock gates and each such
# scan input needed hold buffers. They are reordered along the tree here.
source $::env(FLOW_DIR)/scan_restitch.tcl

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
