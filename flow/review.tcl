# ============================================================================
# review.tcl: worst paths, congestion and pictures of one stage
# ============================================================================

# DATABASE and SDC name the stage, REVIEW_DIR receives the reports.
source [file join [file dirname [info script]] .. scripts timing_session.tcl]

set out $::env(REVIEW_DIR)
file mkdir $out

# ----------------------------------------------------------------------------
# Timing at SS
# ----------------------------------------------------------------------------

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

report_checks -path_delay max -group_path_count 5 -fields {slew cap input_pins fanout} \
  -digits 1 > [file join $out worst_paths.txt]
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 -format end \
  > [file join $out worst_endpoints.txt]
report_checks -path_delay max -from [all_registers] -to [all_registers] -group_path_count 5 \
  -fields {slew cap input_pins fanout} -digits 1 > [file join $out worst_register_paths.txt]

# Failing endpoints by unit, from the first name of each endpoint's path
set units {}
set failing [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
foreach path $failing {
  set endpoint [get_full_name [$path pin]]
  set unit [lindex [split $endpoint /] 0]
  dict incr units $unit
}
puts "Failing setup endpoints by unit:"
dict for {unit count} $units {
  puts [format "  %-24s %6d" $unit $count]
}

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------

# The heat maps are filled only in a GUI session, so this script runs under
# openroad -gui with an offscreen display.
gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible true
gui::dump_heatmap RUDY [file join $out rudy.csv]

set stream [open [file join $out rudy.csv]]
gets $stream
set tiles 0
set over 0
set peak 0.0
while {[gets $stream line] >= 0} {
  set value [lindex [split $line ,] 4]
  incr tiles
  if {$value > 100.0} {
    incr over
  }
  set peak [expr {max($peak, $value)}]
}
close $stream
puts [format "RUDY: peak %.0f%%, %d of %d tiles above 100%%" $peak $over $tiles]

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------

# save_image renders only with an explicit area in an offscreen session.
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]

gui::set_display_controls "Nets/*" visible false
save_image -width 1600 -area $area [file join $out rudy.png]

gui::set_display_controls "Heat Maps/Estimated Congestion (RUDY)" visible false
set group 0
foreach unit {u_query_loader u_hop_unit u_vector_buffer u_multiply_array u_beam_unit u_ring_node u_pass_through} {
  select -name "$unit/*" -type Inst -highlight $group
  incr group
}
save_image -width 1600 -area $area [file join $out units.png]
gui::clear_highlights -1

exit
