# ============================================================================
# scan_enable.tcl: planned buffer trees for high-fanout nets
# ============================================================================

# ----------------------------------------------------------------------------
# Limits of one buffer
# ----------------------------------------------------------------------------

# The limits hold the slowest load at 250 ps at FF: the 320 ps Liberty limit,
# less the 10% that repair keeps (SLEW_MARGIN), less the 15% that detailed
# routing added to scan_en over global route in run 08.
#
# The figures come from the FF LVT Liberty tables and the platform's wire RC
# on M2, the most resistive signal layer:
#
#   BUFx6f_ASAP7_75t_L     A pin 1.39 fF, output slew 4 + 0.93 ps/fF at 80 ps in
#   SDFHx4 SE (worst flop) 1.40 fF, ICGx1 SE 0.47 fF
#   M2                     46.2 ohm/um, 0.185 fF/um, 17.2 ohm a via cut
#
# A net of n loads within a box of half-perimeter H (um) is taken to hold
# 2H of wire, and its farthest load to lie H of wire and six cuts away:
#
#   C    = 1.40 n + 0.37 H                  fF
#   R    = 46.2 H + 100                     ohm
#   slew = 4 + 0.93 C + 1.1 R C / 1000      ps
#
# The factor 1.1 is half of ln 9, as the load capacitance is spread along the
# wire. On run 08's worst scan_en net (a BUFx12f with 60 ps of its own, 104
# fF, its farthest load 49 um away) the sum gives 328 ps, against 330.5 ps
# extracted.
#
# A leaf buffer drives scan pins. A branch buffer drives the buffers of the
# parts below it; with only two, they sit near a line through it, so its net
# holds about H of wire and C = 2.8 + 0.185 H.
#
#   buffer   loads   H (um)   C (fF)   R (ohm)   slew (ps)
#   leaf     32      40       59.6     1950      187
#   branch   8       80       40.7     3800      212
#   branch   2       120      25.0     5640      182
set ::tree_buffer_cell   BUFx6f_ASAP7_75t_L
set ::tree_leaf_loads    32
set ::tree_leaf_span     40.0
set ::tree_branch_rules  {{8 80.0} {2 120.0}}

# ----------------------------------------------------------------------------
# Tree construction
# ----------------------------------------------------------------------------

proc tree_load_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [list $x $y]
}

# Half-perimeter in um of the box around {x y iterm} entries
proc tree_span {entries} {
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  return [ord::dbu_to_microns [expr {$dx + $dy}]]
}

proc tree_centroid {entries} {
  set sum_x 0
  set sum_y 0
  foreach entry $entries {
    incr sum_x [lindex $entry 0]
    incr sum_y [lindex $entry 1]
  }
  return [list [expr {$sum_x / [llength $entries]}] [expr {$sum_y / [llength $entries]}] NULL]
}

# One buffer at the centroid of the entries, fed from parent_net. The
# placement is global, and detailed placement legalizes it later.
proc tree_buffer {parent_net entries prefix kind} {
  global tree_count tree_buffers
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::tree_buffer_cell]
  while {[$block findInst "${prefix}_buffer_$tree_count"] ne "NULL"
         || [$block findNet "${prefix}_net_$tree_count"] ne "NULL"} {
    incr tree_count
  }
  set buffer [odb::dbInst_create $block $master "${prefix}_buffer_$tree_count"]
  set net [odb::dbNet_create $block "${prefix}_net_$tree_count"]
  incr tree_count
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $net

  lassign [tree_centroid $entries] x y
  set core [$block getCoreArea]
  set x [expr {$x - [$master getWidth] / 2}]
  set y [expr {$y - [$master getHeight] / 2}]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend tree_buffers [list $buffer $net $kind]
  return $net
}

proc tree_is_leaf {entries max_loads} {
  return [expr {[llength $entries] <= $max_loads && [tree_span $entries] <= $::tree_leaf_span}]
}

# Split the entries across the longer side of their box, so that the parts
# hold whole leaves of max_loads where the count decides.
proc tree_halves {entries max_loads} {
  set xs [lmap entry $entries {lindex $entry 0}]
  set ys [lmap entry $entries {lindex $entry 1}]
  set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$dx >= $dy ? 0 : 1}] $entries]
  set count [llength $sorted]
  set leaves [expr {max(2, ($count + $max_loads - 1) / $max_loads)}]
  set split [expr {max(1, ($count * ($leaves / 2) + $leaves / 2) / $leaves)}]
  return [list [lrange $sorted 0 [expr {$split - 1}]] [lrange $sorted $split end]]
}

