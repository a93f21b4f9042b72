# ============================================================================
# views_session.tcl: final database at one corner for the views
# ============================================================================

# A session holds one corner only. With two loaded, OpenSTA gives the fast
# view the slow corner's clock-to-output, which hides hold misses at the chip.

proc cannot_run {message} {
  puts stderr "cannot run: $message"
  exit 2
}

proc require_file {path} {
  if {$path eq "" || ![file exists $path] || [file size $path] == 0} {
    cannot_run "missing or empty file '$path'"
  }
}

foreach name {FLOW_HOME VIEWS_DATABASE VIEWS_SPEF VIEWS_CORNER} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    cannot_run "$name is not set"
  }
}
set corner $::env(VIEWS_CORNER)
if {$corner ni {SS FF}} {
  cannot_run "VIEWS_CORNER is '$corner', not SS or FF"
}
require_file $::env(VIEWS_DATABASE)
require_file $::env(VIEWS_SPEF)

# ----------------------------------------------------------------------------
# Cell and SRAM views
# ----------------------------------------------------------------------------

# The SRAMs have a typical view only, which serves both corners.
set library_dir [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
foreach flavor {L R SL} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [lsort [glob -nocomplain [file join $library_dir \
      "asap7sc7p5t_${group}_${flavor}VT_${corner}_nldm_2*.lib*"]]]
    if {[llength $found] == 0} {
      cannot_run "no $corner view of $group ${flavor}VT in $library_dir"
    }
    read_liberty [lindex $found 0]
  }
}
foreach sram {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64} {
  set view [file join $library_dir $sram.lib]
  require_file $view
  read_liberty $view
}

# ----------------------------------------------------------------------------
# Database and parasitics
# ----------------------------------------------------------------------------

# ASAP7 has one set of extraction rules, so the one SPEF serves both corners.
read_db $::env(VIEWS_DATABASE)
read_spef $::env(VIEWS_SPEF)
set block [ord::get_db_block]
