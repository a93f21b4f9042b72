# ============================================================================
# check_slvt.tcl: share of SLVT cells
# ============================================================================

# Usage: DESIGN_FILE=design.odb openroad -exit check_slvt.tcl (or a .v netlist)
# Counts standard cells by flavor, leaving out taps, fillers and decaps,
# which serve no logic. SLVT may be at most 35% of the cells.

source [file join [file dirname [info script]] load_design.tcl]

set limit 35.0

set counts [dict create L 0 R 0 SL 0]
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavor]} {
    lappend unknown $name
    continue
  }
  dict incr counts $flavor
}

if {[llength $unknown] > 0} {
  cannot_run "[llength $unknown] cells of no known flavor, such as [lindex $unknown 0]"
}

set total [expr {[dict get $counts L] + [dict get $counts R] + [dict get $counts SL]}]
if {$total == 0} {
  cannot_run "no standard cells in $design_file"
}

foreach flavor {L R SL} {
  puts [format "%-4s %7d cells  %5.1f%%" $flavor [dict get $counts $flavor] \
    [expr {100.0 * [dict get $counts $flavor] / $total}]]
}
set share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "SLVT share %.1f%% of %d cells, limit %.0f%%" $share $total $limit]
if {$share > $limit} {
  puts "FAIL"
  exit 1
}
puts "PASS"
