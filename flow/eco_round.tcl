# Steps of a repair round on a routed database, shared by the timing ECOs
# of both levels and the spacing ECO's detailed route

# Master and location of every cell before the round
proc cell_snapshot {block} {
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  return $cells
}

# Cells that are new or have another size. A Vt swap keeps the footprint
# and the pins, so its wires stay and it does not count.
proc changed_cells {block before} {
  set changed [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {} size
    if {![dict exists $before $name]} {
      dict set changed $name $inst
      continue
    }
    regsub {_ASAP7_75t_(L|R|SL)$} [lindex [dict get $before $name] 0] {} old_size
    if {$old_size ne $size} {
      dict set changed $name $inst
    }
  }
  return $changed
}

# Legalization of the changed cells with every other cell locked
proc legalize_changed {block changed args} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement {*}$args
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Signal nets on the pins of changed cells and of cells that legalization
# moved. Returns the nets by name and the count of moved cells.
proc nets_to_reroute {block before changed} {
  set nets [dict create]
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set touched [dict exists $changed $name]
    if {!$touched && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
      set touched 1
      incr moved
    }
    if {!$touched} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return [list $nets $moved]
}

# Wires of every signal and clock net, so that the router starts from the guides
proc strip_signal_wires {block} {
  set stripped 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
  }
  return $stripped
}

# Detailed route that mends DRT-1231
# The router can stop with DRT-1231 (a pin without an access point) on a net
# that the round did not touch. That net then loses its wires too, and the
# route runs again, up to four times.
proc detail_route_retry {block report} {
  for {set attempt 1} {1} {incr attempt} {
    set route_command [list detailed_route -output_drc $report -drc_report_iter_step 5 -verbose 1]
    if {![catch {tee -variable route_output $route_command} message]} {
      return
    }
    if {$attempt == 4 || ![regexp {DRT-1231} $message]} {
      error $message
    }
    set pin [lindex [regexp -all -inline {Pin (\S+) does not have access point} $route_output] end]
    set net NULL
    if {[regexp {^PIN/(.*)$} $pin -> port_name] && [set bterm [$block findBTerm $port_name]] ne "NULL"} {
      set net [$bterm getNet]
    } elseif {[regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name] && [set inst [$block findInst $inst_name]] ne "NULL"} {
      set net [[$inst findITerm $term_name] getNet]
    } elseif {[set bterm [$block findBTerm $pin]] ne "NULL"} {
      set net [$bterm getNet]
    }
    if {$net eq "NULL"} {
      error "detailed route: DRT-1231 on pin '$pin', which names no net"
    }
    puts "detailed route: DRT-1231 on $pin, net [$net getName] loses its wires, attempt [expr {$attempt + 1}]"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
