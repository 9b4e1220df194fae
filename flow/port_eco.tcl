# mapper_port spacing ECO on the base's final database, up to the incremental global route
source flow/port_setup.tcl
source flow/port_checks.tcl
set base $::env(ECO_BASE)
read_db $base/final.odb
set block [ord::get_db_block]
set db [ord::get_db]
file mkdir $out/reports

# Netlist of the database for eco/eco_netlist.py: ports, then each cell with its signal pins
proc write_netlist {file} {
  set channel [open $file w]
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net ne "NULL"} {
      puts $channel "B [$bterm getName] [$bterm getIoType] [$net getName]"
    }
  }
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      continue
    }
    puts $channel "I [$inst getName] [$master getName] [expr {[$master isBlock] ? "block" : "cell"}]"
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        puts $channel "P [[$iterm getMTerm] getName] [$iterm getIoType] [$net getName]"
      }
    }
  }
  close $channel
}

# Cells that stay put, before the fillers go
set before [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ni {CORE_SPACER CORE_WELLTAP}} {
    dict set before [$inst getName] [$inst getLocation]
  }
}

set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
remove_fillers
global_route -start_incremental

# Netlist edits: the changed registers' fan-in cones from the patched synthesis
write_netlist $out/base_netlist.txt
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
exec $python eco/eco_netlist.py patch --base $out/base_netlist.txt --base-synth $base/synth.v \
  --synth $out/synth.v --tcl $out/eco_edits.tcl --plan $out/eco_plan.txt \
  --summary $out/reports/eco_netlist.json >@ stdout

set new_cells {}
set new_flops {}
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}
proc add_cell {name master} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  lappend ::new_cells $inst
  return $inst
}
proc add_flop {name master} {
  lappend ::new_flops [add_cell $name $master]
}
proc add_net {name} {
  odb::dbNet_create $::block $name
}
proc connect_pin {inst_name pin net_name} {
  set iterm [[$::block findInst $inst_name] findITerm $pin]
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  set net [$::block findNet $net_name]
  $iterm connect $net
  touch $net
}
proc remove_cell {name} {
  set inst [$::block findInst $name]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
}
source $out/eco_edits.tcl

# Nets that the sweep left without pins
dict for {name net} $touched {
  if {[$net getSigType] ni {POWER GROUND} && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    dict unset touched $name
  }
}
write_netlist $out/eco_netlist.txt
exec $python eco/eco_netlist.py check --patched $out/eco_netlist.txt --plan $out/eco_plan.txt \
  --report $out/reports/eco_netlist_check.txt >@ stdout

# New cells beside the cells that they connect to, new ones once placed counting too
proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set placed [dict create]
for {set round 0} {$round < 4} {incr round} {
  foreach inst $new_cells {
    set points {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour ne $inst && ([dict exists $before [$neighbour getName]] || [dict exists $placed $neighbour])} {
          lappend points [center $neighbour]
        }
      }
    }
    if {![llength $points]} {
      continue
    }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / [llength $points]}]
    set master [$inst getMaster]
    $inst setOrient R0
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    dict set placed $inst 1
  }
}
foreach inst $new_cells {
  if {![dict exists $placed $inst]} {
    error "ECO: [$inst getName] connects to no placed cell"
  }
}

# Ring clock leaves: nets of the ring tree that reach scan flops' clock pins
set ring_sinks {}
set queue [list [[$block findBTerm ring_clk] getNet]]
set seen [dict create]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$iterm isOutputSignal] || [lsearch $new_flops $inst] >= 0} {
      continue
    }
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend ring_sinks $inst
    } elseif {[regexp {^(BUF|CKINV|INV|HB)} $master] && ![dict exists $seen [$inst getName]]} {
      dict set seen [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}
puts "ECO: [llength $ring_sinks] ring clock flops"

# Each new flop takes the clock and scan enable nets of the nearest ring flop. The new flops
# enter the ring chain behind the nearest ring flop whose scan output feeds another flop and
# that is no synchronizer stage.
proc distance {first second} {
  lassign [center $first] x1 y1
  lassign [center $second] x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
proc next_in_chain {inst} {
  foreach iterm [[[$inst findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  return NULL
}
set scan_report [open $out/reports/eco_scan.txt w]
if {[llength $new_flops]} {
  set anchor [lindex $new_flops 0]
  set nearest [lsort -real -index 0 [lmap sink $ring_sinks {list [distance $sink $anchor] $sink}]]
  foreach flop $new_flops {
    set sink [lindex [lsort -real -index 0 [lmap sink $ring_sinks {list [distance $sink $flop] $sink}]] 0 1]
    foreach pin {CLK SE} {
      [$flop findITerm $pin] connect [[$sink findITerm $pin] getNet]
      touch [[$sink findITerm $pin] getNet]
    }
    puts $scan_report "[$flop getName] clock [[[$flop findITerm CLK] getNet] getName] from beside [$sink getName]"
  }
  foreach candidate $nearest {
    set previous [lindex $candidate 1]
    set next [next_in_chain $previous]
    if {$next ne "NULL" && ![string match *sync* [$previous getName]]} {
      break
    }
  }
  set previous_net [[$previous findITerm QN] getNet]
  [$next findITerm SI] disconnect
  foreach flop $new_flops {
    [$flop findITerm SI] connect $previous_net
    touch $previous_net
    set previous_net [[$flop findITerm QN] getNet]
  }
  [$next findITerm SI] connect $previous_net
  touch $previous_net
  puts $scan_report "chain: [$previous getName] -> [join [lmap flop $new_flops {$flop getName}] { -> }] -> [$next getName]"
}
close $scan_report

# Slew and capacitance repair on placement parasitics. The spacing decode drives all eight lanes
# from the ring segment's capture register, which the base left without a load, so its new nets
# cross the partition.
read_corners
set ::clock_tree_built 1
read_constraints $::env(PORT_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* ICG* SDF*}
set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend new_cells $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName] && [lsearch $new_cells $inst] < 0} {
    lappend new_cells $inst
  }
}

# Legalization of the new and resized cells alone
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch $new_cells $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
global_connect
check_placement -verbose

# Nets whose pins changed or moved lose their wires
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] ne [$inst getLocation]} {
    incr moved
    foreach iterm [$inst getITerms] {
      touch [$iterm getNet]
    }
  }
}
set rewired 0
dict for {name net} $touched {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
puts "ECO: [llength $new_cells] cells added or resized, $moved moved, [dict size $touched] nets to reroute, $rewired with wires"
global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt
write_db $out/global_route.odb
