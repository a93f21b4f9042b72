# ============================================================================
# report_risks.tcl: figures of the known layout risks
# ============================================================================

# Usage: DATABASE=design.odb [SPEF=design.spef] [SDC=modes.sdc] [CORNERS=...]
#        openroad -exit report_risks.tcl
# Setup is timed at SS. Hold is timed at SS and FF unless CORNERS names one
# corner.

if {![info exists ::env(CORNERS)]} {
  set ::env(CORNERS) "slow fast"
}

proc cannot_run {message} {
  puts "cannot run: $message"
  exit 2
}

# A database, SPEF or SDC that does not read ends the run here.
if {[catch {source [file join [file dirname [info script]] timing_session.tcl]} message]} {
  cannot_run $message
}

proc require_cells {pattern {filter ""}} {
  if {$filter eq ""} {
    set cells [get_cells -quiet $pattern]
  } else {
    set cells [get_cells -quiet -filter $filter $pattern]
  }
  if {[llength $cells] == 0} {
    cannot_run "no cells match $pattern"
  }
  return $cells
}

# Worst path of one path set, in ps
proc worst_slack {min_max corner args} {
  set options [list -path_delay $min_max -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $::corners] > 1} {
    lappend options -corner $corner
  }
  set paths [find_timing_paths {*}$options {*}$args]
  if {[llength $paths] == 0} {
    cannot_run "no $min_max path for $args"
  }
  return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

set setup_corner [lindex $corners 0]
set corner_label {slow SS fast FF}
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

puts "Database    $database"
puts "Parasitics  [expr {[info exists ::env(SPEF)] && $::env(SPEF) ne "" ? $::env(SPEF) : "estimated"}]"
puts "Constraints $sdc"
puts ""

# ----------------------------------------------------------------------------
# Risk 1: weight register and beat select
# ----------------------------------------------------------------------------

proc is_repeater {cell_name} {
  return [regexp {^(BUF|INV|HB[0-9]|CKINV|CKBUF)} $cell_name]
}

# Walks one net and the repeaters below it, and returns the cell inputs
# reached. Repeaters that synthesis did not name (_<N>_) were added by the
# flow.
proc walk_net {net} {
  if {[info exists ::walked([get_full_name $net])]} {
    return 0
  }
  set ::walked([get_full_name $net]) 1
  incr ::tree(nets)
  set loads 0
  set fanout 0
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    incr fanout
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} {
      cannot_run "no slew at [get_full_name $pin]"
    }
    if {$slew > $::tree(slew)} {
      set ::tree(slew) $slew
      set ::tree(slew_pin) [get_full_name $pin]
    }
    set instance [$pin instance]
    if {![is_repeater [[$instance cell] name]]} {
      incr loads
      continue
    }
    incr ::tree(repeaters)
    if {![regexp {^_[0-9]+_$} [lindex [split [get_full_name $instance] /] end]]} {
      incr ::tree(inserted)
    }
    foreach output [get_pins -of_objects $instance -filter "direction == output"] {
      foreach below [get_nets -quiet -of_objects $output] {
        incr loads [walk_net $below]
      }
    }
  }
  set ::tree(fanout) [expr {max($::tree(fanout), $fanout)}]
  return $loads
}

proc report_tree {label roots} {
  array unset ::walked
  array set ::tree {nets 0 repeaters 0 inserted 0 fanout 0 slew 0.0 slew_pin ""}
  set widest 0
  foreach net $roots {
    set widest [expr {max($widest, [walk_net $net])}]
  }
  puts [format "  %-40s %8d" "$label, root nets" [llength $roots]]
  puts [format "  %-40s %8d" "$label, nets with repeaters" $::tree(nets)]
  puts [format "  %-40s %8d" "$label, repeaters" $::tree(repeaters)]
  puts [format "  %-40s %8d" "$label, flow-inserted repeaters" $::tree(inserted)]
  puts [format "  %-40s %8d" "$label, largest fanout of one net" $::tree(fanout)]
  puts [format "  %-40s %8d" "$label, most loads of one root" $widest]
  puts [format "  %-40s %8.1f ps  %s" "$label, worst slew at a load" $::tree(slew) $::tree(slew_pin)]
}

