# ============================================================================
# eco.tcl: slew repair on the routed and filled database
# ============================================================================

# Reads 5_eco_input.odb, .sdc and .spef (the base variant's 6_final files)
# and writes 6_1_fill.odb and .sdc, from which the flow's final report and GDS
# steps follow.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_input.odb 5_eco_input.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_eco_input.spef

set block [ord::get_db_block]

# Detailed routing raised some scan_en nets above the slews that repair held
# at global route, so every net with a load over 90% of the 320 ps library
# limit is split. The margin covers the gap between the flow's extraction and
# sign-off's at FF (320 against 330 ps on one pin).
set slew_target 288.0
set buffer_cell BUFx6f_ASAP7_75t_L

proc pin_slew {pin} {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew eq "INF"} {
    return 0.0
  }
  return $slew
}

proc iterm_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

proc slow_nets {target} {
  set nets {}
  foreach cell [get_cells *] {
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      if {[pin_slew $pin] > $target} {
        set net [get_nets -quiet -of_objects $pin]
        if {$net ne ""} {
          dict set nets [get_full_name $net] 1
        }
      }
    }
  }
  return [dict keys $nets]
}

# ----------------------------------------------------------------------------
# Nets to split
# ----------------------------------------------------------------------------

set targets [slow_nets $slew_target]
puts "ECO: [llength $targets] nets with a load above $slew_target ps"
if {[llength $targets] == 0} {
  puts "ECO: nothing to repair"
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental

# ----------------------------------------------------------------------------
# Split each net at the median load distance
# ----------------------------------------------------------------------------

# The loads farther from the driver than the median get a buffer of their own
# at their centroid, which halves the driver's load and shortens both wires.
set existing {}
foreach inst [$block getInsts] {
  lappend existing $inst [$inst getPlacementStatus]
}

set changed_nets {}
set index 0
foreach name $targets {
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
  if {$driver eq "NULL" || [llength $loads] < 2} {
    puts "ECO: net $name has no driver or a single load, left as it is"
    continue
  }

  lassign [iterm_xy $driver] driver_x driver_y
  set ranked {}
  foreach iterm $loads {
    lassign [iterm_xy $iterm] x y
    lappend ranked [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $iterm]
  }
  set ranked [lsort -real -index 0 $ranked]
  set far [lrange $ranked [expr {[llength $ranked] / 2}] end]

  set pins {}
  set sum_x 0
  set sum_y 0
  foreach entry $far {
    lassign $entry distance x y iterm
    lappend pins [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    incr sum_x $x
    incr sum_y $y
  }
  set x [ord::dbu_to_microns [expr {$sum_x / [llength $far]}]]
  set y [ord::dbu_to_microns [expr {$sum_y / [llength $far]}]]

  # insert_buffer may append a number to the names that it is given.
  set result [insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
    -location [list $x $y] -buffer_name eco_slew_buffer_$index -net_name eco_slew_net_$index]
  set buffer "NULL"
  foreach inst [$block getInsts] {
    if {[string match "eco_slew_buffer_${index}*" [$inst getName]]} {
      set buffer $inst
    }
  }
  if {$buffer eq "NULL"} {
    error "ECO: insert_buffer made no buffer (it returned '$result')"
  }
  $buffer setPlacementStatus PLACED
  set new_net [[$buffer findITerm Y] getNet]
  puts [format "ECO: net %s, %d loads, %d moved to %s at (%.1f, %.1f)" \
    $name [llength $loads] [llength $far] [$buffer getName] $x $y]
  lappend changed_nets $name [$new_net getName]
  incr index
}

# ----------------------------------------------------------------------------
# Legalize the new buffers only
# ----------------------------------------------------------------------------

foreach {inst status} $existing {
  if {$status eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach {inst status} $existing {
  if {$status eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Route the changed nets
# ----------------------------------------------------------------------------

global_route -end_incremental

# Routing only the changed nets stopped twice in the router's second
# iteration (DRT-1231, a pin without access point on an untouched net, run
# 09), so every signal wire is routed again from the global routes.
set destroyed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
puts "ECO: changed nets [join $changed_nets {, }], $destroyed wires to route again"

set access_args {}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MIN_LAYER]} {
  lappend access_args -via_in_pin_bottom_layer $::env(VIA_IN_PIN_MIN_LAYER)
}
if {[env_var_exists_and_non_empty VIA_IN_PIN_MAX_LAYER]} {
  lappend access_args -via_in_pin_top_layer $::env(VIA_IN_PIN_MAX_LAYER)
}

pin_access {*}$access_args

set route_args [concat [list -droute_end_iter 64 -verbose 1] $access_args]
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt {*}$route_args
set violations [detailed_route_num_drvs]
if {$violations > 0} {
  error "ECO: detailed routing left $violations violations"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# ----------------------------------------------------------------------------
# Slews after the ECO
# ----------------------------------------------------------------------------

# For the log only: the electrical check of sign-off judges the result.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set worst 0.0
set over 0
foreach cell [get_cells *] {
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    set slew [pin_slew $pin]
    set worst [expr {max($worst, $slew)}]
    if {$slew > $slew_target} {
      incr over
    }
  }
}
puts [format "ECO: worst input slew %.1f ps, %d pins above %.0f ps" $worst $over $slew_target]

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
