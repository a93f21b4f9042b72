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
file delete -force $::env(ROUTER_CHECK_RPT)
if {[catch {drt::check_drc -output_file $::env(ROUTER_CHECK_RPT)} message]} {
  puts stderr "cannot run: $message"
  exit 2
}
if {![file exists $::env(ROUTER_CHECK_RPT)]} {
  puts stderr "cannot run: the router wrote no report $::env(ROUTER_CHECK_RPT)"
  exit 2
}
puts "ROUTER_CHECK: whole die of $::env(ROUTER_CHECK_DB) checked with $ruled nets under a non-default rule, markers in $::env(ROUTER_CHECK_RPT)"
