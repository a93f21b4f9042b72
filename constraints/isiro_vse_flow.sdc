# ============================================================================
# isiro_vse_flow.sdc: implementation constraints with scan_en free
# ============================================================================
# Times in ps, capacitances in fF.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 937.5 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]

# In scan shift the tester drives both clock ports at 100 MHz. The shift
# clocks are defined beside the functional ones so that scan_en, which
# changes only in that mode, is timed against the clock that it moves with.
# The tree builder refuses a second clock on a clock net (CTS-0114), so the
# shift clocks and all that refers to them exist once the tree is built.
set shift_clocks [expr {[info exists ::clock_tree_built] && $::clock_tree_built}]

if {$shift_clocks} {
  create_clock -name shift_clk -period 10000 -add [get_ports clk]
  set_clock_uncertainty -setup 30 [get_clocks shift_clk]
  set_clock_uncertainty -hold 8 [get_clocks shift_clk]

  create_clock -name ring_shift_clk -period 10000 -add [get_ports ring_clk]
  set_clock_uncertainty -setup 30 [get_clocks ring_shift_clk]
  set_clock_uncertainty -hold 8 [get_clocks ring_shift_clk]
}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en is left free so that placement and repair see the functional paths
# and the shift paths together. With scan_en held at 1 no rising edge passes
# a clock gate in the timer, and the gated chain links would get no hold repair.

# Each clock port carries either its functional or its shift clock, so no path
# runs between the two groups.
if {$shift_clocks} {
  set_clock_groups -name modes -physically_exclusive \
    -group [get_clocks {core_clk ring_clk}] \
    -group [get_clocks {shift_clk ring_shift_clk}]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM macros have a typical view only, so their delays take twice the
# derate and their setup checks grow by 10% too.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late -cell_check 1.10 [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeregfile_128x64}]

# ----------------------------------------------------------------------------
# core_clk ports
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]

# AXI4 read master
set_input_delay -min 0 {*}$core_outside [get_ports {axi_arready axi_rid* axi_rdata* axi_rresp* axi_rlast axi_rvalid}]
set_input_delay -max 375 {*}$core_outside [get_ports {axi_arready axi_rid* axi_rdata* axi_rresp* axi_rlast axi_rvalid}]
set_output_delay -min 0 {*}$core_outside [get_ports {axi_arid* axi_araddr* axi_arlen* axi_arvalid axi_rready}]
set_output_delay -max 375 {*}$core_outside [get_ports {axi_arid* axi_araddr* axi_arlen* axi_arvalid axi_rready}]

# Query and result streams
set_input_delay -min 0 {*}$core_outside [get_ports {query_data* query_valid query_last result_ready}]
set_input_delay -max 515 {*}$core_outside [get_ports {query_data* query_valid query_last result_ready}]
set_output_delay -min 0 {*}$core_outside [get_ports {query_ready result_data* result_valid result_last}]
set_output_delay -max 515 {*}$core_outside [get_ports {query_ready result_data* result_valid result_last}]

# Pass-through bus
set_input_delay -min 0 {*}$core_outside [get_ports pass_in*]
set_input_delay -max 470 {*}$core_outside [get_ports pass_in*]
set_output_delay -min 0 {*}$core_outside [get_ports pass_out*]
set_output_delay -max 470 {*}$core_outside [get_ports pass_out*]

# Scan, chains 0 to 15
set core_scan_inputs [get_ports {
  scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]
}]
set core_scan_outputs [get_ports {
  scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]
  scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
}]
set_input_delay -min 0 {*}$core_outside $core_scan_inputs
set_input_delay -max 375 {*}$core_outside $core_scan_inputs
set_output_delay -min 0 {*}$core_outside $core_scan_outputs
set_output_delay -max 375 {*}$core_outside $core_scan_outputs

# ----------------------------------------------------------------------------
# ring_clk ports
# ----------------------------------------------------------------------------

set ring_outside [at_mean_arrival ring_clk]

# Register ring
set_input_delay -min 0 {*}$ring_outside [get_ports {ring_in_data* ring_in_valid}]
set_input_delay -max 1600 {*}$ring_outside [get_ports {ring_in_data* ring_in_valid}]
set_output_delay -min 0 {*}$ring_outside [get_ports {ring_out_data* ring_out_valid}]
set_output_delay -max 1600 {*}$ring_outside [get_ports {ring_out_data* ring_out_valid}]

# Scan, chain 16
set_input_delay -min 0 {*}$ring_outside [get_ports {scan_in[16]}]
set_input_delay -max 1600 {*}$ring_outside [get_ports {scan_in[16]}]
set_output_delay -min 0 {*}$ring_outside [get_ports {scan_out[16]}]
set_output_delay -max 1600 {*}$ring_outside [get_ports {scan_out[16]}]

# ----------------------------------------------------------------------------
# shift_clk and ring_shift_clk ports
# ----------------------------------------------------------------------------

# scan_en is held through each mode and changes only between shift sequences,
# 40% into a shift cycle as the scan port budget allows, so it has the rest of
# that cycle to reach every SE pin in both domains. Its hold check stays,
# against the shift edge that it leaves from. Until the tree is built it is
# left untimed, as no path from it can be critical.
if {$shift_clocks} {
  set shift_outside [at_mean_arrival shift_clk]
  set_input_delay -min 0 {*}$shift_outside [get_ports scan_en]
  set_input_delay -max 4000 {*}$shift_outside [get_ports scan_en]

  set ring_shift_outside [at_mean_arrival ring_shift_clk]
  set_input_delay -add_delay -min 0 {*}$ring_shift_outside [get_ports scan_en]
  set_input_delay -add_delay -max 4000 {*}$ring_shift_outside [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n is asynchronous and meets only the first stage of its synchronizer.
# One core cycle bounds its wire.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports rst_n]

# The release of rst_n has no fixed edge to hold against.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is asynchronous and meets only the first stage of its
# synchronizer. One ring cycle bounds its wire.
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]

# The release of ring_rst_n has no fixed edge to hold against.
set_false_path -hold -from [get_ports ring_rst_n]

# ----------------------------------------------------------------------------
# Crossings between core_clk and ring_clk
# ----------------------------------------------------------------------------

# The clocks are asynchronous and every crossing ends in a synchronizer or in
# a register that a synchronized handshake holds. The shorter period, the core
# cycle, bounds each crossing so that held data settles before its request
# can be sampled on either side.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]

# The same bound holds from ring_clk to core_clk.
set_max_delay 937.5 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Hold between asynchronous clocks has no fixed edge to check against.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Nor has hold from ring_clk to core_clk.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Crossings between shift_clk and ring_shift_clk
# ----------------------------------------------------------------------------

# The shift clocks are asynchronous as well, as in scan shift mode, and one
# shift cycle bounds each crossing.
if {$shift_clocks} {
  set_max_delay 10000 -ignore_clock_latency -from [get_clocks shift_clk] -to [get_clocks ring_shift_clk]

  # The same bound holds from ring_shift_clk to shift_clk.
  set_max_delay 10000 -ignore_clock_latency -from [get_clocks ring_shift_clk] -to [get_clocks shift_clk]

  # Hold between asynchronous clocks has no fixed edge to check against.
  set_false_path -hold -from [get_clocks shift_clk] -to [get_clocks ring_shift_clk]

  # Nor has hold from ring_shift_clk to shift_clk.
  set_false_path -hold -from [get_clocks ring_shift_clk] -to [get_clocks shift_clk]
}
