# ============================================================================
# views_readback.tcl: port timing of the block, flat or by its views
# ============================================================================

# The same constraints are timed on the final database with its parasitics
# (READBACK_ROLE flat), or on the LEF and Liberty views as one macro in a
# wrapper top whose ports connect straight to its pins (READBACK_ROLE macro).
# The macro takes the corner's max view for late and its min view for early
# analysis, as a chip's timing reads them.

proc cannot_run {message} {
  puts stderr "cannot run: $message"
  exit 2
}

foreach name {FLOW_HOME READBACK_ROLE READBACK_OUT VIEWS_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
set role $::env(READBACK_ROLE)
set corner $::env(VIEWS_CORNER)
set library_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

if {$role eq "flat"} {
  source [file join [file dirname [info script]] views_session.tcl]
} elseif {$role eq "macro"} {
  foreach name {READBACK_LEF READBACK_LIBERTY_MAX READBACK_LIBERTY_MIN READBACK_WORK} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
      cannot_run "$name names no file"
    }
  }
  if {$corner ni {SS FF}} {
    cannot_run "VIEWS_CORNER is '$corner', not SS or FF"
  }
  read_lef [file join $::env(FLOW_HOME) platforms asap7 lef asap7_tech_1x_201209.lef]
  read_lef $::env(READBACK_LEF)

  # The input driver of the constraints is the only cell outside the macro.
  read_liberty [lindex [lsort [glob [file join $library_dir "asap7sc7p5t_INVBUF_LVT_${corner}_nldm_2*.lib*"]]] 0]
  read_liberty -max $::env(READBACK_LIBERTY_MAX)
  read_liberty -min $::env(READBACK_LIBERTY_MIN)

  # Wrapper top with the macro's ports, each bus declared from its highest bit
  set master [[ord::get_db] findMaster isiro_vse]
  if {$master eq "NULL"} {
    cannot_run "no macro isiro_vse in $::env(READBACK_LEF)"
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$mterm getName]
    set direction [string tolower [$mterm getIoType]]
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
      if {![info exists width($bus)] || $bit + 1 > $width($bus)} {
        set width($bus) [expr {$bit + 1}]
      }
      set kind($bus) $direction
    } else {
      set width($name) 0
      set kind($name) $direction
    }
  }
  set declarations {}
  set connections {}
  foreach name [lsort [array names width]] {
    set range [expr {$width($name) > 0 ? "\[[expr {$width($name) - 1}]:0\] " : ""}]
    lappend declarations "  $kind($name) $range$name;"
    lappend connections "    .$name\($name\)"
  }
  set wrapper [file join $::env(READBACK_WORK) isiro_vse_wrapper_$corner.v]
  set output [open $wrapper w]
  puts $output "module isiro_vse_wrapper ([join [lsort [array names width]] {, }]);"
  puts $output [join $declarations \n]
  puts $output "  isiro_vse u_block (\n[join $connections ,\n]\n  );"
  puts $output "endmodule"
  close $output
  read_verilog $wrapper
  link_design isiro_vse_wrapper
} else {
  cannot_run "READBACK_ROLE is '$role', not flat or macro"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The functional clocks and budgets, with scan_en free as in the views. The
# budgets count from the clock edge at the clock port, so that the input
# arrivals and the output required times are the same in both roles and the
# rest is what the views carry.
create_clock -name core_clk -period 937.5 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [get_clocks ring_clk]
set_propagated_clock [all_clocks]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port groups: name, direction, clock, budget and ports
set groups {
  axi_in     input  core_clk 375  {axi_arready axi_rid* axi_rdata* axi_rresp* axi_rlast axi_rvalid}
  axi_out    output core_clk 375  {axi_arid* axi_araddr* axi_arlen* axi_arvalid axi_rready}
  stream_in  input  core_clk 515  {query_data* query_valid query_last result_ready}
  stream_out output core_clk 515  {query_ready result_data* result_valid result_last}
  pass_in    input  core_clk 470  {pass_in*}
  pass_out   output core_clk 470  {pass_out*}
  scan_in    input  core_clk 375  {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5]
                                   scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
                                   scan_in[12] scan_in[13] scan_in[14] scan_in[15]}
  scan_out   output core_clk 375  {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5]
                                   scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]
                                   scan_out[12] scan_out[13] scan_out[14] scan_out[15]}
  ring_in    input  ring_clk 1600 {ring_in_data* ring_in_valid scan_in[16]}
  ring_out   output ring_clk 1600 {ring_out_data* ring_out_valid scan_out[16]}
}
foreach {group direction clock budget patterns} $groups {
  set ports [get_ports $patterns]
  if {$direction eq "input"} {
    set_input_delay -min 0 -clock $clock $ports
    set_input_delay -max $budget -clock $clock $ports
  } else {
    set_output_delay -min 0 -clock $clock $ports
    set_output_delay -max $budget -clock $clock $ports
  }
  foreach port $ports {
    set group_of([get_full_name $port]) $group
  }
}

# The resets are asynchronous. The views carry no arc on them, and flat they
# keep the one-cycle bound of the sign-off constraints.
set_max_delay 937.5 -ignore_clock_latency -from [get_ports rst_n]
set_max_delay 4000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
set group_of(rst_n) reset
set group_of(ring_rst_n) reset

# ----------------------------------------------------------------------------
# Port timing
# ----------------------------------------------------------------------------

set output [open $::env(READBACK_OUT) w]
puts $output [join {role corner derate side port group arrival_ps required_ps slack_ps} \t]

proc derate {setting} {
  set srams [get_lib_cells -quiet {*/fakeram7_256x32 */fakeram_256x64 */fakeregfile_128x64}]
  if {$setting eq "signoff"} {
    set_timing_derate -early -cell_delay 0.95
    set_timing_derate -late -cell_delay 1.05
    set_timing_derate -early -net_delay 0.95
    set_timing_derate -late -net_delay 1.05
    if {[llength $srams]} {
      set_timing_derate -early -cell_delay 0.90 $srams
      set_timing_derate -late -cell_delay 1.10 $srams
      set_timing_derate -late -cell_check 1.10 $srams
    }
  } else {
    unset_timing_derate
  }
}

foreach setting {signoff none} {
  derate $setting
  sta::find_requireds
  foreach port [lsort -dictionary [array names group_of]] {
    set pin [sta::get_port_pin_error port [get_ports $port]]
    set vertex [lindex [$pin vertices] 0]

    # An input that nothing reads (axi_rresp[0]) gets a required time of 0.
    set edges [$vertex out_edge_iterator]
    set reads [$edges has_next]
    $edges finish
    if {[sta::pin_direction $pin] eq "input" && !$reads} {
      continue
    }
    foreach side {max min} {
      set path [sta::vertex_worst_slack_path $vertex $side]
      if {$path eq "NULL"} {
        continue
      }
      set arrival [expr {[$path arrival] * 1e12}]
      set required [expr {[$path required] * 1e12}]
      set slack [expr {[$path slack] * 1e12}]
      if {abs($slack) > 1e6} {
        continue
      }
      puts $output [join [list $role $corner $setting $side $port $group_of($port) \
        [format %.2f $arrival] [format %.2f $required] [format %.2f $slack]] \t]
    }
  }
}

# Mean clock arrival at the registers, flat only
if {$role eq "flat"} {
  source /opt/signoff/sdc.tcl
  foreach setting {signoff none} {
    derate $setting
    foreach clock {core_clk ring_clk} {
      puts $output [join [list $role $corner $setting mean $clock latency \
        [format %.2f [mean_clock_arrival $clock]] {} {}] \t]
    }
  }
}
close $output
