# ECO figures against the base database: cells added and moved, flops added with their clock, and
# the chains they joined. Exits with 1 when a limit of the specification is exceeded.
set base_file $::env(ECO_BASE_DB)
set eco_file $::env(ECO_DB)
set report_file $::env(ECO_FIGURES)
set added_limit [expr {[info exists ::env(ECO_ADDED_LIMIT)] ? $::env(ECO_ADDED_LIMIT) : 150}]
set moved_limit_pct [expr {[info exists ::env(ECO_MOVED_LIMIT_PCT)] ? $::env(ECO_MOVED_LIMIT_PCT) : 2.0}]
set chain_limit 700

set base_db [odb::dbDatabase_create]
odb::read_db $base_db $base_file
set base_block [[$base_db getChip] getBlock]
read_db $eco_file
set block [ord::get_db_block]

# Filler, decap and tap cells are not placed cells of the design
proc design_cells {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
      dict set cells [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
  }
  return $cells
}
set before [design_cells $base_block]
set after [design_cells $block]

set added {}
set moved {}
set removed 0
set resized 0
dict for {name place} $after {
  if {![dict exists $before $name]} {
    lappend added $name
  } elseif {[lrange [dict get $before $name] 0 1] ne [lrange $place 0 1]} {
    lappend moved $name
  } elseif {[lindex [dict get $before $name] 2] ne [lindex $place 2]} {
    incr resized
  }
}
dict for {name place} $before {
  if {![dict exists $after $name]} {
    incr removed
  }
}
set moved_limit [expr {int(floor([dict size $before] * $moved_limit_pct / 100.0))}]

# Clock of a flop: the clock port that its tree reaches back to
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      return none
    }
    set net NULL
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL" && [[$input getNet] getSigType] ni {POWER GROUND}} {
        set net [$input getNet]
      }
    }
  }
  return none
}

# Scan chains: from each scan input through SI and QN to a scan output, and through the
# buffers that drive the scan outputs
proc input_net {inst} {
  set pin [$inst findITerm SI]
  if {$pin eq "NULL"} {
    set pin [$inst findITerm A]
  }
  return [$pin getNet]
}
proc chain_of {block flop} {
  set net [input_net $flop]
  while {![llength [$net getBTerms]]} {
    set previous NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set previous [$iterm getInst]
      }
    }
    if {$previous eq "NULL"} {
      return [list none 0]
    }
    set net [input_net $previous]
  }
  set port [[lindex [$net getBTerms] 0] getName]
  set length 0
  while {1} {
    set next NULL
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next $iterm
      } elseif {$next eq "NULL" && [[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set next $iterm
      }
    }
    if {$next eq "NULL"} {
      break
    }
    set inst [$next getInst]
    if {[[$next getMTerm] getName] eq "SI"} {
      incr length
      set net [[$inst findITerm QN] getNet]
    } else {
      set net [[$inst findITerm Y] getNet]
    }
  }
  set end [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]
  if {$end eq ""} {
    return [list "$port ending at net [$net getName], on no scan output" 0]
  }
  return [list "$port to $end" $length]
}

set report [open $report_file w]
set failed 0
proc line {text} {
  puts $::report $text
  puts $text
}
line "base $base_file"
line "eco  $eco_file"
line [format "instances added   %6d (limit %d)" [llength $added] $added_limit]
line [format "instances removed %6d" $removed]
line [format "cells resized     %6d" $resized]
line [format "placed cells moved %5d (limit %d, %.1f%% of %d)" [llength $moved] $moved_limit $moved_limit_pct [dict size $before]]
if {[llength $added] > $added_limit} {
  line "FAIL [llength $added] instances added, the specification's limit is $added_limit"
  set failed 1
}
if {[llength $moved] > $moved_limit} {
  line "FAIL [llength $moved] placed cells moved, the specification's limit is $moved_limit"
  set failed 1
}
foreach name $added {
  set inst [$block findInst $name]
  if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  set clock [clock_source $clock_pin]
  lassign [chain_of $block $inst] chain length
  line [format "flop added %s on %s, clock net %s, chain %s of %d flops (limit %d)" $name $clock \
    [[$clock_pin getNet] getName] $chain $length $chain_limit]
  if {$clock ne "ring_clk"} {
    line "FAIL flop $name is on $clock, new flops may only be on ring_clk"
    set failed 1
  }
  if {$length > $chain_limit || $length == 0} {
    line "FAIL flop $name is in a chain of $length flops"
    set failed 1
  }
}
line [expr {$failed ? "ECO FIGURES FAIL" : "ECO FIGURES PASS"}]
close $report
exit $failed
