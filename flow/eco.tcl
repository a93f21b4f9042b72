# ============================================================================
# eco.tcl: timing and limit repair on the routed database
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_input.odb 5_eco_input.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source [file join [file dirname [info script]] scan_enable.tcl]

set block [ord::get_db_block]
set round $::env(ECO_ROUND)

# ----------------------------------------------------------------------------
# Parasitics and limits
# ----------------------------------------------------------------------------

# Each corner reads the extracted parasitics under its own name, as sign-off
# does, so that the FF slews and hold slacks here equal sign-off's.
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
proc measure_limits {label} {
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

# Hold endpoints at FF under a slack, as {endpoint slack setup_slack}, with
# the endpoint's worst setup slack at SS beside it. Every search frees the
# path ends of the one before, so the setup searches come after.
proc hold_ends {slack_max} {
  set found {}
  foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max $slack_max] {
    set name [get_full_name [get_property $path_end endpoint]]
    if {![dict exists $found $name]} {
      dict set found $name [get_property $path_end slack]
    }
  }
  set rows {}
  foreach {name slack} $found {
    lappend rows [list $name $slack [setup_slack [endpoint_object $name]]]
  }
  return [lsort -real -index 1 $rows]
}

proc endpoint_object {name} {
  set pin [get_pins -quiet $name]
  if {$pin ne ""} {
    return $pin
  }
  return [get_ports $name]
}

proc setup_slack {pin} {
  set paths [find_timing_paths -path_delay max -corner slow -to $pin -group_path_count 1]
  if {[llength $paths] == 0} {
    return "none"
  }
  return [get_property [lindex $paths 0] slack]
}

proc worst_slack {delay corner} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "ECO: no $delay path at $corner"
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

proc report_timing_state {label} {
  lassign [worst_slack max slow] setup setup_end
  lassign [worst_slack min fast] hold hold_end
  puts [format "ECO: %s, setup at SS %+.1f ps (%s), hold at FF %+.1f ps (%s)" \
    $label $setup $setup_end $hold $hold_end]
  return [list $setup $hold]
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

# Every signal net's connections, as a sorted list of inst/pin names
proc net_connections {} {
  global block
  set connections [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set connections [$net getName] [lsort $pins]
  }
  return $connections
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

# ----------------------------------------------------------------------------
# What is over a target
# ----------------------------------------------------------------------------

# Hold at FF must keep ECO_HOLD_TARGET for the chip's flat timing, and is
# repaired to ECO_HOLD_MARGIN, which leaves room for the new wires.
set hold_target $::env(ECO_HOLD_TARGET)
set hold_margin $::env(ECO_HOLD_MARGIN)
set setup_target $::env(ECO_SETUP_TARGET)

puts "ECO: round $round"
lassign [measure_limits before] over_limit over_target
lassign [report_timing_state before] setup_before hold_before
set short_ends [hold_ends $hold_target]
puts "ECO: [llength $short_ends] hold endpoints at FF under $hold_target ps"

# Only a net with a pin over its limit is repaired for slew, and then to the
# targets, since a pin over the target alone passes sign-off.
set targets {}
foreach row $over_target {
  lassign $row check name limit value
  if {$check eq "slew" && $value <= $slew_limit} {
    continue
  }
  dict lappend targets [[db_net_of $name] getName] "$check $name"
}

if {[dict size $targets] == 0 && [llength $short_ends] == 0 && $setup_before >= $setup_target} {
  puts "ECO: nothing to repair, the final database passes through unchanged"
  exit
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set connections_before [net_connections]
set repair_ends [hold_ends $hold_margin]

remove_fillers
set state_before [dict create]
foreach inst [$block getInsts] {
  dict set state_before [$inst getName] [list [[$inst getMaster] getName] \
    [$inst getPlacementStatus] {*}[$inst getLocation]]
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# A net with one load gets a repeater halfway to it. Any other net is split
# into a tree of at least two leaves, each within the tree limits.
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
}

# Hold buffers go in front of the short endpoints only. The setup repair may
# swap a cell only for one of the same footprint (another threshold voltage).
if {[llength $short_ends] > 0} {
  repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -skip_pin_swap -skip_gate_cloning \
    -match_cell_footprint -verbose
}
lassign [report_timing_state estimated] setup_estimated hold_estimated
if {$setup_estimated < $setup_target} {
  repair_timing -setup -setup_margin $setup_target -sequence vt_swap -match_cell_footprint -verbose
  report_timing_state "estimated after threshold swaps"
}

# ----------------------------------------------------------------------------
# Legalize the new cells only
# ----------------------------------------------------------------------------

set new_insts {}
set swapped {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $state_before $name]} {
    lappend new_insts $inst
    continue
  }
  lassign [dict get $state_before $name] master status x y
  set new_master [$inst getMaster]
  if {[$new_master getName] ne $master} {
    set old_master [[ord::get_db] findMaster $master]
    if {[$old_master getWidth] != [$new_master getWidth] || [$old_master getHeight] != [$new_master getHeight]} {
      error "ECO: $name changed from $master to [$new_master getName], another footprint"
    }
    lappend swapped "$name $master [$new_master getName]"
  }
  if {[lrange [$inst getLocation] 0 1] ne [list $x $y]} {
    error "ECO: $name moved before legalization"
  }
  $inst setPlacementStatus LOCKED
}
foreach name [dict keys $state_before] {
  if {[$block findInst $name] eq "NULL"} {
    error "ECO: $name was removed"
  }
}

detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $state_before $name]} {
    $inst setPlacementStatus [lindex [dict get $state_before $name] 1]
    lassign [dict get $state_before $name] master status x y
    if {[lrange [$inst getLocation] 0 1] ne [list $x $y]} {
      error "ECO: $name moved in legalization"
    }
  }
}
check_placement -verbose
global_connect

