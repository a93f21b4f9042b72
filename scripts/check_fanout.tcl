# ============================================================================
# check_fanout.tcl: fanout of datapath flops through buffers
# ============================================================================

# Usage: DESIGN_FILE=design.odb openroad -exit check_fanout.tcl (or a .v netlist)
# Each flop output is followed through buffers and inverters, and every other
# cell input that it reaches counts as one load. No datapath flop may reach
# more than 32, which leaves one load for the scan input of a copy sized for
# 31 functional loads.

source [file join [file dirname [info script]] load_design.tcl]

set limit 32

# Control flops whose nets are buffered as trees by design
set exempt {
  u_core_reset_sync/*  "synchronized core reset, a control net"
  u_ring_reset_sync/*  "synchronized ring reset, a control net"
  u_ring_node/u_snapshot_request_sync/*  "synchronizer output, which must not be replicated"
  u_ring_node/snapshot_acknowledge*  "handshake flop of a crossing, which must not be replicated"
}

proc is_repeater {master_name} {
  return [regexp {^(BUF|INV|HB[0-9]|CKINV|CKBUF)} $master_name]
}

proc is_flop {master_name} {
  return [regexp {^(DFF|SDF|ASYNC_DFF)} $master_name]
}

# Loads reached from one net, through repeaters
proc count_loads {net} {
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_repeater [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          incr loads [count_loads [$output getNet]]
        }
      }
    } else {
      incr loads
    }
  }
  return $loads
}

# A flat netlist read from Verilog keeps the dividers in its names escaped
# (u_core_reset_sync\/data_out), so names are matched without backslashes.
set results {}
set flops 0
foreach inst [$block getInsts] {
  if {![is_flop [[$inst getMaster] getName]]} {
    continue
  }
  incr flops
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend results [list [count_loads [$iterm getNet]] [string map {\\ ""} [$inst getName]]]
    }
  }
}

if {$flops == 0} {
  cannot_run "no flops found in $design_file"
}

set failures 0
set exempted 0
puts "Largest fanouts (loads, flop):"
set shown 0
foreach entry [lsort -integer -decreasing -index 0 $results] {
  lassign $entry loads name
  set reason ""
  foreach {pattern why} $exempt {
    if {[string match $pattern $name]} {
      set reason $why
    }
  }
  if {$shown < 15} {
    puts [format "  %5d  %s%s" $loads $name [expr {$reason eq "" ? "" : "  (exempt: $reason)"}]]
    incr shown
  }
  if {$loads > $limit} {
    if {$reason eq ""} {
      incr failures
    } else {
      incr exempted
    }
  }
}

puts "$flops flops checked, $exempted exempt control flops above $limit, $failures datapath flops above $limit"
if {$failures > 0} {
  puts "FAIL"
  exit 1
}
puts "PASS"
