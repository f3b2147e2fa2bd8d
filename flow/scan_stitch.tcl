# -----------------------------------------------------------------------------
# scan_stitch.tcl: stitch eight scan chains by location
# -----------------------------------------------------------------------------

# ORFS sources this file inside a procedure.
global block db dbu domain

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# Scan flops by clock
set domain [dict create]
foreach clock {clk cfg_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain [string map {\\ {}} [get_full_name $cell]] $clock
  }
}

set core_flops {}
set cfg_flops  {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ {}} [$inst getName]]
  if {![dict exists $domain $name]} {
    utl::error FLW 911 "Scan flop $name has no clock"
  }
  set box [$inst getBBox]
  set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  if {[dict get $domain $name] eq "cfg_clk"} {
    lappend cfg_flops $entry
  } else {
    lappend core_flops $entry
  }
}

# Order of one chain: north along the west half of its area in bands of
# 5 um, back south along the east half, so that it starts and ends at the
# south edge where its scan pins are.
proc chain_order {flops} {
  set xs [lsort -real [lmap entry $flops { lindex $entry 1 }]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set up {}
  set down {}
  foreach entry $flops {
    lassign $entry inst x y
    set band [expr {int($y / 5.0)}]
    if {$x < $middle} {
      lappend up [list $inst $band [expr {$band % 2 ? -$x : $x}]]
    } else {
      lappend down [list $inst [expr {-$band}] [expr {$band % 2 ? $x : -$x}]]
    }
  }
  set order {}
  foreach half [list $up $down] {
    foreach entry [lsort -integer -index 1 [lsort -real -index 2 $half]] {
      lappend order [lindex $entry 0]
    }
  }
  return $order
}

# A synchronizer's first stage takes D from an asynchronous pin or from a
# register of the other clock, through buffers and inverters at most.
proc first_stage {inst} {
  global domain
  set clock [dict get $domain [string map {\\ {}} [$inst getName]]]
  set net [[$inst findITerm D] getNet]
  while {$net != "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] in {rst_n cfg_rst_n}} {
        return 1
      }
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver == "NULL"} {
      return 0
    }
    set master_name [[$driver getMaster] getName]
    if {[string match SDFH* $master_name]} {
      return [expr {[dict get $domain [string map {\\ {}} [$driver getName]]] ne $clock}]
    }
    if {![regexp {^(BUF|INV|HB)} $master_name]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

proc output_net {inst pin name} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Port buffer of a scan pin, placed at the pin on the first row
proc port_buffer {bterm name input_net output_net} {
  global block db dbu
  set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_L] $name]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm Y] connect $output_net
  set pin_box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 1000, ([$pin_box xMin] + [$pin_box xMax]) / 2))}]
  set y [expr {max([$core yMin], min([$core yMax] - 1000, ([$pin_box yMin] + [$pin_box yMax]) / 2))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

proc stitch {chain flops} {
  global block

  # The chain ends on the last flop that is no synchronizer's first stage.
  set index [expr {[llength $flops] - 1}]
  while {$index >= 0 && [first_stage [lindex $flops $index]]} {
    incr index -1
  }
  if {$index < 0} {
    utl::error FLW 912 "Chain $chain holds only synchronizer first stages"
  }
  set flops [concat [lreplace $flops $index $index] [list [lindex $flops $index]]]

  for {set k 1} {$k < [llength $flops]} {incr k} {
    set previous [lindex $flops [expr {$k - 1}]]
    set net [output_net $previous QN scan_chain${chain}_$k]
    [[lindex $flops $k] findITerm SI] connect $net
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set in_net [$scan_in getNet]
  set first_net [odb::dbNet_create $block scan_chain${chain}_in]
  [[lindex $flops 0] findITerm SI] connect $first_net
  port_buffer $scan_in scan_in_buffer_$chain $in_net $first_net

  # The RTL ties the scan outputs low; drop the tie and drive the pin.
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tied [$scan_out getNet]
  $scan_out disconnect
  if {$tied != "NULL" && [llength [$tied getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied
    }
  }
  set out_net [odb::dbNet_create $block scan_chain${chain}_out]
  $scan_out connect $out_net
  port_buffer $scan_out scan_out_buffer_$chain [output_net [lindex $flops end] QN scan_chain${chain}_end] $out_net
  return $flops
}

# Chain 0 holds the cfg_clk flops, chains 1 to 7 share the clk flops in
# vertical slices of equal count.
set chains [dict create 0 [chain_order $cfg_flops]]
set by_x [lsort -real -index 1 $core_flops]
set total [llength $by_x]
for {set chain 1} {$chain <= 7} {incr chain} {
  set first [expr {($chain - 1) * $total / 7}]
  set last  [expr {$chain * $total / 7 - 1}]
  dict set chains $chain [chain_order [lrange $by_x $first $last]]
}

set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain flops} $chains {
  set flops [stitch $chain $flops]
  puts $report "chain $chain [llength $flops]"
  foreach inst $flops {
    puts $report "  [$inst getName]"
  }
  utl::info FLW 913 "Scan chain $chain: [llength $flops] flops"
}
close $report
