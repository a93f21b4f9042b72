# ============================================================================
# metal_route.tcl: detailed route of the ECO's changed nets
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_metal_strips.odb 5_metal_input.sdc

set block [ord::get_db_block]

proc fail {message} {
  error "METAL_ROUTE: $message"
}

proc placement_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
  }
  return $state
}

set placement_before [placement_state]
set strip_file $::env(RESULTS_DIR)/5_metal_strips.txt
set stream [open $strip_file]
set strips [llength [split [string trim [read $stream]] "\n"]]
close $stream
if {[llength [$block getObstructions]] != $strips} {
  fail "[llength [$block getObstructions]] obstructions in the design, $strips in $strip_file"
}

# The clock tree's rules are taken off for the route and put back after it,
# so that the router's die-wide check does not rip up stock clock wires that
# lie under their own rule's spacing beside rails and pins. The rule's
# spacing from the new wires is held instead by the obstruction strips of
# eco/rule_strips.py, which the router checks like any other shape.
set rule_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend rule_nets [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
puts "METAL_ROUTE: non-default rules taken off [llength $rule_nets] nets for the route"

set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append route_args " -verbose 1"
detailed_route -output_drc $::env(REPORTS_DIR)/5_metal_drc.rpt -drc_report_iter_step 1 {*}$route_args

set violations [detailed_route_num_drvs]
if {$violations > 0} {
  fail "detailed routing left $violations violations"
}
if {![design_is_routed]} {
  fail "the design has unrouted nets"
}

# Strips out, rules back
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
foreach entry $rule_nets {
  lassign $entry net rule
  $net setNonDefaultRule $rule
}
puts "METAL_ROUTE: $strips obstruction strips removed, rules put back on [llength $rule_nets] nets"

if {[placement_state] ne $placement_before} {
  fail "routing changed the placement"
}
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_metal_input.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
puts "METAL_ROUTE: routed with 0 violations"
