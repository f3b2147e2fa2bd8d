# -----------------------------------------------------------------------------
# cts_macro_clocks.tcl: clock wire model and SRAM clock pins
# -----------------------------------------------------------------------------

# Clock wire model
# The platform estimates clock wires at 51 ohm/um, while the tree's trunks run
# on M5 at about 19. The tree builder sizes its buffer spacing from this.
set_wire_rc -clock -layer M5

# SRAM clock pins

# The tree builder balances SRAMs on a macro tree of their own, which clocks
# them well before the flops around them. Their clock pins are taken off here
# and hung on the register tree after it is built. A clock pin is an SRAM
# input on a net that also reaches a flop's or a clock gate's CLK pin.
global sram_clock_pins
set sram_clock_pins {}

foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || ![$iterm isInputSignal]} {
      continue
    }
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "CLK"} {
        lappend sram_clock_pins $iterm
        break
      }
    }
  }
}
foreach iterm $sram_clock_pins {
  $iterm disconnect
}
utl::info FLW 921 "[llength $sram_clock_pins] SRAM clock pins taken off the tree"
