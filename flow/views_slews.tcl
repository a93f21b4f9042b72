# ============================================================================
# views_slews.tcl: input slews of the sign-off driver for the views
# ============================================================================

source [file join [file dirname [info script]] views_session.tcl]

foreach name {VIEWS_SDC VIEWS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
require_file $::env(VIEWS_SDC)

read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The views keep the slew that the sign-off driver gives each input at this
# corner, but not its delay, which the chip's timing of its own driver holds.
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]

set output [open $::env(VIEWS_OUT) w]
puts $output "# Input slews of BUFx4_ASAP7_75t_L at $corner, in ps"
foreach port [lsort -dictionary [lmap input [all_inputs] {get_full_name $input}]] {
  set pin [sta::get_port_pin_error port [get_ports $port]]
  foreach side {max min} {
    foreach edge {rise fall} {
      set slew [get_property $pin slew_${side}_$edge]
      if {![string is double -strict $slew] || $slew <= 0} {
        puts stderr "views_slews: no $side $edge slew at $port"
        exit 1
      }
      puts $output [format "set_input_transition -%s -%s %.2f \[get_ports {%s}\]" $edge $side $slew $port]
    }
  }
}
close $output
