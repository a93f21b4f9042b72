# ============================================================================
# views_netlist.tcl: netlist of the final layout, with and without supplies
# ============================================================================

foreach name {VIEWS_DATABASE VIEWS_OUT VIEWS_OUT_SUPPLY} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "cannot run: $name is not set"
    exit 2
  }
}
read_db $::env(VIEWS_DATABASE)

# Taps, fillers and decaps have supply pins only and stay in the GDS alone.
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(VIEWS_OUT)
write_verilog -include_pwr_gnd -remove_cells $physical $::env(VIEWS_OUT_SUPPLY)
