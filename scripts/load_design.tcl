# ============================================================================
# load_design.tcl: read a database or a mapped netlist for a check
# ============================================================================

# DESIGN_FILE names a .odb database or a .v netlist of isiro_vse.
# A netlist is linked against the LEF views of the three flavors and the
# SRAMs. Any failure to load ends the run with exit code 2.

proc cannot_run {message} {
  puts "cannot run: $message"
  puts "FAIL"
  exit 2
}

if {![info exists ::env(DESIGN_FILE)] || $::env(DESIGN_FILE) eq ""} {
  cannot_run "DESIGN_FILE names no database or netlist"
}
set design_file $::env(DESIGN_FILE)
if {![file exists $design_file]} {
  cannot_run "missing $design_file"
}

set platform_dir [file join $::env(FLOW_HOME) platforms asap7]

if {[file extension $design_file] eq ".odb"} {
  if {[catch {read_db $design_file} message]} {
    cannot_run $message
  }
} elseif {[file extension $design_file] eq ".v"} {
  set lef_dir [file join $platform_dir lef]
  set lefs [list [file join $lef_dir asap7_tech_1x_201209.lef]]
  foreach flavor {L R SL} {
    lappend lefs [file join $lef_dir asap7sc7p5t_28_${flavor}_1x_220121a.lef]
  }
  foreach sram {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} {
    lappend lefs [file join $lef_dir $sram.lef]
  }
  foreach lef $lefs {
    if {[catch {read_lef $lef} message]} {
      cannot_run $message
    }
  }
  if {[catch {read_verilog $design_file; link_design isiro_vse} message]} {
    cannot_run $message
  }
} else {
  cannot_run "$design_file is neither .odb nor .v"
}

set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  cannot_run "$design_file holds no instances"
}