proc tree_branch_fits {loads span} {
  foreach rule $::tree_branch_rules {
    if {$loads <= [lindex $rule 0] && $span <= [lindex $rule 1]} {
      return 1
    }
  }
  return 0
}

# A leaf buffer takes a part that fits its limits. A branch buffer takes the
# parts of as many further splits as its own limits allow, at least two.
proc tree_node {parent_net entries prefix max_loads} {
  if {[tree_is_leaf $entries $max_loads]} {
    set net [tree_buffer $parent_net $entries $prefix leaf]
    foreach entry $entries {
      set iterm [lindex $entry 2]
      $iterm disconnect
      $iterm connect $net
    }
    return
  }

  set parts [tree_halves $entries $max_loads]
  set center [tree_centroid $entries]
  while {1} {
    set finer {}
    foreach part $parts {
      if {[tree_is_leaf $part $max_loads]} {
        lappend finer $part
      } else {
        lappend finer {*}[tree_halves $part $max_loads]
      }
    }
    set points [concat [list $center] [lmap part $finer {tree_centroid $part}]]
    if {[llength $finer] == [llength $parts] || ![tree_branch_fits [llength $finer] [tree_span $points]]} {
      break
    }
    set parts $finer
  }

  set net [tree_buffer $parent_net $entries $prefix branch]
  foreach part $parts {
    tree_node $net $part $prefix $max_loads
  }
}

# Remove the buffers below net and put their loads on it, for a net that
# repair has already buffered. Returns the number of buffers removed.
proc remove_tree_buffers {net} {
  set buffers {}
  set loads {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match "BUF*" [[$inst getMaster] getName]]} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach inst $buffers {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
  }
  return [llength $buffers]
}

# Rebuild the input loads of net as a tree below its driver, and check each
# buffer's net against the limits. Output ports stay on the driver's net.
proc build_buffer_tree {net prefix {max_loads 0}} {
  global tree_count tree_buffers
  set tree_count 0
  set tree_buffers {}
  if {$max_loads == 0} {
    set max_loads $::tree_leaf_loads
  }
  set entries {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend entries [concat [tree_load_xy $iterm] $iterm]
    }
  }
  if {[llength $entries] == 0} {
    error "net [$net getName] has no loads to buffer"
  }
  tree_node $net $entries $prefix $max_loads

  # Repair must neither resize these buffers nor rebuffer their nets, or it
  # builds one large driver across the region again (run 08). Their supply
  # pins are connected first, since global_connect skips dont_touch cells.
  global_connect
  foreach entry $tree_buffers {
    lassign $entry buffer tree_net
    $buffer setDoNotTouch 1
    $tree_net setDoNotTouch 1
  }

  set counts {leaf 0 branch 0}
  set spans {leaf 0.0 branch 0.0}
  set most {leaf 0 branch 0}
  set faults 0
  foreach entry $tree_buffers {
    lassign $entry buffer tree_net kind
    set points [list [concat [tree_load_xy [$buffer findITerm Y]] NULL]]
    foreach iterm [$tree_net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend points [concat [tree_load_xy $iterm] $iterm]
      }
    }
    set loads [expr {[llength $points] - 1}]
    set span [tree_span $points]
    dict incr counts $kind
    dict set spans $kind [expr {max([dict get $spans $kind], $span)}]
    dict set most $kind [expr {max([dict get $most $kind], $loads)}]
    if {$kind eq "leaf" && ($loads > $max_loads || $span > $::tree_leaf_span)
        || $kind eq "branch" && ![tree_branch_fits $loads $span]} {
      incr faults
    }
  }
  set summary [format "%d loads of %s under %d leaf buffers (at most %d loads, %.1f um) and %d branch buffers (at most %d loads, %.1f um)" \
    [llength $entries] [$net getName] [dict get $counts leaf] [dict get $most leaf] [dict get $spans leaf] \
    [dict get $counts branch] [dict get $most branch] [dict get $spans branch]]
  if {$faults > 0} {
    error "$faults buffers of the tree break their limits: $summary"
  }
  return $summary
}
