# ============================================================================
# views_liberty.tcl: Liberty timing view of the block at one corner
# ============================================================================

source [file join [file dirname [info script]] views_session.tcl]

foreach name {VIEWS_SDC VIEWS_SLEWS VIEWS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
require_file $::env(VIEWS_SDC)
require_file $::env(VIEWS_SLEWS)

read_sdc $::env(VIEWS_SDC)
read_sdc $::env(VIEWS_SLEWS)
set_propagated_clock [all_clocks]

# The model leaves out port delays, loads and derates, even those of the
# views SDC, and carries the clock insertion as clock tree path arcs. Each
# output gets its latest path only.
set raw $::env(VIEWS_OUT).raw
write_timing_model -library_name isiro_vse_$corner -cell_name isiro_vse $raw

set input [open $raw r]
set text [read $input]
close $input
file delete $raw

# The writer gives the summed cell area without the closing semicolon. The
# view takes the outline's area instead, which the chip's floorplan holds.
set die [$block getDieArea]
set area [format %.4f [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]]
if {[regsub {\n( +)area : [0-9.]+ *;?[ ]*\n} $text "\n\\1area : $area;\n" text] != 1} {
  puts stderr "views_liberty: no cell area in the written model"
  exit 1
}

# The supply ports come out as signal inputs. They become supply pins on
# the corner's voltage, as the LEF has them.
if {![regexp {\n +nom_voltage +: ([0-9.]+);} $text -> volts]} {
  puts stderr "views_liberty: no nominal voltage in the written model"
  exit 1
}
set supplies [format "  voltage_map (VDD, %s);\n  voltage_map (VSS, 0.0);\n" $volts]
regsub {(\n +nom_voltage +: [0-9.]+;\n)} $text "\\1$supplies" text
foreach {name type} {VDD primary_power VSS primary_ground} {
  set pin "\n    pin\\(\"$name\"\\) \\{\n      direction : input;\n      capacitance : 0.0000;\n    \\}\n"
  set supply "\n    pg_pin(\"$name\") {\n      pg_type : $type;\n      voltage_name : \"$name\";\n    }\n"
  if {[regsub $pin $text $supply text] != 1} {
    puts stderr "views_liberty: no port $name in the written model"
    exit 1
  }
}

# The derates and the earliest output paths come later, from flat timing
# (views_ports.tcl, views_corrections.py).
set output [open $::env(VIEWS_OUT) w]
puts -nonewline $output $text
close $output
