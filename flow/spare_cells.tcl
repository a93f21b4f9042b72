# ============================================================================
# spare_cells.tcl: spare-cell clusters for metal-only fixes
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Cluster contents
# ----------------------------------------------------------------------------

# The kit has no mux cell, so AO22x2 with one of the cluster's inverters on
# its select stands in for a 2:1 mux. Every cell is LVT, as the flops and
# clock buffers are. Each entry is {type master count tie}, where tie names
# the cluster's tie cell that holds the inputs low.
set spare_mix {
  {inv    INVx2_ASAP7_75t_L     2  0}
  {buf    BUFx2_ASAP7_75t_L     1  0}
  {nand2  NAND2x2_ASAP7_75t_L   1  0}
  {nor2   NOR2x2_ASAP7_75t_L    1  0}
  {aoi21  AOI21x1_ASAP7_75t_L   1  0}
  {oai21  OAI21x1_ASAP7_75t_L   1  0}
  {aoi22  AOI22x1_ASAP7_75t_L   1  1}
  {oai22  OAI22x1_ASAP7_75t_L   1  1}
  {ao22   AO22x2_ASAP7_75t_L    1  1}
  {dff    DFFHQNx2_ASAP7_75t_L  1  1}
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_L]

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------

# Every point of the free core must lie within 15 um (Manhattan) of each
# spare type. A staggered grid with rows 12.5 um apart and points 25 um
# apart in a row, shifted by half a pitch from row to row, reaches 12.5 um,
# and the other 2.5 um allow for the spread of a cluster and legalization.
# The outer rows and columns stand on the core edge.
set grid_reach 12.5
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set row_count [expr {int(ceil(($core_top - $core_bottom) / $grid_reach))}]
set row_pitch [expr {($core_top - $core_bottom) / $row_count}]
set column_count [expr {int(ceil(($core_right - $core_left) / (2 * $grid_reach)))}]
set column_pitch [expr {($core_right - $core_left) / $column_count}]

