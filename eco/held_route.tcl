# ============================================================================
# held_route.tcl: route the ECO's changed nets in the scratch design
# ============================================================================

# Run by eco/eco.mk through the flow, after eco/held_nets.py. The scratch
# design is read from DEF (reading such a design from .odb is reported to
# crash the router). Every other net is special there and cannot move, and
# the clock tree's rule spacing is held by obstruction strips, so the
# changed nets are routed with the layers' own rules and the router's
# settings of release 1.1's stage. Writes the routed scratch database, from
# which eco/splice_wires.py takes the changed nets' wires.

source $::env(SCRIPTS_DIR)/util.tcl

proc fail {message} {
  puts stderr "HELD_ROUTE: $message"
  exit 1
}

foreach name {HELD_DEF_OUT HELD_ROUTED} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
if {![file exists $::env(HELD_DEF_OUT)]} {
  fail "missing $::env(HELD_DEF_OUT)"
}

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
if {[env_var_exists_and_non_empty ADDITIONAL_LEFS]} {
  foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
  }
}
read_def $::env(HELD_DEF_OUT)

# Liberty and the flow's SDC, so that the global router knows the clock nets
# and keeps them on the clock layers, as in the flow
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_sdc $::env(RESULTS_DIR)/5_metal_input.sdc
source $::env(FASTROUTE_TCL)

global_route -verbose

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
detailed_route -output_drc $::env(REPORTS_DIR)/5_metal_held_drc.rpt -drc_report_iter_step 1 {*}$route_args

set violations [detailed_route_num_drvs]
if {$violations > 0} {
  fail "detailed routing left $violations violations"
}
if {![design_is_routed -verbose]} {
  fail "the scratch design has unrouted nets"
}
write_db $::env(HELD_ROUTED)
puts "HELD_ROUTE: routed with 0 violations, written $::env(HELD_ROUTED)"
