# ============================================================================
# views_ports.tcl: flat port timing for the view corrections
# ============================================================================

source [file join [file dirname [info script]] views_session.tcl]

foreach name {VIEWS_SDC VIEWS_SLEWS VIEWS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
require_file $::env(VIEWS_SDC)
require_file $::env(VIEWS_SLEWS)

# The same constraints and input slews as the writer's session, with the
# sign-off derates of the views SDC in force
read_sdc $::env(VIEWS_SDC)
read_sdc $::env(VIEWS_SLEWS)
set_propagated_clock [all_clocks]

# Clock by name, and the port that it enters at
foreach clock [all_clocks] {
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    cannot_run "clock [get_name $clock] has [llength $sources] sources, not one"
  }
  set clock_port([get_name $clock]) [get_full_name [lindex $sources 0]]
}

set output [open $::env(VIEWS_OUT) w]
puts $output [join {kind port clock_pin side rf derate value_ps} \t]

# ----------------------------------------------------------------------------
# Clock-to-output
# ----------------------------------------------------------------------------

# Latest and earliest arrival at each output for each launching clock, with
# the derates and without. Like the writer, the output carries no load
# beyond its own net. A path's tag names its clock and edge, for example
# "22252 default ^min core_clk ^ clk_src clk ...". Paths from constants
# carry no clock and are left out.
foreach derate {signoff none} {
  if {$derate eq "none"} {
    unset_timing_derate
  }
  sta::find_requireds
  foreach port [lsort -dictionary [lmap item [all_outputs] {get_full_name $item}]] {
    set vertex [lindex [[sta::get_port_pin_error port [get_ports $port]] vertices] 0]
    foreach side {max min} {
      foreach rf {rise fall} {
        array unset extreme
        set paths [$vertex path_iterator $rf $side]
        while {[$paths has_next]} {
          set path [$paths next]
          set tag [$path tag]
          if {![regexp {^[0-9]+ \S+ [\^v](min|max) (\S+) ([\^v]) } $tag -> tag_side clock edge]} {
            continue
          }
          if {![info exists clock_port($clock)] || $tag_side ne $side} {
            puts stderr "views_ports: unexpected path tag '$tag' at $port"
            exit 1
          }
          if {$edge ne "^"} {
            puts stderr "views_ports: $port is launched by a falling edge of $clock"
            exit 1
          }
          set arrival [expr {[$path arrival] * 1e12}]
          if {![info exists extreme($clock)]
              || ($side eq "max" && $arrival > $extreme($clock))
              || ($side eq "min" && $arrival < $extreme($clock))} {
            set extreme($clock) $arrival
          }
        }
        $paths finish
        foreach clock [lsort [array names extreme]] {
          puts $output [join [list output $port $clock_port($clock) $side $rf $derate \
            [format %.4f $extreme($clock)]] \t]
        }
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Input checks
# ----------------------------------------------------------------------------

# The margin of an input against a capturing clock is the writer's own:
# data delay less capture clock delay plus the check for setup, the reverse
# for hold, the largest over all endpoints. The input delay's clock only
# sets which edges are paired, so one clock serves every port. Within a
# path group the worst slack is the largest margin. The views SDC is read
# again for its derates.
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set inputs {}
foreach port [all_inputs] {
  if {![sta::is_clock_src [sta::get_port_pin $port]]} {
    lappend inputs [get_full_name $port]
  }
}
set_input_delay 0 -clock core_clk [get_ports $inputs]

# A path from an input has no launch clock path, so neither clock
# reconvergence pessimism nor the paths that registers launch bear on its
# margins. Leaving both out of the search more than halves its time.
sta::set_crpr_enabled 0
set_disable_timing [all_registers -edge_triggered -output_pins]

foreach port [lsort -dictionary $inputs] {
  foreach rf {rise fall} {
    array unset largest
    foreach end [find_timing_paths -${rf}_from [get_ports $port] -path_delay min_max \
                   -group_path_count 1 -endpoint_path_count 1] {
      set clock [get_name [$end target_clk]]
      if {![info exists clock_port($clock)]} {
        puts stderr "views_ports: $port reaches [get_full_name [$end pin]] with no known clock"
        exit 1
      }
      if {[[$end target_clk_edge] transition] ne "^"} {
        puts stderr "views_ports: $port is captured by a falling edge of $clock"
        exit 1
      }
      set data [expr {[[$end path] arrival] * 1e12}]
      set latency [expr {[$end target_clk_delay] * 1e12}]
      set check [expr {[$end margin] * 1e12}]
      if {[$end min_max] eq "max"} {
        set key "$clock setup"
        set margin [expr {$data - $latency + $check}]
      } else {
        set key "$clock hold"
        set margin [expr {$latency - $data + $check}]
      }
      if {![info exists largest($key)] || $margin > $largest($key)} {
        set largest($key) $margin
      }
    }
    foreach key [lsort [array names largest]] {
      lassign $key clock side
      puts $output [join [list check $port $clock_port($clock) $side $rf signoff \
        [format %.4f $largest($key)]] \t]
    }
  }
}
close $output
