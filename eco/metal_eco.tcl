# ============================================================================
# metal_eco.tcl: rejected-frame flag on spare cells, metal only
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_metal_input.odb 5_metal_input.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
source /opt/signoff/sdc.tcl

set block [ord::get_db_block]
set route [expr {![info exists ::env(METAL_ECO_ROUTE)] || $::env(METAL_ECO_ROUTE)}]

proc fail {message} {
  error "METAL_ECO: $message"
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

proc inst_xy {inst} {
  lassign [$inst getLocation] x y
  return [list [um $x] [um $y]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc find_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    fail "[llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Every net that carries a signal through buffers and inverters from a start
# net, as {net inverted}
proc repeated_nets {start} {
  set found {}
  set queue [list [list $start 0]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue entry]
    lassign $entry net inverted
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] [list $net $inverted]
    foreach load [net_loads $net] {
      set master [[$load getInst] getMaster]
      if {![regexp {^(BUF|INV)x} [$master getName]]} {
        continue
      }
      set invert [expr {[string match INV* [$master getName]] ? 1 : 0}]
      foreach output [[$load getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] [expr {$inverted ^ $invert}]]
        }
      }
    }
  }
  return [dict values $found]
}

# The net of a signal in the wanted polarity whose nearest load lies closest
# to a cell, found through the signal's repeaters
proc nearest_copy {start_name inverted target} {
  set start [$::block findNet $start_name]
  if {$start eq "NULL"} {
    fail "no net $start_name"
  }
  set best "NULL"
  set best_distance 1e9
  foreach entry [repeated_nets $start] {
    lassign $entry net polarity
    if {$polarity != $inverted} {
      continue
    }
    foreach load [net_loads $net] {
      set reach [distance [inst_xy [$load getInst]] [inst_xy $target]]
      if {$reach < $best_distance} {
        set best_distance $reach
        set best $net
      }
    }
  }
  if {$best eq "NULL"} {
    fail "no [expr {$inverted ? {inverted} : {true}}] copy of $start_name"
  }
  return [list $best $best_distance]
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    fail "[$inst getName] has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    set keep [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $keep
  }
  set keep [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $keep
  lappend ::edits "[$inst getName]/$pin -> [$net getName]"
}

proc new_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    fail "net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

# Every signal net's connections, as a sorted list of inst/pin names
proc net_connections {} {
  set connections [dict create]
  foreach net [$::block getNets] {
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

proc placement_state {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getOrient] {*}[$inst getLocation]]
  }
  return $state
}

# Clock arrival of a register's clock pin at a corner (ps), midway between
# early and late as sign-off's port window takes it
proc clock_arrival {inst corner} {
  set pin [get_pins -quiet "[$inst getName]/CLK"]
  if {[llength $pin] != 1} {
    fail "no clock pin on [$inst getName]"
  }
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $times core_clk $corner]} {
    fail "core_clk reaches [$inst getName] at no $corner arrival"
  }
  return [expr {[dict get $times core_clk $corner] * 1e12}]
}