proc output_nets {cells} {
  set nets {}
  foreach pin [get_pins -of_objects $cells -filter "direction == output"] {
    lappend nets {*}[get_nets -quiet -of_objects $pin]
  }
  return $nets
}

puts "Risk 1: weight register and beat select"

set weights [require_cells u_multiply_array/g_weight*.slot_weight*]
set selects [require_cells u_multiply_array/g_pair*.select_copy*]
puts [format "  %-40s %8d" "weight register flops" [llength $weights]]
report_tree "weight register" [output_nets $weights]
puts [format "  %-40s %8.1f ps" "weight register, worst setup slack" \
  [worst_slack max $setup_corner -from $weights]]

puts [format "  %-40s %8d" "beat select flops" [llength $selects]]
report_tree "beat select" [output_nets $selects]
puts [format "  %-40s %8.1f ps" "beat select, worst setup slack" \
  [worst_slack max $setup_corner -from $selects]]

# The shift enable reaches the 32 clock gates of the weight register, and the
# write data enters at slot 127.
set load_nets {}
foreach pattern {weight_shift weight_data* u_multiply_array/weight_enable} {
  set nets [get_nets -quiet $pattern]
  if {[llength $nets] == 0} {
    cannot_run "no net matches $pattern"
  }
  lappend load_nets {*}$nets
}
report_tree "weight load" $load_nets
puts [format "  %-40s %8.1f ps" "weight load, worst setup slack" \
  [worst_slack max $setup_corner -through $load_nets]]
puts ""

# ----------------------------------------------------------------------------
# Risk 2: buffer read into the array
# ----------------------------------------------------------------------------

puts "Risk 2: vector buffer read"

