# mapper_port timing ECO on the routed database
# One round on extracted parasitics: slew and capacitance repair, setup
# repair by Vt swap, sizing and pin swap, and hold repair. Cells that the
# round does not touch stay where they are, with their wires. New cells and
# resized cells are legalized, the nets on their pins lose their wires, and
# the incremental global and detailed routes connect them again.
source flow/port_setup.tcl
source flow/port_checks.tcl
read_corners
read_db $out/routed.odb
set ::clock_tree_built 1
read_constraints $::env(PORT_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* ICG* SDF*}
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
set block [ord::get_db_block]

# Extracted parasitics, read for each corner on its own
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route_eco_before.spef
read_spef -corner ss $out/route_eco_before.spef
read_spef -corner ff $out/route_eco_before.spef
report_corners $out/reports/route_eco_before.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/route_eco_before_electrical.txt

# Cells before the round: master and location
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 50 -skip_last_gasp -sequence "unbuffer,vt_swap,sizeup,swap"
repair_timing -hold -hold_margin 5
repair_design -slew_margin 10 -cap_margin 10

# A Vt swap keeps the footprint and the pins, so its wires stay. A new cell,
# or one that changed its size, is legalized with every other cell locked.
proc base_name {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} name
  return $name
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
  } elseif {[base_name [lindex [dict get $before $name] 0]] ne [base_name $master]} {
    lappend changed $inst
  }
}
set changed_names [dict create]
foreach inst $changed {
  dict set changed_names [$inst getName] 1
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed_names [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# Nets on the pins of new, resized or moved cells
set nets [dict create]
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set touched [dict exists $changed_names $name]
  if {!$touched && [dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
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
set rewired 0
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
set summary [open $out/reports/route_eco_changes.txt w]
puts $summary [format "cells new or resized %d, moved by legalization %d, nets rerouted %d (%d with wires)" \
  [llength $changed] $moved [dict size $nets] $rewired]
close $summary
puts "route ECO: [llength $changed] cells new or resized, $moved moved, [dict size $nets] nets to reroute"
global_route -end_incremental -congestion_report_file $out/reports/route_eco_congestion.rpt

# Fillers again, then the detailed route of the nets without wires
set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
# The router can stop with DRT-1231 (a pin without an access point) on a net
# that the round did not touch. That net then loses its wires too, and the
# route runs again.
for {set attempt 1} {1} {incr attempt} {
  set route_command [list detailed_route -output_drc $out/reports/route_eco_drc.rpt -drc_report_iter_step 5 -verbose 1]
  if {![catch {tee -variable route_output $route_command} message]} {
    break
  }
  if {$attempt == 4 || ![regexp {DRT-1231} $message]} {
    error $message
  }
  set pins [regexp -all -inline {Pin (\S+) does not have access point} $route_output]
  set pin [lindex $pins end]
  set net NULL
  if {[regexp {^PIN/(.*)$} $pin -> port_name] && [set bterm [$block findBTerm $port_name]] ne "NULL"} {
    set net [$bterm getNet]
  } elseif {[regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name] && [set inst [$block findInst $inst_name]] ne "NULL"} {
    set net [[$inst findITerm $term_name] getNet]
  } elseif {[set bterm [$block findBTerm $pin]] ne "NULL"} {
    set net [$bterm getNet]
  }
  if {$net eq "NULL"} {
    error "route ECO: DRT-1231 on pin '$pin', which names no net"
  }
  puts "route ECO: DRT-1231 on $pin, net [$net getName] loses its wires, route attempt [expr {$attempt + 1}]"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
check_antennas -report_file $out/reports/route_eco_antennas.txt
write_db $out/route_eco.odb