proc worst_path {delay corner args} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack {*}$args]
  if {[llength $paths] == 0} {
    return [list none none]
  }
  set path [lindex $paths 0]
  return [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# Arrival window of the result port's registers, and the new paths' slacks
proc report_new_logic {label} {
  global spare block
  sta::worst_slack_cmd max
  foreach corner {slow fast} {
    set arrivals {}
    foreach inst [$block getInsts] {
      if {[string match {u_beam_unit/result_data*} [$inst getName]] && [[$inst getMaster] isSequential]} {
        lappend arrivals [clock_arrival $inst $corner]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set flag_arrival [clock_arrival $spare(flop) $corner]
    puts [format "METAL_ECO: %s, %s clock at the flag %.1f ps, result_data registers %.1f to %.1f, mean %.1f, offset %+.1f" \
      $label $corner $flag_arrival [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean \
      [expr {$flag_arrival - $mean}]]
  }
  set rows [list \
    "flag D" [list -to [get_pins [$spare(flop) getName]/D]] \
    "flag port" [list -to [get_ports {result_data[27]}]] \
    "flag fanout" [list -from [get_pins [$spare(flop) getName]/CLK]] \
    "beam_clear" [list -through [get_nets beam_clear]] \
    "result_start" [list -through [get_nets result_start]]]
  foreach {name arguments} $rows {
    lassign [worst_path max slow {*}$arguments] setup setup_end
    lassign [worst_path min fast {*}$arguments] hold hold_end
    puts [format "METAL_ECO: %s, %-12s setup at SS %s (%s), hold at FF %s (%s)" $label $name \
      [format_slack $setup] $setup_end [format_slack $hold] $hold_end]
  }
}

proc format_slack {slack} {
  if {$slack eq "none"} {
    return none
  }
  return [format %+.1f $slack]
}

# ----------------------------------------------------------------------------
# Port, spare cluster and chain link
# ----------------------------------------------------------------------------

set port [$block findBTerm "result_data\[27\]"]
if {$port eq "NULL"} {
  fail "no port result_data\[27\]"
}
set port_net [$port getNet]
set tie [net_driver $port_net]
if {$tie eq "NULL" || ![string match TIELO* [[[$tie getInst] getMaster] getName]]} {
  fail "result_data\[27\] is not driven by a tie cell"
}
set port_box [$port getBBox]
set port_xy [list [um [$port_box xMin]] [um [$port_box yMin]]]

# The cluster whose flop lies nearest the port, with every cell still spare
set cluster ""
set cluster_distance 1e9
foreach inst [$block getInsts] {
  if {[regexp {^spare_([^_]+)_dff_0$} [$inst getName] -> name]} {
    set reach [distance [inst_xy $inst] $port_xy]
    if {$reach < $cluster_distance} {
      set cluster $name
      set cluster_distance $reach
    }
  }
}
if {$cluster eq ""} {
  fail "no spare flop"
}
foreach {role type} {flop dff_0 next_gate aoi22_0 reset_gate nor2_0 scan_mux oai22_0 scan_inverter inv_0 port_buffer buf_0} {
  set cell [$block findInst spare_${cluster}_$type]
  if {$cell eq "NULL"} {
    fail "cluster $cluster has no $type"
  }
  foreach iterm [$cell getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      fail "[$cell getName] is in use already"
    }
    if {[$iterm isInputSignal] && $net ne "NULL" && ![string match spare_* [[[net_driver $net] getInst] getName]]} {
      fail "[$cell getName] is in use already"
    }
  }
  set spare($role) $cell
}
puts [format "METAL_ECO: cluster %s, flop %.1f um from the port" $cluster $cluster_distance]

# The new register joins the chain behind result_data[26], its RTL neighbour
set after [find_inst {u_beam_unit/result_data\\\[26\\\]*}]
set chain_net [[$after findITerm QN] getNet]
set successor "NULL"
foreach load [net_loads $chain_net] {
  if {[[$load getMTerm] getName] eq "SI"} {
    set successor $load
  }
}
if {$successor eq "NULL"} {
  fail "[$after getName] drives no scan input"
}

# ----------------------------------------------------------------------------
# Nets to join
# ----------------------------------------------------------------------------

# A register that drives a port must clock near the port registers' mean, so
# the flop takes the leaf that clocks the most result_data registers near it.
set leaf_count [dict create]
foreach inst [$block getInsts] {
  if {[string match {u_beam_unit/result_data*} [$inst getName]] && [[$inst getMaster] isSequential]} {
    set clock [[$inst findITerm CLK] getNet]
    if {[distance [inst_xy $inst] [inst_xy $spare(flop)]] < 15} {
      dict incr leaf_count [$clock getName]
    }
  }
}
if {[dict size $leaf_count] == 0} {
  fail "no result_data register within 15 um of the spare flop"
}
set leaf_name ""
set leaf_distance 1e9
foreach name [dict keys $leaf_count] {
  set driver [net_driver [$block findNet $name]]
  set reach [distance [inst_xy [$driver getInst]] [inst_xy $spare(flop)]]
  if {$reach < $leaf_distance} {
    set leaf_name $name
    set leaf_distance $reach
  }
}
set leaf [$block findNet $leaf_name]

# Functional inputs, each the copy nearest its gate
lassign [nearest_copy result_start 0 $spare(next_gate)] start_net start_reach
lassign [nearest_copy result_start 1 $spare(next_gate)] start_n_net start_n_reach
lassign [nearest_copy beam_clear 0 $spare(next_gate)] clear_net clear_reach
lassign [nearest_copy core_rst 0 $spare(reset_gate)] reset_net reset_reach
lassign [nearest_copy scan_en 0 $spare(scan_inverter)] enable_net enable_reach
foreach {label net reach} [list result_start $start_net $start_reach "not result_start" $start_n_net $start_n_reach \
    beam_clear $clear_net $clear_reach core_rst $reset_net $reset_reach scan_en $enable_net $enable_reach \
    clock $leaf $leaf_distance] {
  puts [format "METAL_ECO: %-16s %-32s nearest load %.1f um" $label [$net getName] $reach]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

set connections_before [net_connections]
set placement_before [placement_state]
if {$route} {
  source $::env(FASTROUTE_TCL)
  global_route -start_incremental
}
set edits {}

# The spares are dont_touch until used, and stay so after, so that no later
# step resizes or moves them.
foreach role [array names spare] {
  $spare($role) setDoNotTouch 0
}

# The flop holds the flag on QN, so its D takes the complement of the next
# state: next = !core_rst & (result_start ? beam_clear : flag). The OAI22
# selects the scan input under scan_en, and as it inverts, a shift passes
# the scan input to QN uninverted.
set flag_net  [new_net eco_rejected_flag]
set hold_net  [new_net eco_rejected_hold]
set next_net  [new_net eco_rejected_next]
set d_net     [new_net eco_rejected_d]
set enable_n  [new_net eco_rejected_scan_en_n]

connect $spare(next_gate) A1 $start_net
connect $spare(next_gate) A2 $clear_net
connect $spare(next_gate) B1 $start_n_net
connect $spare(next_gate) B2 $flag_net
connect $spare(next_gate) Y $hold_net

connect $spare(reset_gate) A $reset_net
connect $spare(reset_gate) B $hold_net
connect $spare(reset_gate) Y $next_net

connect $spare(scan_inverter) A $enable_net
connect $spare(scan_inverter) Y $enable_n

connect $spare(scan_mux) A1 $enable_n
connect $spare(scan_mux) A2 $chain_net
connect $spare(scan_mux) B1 $enable_net
connect $spare(scan_mux) B2 $next_net
connect $spare(scan_mux) Y $d_net

connect $spare(flop) D $d_net
connect $spare(flop) CLK $leaf
connect $spare(flop) QN $flag_net

connect [$successor getInst] SI $flag_net

# The port's former tie cell stays in place on a net of its own with no
# load, because sign-off's netlist comparison counts a cell with no
# connection as a removed cell.
set keep [$port_net isDoNotTouch]
$port_net setDoNotTouch 0
$tie disconnect
$port_net setDoNotTouch $keep
connect [$tie getInst] [[$tie getMTerm] getName] [new_net eco_retired_tie]
connect $spare(port_buffer) A $flag_net
connect $spare(port_buffer) Y $port_net

foreach role [array names spare] {
  $spare($role) setDoNotTouch 1
}
foreach line $edits {
  puts "METAL_ECO: connect $line"
}

# Nothing may have moved, changed master or gone
set placement_after [placement_state]
if {$placement_after ne $placement_before} {
  fail "the edits changed the placement"
}

# ----------------------------------------------------------------------------
# ECO description for the own checks
# ----------------------------------------------------------------------------

set chain_inst [$after getName]
set stream [open $::env(RESULTS_DIR)/rejected_flag.json w]
puts $stream "\{"
puts $stream "  \"design\": \"eco/design.json\","
puts $stream "  \"used_spares\": \{"
set rows {}
foreach {role text} {flop "u_beam_unit/result_data\[27\]" next_gate "next-state select of result_data\[27\]"
    reset_gate "core reset of result_data\[27\]" scan_mux "scan mux of result_data\[27\]"
    scan_inverter "scan_en inverter of the scan mux" port_buffer "port buffer of result_data\[27\]"} {
  lappend rows "    \"[$spare($role) getName]\": \"$text\""
}
puts $stream [join $rows ",\n"]
puts $stream "  \},"
puts $stream "  \"flops\": \["
puts $stream "    \{"
puts $stream "      \"instance\": \"[$spare(flop) getName]\","
puts $stream "      \"register\": \"u_beam_unit.result_data\[27\]\","
puts $stream "      \"after\": \"[string map {\\ \\\\} $chain_inst]\","
puts $stream "      \"scan_mux\": \"[$spare(scan_mux) getName]\","
puts $stream "      \"shift\": \"not inverting\""
puts $stream "    \}"
puts $stream "  \]"
puts $stream "\}"
close $stream

# ----------------------------------------------------------------------------
# Route the changed nets
# ----------------------------------------------------------------------------

set connections_after [net_connections]
set changed {}
foreach {name pins} $connections_after {
  if {![dict exists $connections_before $name] || [dict get $connections_before $name] ne $pins} {
    lappend changed $name
  }
}
puts "METAL_ECO: [llength $changed] nets changed: [lsort $changed]"
set stream [open $::env(RESULTS_DIR)/5_metal_changed.txt w]
puts $stream [join [lsort $changed] "\n"]
close $stream

if {!$route} {
  estimate_parasitics -placement
  report_new_logic placement
  orfs_write_db $::env(RESULTS_DIR)/5_metal_connected.odb
  puts "METAL_ECO: connections written, not routed"
  exit
}

foreach name $changed {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
orfs_write_db $::env(RESULTS_DIR)/5_metal_grt.odb
estimate_parasitics -global_routing
report_new_logic "global route"
puts "METAL_ECO: edits and global route written"
