# ============================================================================
# macros.tcl: SRAM placement from the outline and the data flow
# ============================================================================

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_width [ord::dbu_to_microns [$core dx]]

# Instances of one master, in name order, so bank k of a wrapper array comes
# k-th.
proc macros_of {master_name} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend names [$inst getName]
    }
  }
  return [lsort -dictionary $names]
}

proc macro_width {master_name} {
  return [ord::dbu_to_microns [[[ord::get_db] findMaster $master_name] getWidth]]
}

proc macro_height {master_name} {
  return [ord::dbu_to_microns [[[ord::get_db] findMaster $master_name] getHeight]]
}

# Every SRAM has its pins on its west edge in R0, so MY turns them east.
# The placer moves each macro onto the 48 nm track grid of its pins, so
# positions are rounded to that grid beforehand, which lets mirrored
# neighbours abut exactly and keeps the table inside the core.

# ----------------------------------------------------------------------------
# Vector buffer
# ----------------------------------------------------------------------------

# The lanes fill the middle half of the core, 0 to 31 from west to east, and
# bank k feeds lanes 8k to 8k+7. Two mirrored pairs stand back to back at a
# quarter and three quarters of that span, flush with the south edge, so each
# bank faces its own eight lanes.
set vector_banks [macros_of fakeregfile_128x64]
set vector_width [macro_width fakeregfile_128x64]
set lanes_left [expr {$core_left + $core_width / 4}]
set lanes_width [expr {$core_width / 2}]
set pair_west [expr {round(($lanes_left + $lanes_width / 4) / 0.048) * 0.048}]
set pair_east [expr {round(($lanes_left + 3 * $lanes_width / 4) / 0.048) * 0.048}]

place_macro -macro_name [lindex $vector_banks 0] -location [list [expr {$pair_west - $vector_width}] $core_bottom] -orientation R0
place_macro -macro_name [lindex $vector_banks 1] -location [list $pair_west $core_bottom] -orientation MY
place_macro -macro_name [lindex $vector_banks 2] -location [list [expr {$pair_east - $vector_width}] $core_bottom] -orientation R0
place_macro -macro_name [lindex $vector_banks 3] -location [list $pair_east $core_bottom] -orientation MY

# ----------------------------------------------------------------------------
# Visited bitmaps
# ----------------------------------------------------------------------------

# Both bitmaps stand flush with the south edge in the west quarter, pins
# facing a 12 um channel between them that holds the hop unit's bitmap logic
# and the hold buffers on their inputs.
set bitmaps [macros_of fakeram_256x64]
set bitmap_width [macro_width fakeram_256x64]
set bitmap_channel 12.0

place_macro -macro_name [lindex $bitmaps 0] -location [list $core_left $core_bottom] -orientation MY
place_macro -macro_name [lindex $bitmaps 1] -location [list [expr {$core_left + $bitmap_width + $bitmap_channel}] $core_bottom] -orientation R0

# ----------------------------------------------------------------------------
# Scale and offset table
# ----------------------------------------------------------------------------

# The table stands flush with the north edge, pins facing the query loader.
# It covers M1 to M4 across the whole pass-through band, so the 288 stage-1
# outputs can cross it only on M6. It stands 12 um east of the west fence
# (which ends 10 um from the die edge), and that channel lets those wires
# climb to M6 before the table. With only the 2 um halo there, global
# routing overflowed at the west edge of the table.
set table [macros_of fakeram7_256x32]
set table_height [macro_height fakeram7_256x32]
set table_left 22.0

set table_bottom [expr {floor(($core_top - $table_height) / 0.048) * 0.048}]
place_macro -macro_name [lindex $table 0] -location [list $table_left $table_bottom] -orientation MY