puts "ECO: [llength $new_insts] new cells, [llength $swapped] threshold swaps"
foreach inst $new_insts {
  lassign [$inst getLocation] x y
  puts [format "ECO: new %s %s at (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}
foreach entry $swapped {
  puts "ECO: swap $entry"
}

# ----------------------------------------------------------------------------
# Route the changed nets
# ----------------------------------------------------------------------------

# Only the nets whose pins changed lose their wires. The router then routes
# them from the incremental global routes and repairs around them, and every
# other wire stays as it is.
set connections_after [net_connections]
set changed {}
foreach {name pins} $connections_after {
  if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne $pins} {
    lappend changed $name
  }
}
foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "ECO: [llength $changed] nets changed: [lsort $changed]"
set stream [open $::env(RESULTS_DIR)/5_eco_changed_$round.txt w]
puts $stream [join [lsort $changed] "\n"]
close $stream
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/5_eco_grt_$round.odb

# The clock tree's non-default rules are taken off for the route and put
# back after it. Read back from the database, the tree's double-spaced wires
# meet the power rails and the clock gates closer than the rules ask, which
# the router cannot see in the stock route. It then marked 776 of them in
# the first pass and ripped up wires all over the block (run 15).
set rule_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL"} {
    lappend rule_nets [list $net $rule]
    $net setNonDefaultRule NULL
  }
}
puts "ECO: non-default rules taken off [llength $rule_nets] nets for the route"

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
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc_$round.rpt -drc_report_iter_step 1 {*}$route_args

set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "ECO: detailed routing left $violations violations"
}
if {![design_is_routed]} {
  error "ECO: the design has unrouted nets"
}
foreach entry $rule_nets {
  lassign $entry net rule
  $net setNonDefaultRule $rule
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# The database is written before extraction, because extraction re-orders
# every wire and drops the router's patch shapes from them (run 10).
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $::env(RESULTS_DIR)/5_eco_input.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# ----------------------------------------------------------------------------
# Limits and timing after the repair
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_eco_check.spef
read_parasitics $::env(RESULTS_DIR)/5_eco_check.spef

lassign [measure_limits after] over_limit over_target
lassign [report_timing_state after] setup_after hold_after

# What each repaired endpoint gained in hold and paid in setup
puts "ECO: endpoint, hold at FF before and after, setup at SS before and after (ps)"
foreach row $repair_ends {
  lassign $row name hold setup
  set paths [find_timing_paths -path_delay min -corner fast -to [endpoint_object $name] -group_path_count 1]
  set hold_now [get_property [lindex $paths 0] slack]
  set setup_now [setup_slack [endpoint_object $name]]
  puts [format "ECO: cost %s %.1f %.1f %s %s" $name $hold $hold_now $setup $setup_now]
}

if {$over_limit > 0} {
  error "ECO: $over_limit pins are still over a limit after the repair"
}
if {$setup_after < 0} {
  error "ECO: setup at SS is negative after the repair"
}
set short_after [hold_ends $hold_target]
if {[llength $short_after] > 0} {
  puts "ECO: hold still under target at [llength $short_after] endpoints, another round follows"
} else {
  puts "ECO: round $round done, every hold endpoint at FF at $hold_target ps or more"
}
