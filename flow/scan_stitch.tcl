# ============================================================================
# scan_stitch.tcl: scan chains stitched by placed location
# ============================================================================

# Chains 0 to 15 take the core_clk flops in 16 vertical strips of equal
# count from west to east, and chain 16 takes the ring_clk flops. Each chain
# runs south along the west half of its strip and back north along the east
# half, so both its ends lie near the scan pins on the north edge. SDFH has
# only QN, so every link inverts.

set block [ord::get_db_block]

proc flop_x {inst} {
  return [lindex [$inst getLocation] 0]
}

proc flop_y {inst} {
  return [lindex [$inst getLocation] 1]
}

proc by_x {a b} {
  return [expr {[flop_x $a] - [flop_x $b]}]
}

proc by_y {a b} {
  return [expr {[flop_y $a] - [flop_y $b]}]
}

# Flops behind one clock gate share a branch of the tree, so neighbours on a
# chain are kept on one clock net where possible. Links between branches
# carry their skew and need hold buffers. Each half strip is ordered by clock
# net, the nets by the mean height of their flops, and each net's flops by
# height.
proc order_half {flops direction} {
  set groups {}
  foreach flop $flops {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  set keyed {}
  dict for {net members} $groups {
    set sum 0
    foreach flop $members {
      incr sum [flop_y $flop]
    }
    lappend keyed [list [expr {$sum / [llength $members]}] $net]
  }
  set order {}
  foreach entry [lsort -$direction -integer -index 0 $keyed] {
    set members [dict get $groups [lindex $entry 1]]
    lappend order {*}[lsort -$direction -command by_y $members]
  }
  return $order
}

# Order one strip as a loop that starts and ends at its north end.
proc order_strip {flops} {
  set flops [lsort -command by_x $flops]
  set half [expr {[llength $flops] / 2}]
  set west [order_half [lrange $flops 0 [expr {$half - 1}]] decreasing]
  set east [order_half [lrange $flops $half end] increasing]
  set chain [concat $west $east]

  # A chain must not end on the first stage of a synchronizer, whose output
  # may feed only its second stage in functional mode.
  if {[string match "*sync*stage1*" [[lindex $chain end] getName]]} {
    set chain [concat [lrange $chain 0 end-2] [lindex $chain end] [lindex $chain end-1]]
  }
  return $chain
}

proc stitch_chain {index flops} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]

  set input_net [$scan_in getNet]
  if {$input_net eq "NULL"} {
    set input_net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $input_net
  }

  set previous $input_net
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }

  # The output port was tied low until now: move it to the last QN, through
  # a buffer, and drop the tie cell if nothing else uses it.
  set tied_net [$scan_out getNet]
  $scan_out disconnect

  # Port buffering ran while the port was tied, so the chain end gets a
  # buffer of its own at the pin.
  set pin_box [$scan_out getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_L] "scan_out_buffer_$index"]
  set port_net [odb::dbNet_create $block "scan_out_net_$index"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  set core [$block getCoreArea]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth])}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$tied_net ne "NULL" && [llength [$tied_net getBTerms]] == 0} {
    set loads 0
    foreach iterm [$tied_net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$tied_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tied_net
    }
  }
  utl::info FLW 911 "Chain $index stitched through [llength $flops] flops."
}

proc scan_flops {clock} {
  set flops {}
  foreach cell [get_cells -filter "ref_name =~ SDFH*" [all_registers -clock $clock -cells]] {
    lappend flops [sta::sta_to_db_inst $cell]
  }
  return $flops
}

# ----------------------------------------------------------------------------
# core_clk chains
# ----------------------------------------------------------------------------

set core_flops [lsort -command by_x [scan_flops core_clk]]
set strip_count 16
set total [llength $core_flops]

for {set chain 0} {$chain < $strip_count} {incr chain} {
  set first [expr {$chain * $total / $strip_count}]
  set last [expr {($chain + 1) * $total / $strip_count - 1}]
  stitch_chain $chain [order_strip [lrange $core_flops $first $last]]
}

# ----------------------------------------------------------------------------
# ring_clk chain
# ----------------------------------------------------------------------------

stitch_chain 16 [order_strip [scan_flops ring_clk]]

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------

# scan_en enters through its port buffer, below which timing-driven placement
# has already buffered it. Those buffers go, and the SE pins of the scan flops
# and clock gates get a planned tree below the port buffer.
source [file join [file dirname [info script]] scan_enable.tcl]

set scan_enable [[$block findBTerm scan_en] getNet]
set port_loads [$scan_enable getITerms]
if {[llength $port_loads] == 1} {
  set port_buffer [[lindex $port_loads 0] getInst]
  if {[string match "BUF*" [[$port_buffer getMaster] getName]]} {
    set scan_enable [[$port_buffer findITerm Y] getNet]
  }
}
set removed [remove_tree_buffers $scan_enable]
utl::info FLW 912 "scan_en tree: $removed placement buffers removed, [build_buffer_tree $scan_enable scan_enable]"

source [file join [file dirname [info script]] spare_cells.tcl]
