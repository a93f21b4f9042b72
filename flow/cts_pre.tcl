# ============================================================================
# cts_pre.tcl: SRAM clock pins held off the tree builder
# ============================================================================

# The tree builder gives macros a tree of their own, which clocks them well
# before the registers, and 50 fF of SRAM clock pins on a shared leaf breaks
# the clock slew limit. The SRAM clock pins are therefore taken off the clock
# net here and each gets a leaf buffer of its own after the tree.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[regexp {^(clk|rclk|wclk)$} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend ::sram_clock_pins [list $inst [$iterm getMTerm] [$iterm getNet]]
      $iterm disconnect
    }
  }
}
utl::info FLW 921 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock tree."
