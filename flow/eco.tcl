# ============================================================================
# eco.tcl: slew, capacitance and fanout repair on the final database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_input.odb 5_eco_input.sdc
set_propagated_clock [all_clocks]
source [file join [file dirname [info script]] scan_enable.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Pins over a limit
# ----------------------------------------------------------------------------

# Each corner reads the extracted parasitics under its own name, as sign-off
# does, so that the FF slews here equal sign-off's.
proc read_parasitics {spef} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# OpenSTA's own check of the Liberty and SDC limits at every corner, one row
# a pin as {check pin limit value}. Every line of the report must parse.
proc limit_rows {report_file args} {
  report_check_types -max_slew -max_capacitance -max_fanout -no_line_splits {*}$args > $report_file
  set stream [open $report_file]
  set lines [split [read $stream] "\n"]
  close $stream

  set rows {}
  set check ""
  foreach line $lines {
    if {[regexp {^\s*$} $line] || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s} $line]} {
      continue
    }
    if {[regexp {^max (slew|capacitance|fanout)$} $line -> check]} {
      continue
    }
    if {$check ne "" && [regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+ \((VIOLATED|MET)\)$} $line -> name limit value]} {
      lappend rows [list $check $name $limit $value]
      continue
    }
    error "ECO: unexpected line in $report_file: $line"
  }
  return $rows
}

# Worst slew of the design, and the pins over the limits and over the
# targets, which hold slews SLEW_MARGIN under the limit
proc measure {label} {
  global slew_limit slew_target
  set worst [lindex [lsearch -inline -index 0 [limit_rows $::env(REPORTS_DIR)/5_eco_worst_$label.rpt] slew] 3]
  set over_target [limit_rows $::env(REPORTS_DIR)/5_eco_targets_$label.rpt -violators]
  set over_limit 0
  foreach row $over_target {
    lassign $row check name limit value
    if {$check ne "slew" || $value > $slew_limit} {
      incr over_limit
    }
  }
  puts [format "ECO: %s, worst slew %.1f ps, %d pins over a limit, %d over the targets (slew %.0f ps)" \
    $label $worst $over_limit [llength $over_target] $slew_target]
  return [list $over_limit $over_target]
}

proc db_net_of {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    return [[sta::sta_to_db_pin $pin] getNet]
  }
  set port [get_ports -quiet $name]
  if {$port ne ""} {
    return [[sta::sta_to_db_port $port] getNet]
  }
  error "ECO: $name is neither a pin nor a port"
}

read_parasitics $::env(RESULTS_DIR)/5_eco_input.spef

set slew_limit [sta::max_slew_check_limit]
if {![string is double -strict $slew_limit] || $slew_limit <= 0 || $slew_limit > 1e6} {
  error "ECO: no Liberty slew limit found ($slew_limit)"
}
# A trial may lower the limit (ECO_SLEW_LIMIT, ps) so that the repair and the
# re-route run on a database that meets the Liberty limit.
if {[info exists ::env(ECO_SLEW_LIMIT)] && $::env(ECO_SLEW_LIMIT) ne ""} {
  set slew_limit $::env(ECO_SLEW_LIMIT)
  puts "ECO: trial slew limit $slew_limit ps"
}
set slew_target [expr {$slew_limit * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]

# The tightened slew limit stays in this session only: the final SDC is the
# input's copy, not written from here.
set_max_transition $slew_target [current_design]
lassign [measure before] over_limit over_target

# Only a net with a pin over its limit is repaired, and then to the targets:
# a pin over the target alone passes sign-off, and each repair costs a whole
# detailed route.
set targets {}
foreach row $over_target {
  lassign $row check name limit value
  if {$check eq "slew" && $value <= $slew_limit} {
    continue
  }
  dict lappend targets [[db_net_of $name] getName] "$check $name"
}

if {[dict size $targets] == 0} {
  puts "ECO: nothing to repair, the final database passes through unchanged"
  exit
}

# ----------------------------------------------------------------------------
# Buffer trees for the nets over a target
# ----------------------------------------------------------------------------

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set existing {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend existing $inst
  }
}

# A net with one load gets a repeater halfway to it. Any other net is split
# into a tree of at least two leaves, each within the tree limits.
set changed {}
foreach {name pins} $targets {
  set net [$block findNet $name]
  set driver "NULL"
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {$driver eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength $loads] == 0} {
    error "ECO: net $name ([lindex $pins 0]) has no cell driver or loads, or is not a signal net"
  }
  $net setDoNotTouch 0

  set tree_count 0
  set tree_buffers {}
  if {[llength $loads] == 1} {
    set load [lindex $loads 0]
    set repeater_net [tree_buffer $net [list [concat [tree_load_xy $driver] $driver] [concat [tree_load_xy $load] $load]] eco_split leaf]
    $load disconnect
    $load connect $repeater_net
    set summary "1 load of $name behind a repeater"
  } else {
    set summary [build_buffer_tree $net eco_split [expr {min($::tree_leaf_loads, ([llength $loads] + 1) / 2)}]]
  }
  puts "ECO: [lindex $pins 0] and [expr {[llength $pins] - 1}] more: $summary"

  lappend changed $net
  foreach entry $tree_buffers {
    lappend changed [lindex $entry 1]
  }
}

# ----------------------------------------------------------------------------
# Legalize the new buffers only
# ----------------------------------------------------------------------------

foreach inst $existing {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $existing {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ----------------------------------------------------------------------------
# Route again
# ----------------------------------------------------------------------------

# Every signal wire is routed again from the global routes, as in the stock
# step and with its arguments. Routing only the changed nets kept some 770
# spacing violations on M1 and M2 through every iteration (run 09).
foreach net $changed {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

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
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt {*}$route_args

set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "ECO: detailed routing left $violations violations"
}
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written before extraction, because extraction re-orders
# every wire and drops the router's patch shapes from them (run 10).
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_eco_input.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# ----------------------------------------------------------------------------
# Limits after the repair
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_check.spef
read_parasitics $::env(RESULTS_DIR)/5_eco_check.spef

lassign [measure after] over_limit over_target
if {$over_limit > 0} {
  error "ECO: $over_limit pins are still over a limit after the repair"
}
