# ============================================================================
# report_hold_buffers.tcl: hold buffers by path class
# ============================================================================

# Usage: DATABASE=design.odb [SPEF=design.spef] [SDC=modes.sdc]
#        openroad -exit report_hold_buffers.tcl
# Hold repair names its buffers hold<N>, in the module of the load it buffers.
# Each buffer takes the class of the worst hold path through it, at FF unless
# CORNERS says otherwise. The flow SDC is the default because it leaves
# scan_en free, so the scan links are timed together with the functional
# paths, as repair saw them.

if {![info exists ::env(CORNERS)]} {
  set ::env(CORNERS) fast
}

# A database with hold buffers has its clock tree built.
if {(![info exists ::env(SPEF)] || $::env(SPEF) eq "") && ![info exists ::env(GLOBAL_ROUTE)]} {
  set ::env(POST_CTS) 1
}

source [file join [file dirname [info script]] timing_session.tcl]

proc cannot_run {message} {
  puts "cannot run: $message"
  puts "FAIL"
  exit 2
}

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------

set buffers {}
foreach inst [$block getInsts] {
  if {[regexp {(^|/)hold[0-9]+$} [$inst getName]]} {
    lappend buffers $inst
  }
}
if {[llength $buffers] == 0} {
  cannot_run "no hold buffers (hold<N>) in $database"
}

# ----------------------------------------------------------------------------
# Path ends
# ----------------------------------------------------------------------------

# Kind of a path start or end: port, sram, flop, gate (clock gate) or cell
proc pin_kind {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set cell_name [get_property [$pin instance] ref_name]
  set master [[ord::get_db] findMaster $cell_name]
  if {$master ne "NULL" && [$master isBlock]} {
    return sram
  }
  if {[regexp {^(DFF|SDF|ASYNC_DFF)} $cell_name]} {
    return flop
  }
  if {[regexp {^ICG} $cell_name]} {
    return gate
  }
  return cell
}

# Port bus, or the unit that holds the cell
proc pin_group {pin kind} {
  set name [get_full_name $pin]
  if {$kind eq "port"} {
    regsub {\[[0-9]+\]$} $name {} name
    return "port $name"
  }
  set unit [lindex [split $name /] 0]
  if {$kind eq "sram"} {
    return "$unit SRAM"
  }
  return $unit
}

proc path_class {start_kind end_kind end_pin} {
  if {$end_kind eq "sram"} {
    return "SRAM inputs"
  }
  if {$end_kind ne "flop"} {
    return other
  }
  switch $start_kind {
    port {
      return ports
    }
    sram {
      return [expr {$end_pin eq "D" ? "SRAM outputs" : "other"}]
    }
    flop {
      switch $end_pin {
        SI {
          return "scan links"
        }
        D {
          return "short datapath"
        }
      }
    }
  }
  return other
}

# ----------------------------------------------------------------------------
# Classification
# ----------------------------------------------------------------------------

set classes {"scan links" "SRAM outputs" "SRAM inputs" ports "short datapath" other}
foreach class $classes {
  dict set count $class 0
  dict set area $class 0.0
  dict set endpoints $class {}
  dict set worst $class {}
}
set groups [dict create]

foreach inst $buffers {
  set name [$inst getName]
  set output [sta::find_pin "$name/Y"]
  if {$output eq "NULL" || $output eq ""} {
    cannot_run "cannot classify $name: no output pin in the timing graph"
  }
  set paths [find_timing_paths -through $output -path_delay min -group_path_count 1]
  if {[llength $paths] == 0} {
    cannot_run "cannot classify $name: no timed hold path passes through it"
  }

  set path ""
  set slack 0.0
  foreach candidate $paths {
    set candidate_slack [get_property $candidate slack]
    if {$path eq "" || $candidate_slack < $slack} {
      set path $candidate
      set slack $candidate_slack
    }
  }
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set start_kind [pin_kind $start]
  set end_kind [pin_kind $end]
  set end_pin [expr {$end_kind eq "port" ? "" : [get_property $end lib_pin_name]}]
  set class [path_class $start_kind $end_kind $end_pin]

  set master [$inst getMaster]
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] \
    + double([$master getWidth]) * [$master getHeight] / ($microns * $microns)}]
  dict set endpoints $class [get_full_name $end] 1
  dict set worst $class "[get_full_name $start] -> [get_full_name $end]" $slack

  regsub {\[[0-9]+\]$} $end_pin {} end_bus
  set group "$class|[pin_group $start $start_kind] -> [pin_group $end $end_kind] $end_bus"
  dict incr groups $group
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set parasitics [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne "" ? [file tail $::env(SPEF)] \
  : "estimated"}]
puts ""
puts "Hold buffers of [file tail $database] by path class, corners $::env(CORNERS),\
  parasitics $parasitics, constraints [file tail $sdc]"
puts ""
puts [format "%-16s %8s %10s %10s %10s" class buffers "area um2" endpoints "worst ps"]
set total_count 0
set total_area 0.0
foreach class $classes {
  set slacks [lsort -real [dict values [dict get $worst $class]]]
  set worst_slack -
  if {[llength $slacks] > 0} {
    set worst_slack [format "%+.1f" [lindex $slacks 0]]
  }
  puts [format "%-16s %8d %10.2f %10d %10s" $class [dict get $count $class] [dict get $area $class] \
    [dict size [dict get $endpoints $class]] $worst_slack]
  incr total_count [dict get $count $class]
  set total_area [expr {$total_area + [dict get $area $class]}]
}
puts [format "%-16s %8d %10.2f" total $total_count $total_area]

puts ""
puts "Largest groups (class, start -> end pin, buffers):"
set rows {}
dict for {key buffer_count} $groups {
  lappend rows [list $buffer_count {*}[split $key |]]
}
foreach row [lrange [lsort -integer -decreasing -index 0 $rows] 0 19] {
  lassign $row buffer_count class route
  puts [format "  %-16s %-52s %6d" $class $route $buffer_count]
}

puts ""
puts "Worst hold paths through a hold buffer, per class (ps):"
foreach class $classes {
  set ranked {}
  dict for {route slack} [dict get $worst $class] {
    lappend ranked [list $slack $route]
  }
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 2] {
    puts [format "  %-16s %+7.1f  %s" $class {*}$entry]
  }
}
