# mapper_port spacing ECO: fill and detailed route of the nets that lost their wires
source flow/port_setup.tcl
source flow/port_checks.tcl
read_db $out/global_route.odb
set_routing_layers -signal M2-M5 -clock M4-M5
set block [ord::get_db_block]

set fillers {}
foreach vt {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# Wires from the guides
# On this database the router re-routes every net that has guides, over its
# own old wires: the first pass ended with 6.0 million violations at 33.8 GB
# and the run crashed (eco-route-1). Every signal net therefore loses its
# wires, and the router starts from the incremental global route's guides.
source flow/eco_round.tcl
set stripped [strip_signal_wires $block]
puts "ECO route: $stripped nets lose their wires"

detail_route_retry $block $out/reports/route_drc.rpt
check_antennas -report_file $out/reports/route_antennas_detailed.txt
write_db $out/routed.odb
