# -----------------------------------------------------------------------------
# load_design.tcl: database, slow-corner Liberty and parasitics for checks
# -----------------------------------------------------------------------------

# Inputs come from the environment because openroad passes no script
# arguments: CHECK_DB (placed or routed .odb), CHECK_SPEF (optional),
# CHECK_SDC (default: the functional constraints) and FLOW_HOME.

proc check_fail {name message} {
  puts "$name: FAIL $message"
  exit 1
}

proc load_design {name} {
  global env

  if {![info exists env(CHECK_DB)] || ![file readable $env(CHECK_DB)]} {
    check_fail $name "no readable database in CHECK_DB"
  }
  set database $env(CHECK_DB)
  set flow_home [expr {[info exists env(FLOW_HOME)] ? $env(FLOW_HOME) : "/opt/orfs/flow"}]
  set sdc [expr {[info exists env(CHECK_SDC)] ? $env(CHECK_SDC) : "constraints/beam_refine_func.sdc"}]
  if {![file readable $sdc]} {
    check_fail $name "cannot read constraints $sdc"
  }

  # Slow corner, both flavours the flow uses, and the two macros
  set lib_dir $flow_home/platforms/asap7/lib/NLDM
  set libraries {}
  foreach flavour {LVT SLVT} {
    lappend libraries {*}[glob -nocomplain $lib_dir/asap7sc7p5t_*_${flavour}_SS_nldm_2*.lib*]
  }
  lappend libraries $lib_dir/fakeregfile_128x64.lib $lib_dir/fakeram_256x128.lib
  if {[llength $libraries] < 12} {
    check_fail $name "slow-corner libraries missing under $lib_dir"
  }
  foreach library $libraries {
    read_liberty $library
  }

  read_db $database
  set block [ord::get_db_block]
  if {$block == "NULL"} {
    check_fail $name "no block in $database"
  }

  # Every logic cell must have a timing model, or its paths drop out silently.
  set missing {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE BLOCK}} {
      continue
    }
    set master_name [$master getName]
    if {[string match TAPCELL* $master_name] || [string match FILLER* $master_name] || [string match DECAP* $master_name]} {
      continue
    }
    if {[get_lib_cells -quiet */$master_name] eq ""} {
      dict set missing $master_name 1
    }
  }
  if {[dict size $missing] > 0} {
    check_fail $name "no Liberty model for [dict keys $missing]"
  }

  read_sdc $sdc

  # Parasitics: SPEF of the routed database, else an estimate from placement
  set spef ""
  if {[info exists env(CHECK_SPEF)] && $env(CHECK_SPEF) ne ""} {
    set spef $env(CHECK_SPEF)
    if {![file readable $spef]} {
      check_fail $name "cannot read SPEF $spef"
    }
  } elseif {[file tail $database] eq "6_final.odb" && [file readable [file rootname $database].spef]} {
    set spef [file rootname $database].spef
  }

  set clock_tree 0
  foreach net [$block getNets] {
    if {[string match clknet_* [$net getName]]} {
      set clock_tree 1
      break
    }
  }
  if {$clock_tree} {
    set_propagated_clock [all_clocks]
  }

  # The sign-off extractor writes its own hierarchy divider, which the
  # reader must use.
  if {$spef ne ""} {
    if {[catch {exec grep -m1 {^\*DIVIDER} $spef} divider_line] || [llength $divider_line] != 2} {
      check_fail $name "no divider line in $spef"
    }
    sta::set_path_divider [lindex $divider_line 1]
    read_spef $spef
    sta::set_path_divider /
    set parasitics "SPEF [file tail $spef]"
  } else {
    source $flow_home/platforms/asap7/setRC.tcl
    estimate_parasitics -placement
    set parasitics "placement estimate"
  }
  puts "$name: [file tail $database], $parasitics, [expr {$clock_tree ? {propagated} : {ideal}}] clocks"
  return $block
}