set macros [require_cells u_vector_buffer/g_bank*.u_vector/u_macro]
set read_pins [get_pins -of_objects $macros -filter "direction == output"]
set options [list -path_delay max -through $read_pins -group_path_count 100000 -endpoint_path_count 1]
if {[llength $corners] > 1} {
  lappend options -corner $setup_corner
}
set array_ends {}
set other_ends 0
foreach end [find_timing_paths {*}$options] {
  if {[string match u_multiply_array/* [get_full_name [$end pin]]]} {
    lappend array_ends $end
  } else {
    incr other_ends
  }
}
if {[llength $array_ends] == 0} {
  cannot_run "no path from the vector SRAM outputs to u_multiply_array"
}

set worst [lindex $array_ends 0]
foreach end $array_ends {
  if {[$end slack] < [$worst slack]} {
    set worst $end
  }
}

# Launch is the SRAM's read clock, so the read delay counts from the clock's
# late arrival at rclk, as the path does. A pin property query can free the
# path ends, so the path is read first.
set slack [sta::time_sta_ui [$worst slack]]
set arrival [sta::time_sta_ui [$worst data_arrival_time]]
set launch [[[$worst path] start_path] pin]
set endpoint [get_full_name [$worst pin]]
set clock_pin [[$launch instance] find_pin rclk]
if {$clock_pin eq "NULL"} {
  cannot_run "no rclk pin on [get_full_name [$launch instance]]"
}
set clock_arrival [get_property $clock_pin arrival_max_rise]
set clock_slew 0.0
foreach macro $macros {
  set clock_slew [expr {max($clock_slew, [get_property [$macro find_pin rclk] slew_max])}]
}

puts [format "  %-40s %8d" "SRAM macros" [llength $macros]]
puts [format "  %-40s %8d" "read data pins" [llength $read_pins]]
puts [format "  %-40s %8d" "array endpoints" [llength $array_ends]]
puts [format "  %-40s %8d" "other endpoints" $other_ends]
puts [format "  %-40s %8.1f ps" "worst setup slack" $slack]
puts [format "  %-40s %8.1f ps" "data arrival at the array register" $arrival]
puts [format "  %-40s %8.1f ps" "clock arrival at the SRAM" $clock_arrival]
puts [format "  %-40s %8.1f ps" "SRAM clock to array register" [expr {$arrival - $clock_arrival}]]
puts [format "  %-40s %8.1f ps" "worst clock slew at rclk" $clock_slew]
puts "  worst path  [get_full_name $launch] -> $endpoint"
puts ""

# ----------------------------------------------------------------------------
# Risk 3: pass-through paths
# ----------------------------------------------------------------------------

puts "Risk 3: pass-through"

# Synthesis may name stage 2 after the output port, so every pass-through
# flop that is not stage 1 is stage 2.
set pass_flops [require_cells u_pass_through/* "ref_name =~ SDFH*"]
set stage1 [require_cells u_pass_through/stage1* "ref_name =~ SDFH*"]
set stage2 {}
foreach cell $pass_flops {
  if {![string match u_pass_through/stage1* [get_full_name $cell]]} {
    lappend stage2 $cell
  }
}
set inputs [get_ports -quiet pass_in*]
set outputs [get_ports -quiet pass_out*]
if {[llength $stage2] == 0 || [llength $inputs] == 0 || [llength $outputs] == 0} {
  cannot_run "pass-through stage 2 or ports not found"
}

puts [format "  %-40s %8d" "flops" [llength $pass_flops]]
puts [format "  %-40s %8d" "stage 1 flops" [llength $stage1]]
puts [format "  %-40s %8d" "stage 2 flops" [llength $stage2]]
set segments [list \
  "pass_in to stage 1"  [list -from $inputs -to $stage1] \
  "stage 1 to stage 2"  [list -from $stage1 -to $stage2] \
  "stage 2 to pass_out" [list -from $stage2 -to $outputs]]
foreach {label range} $segments {
  set line [format "  %-20s setup %s %7.1f ps" $label [dict get $corner_label $setup_corner] \
    [worst_slack max $setup_corner {*}$range]]
  foreach corner $corners {
    append line [format "   hold %s %7.1f ps" [dict get $corner_label $corner] \
      [worst_slack min $corner {*}$range]]
  }
  puts $line
}
puts ""

# ----------------------------------------------------------------------------
# Routing by layer
# ----------------------------------------------------------------------------

# The pass-through band is the height of the two fences across the core.
set core [$block getCoreArea]
set band_left [$core xMin]
set band_right [$core xMax]
set fence [$block findRegion pass_stage1]
if {$fence eq "NULL"} {
  cannot_run "no region pass_stage1 in $database"
}
set box [lindex [$fence getBoundaries] 0]
set band_bottom [$box yMin]
set band_top [$box yMax]

# The band is cut into 20 columns for the peak share.
set columns 20
set column_width [expr {double($band_right - $band_left) / $columns}]

set tech [[ord::get_db] getTech]
set layers {M2 M3 M4 M5 M6 M7}
set band_layers {M4 M5 M6 M7}
foreach name $layers {
  set length($name) 0.0
  set band_length($name) 0.0
  set pass_length($name) 0.0
  for {set column 0} {$column < $columns} {incr column} {
    set used($name,$column) 0.0
  }
}

# Adds the part of [low, high] along x that lies in each column to a table
# of columns (used or capacity)
proc add_span {table name low high} {
  upvar #0 $table columns_of
  set first [expr {max(0, int(floor(($low - $::band_left) / $::column_width)))}]
  set last [expr {min($::columns - 1, int(floor(($high - $::band_left) / $::column_width)))}]
  for {set column $first} {$column <= $last} {incr column} {
    set left [expr {$::band_left + $column * $::column_width}]
    set part [expr {min($high, $left + $::column_width) - max($low, $left)}]
    if {$part > 0} {
      set columns_of($name,$column) [expr {$columns_of($name,$column) + $part}]
    }
  }
}

# Adds a length to the column that holds x
proc add_point {table name x length} {
  upvar #0 $table columns_of
  set column [expr {min($::columns - 1, max(0, int(floor(($x - $::band_left) / $::column_width))))}]
  set columns_of($name,$column) [expr {$columns_of($name,$column) + $length}]
}

# Signal wire length is the centerline of each routed segment, its box less
# one wire width. Nets that touch a pass-through port or cell are counted on
# their own as well.
set routed 0
set unrouted 0
set path [odb::dbWirePath]
set shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unrouted
    }
    continue
  }
  incr routed
  set is_pass 0
  foreach bterm [$net getBTerms] {
    if {[string match pass_* [$bterm getName]]} {
      set is_pass 1
    }
  }
  foreach iterm [$net getITerms] {
    if {[string match u_pass_through/* [[$iterm getInst] getName]]} {
      set is_pass 1
    }
  }
  set iterator [odb::dbWirePathItr]
  $iterator begin $wire
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $shape]} {
      set segment [odb::dbWirePathShape_shape_get $shape]
      if {[$segment isVia]} {
        continue
      }
      set name [[$segment getTechLayer] getName]
      if {![info exists length($name)]} {
        continue
      }
      set x_low [$segment xMin]
      set x_high [$segment xMax]
      set y_low [$segment yMin]
      set y_high [$segment yMax]
      set half [expr {min($x_high - $x_low, $y_high - $y_low) / 2.0}]
      if {$x_high - $x_low >= $y_high - $y_low} {
        set x_low [expr {$x_low + $half}]
        set x_high [expr {$x_high - $half}]
        set y_low [expr {($y_low + $y_high) / 2.0}]
        set y_high $y_low
      } else {
        set y_low [expr {$y_low + $half}]
        set y_high [expr {$y_high - $half}]
        set x_low [expr {($x_low + $x_high) / 2.0}]
        set x_high $x_low
      }
      set length($name) [expr {$length($name) + ($x_high - $x_low) + ($y_high - $y_low)}]

      # Part inside the band
      set x_low [expr {max($x_low, $band_left)}]
      set x_high [expr {min($x_high, $band_right)}]
      set y_low [expr {max($y_low, $band_bottom)}]
      set y_high [expr {min($y_high, $band_top)}]
      if {$x_low > $x_high || $y_low > $y_high} {
        continue
      }
      set inside [expr {($x_high - $x_low) + ($y_high - $y_low)}]
      set band_length($name) [expr {$band_length($name) + $inside}]
      if {$is_pass} {
        set pass_length($name) [expr {$pass_length($name) + $inside}]
      }
      if {$x_high > $x_low} {
        add_span used $name $x_low $x_high
      } else {
        add_point used $name $x_low [expr {$y_high - $y_low}]
      }
    }
  }
}
if {$routed == 0} {
  cannot_run "no routed signal wires in $database"
}

# Blockages of each band layer: power straps and macro obstructions, each
# grown by the layer's spacing and half its width, since a track closer than
# that cannot take a wire.
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  foreach obstruction [$master getObstructions] {
    lappend macro_boxes [[$obstruction getTechLayer] getName] [$inst getBBox]
  }
}
foreach name $band_layers {
  set blocked($name) {}
}
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia]} {
        continue
      }
      set name [[$sbox getTechLayer] getName]
      if {[info exists blocked($name)]} {
        lappend blocked($name) [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
      }
    }
  }
}
foreach {name box} $macro_boxes {
  if {[info exists blocked($name)]} {
    lappend blocked($name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Parts of [low, high] that no interval covers
proc free_spans {intervals low high} {
  set spans {}
  set start $low
  foreach interval [lsort -real -index 0 $intervals] {
    lassign $interval from to
    if {$to <= $from} {
      continue
    }
    if {$from > $start} {
      lappend spans [list $start $from]
    }
    set start [expr {max($start, $to)}]
  }
  if {$start < $high} {
    lappend spans [list $start $high]
  }
  return $spans
}

# Free track length in each column. A horizontal track runs the band's width
# and a vertical one its height.
foreach name $band_layers {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    cannot_run "no track grid on $name"
  }
  set grow [expr {[$layer getSpacing] + [$layer getWidth] / 2.0}]
  set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set tracks($name) 0
  set total_capacity($name) 0.0
  set total_free($name) 0.0
  for {set column 0} {$column < $columns} {incr column} {
    set capacity($name,$column) 0.0
  }
  if {$horizontal} {
    set positions [$grid getGridY]
    set low_edge $band_bottom
    set high_edge $band_top
  } else {
    set positions [$grid getGridX]
    set low_edge $band_left
    set high_edge $band_right
  }
  foreach position $positions {
    if {$position < $low_edge || $position > $high_edge} {
      continue
    }
    incr tracks($name)
    set intervals {}
    foreach box $blocked($name) {
      lassign $box x_low y_low x_high y_high
      if {$horizontal && $position > $y_low - $grow && $position < $y_high + $grow} {
        lappend intervals [list [expr {max($x_low, $band_left)}] [expr {min($x_high, $band_right)}]]
      } elseif {!$horizontal && $position > $x_low - $grow && $position < $x_high + $grow} {
        lappend intervals [list [expr {max($y_low, $band_bottom)}] [expr {min($y_high, $band_top)}]]
      }
    }
    if {$horizontal} {
      set spans [free_spans $intervals $band_left $band_right]
      set total_capacity($name) [expr {$total_capacity($name) + $band_right - $band_left}]
    } else {
      set spans [free_spans $intervals $band_bottom $band_top]
      set total_capacity($name) [expr {$total_capacity($name) + $band_top - $band_bottom}]
    }
    foreach span $spans {
      lassign $span low high
      set total_free($name) [expr {$total_free($name) + $high - $low}]
      if {$horizontal} {
        add_span capacity $name $low $high
      } else {
        add_point capacity $name $position [expr {$high - $low}]
      }
    }
  }
  if {$tracks($name) == 0} {
    cannot_run "no $name track in the pass-through band"
  }
}

puts "Routing"
puts [format "  %-40s %8d" "routed signal nets" $routed]
puts [format "  %-40s %8d" "unrouted signal nets" $unrouted]
puts "  Signal wire length, whole block:"
foreach name $layers {
  puts [format "    %-4s %10.1f um" $name [expr {$length($name) / $microns}]]
}
puts [format "  Pass-through band: x %.2f to %.2f um, y %.2f to %.2f um (fence height)" \
  [expr {double($band_left) / $microns}] [expr {double($band_right) / $microns}] \
  [expr {double($band_bottom) / $microns}] [expr {double($band_top) / $microns}]]
puts "  Track use in the band: signal wire over free track length. Free track is"
puts "  the tracks in the band less power straps and macro obstructions, grown by"
puts "  the spacing and half a wire width. Pass is the wire of nets that touch a"
puts "  pass-through port or cell. Peak is the worst of $columns columns."
puts [format "    %-4s %6s %10s %10s %10s %10s %7s %7s" \
  layer tracks "track um" "blocked um" "signal um" "pass um" "use" "peak"]
foreach name $band_layers {
  set free $total_free($name)
  if {$free <= 0} {
    cannot_run "no free $name track in the pass-through band"
  }
  set peak 0.0
  for {set column 0} {$column < $columns} {incr column} {
    if {$capacity($name,$column) > 0} {
      set peak [expr {max($peak, $used($name,$column) / $capacity($name,$column))}]
    }
  }
  puts [format "    %-4s %6d %10.1f %10.1f %10.1f %10.1f %6.1f%% %6.1f%%" $name $tracks($name) \
    [expr {$total_capacity($name) / $microns}] [expr {($total_capacity($name) - $free) / $microns}] \
    [expr {$band_length($name) / $microns}] [expr {$pass_length($name) / $microns}] \
    [expr {100.0 * $band_length($name) / $free}] [expr {100.0 * $peak}]]
}
