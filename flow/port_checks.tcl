# Checks that stop the mapper_port flow

# Constraints, with every warning of the reader treated as an error, so that
# a constraint that matches nothing stops the flow.
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    error "reading $sdc failed: $message"
  }
  set warnings [regexp -all -inline -line {^.*\[WARNING STA-\d+\].*$} $text]
  if {[llength $warnings]} {
    error "$sdc: the reader warned [llength $warnings] times, first: [lindex $warnings 0]"
  }
}

# Every endpoint constrained, every clock and port delay present
# Before the chains are stitched, scan inputs have no driver and are left out.
proc check_constrained {report {stitched 1}} {
  utl::redirectStringBegin
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -generated_clocks -multiple_clock
  set text [utl::redirectStringEnd]
  set problems {}
  set heading ""
  set items 0
  foreach line [split $text "\n"] {
    set item [string trim $line]
    if {[string match "Warning:*" $line]} {
      if {$heading ne "" && !$items} {
        lappend problems $heading
      }
      set heading $line
      set items 0
    } elseif {$item ne ""} {
      incr items
      if {$stitched || ![string match */SI $item]} {
        lappend problems "$heading $item"
      }
    }
  }
  if {$heading ne "" && !$items} {
    lappend problems $heading
  }
  set file [open $report w]
  puts $file [join $problems "\n"]
  close $file
  if {[llength $problems]} {
    error "check_setup: [llength $problems] problems, first: [lindex $problems 0]"
  }
}

# Macros: R0 or MX, inside the core, on the site grid in x and the M4 track
# grid in y, and clear of one another
proc check_macros {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set site_width [expr {round(0.054 * $dbu)}]
  set track_pitch [expr {round(0.048 * $dbu)}]
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  if {![llength $macros]} {
    error "no macros in the design"
  }
  set grid [[[ord::get_db] getTech] getManufacturingGrid]
  foreach inst $macros {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
      error "macro $name is [$inst getOrient], not R0 or MX"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid || $x % $site_width || $y % $track_pitch} {
      error "macro $name at ($x, $y) is off the grid"
    }
  }
  foreach first $macros {
    set a [$first getBBox]
    foreach second $macros {
      set b [$second getBBox]
      if {$first ne $second && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        error "macros [$first getName] and [$second getName] overlap"
      }
    }
  }
  puts "check_macros: [llength $macros] macros legal"
}

# Supplies: every supply pin of every instance on its net, every supply pin
# shape of every macro under a via of its net, and each net's grid connected
# from its pins down to every instance. check_power_grid alone passes a macro
# whose pins the grid misses.
proc check_supplies {} {
  set block [ord::get_db_block]
  set vias [dict create]
  foreach net {VDD VSS} {
    set boxes {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia]} {
          continue
        }
        set via [$box getBlockVia]
        if {$via ne "NULL"} {
          set bottom [[$via getBottomLayer] getName]
        } else {
          set bottom [[[$box getTechVia] getBottomLayer] getName]
        }
        lappend boxes [list $bottom [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set vias $net $boxes
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
      if {[$net getSigType] ne $type} {
        error "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
      }
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        continue
      }
      set box [$inst getBBox]
      set net_vias {}
      foreach via [dict get $vias [[$iterm getNet] getName]] {
        lassign $via bottom x0 y0 x1 y1
        if {$x0 < [$box xMax] && [$box xMin] < $x1 && $y0 < [$box yMax] && [$box yMin] < $y1} {
          lappend net_vias $via
        }
      }
      foreach shape [$iterm getGeometries] {
        lassign $shape layer rect
        set landed 0
        foreach via $net_vias {
          lassign $via bottom x0 y0 x1 y1
          if {$bottom eq [$layer getName] && $x0 < [$rect xMax] && [$rect xMin] < $x1 && $y0 < [$rect yMax] && [$rect yMin] < $y1} {
            set landed 1
            break
          }
        }
        if {!$landed} {
          error "[$inst getName]/[[$iterm getMTerm] getName] has a shape on [$layer getName] at ([$rect xMin], [$rect yMin]) that no via of the grid reaches"
        }
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $::out/reports/power_grid_$net.rpt} message]} {
      error "power grid of $net: $message"
    }
  }
}
