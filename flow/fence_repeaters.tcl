# ============================================================================
# fence_repeaters.tcl: port and hold buffers of the pass-through into fences
# ============================================================================

# Buffers that the flow adds at the ports and for hold join no group, so they
# land outside the fences and each pass-through net leaves its fence and comes
# back, across the table SRAM. Each repeater between a pass-through port and
# its fenced register joins that register's fence, at the register's place,
# and the next legalization keeps it inside.

proc is_repeater {inst} {
  return [regexp {^(BUF|INV|HB[0-9])} [[$inst getMaster] getName]]
}

proc join_fence {group inst anchor} {
  if {[$inst getGroup] ne "NULL" || ![is_repeater $inst]} {
    return 0
  }
  $group addInst $inst
  lassign [$anchor getLocation] x y
  $inst setLocation $x $y
  return 1
}

set block [ord::get_db_block]
set joined 0

# Stage 1: from each register's D back to pass_in
set group [lindex [[$block findRegion pass_stage1] getGroups] 0]
foreach flop [$group getInsts] {
  if {![string match SDFH* [[$flop getMaster] getName]]} {
    continue
  }
  set net [[$flop findITerm D] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![join_fence $group $driver $flop]} {
      break
    }
    incr joined
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

# Stage 2: from each register's QN forward to pass_out
set group [lindex [[$block findRegion pass_stage2] getGroups] 0]
foreach flop [$group getInsts] {
  if {![string match SDFH* [[$flop getMaster] getName]]} {
    continue
  }
  set net [[$flop findITerm QN] getNet]
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] != 1 || ![join_fence $group [lindex $loads 0] $flop]} {
      break
    }
    incr joined
    set repeater [lindex $loads 0]
    set net "NULL"
    foreach iterm [$repeater getITerms] {
      if {[$iterm isOutputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

utl::info FLW 931 "Moved $joined pass-through repeaters into their fences."
