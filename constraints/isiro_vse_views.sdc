# ============================================================================
# isiro_vse_views.sdc: constraints for writing the Liberty timing views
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

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# scan_en is left free, as in the flow, so that one view carries the checks
# of scan_en at the clock gates and scan flops and the arcs of the scan ports
# for both modes.

# ----------------------------------------------------------------------------
# Drivers
# ----------------------------------------------------------------------------

# No port gets a driving cell. On a clock port its delay would enter every
# arc of the view, and on a data input the chip's own timing already counts
# the delay of the real driver. The views take each input's slew from the
# sign-off driver instead, as measured at each corner by views_slews.tcl.

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

# The sign-off derates. write_timing_model leaves them out, so make views
# times the ports flat under them and writes the result into the views.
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
# Asynchronous resets
# ----------------------------------------------------------------------------

# rst_n and ring_rst_n are asynchronous and meet only the first stage of
# their synchronizers, so the views carry no check on them.
set_false_path -from [get_ports {rst_n ring_rst_n}]
