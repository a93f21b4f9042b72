# ============================================================================
# check_supply.tcl: every supply pin on its net, each net one grid
# ============================================================================

# Usage: DESIGN_FILE=design.odb openroad -exit check_supply.tcl

source [file join [file dirname [info script]] load_design.tcl]

set failures 0
set checked 0

# Supply pins of every instance
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ne "POWER" && $type ne "GROUND"} {
      continue
    }
    incr checked
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      incr failures
      if {$failures <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is not connected"
      }
    } elseif {[$net getSigType] ne $type} {
      incr failures
      if {$failures <= 10} {
        puts "  [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
      }
    }
  }
}
if {$checked == 0} {
  cannot_run "no supply pins found in $design_file"
}
puts "$checked supply pins checked, $failures not on a supply net of their kind"

# Grid of each supply net
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    cannot_run "no net $net_name"
  }
  if {[llength [$net getSWires]] == 0} {
    puts "  $net_name has no grid"
    incr failures
    continue
  }
  if {[catch {check_power_grid -net $net_name} message]} {
    puts "  $net_name: $message"
    incr failures
  }
}

if {$failures > 0} {
  puts "FAIL"
  exit 1
}
puts "PASS"