# Keep-outs: SRAMs with their halos and the exclusive fences, in um
set halo 2.0
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list \
      [expr {[ord::dbu_to_microns [$box xMin]] - $halo}] [expr {[ord::dbu_to_microns [$box yMin]] - $halo}] \
      [expr {[ord::dbu_to_microns [$box xMax]] + $halo}] [expr {[ord::dbu_to_microns [$box yMax]] + $halo}]]
  }
}
foreach region [$block getRegions] {
  if {[$region getRegionType] eq "EXCLUSIVE"} {
    foreach box [$region getBoundaries] {
      lappend keepouts [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
  }
}

# A cluster covers about 3 x 1.5 um around its point, so a point is kept
# that far from the keep-outs and the core edge.
set clearance_x 2.0
set clearance_y 1.2

proc spare_point_free {x y {clearance 1}} {
  set clear_x [expr {$clearance * $::spare_clearance_x}]
  set clear_y [expr {$clearance * $::spare_clearance_y}]
  foreach box $::spare_keepouts {
    lassign $box x_min y_min x_max y_max
    if {$x > $x_min - $clear_x && $x < $x_max + $clear_x && $y > $y_min - $clear_y && $y < $y_max + $clear_y} {
      return 0
    }
  }
  return 1
}

# A point inside a keep-out moves to the nearest free point just past one of
# the keep-out's edges. It is dropped if no such point is free.
proc spare_point_move {x y} {
  set best {}
  set best_distance 1e9
  foreach box $::spare_keepouts {
    lassign $box x_min y_min x_max y_max
    if {$x <= $x_min - $::spare_clearance_x || $x >= $x_max + $::spare_clearance_x
        || $y <= $y_min - $::spare_clearance_y || $y >= $y_max + $::spare_clearance_y} {
      continue
    }
    set candidates [list \
      [list [expr {$x_min - $::spare_clearance_x - 0.1}] $y] [list [expr {$x_max + $::spare_clearance_x + 0.1}] $y] \
      [list $x [expr {$y_min - $::spare_clearance_y - 0.1}]] [list $x [expr {$y_max + $::spare_clearance_y + 0.1}]]]
    foreach candidate $candidates {
      lassign $candidate cx cy
      set cx [expr {min(max($cx, $::spare_core_box_left), $::spare_core_box_right)}]
      set cy [expr {min(max($cy, $::spare_core_box_bottom), $::spare_core_box_top)}]
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {[spare_point_free $cx $cy] && $distance < $best_distance} {
        set best [list $cx $cy]
        set best_distance $distance
      }
    }
  }
  return $best
}

set ::spare_keepouts $keepouts
set ::spare_clearance_x $clearance_x
set ::spare_clearance_y $clearance_y
set ::spare_core_box_left [expr {$core_left + $clearance_x}]
set ::spare_core_box_right [expr {$core_right - $clearance_x}]
set ::spare_core_box_bottom [expr {$core_bottom + $clearance_y}]
set ::spare_core_box_top [expr {$core_top - $clearance_y}]

set points {}
set moved 0
set dropped 0
for {set row 0} {$row <= $row_count} {incr row} {
  set y [expr {$core_bottom + $row * $row_pitch}]
  set offset [expr {$row % 2 ? 0.5 : 0.0}]
  for {set column 0} {$column + $offset <= $column_count} {incr column} {
    set x [expr {$core_left + ($column + $offset) * $column_pitch}]
    set x [expr {min(max($x, $::spare_core_box_left), $::spare_core_box_right)}]
    set y_point [expr {min(max($y, $::spare_core_box_bottom), $::spare_core_box_top)}]
    if {![spare_point_free $x $y_point]} {
      set free [spare_point_move $x $y_point]
      if {$free eq ""} {
        incr dropped
        continue
      }
      lassign $free x y_point
      incr moved
    }
    lappend points [list "r${row}c${column}" $x $y_point]
  }
}

# Moved points can leave gaps, such as in the channel between the bitmaps.
# The free core is sampled every 2 um, and each sample beyond the grid's
# reach gets a cluster of its own.
set added 0
for {set x [expr {$core_left + 1.0}]} {$x < $core_right} {set x [expr {$x + 2.0}]} {
  for {set y [expr {$core_bottom + 1.0}]} {$y < $core_top} {set y [expr {$y + 2.0}]} {
    if {![spare_point_free $x $y 0]} {
      continue
    }
    set nearest 1e9
    foreach point $points {
      lassign $point name point_x point_y
      set nearest [expr {min($nearest, abs($point_x - $x) + abs($point_y - $y))}]
    }
    if {$nearest <= $grid_reach} {
      continue
    }
    set x_point [expr {min(max($x, $::spare_core_box_left), $::spare_core_box_right)}]
    set y_point [expr {min(max($y, $::spare_core_box_bottom), $::spare_core_box_top)}]
    if {![spare_point_free $x_point $y_point]} {
      set free [spare_point_move $x_point $y_point]
      if {$free eq ""} {
        continue
      }
      lassign $free x_point y_point
    }
    lappend points [list "g${added}" $x_point $y_point]
    incr added
  }
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# Inputs, the flop's clock included, are held low by the cluster's two tie
# cells, and outputs stay open. The flop's clock stays off the tree, so it
# takes no clock power and the tree builder never meets a dont_touch sink.
# A fix joins CLK to the nearest leaf net of the tree.
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set cluster_width 3.0
set spares {}
set nets {}
set area 0.0
foreach point $points {
  lassign $point name x y

  set ties {}
  set cells {}
  for {set tie 0} {$tie < 2} {incr tie} {
    set tie_cell [odb::dbInst_create $block $tie_master "spare_${name}_tielo_$tie"]
    set tie_net [odb::dbNet_create $block "spare_${name}_low_$tie"]
    [$tie_cell findITerm L] connect $tie_net
    lappend ties $tie_net
    lappend cells $tie_cell
    lappend spares $tie_cell
    lappend nets $tie_net
  }

  foreach entry $spare_mix {
    lassign $entry type master_name count tie
    set master [$db findMaster $master_name]
    for {set index 0} {$index < $count} {incr index} {
      set cell [odb::dbInst_create $block $master "spare_${name}_${type}_$index"]
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [lindex $ties $tie]
        }
      }
      lappend cells $cell
      lappend spares $cell
    }
  }

  # Lines of about 3 um centred on the point, from the bottom up
  set line_x 0.0
  set line 0
  set left [expr {$x - $cluster_width / 2}]
  set bottom [expr {$y - $row_height}]
  foreach cell $cells {
    set width [ord::dbu_to_microns [[$cell getMaster] getWidth]]
    if {$line_x > 0 && $line_x + $width > $cluster_width} {
      set line_x 0.0
      incr line
    }
    $cell setLocation [ord::microns_to_dbu [expr {$left + $line_x}]] \
      [ord::microns_to_dbu [expr {$bottom + $line * $row_height}]]
    $cell setPlacementStatus PLACED
    set line_x [expr {$line_x + $width}]
  }
}

foreach cell $spares {
  set area [expr {$area + [ord::dbu_to_microns [[$cell getMaster] getWidth]] * [ord::dbu_to_microns [[$cell getMaster] getHeight]]}]
}

# Repair, resizing and the tree must leave the spares and their tie nets
# alone. Supply pins are connected first, since global_connect skips
# dont_touch cells.
global_connect
foreach cell $spares {
  $cell setDoNotTouch 1
}
foreach net $nets {
  $net setDoNotTouch 1
}

utl::info FLW 931 [format "Spare cells: %d clusters (%d moved off keep-outs, %d dropped, %d added in gaps), %d cells, %.1f um2." \
  [llength $points] $moved $dropped $added [llength $spares] $area]
