# ============================================================================
# check_stage_balance.tcl: score pipeline stage delays at SS
# ============================================================================

# Usage: DATABASE=design.odb [SDC=modes.sdc] [SPEF=design.spef]
#        openroad -exit check_stage_balance.tcl
# The stage delay is the clock period less the worst setup slack of the
# stage's register-to-register paths, so it holds the clock-to-output delay,
# the logic, the wires, the setup time, the skew and the uncertainty. The
# worst delays of S1 to S6 must lie within 140 ps of each other.

source [file join [file dirname [info script]] timing_session.tcl]

set spread_limit 140.0

# Registers that launch and capture each stage. S5 ends at the part compare
# registers, and S6 at the beam entries and at the enables of their clock
# gates, where the insert decision lands.
set multiply u_multiply_array
set beam u_beam_unit
set stages [list \
  S1 [list $multiply/g_pair*.code* $multiply/g_pair*.negative* $multiply/g_pair*.one* $multiply/g_pair*.two*] \
     [list $multiply/g_pair*.pair_sum* $multiply/g_pair*.pair_carry*] \
  S2 [list $multiply/g_pair*.pair_sum* $multiply/g_pair*.pair_carry*] \
     [list $multiply/reduce_row*] \
  S3 [list $multiply/reduce_row* $multiply/accumulate_sum* $multiply/accumulate_carry*] \
     [list $multiply/accumulate_sum* $multiply/accumulate_carry*] \
  S4 [list $multiply/accumulate_sum* $multiply/accumulate_carry*] \
     [list $multiply/g_score*.copy_value*] \
  S5 [list $multiply/g_score*.copy_value* $multiply/g_score*.copy_id* $beam/g_entry*.stored_score* \
       $beam/g_entry*.stored_id*] \
     [list $beam/g_entry*.part_greater* $beam/g_entry*.part_equal* $beam/g_entry*.gate_greater* \
       $beam/g_entry*.gate_equal*] \
  S6 [list $beam/g_entry*.part_greater* $beam/g_entry*.part_equal* $beam/g_entry*.gate_greater* \
       $beam/g_entry*.gate_equal* $beam/g_insert*.insert_copy* $beam/entry_valid*] \
     [list $beam/g_entry*.stored_score* $beam/g_entry*.stored_id* $beam/entry_valid* \
       $beam/entry_expanded* $beam/g_entry*.u_entry_gate/u_icg]]

foreach cell [all_registers -cells] {
  set ::is_flop([get_full_name $cell]) 1
  set ::is_register([get_full_name $cell]) 1
}
foreach cell [get_cells -hierarchical -filter "ref_name =~ ICG*" *] {
  set ::is_register([get_full_name $cell]) 1
}

proc registers {patterns} {
  set found {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      if {[info exists ::is_register([get_full_name $cell])]} {
        lappend found $cell
      }
    }
  }
  return $found
}

set period [get_property [get_clocks core_clk] period]
set delays {}
foreach {stage from to} $stages {
  set launch [registers $from]
  set capture [registers $to]
  if {[llength $launch] == 0 || [llength $capture] == 0} {
    puts "cannot run: $stage names no registers ($from -> $to)"
    puts "FAIL"
    exit 2
  }
  set paths [find_timing_paths -path_delay max -from $launch -to $capture -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "cannot run: $stage has no timed path"
    puts "FAIL"
    exit 2
  }
  set path [lindex $paths 0]
  set delay [expr {$period - [sta::time_sta_ui [$path slack]]}]
  dict set delays $stage $delay

  # The launching flop is the first flop on the path, past the clock gates
  set start ""
  foreach pin [lreverse [[$path path] pins]] {
    set instance [file dirname [get_full_name $pin]]
    if {[info exists ::is_flop($instance)]} {
      set start $instance
      break
    }
  }
  puts [format "%-3s %7.1f ps  %s -> %s" $stage $delay $start [get_full_name [$path pin]]]
}

set values [dict values $delays]
set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
puts [format "spread %.1f ps, limit %.0f ps" $spread $spread_limit]
if {$spread > $spread_limit} {
  puts "FAIL"
  exit 1
}
puts "PASS"
