# ============================================================================
# pins.tcl: block pins by interface and edge
# ============================================================================

set block [ord::get_db_block]
set die [$block getDieArea]
set width [ord::dbu_to_microns [$die dx]]

# Pins on the north and south edges sit on M5 tracks, side pins on M6 tracks.
# The flow sources this file inside a procedure, so the values that the
# procedure below reads are global.
set ::pin_m5_offset 0.012
set ::pin_m5_pitch 0.048
set ::pin_length 0.192
set m6_offset 0.016
set m6_pitch 0.064
set pin_length $::pin_length

# Spread pins evenly over the span from x_start to x_end of one edge, each on
# the nearest M5 track.
proc place_edge_pins {edge names x_start x_end} {
  set die [[ord::get_db_block] getDieArea]
  set m5_offset $::pin_m5_offset
  set m5_pitch $::pin_m5_pitch
  set pin_length $::pin_length
  set count [llength $names]
  set step [expr {($x_end - $x_start) / $count}]
  if {$step < 2 * $m5_pitch} {
    error "pins.tcl: $count pins do not fit between $x_start and $x_end um"
  }
  if {$edge eq "south"} {
    set y [expr {$pin_length / 2}]
  } else {
    set y [expr {[ord::dbu_to_microns [$die yMax]] - $pin_length / 2}]
  }
  set index 0
  foreach name $names {
    set x [expr {$x_start + ($index + 0.5) * $step}]
    set x [expr {$m5_offset + round(($x - $m5_offset) / $m5_pitch) * $m5_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x $y] -pin_size [list 0.024 $pin_length]
    incr index
  }
}

# Bit names of a bus, LSB first
proc bus {name msb} {
  set bits {}
  for {set i 0} {$i <= $msb} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# ----------------------------------------------------------------------------
# South edge: AXI4 read master
# ----------------------------------------------------------------------------

# Request and response control lie under the hop unit and its bitmaps in the
# west quarter, and read data under the lane columns in the middle half, so
# that byte j of a beat enters beside lane j.
set axi_control [concat \
  [bus axi_arid 5] [bus axi_araddr 39] [bus axi_arlen 7] axi_arvalid axi_arready \
  [bus axi_rid 5] [bus axi_rresp 1] axi_rlast axi_rvalid axi_rready]
place_edge_pins south $axi_control 2.0 [expr {$width / 4 - 4.0}]
place_edge_pins south [bus axi_rdata 255] [expr {$width / 4}] [expr {3 * $width / 4}]

# ----------------------------------------------------------------------------
# North edge: streams, scan, clocks, resets and ring
# ----------------------------------------------------------------------------

set query [concat [bus query_data 63] query_valid query_ready query_last]
set scan [concat scan_en [bus scan_in 16] [bus scan_out 16]]
set core_clock {clk rst_n}
set ring [concat ring_clk ring_rst_n [bus ring_in_data 7] ring_in_valid [bus ring_out_data 7] ring_out_valid]
set result [concat [bus result_data 63] result_valid result_ready result_last]

place_edge_pins north $query [expr {0.12 * $width}] [expr {0.32 * $width}]
place_edge_pins north $scan [expr {0.34 * $width}] [expr {0.47 * $width}]
place_edge_pins north $core_clock [expr {0.49 * $width}] [expr {0.51 * $width}]
place_edge_pins north $ring [expr {0.53 * $width}] [expr {0.63 * $width}]
place_edge_pins north $result [expr {0.66 * $width}] [expr {0.90 * $width}]

# ----------------------------------------------------------------------------
# West and east edges: pass-through bus
# ----------------------------------------------------------------------------

# pass_in[i] and pass_out[i] share one M6 track, every second track of a band
# that ends 3 um below the top of the core.
set core [$block getCoreArea]
set band_top [expr {[ord::dbu_to_microns [$core yMax]] - 3.0}]
set band_bottom [expr {$band_top - 287 * 2 * $m6_pitch}]
set track [expr {int(ceil(($band_bottom - $m6_offset) / $m6_pitch))}]

for {set i 0} {$i < 288} {incr i} {
  set y [expr {$m6_offset + ($track + 2 * $i) * $m6_pitch}]
  place_pin -pin_name "pass_in\[$i\]" -layer M6 -location [list [expr {$pin_length / 2}] $y] \
    -pin_size [list $pin_length 0.032]
  place_pin -pin_name "pass_out\[$i\]" -layer M6 -location [list [expr {$width - $pin_length / 2}] $y] \
    -pin_size [list $pin_length 0.032]
}
