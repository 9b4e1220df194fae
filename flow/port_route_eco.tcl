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

source flow/eco_round.tcl
set before [cell_snapshot $block]

remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 50 -skip_last_gasp -sequence "unbuffer,vt_swap,sizeup,swap"
repair_timing -hold -hold_margin 5
repair_design -slew_margin 10 -cap_margin 10

# New and resized cells are legalized with every other cell locked, and the
# nets on their pins lose their wires.
set changed [changed_cells $block $before]
legalize_changed $block $changed
lassign [nets_to_reroute $block $before $changed] nets moved
set rewired 0
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rewired
  }
}
set summary [open $out/reports/route_eco_changes.txt w]
puts $summary [format "cells new or resized %d, moved by legalization %d, nets rerouted %d (%d with wires)" \
  [dict size $changed] $moved [dict size $nets] $rewired]
close $summary
puts "route ECO: [dict size $changed] cells new or resized, $moved moved, [dict size $nets] nets to reroute"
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
detail_route_retry $block $out/reports/route_eco_drc.rpt
check_antennas -report_file $out/reports/route_eco_antennas.txt
write_db $out/route_eco.odb
