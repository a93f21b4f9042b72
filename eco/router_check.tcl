# ============================================================================
# router_check.tcl: the router's own check over the whole final database
# ============================================================================
# Environment: ROUTER_CHECK_DB (a routed .odb), ROUTER_CHECK_RPT (the marker
# report to write). The clock tree's non-default rules stay as the database
# holds them, so the rule's spacing is checked too.

foreach name {ROUTER_CHECK_DB ROUTER_CHECK_RPT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "cannot run: $name is not set"
    exit 2
  }
}
if {![file exists $::env(ROUTER_CHECK_DB)] || [file size $::env(ROUTER_CHECK_DB)] == 0} {
  puts stderr "cannot run: missing or empty database $::env(ROUTER_CHECK_DB)"
  exit 2
}
if {[catch {read_db $::env(ROUTER_CHECK_DB)} message]} {
  puts stderr "cannot run: $message"
  exit 2
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getNets]] == 0} {
  puts stderr "cannot run: no routed block in $::env(ROUTER_CHECK_DB)"
  exit 2
}
set ruled 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    incr ruled
  }
}
# The die is checked in tiles, each 1 um wider on every side, since one
# check of the whole die grew past the machine's memory. The tiles' reports
# are joined; a marker that two tiles share comes twice, in the start
# database's report as in the ECO's.
set columns 8
set rows 4
if {[info exists ::env(ROUTER_CHECK_TILES)] && $::env(ROUTER_CHECK_TILES) ne ""} {
  lassign [split $::env(ROUTER_CHECK_TILES) x] columns rows
}
set die [$block getDieArea]
set margin [ord::microns_to_dbu 1.0]
file delete -force $::env(ROUTER_CHECK_RPT)
set joined [open $::env(ROUTER_CHECK_RPT) w]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set x1 [expr {[$die xMin] + [$die dx] * $column / $columns - $margin}]
    set x2 [expr {[$die xMin] + [$die dx] * ($column + 1) / $columns + $margin}]
    set y1 [expr {[$die yMin] + [$die dy] * $row / $rows - $margin}]
    set y2 [expr {[$die yMin] + [$die dy] * ($row + 1) / $rows + $margin}]
    set tile $::env(ROUTER_CHECK_RPT).tile
    file delete -force $tile
    if {[catch {drt::check_drc -box [list $x1 $y1 $x2 $y2] -output_file $tile} message]} {
      puts stderr "cannot run: $message"
      exit 2
    }
    if {![file exists $tile]} {
      puts stderr "cannot run: the router wrote no report for tile $column,$row"
      exit 2
    }
    set input [open $tile r]
    puts -nonewline $joined [read $input]
    close $input
    file delete $tile
    puts "ROUTER_CHECK: tile $column,$row checked"
  }
}
close $joined
puts "ROUTER_CHECK: whole die of $::env(ROUTER_CHECK_DB) checked in $columns x $rows tiles with $ruled nets under a non-default rule, markers in $::env(ROUTER_CHECK_RPT)"
