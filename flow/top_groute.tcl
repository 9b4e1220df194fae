# mapper_top global route, with repair on its parasitics and antenna repair
source flow/top_setup.tcl
foreach each $corners {
  foreach lib [concat $::env(TOP_MACRO_LIBS) $views/mapper_port_$each.lib] {
    read_liberty -corner $each $lib
  }
}
read_db $out/cts.odb
set ::clock_tree_built 1
read_sdc constraints/mapper_top.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDF*}

# Layers
# Signals and clocks route on M2 to M7, and M8 and M9 carry only the mesh.
# The keep-out's blockages on M1 to M5 stay in the database, so the router
# crosses it on M6 and M7 alone.
set_routing_layers -signal M2-M7 -clock M2-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $out/reports/route_congestion.rpt -verbose

# Repair on global-route parasitics
# Slew and capacitance are repaired with scan enable and test mode left free
# as in the earlier stages, so that their nets are buffered. Timing is
# repaired in the functional mode, which sign-off times. The hold repair
# stops after one buffer with 858 endpoints failing, among them the line bus
# bits from the partitions into their first top stage, in this mode and
# without its case analysis alike (run route-top-2).
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -global_routing
repair_design
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 10 -skip_pin_swap
# Repair can place a buffer over a partition, up to half its width away
# from the nearest row, so legalization may move cells that far.
global_route -start_incremental
detailed_placement -max_displacement {160 160}
global_route -end_incremental -congestion_report_file $out/reports/route_congestion_incremental.rpt

# Antennas
repair_antennas -iterations 3
check_antennas -report_file $out/reports/route_antennas.rpt
global_connect
write_db $out/groute.odb

# Timing on global-route parasitics, worst over both corners
estimate_parasitics -global_routing
tee -file $out/reports/groute_timing.txt [list report_worst_slack -max -digits 1]
tee -append -file $out/reports/groute_timing.txt [list report_tns -digits 1]
tee -append -file $out/reports/groute_timing.txt [list report_worst_slack -min -digits 1]
