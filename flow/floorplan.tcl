# ============================================================================
# floorplan.tcl: scan flop swap and pass-through fences
# ============================================================================

set block [ord::get_db_block]
set db [ord::get_db]

# ----------------------------------------------------------------------------
# Scan flop swap
# ----------------------------------------------------------------------------

# Every flop is mapped to DFFHQN, whose scan twin SDFH has the same D, CLK
# and QN pins and adds SE and SI. The swap comes before placement so that
# placed timing sees the scan mux. SE joins scan_en here, and SI is stitched
# after placement. The masters differ in pin count, so each flop is replaced
# by a new instance of the same name.
set scan_enable [$block findNet scan_en]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}

foreach inst $flops {
  regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> drive flavor
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block [$db findMaster "SDFHx${drive}_ASAP7_75t_${flavor}"] $name]
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SE] connect $scan_enable
}

set swapped [llength $flops]
utl::info FLW 901 "Swapped $swapped flops to scan flops."

# ----------------------------------------------------------------------------
# Pass-through fences
# ----------------------------------------------------------------------------

# Stage 1 is fenced within 10 um of the west edge and stage 2 within 10 um of
# the east edge, over the height of the pass-through pins with 2 um to spare.
# The fences are exclusive, so other logic stays out of them.
set core [$block getCoreArea]
set die [$block getDieArea]
set site_width [[lindex [$block getRows] 0] getSpacing]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fence_depth [ord::microns_to_dbu 10.0]
set margin [ord::microns_to_dbu 2.0]

set pin_bottom [$die yMax]
set pin_top [$die yMin]
foreach bterm [$block getBTerms] {
  if {[string match "pass_in*" [$bterm getName]]} {
    set box [$bterm getBBox]
    set pin_bottom [expr {min($pin_bottom, [$box yMin])}]
    set pin_top [expr {max($pin_top, [$box yMax])}]
  }
}

set fence_bottom [expr {[$core yMin] + (($pin_bottom - $margin - [$core yMin]) / $row_height) * $row_height}]
set fence_top [expr {[$core yMin] + (($pin_top + $margin - [$core yMin] + $row_height - 1) / $row_height) * $row_height}]
set west_edge [expr {[$core xMin] + (([$die xMin] + $fence_depth - [$core xMin]) / $site_width) * $site_width}]
set east_edge [expr {[$core xMin] + (([$die xMax] - $fence_depth - [$core xMin] + $site_width - 1) / $site_width) * $site_width}]

# Stage 2 drives pass_out directly, so synthesis may name its registers after
# the port. Every pass-through register that is not stage 1 is taken as
# stage 2.
set pass_registers [get_cells -filter "ref_name =~ SDFH*" u_pass_through/*]
set stage1 [get_cells -filter "ref_name =~ SDFH*" u_pass_through/stage1*]
set stage2 {}
foreach cell $pass_registers {
  if {![string match "u_pass_through/stage1*" [get_full_name $cell]]} {
    lappend stage2 $cell
  }
}

proc fence_stage {name x_min x_max y_min y_max cells} {
  if {[llength $cells] != 288} {
    utl::error FLW 903 "Fence $name found [llength $cells] registers instead of 288."
  }
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x_min $y_min $x_max $y_max
  set group [odb::dbGroup_create $region $name]
  foreach cell $cells {
    $group addInst [sta::sta_to_db_inst $cell]
  }
  utl::info FLW 902 "Fence $name holds [llength $cells] registers."
}

fence_stage pass_stage1 [$core xMin] $west_edge $fence_bottom $fence_top $stage1
fence_stage pass_stage2 $east_edge [$core xMax] $fence_bottom $fence_top $stage2
