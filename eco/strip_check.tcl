# ============================================================================
# strip_check.tcl: router markers of the design with rule strips
# ============================================================================

foreach name {STRIPS_OUT STRIPS_RPT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "STRIP_CHECK: $name is not set"
  }
}
read_db $::env(STRIPS_OUT)
set block [ord::get_db_block]

# Rules off, as for the route
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# Box around every strip, one micron wider
set obstructions [$block getObstructions]
if {[llength $obstructions] == 0} {
  error "STRIP_CHECK: no strip in $::env(STRIPS_OUT)"
}
set box [[lindex $obstructions 0] getBBox]
lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
foreach obstruction $obstructions {
  set box [$obstruction getBBox]
  set x1 [expr {min($x1, [$box xMin])}]
  set y1 [expr {min($y1, [$box yMin])}]
  set x2 [expr {max($x2, [$box xMax])}]
  set y2 [expr {max($y2, [$box yMax])}]
}
set margin [ord::microns_to_dbu 1.0]
file delete -force $::env(STRIPS_RPT)
drt::check_drc -box [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]] \
  -output_file $::env(STRIPS_RPT)
if {![file exists $::env(STRIPS_RPT)]} {
  error "STRIP_CHECK: no marker report written"
}
puts "STRIP_CHECK: [llength $obstructions] strips checked, markers in $::env(STRIPS_RPT)"
