# ============================================================================
# timing_session.tcl: load a database for timing at the slow corner
# ============================================================================

# Reads the database named by the environment variable DATABASE with the SS
# views of the three flavors and the SRAM views (and the FF views as a second
# corner when CORNERS is "slow fast"), the constraints named by SDC (the
# flow's by default) and, when SPEF names a file, its parasitics with
# propagated clocks. Without SPEF, GLOBAL_ROUTE selects estimates from the
# global routes and POST_CTS placement estimates with propagated clocks;
# otherwise clocks are ideal.

proc require_file {path} {
  if {$path eq "" || ![file exists $path]} {
    puts stderr "cannot run: missing file '$path'"
    exit 2
  }
}

set project_root [file normalize [file join [file dirname [info script]] ..]]
set platform_dir [file join $::env(FLOW_HOME) platforms asap7]
set library_dir [file join $platform_dir lib NLDM]

set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}]
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : [file join $project_root constraints isiro_vse_flow.sdc]}]
require_file $database
require_file $sdc

set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : "slow"}]
if {[llength $corners] > 1} {
  define_corners {*}$corners
}

proc read_view {corner path} {
  if {[llength $::corners] > 1} {
    read_liberty -corner $corner $path
  } else {
    read_liberty $path
  }
}

# Cell and SRAM views of each corner. The SRAMs have a typical view only,
# which serves both corners.
foreach corner $corners {
  set suffix [dict get {slow SS fast FF} $corner]
  foreach flavor {L R SL} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set found [glob -nocomplain [file join $library_dir "asap7sc7p5t_${group}_${flavor}VT_${suffix}_nldm_2*.lib*"]]
      set found [lsort $found]
      if {[llength $found] < 1} {
        puts stderr "cannot run: no $suffix view of $group ${flavor}VT"
        exit 2
      }
      read_view $corner [lindex $found 0]
    }
  }
  foreach sram {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} {
    set view [file join $library_dir $sram.lib]
    require_file $view
    read_view $corner $view
  }
}

read_db $database
source [file join $platform_dir setRC.tcl]
set_wire_rc -clock -layer M5

# Parasitics
set ::clock_tree_built 1
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  require_file $::env(SPEF)
  read_spef $::env(SPEF)
} elseif {[info exists ::env(GLOBAL_ROUTE)]} {
  estimate_parasitics -global_routing
} elseif {[info exists ::env(POST_CTS)]} {
  estimate_parasitics -placement
} else {
  set ::clock_tree_built 0
  estimate_parasitics -placement
}

# The port budgets count from the tree's mean arrival, which the constraints
# measure as they are read, so they come after the parasitics.
read_sdc $sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
