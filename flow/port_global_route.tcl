# mapper_port global route, with repair at both corners
source flow/port_setup.tcl
source flow/port_checks.tcl
read_corners
read_db $out/cts.odb
set ::clock_tree_built 1
read_constraints $::env(PORT_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* ICG* SDF*}

# Layers
# The estimate after placement (0.25 on every layer) used 43% of M2 and 54%
# of M3 but only 18% of M4 and 23% of M5. M2 is kept freer for pin access and
# more of M4 and M5 is offered, so that long wires leave the lower layers.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15

# Tie cells
# The spacing counts keep their hierarchy for the ECO, so each bit of their
# constant load value reached all eight lanes from one tie cell, with a slew
# of 8 ns at the far lane after the trees. Each load gets a tie cell of its
# own.
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_L/L
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_L/H

# Electrical and timing repair on placement estimates
# Slew and capacitance are repaired with a 20% margin, after the hold
# buffers of the tree stage. Hold is repaired here only: on this netlist
# each hold buffer of a round on global-route parasitics sent its nets back
# through the global router, and that round had not ended after 2 h 45 min
# (run route-2). The margin is 15 ps, since routing lost up to 32 ps of hold
# against a margin of 10 (-21.8 ps at FF in run route-3). A margin of 30 ps
# put 48,879 endpoints in need, most of them scan hops, and the repair hit
# its buffer limit at 38,893. Flat timing reads hold inside a block a few
# ps worse than the block alone, so the margin is 20 ps.
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 5 -repair_tns 20 -skip_last_gasp -sequence "unbuffer,vt_swap,sizeup,swap"
repair_timing -hold -hold_margin 20
detailed_placement
check_placement -verbose
report_corners $out/reports/route_placement_estimate.txt

pin_access
global_route -congestion_report_file $out/reports/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners $out/reports/route_before_repair.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $out/reports/route_before_repair_paths.txt

# Setup and slew repair on global-route parasitics
# The event reporter's select nets detour around the interpreter and carried
# about 67 fF where placement estimated about 25 fF (run route-3), so setup
# at SS fell from -46 ps to -581 ps between the two estimates. The resizer
# reroutes each net that it changes, and the legalizer's moves are rerouted
# incrementally after it.
# Margins follow what extraction found after this stage in run route-4:
# setup fell from -24.6 to -99.6 ps, hold at FF from +5.0 to -4.0 ps, and
# 154 pins broke the slew limit that a 10% margin had met here. Setup is
# repaired with 20 ps on every failing endpoint, slew and capacitance with
# 20%, and hold with 12 ps. The rest is left to the repair after detailed
# routing, which works on extracted parasitics.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 20 -repair_tns 100 -skip_last_gasp -sequence "unbuffer,vt_swap,sizeup,swap,buffer"

# Hold on global-route parasitics
# The routed clock estimate delays the B2 hold register's leaves by about
# 70 ps against the flops that feed its scan hops, which left 20 endpoints
# at -16.8 ps at FF after the repair on placement estimates. So few buffers
# are quick to reroute. A margin of 18 ps here, for the 7.7 ps that
# extraction took of 12 in run route-5, had not printed its count of
# endpoints after 30 min (run route-6), so the extra margin goes into the
# repair on placement estimates above.
repair_timing -hold -hold_margin 12
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_corners $out/reports/route_after_repair.txt

# Antennas
# The kit's LEFs give no antenna rules and no diode cell, so this finds
# nothing to repair on ASAP7.
repair_antennas -ratio_margin 20 -iterations 5
check_antennas -report_file $out/reports/route_antennas.txt

check_placement -verbose
global_connect
write_db $out/global_route.odb

# Reports
estimate_parasitics -global_routing
report_corners $out/reports/route_timing.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $out/reports/route_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $out/reports/route_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/route_electrical.txt
utl::redirectFileBegin $out/reports/route_cells.txt
report_cell_usage
report_design_area
utl::redirectFileEnd
