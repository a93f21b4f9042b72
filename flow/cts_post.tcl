# ============================================================================
# cts_post.tcl: SRAM leaf buffers, port budgets and timing repair
# ============================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# SRAM leaf buffers
# ----------------------------------------------------------------------------

# Each SRAM hangs on a leaf buffer of its own, driven from the net that feeds
# the nearest register leaf buffers, so it sits at the depth of the registers.
# The leaf name is matched whole, because a glob on clkbuf_leaf_*_clk also
# takes the leaves of ring_clk and put three core SRAMs on the ring tree.
proc leaf_buffers {clock_net} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^clkbuf_leaf_[0-9]+_(.*)$} [$inst getName] -> tree] || $tree ne $clock_net} {
      continue
    }
    set input [$inst findITerm A]
    if {$input ne "NULL" && [$input getNet] ne "NULL"} {
      lappend nets [list $inst [$input getNet]]
    }
  }
  return $nets
}

set leaf_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set index 0
set done {}
foreach entry $::sram_clock_pins {
  lassign $entry macro mterm root_net
  set name [$macro getName]

  if {![dict exists $done $name]} {
    set pin_box [[$macro findITerm [$mterm getName]] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

    # Nearest register leaf buffer of the ungated tree
    set leaf_drivers [leaf_buffers [$root_net getName]]
    set best ""
    set best_distance 0
    foreach candidate $leaf_drivers {
      lassign $candidate buffer parent
      set location [$buffer getLocation]
      set distance [expr {abs([lindex $location 0] - $pin_x) + abs([lindex $location 1] - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $parent
        set best_distance $distance
      }
    }
    if {$best eq ""} {
      set best $root_net
    }

    set buffer [odb::dbInst_create $block $leaf_master "sram_clock_leaf_$index"]
    # A netlist cannot hold a net and a cell of one name.
    set output [odb::dbNet_create $block "sram_clock_net_$index"]
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $output
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    dict set done $name $output
    incr index
  }
  [$macro findITerm [$mterm getName]] connect [dict get $done $name]
}
utl::info FLW 922 "Added $index SRAM clock leaf buffers."

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Port budgets against the built tree
# ----------------------------------------------------------------------------

# The port delays count from the mean clock arrival at the registers, which
# exists only now. The flow's SDC is read again with the tree marked built.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Hold buffers on the pass-through join its fences, which shortens their wires,
# so hold is repaired a second time once they have moved.
repair_timing_helper -setup
repair_timing_helper -hold
source [file join [file dirname [info script]] fence_repeaters.tcl]
detailed_placement
estimate_parasitics -placement
repair_timing_helper -hold
source [file join [file dirname [info script]] fence_repeaters.tcl]
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
