# mapper_top global route, with repair on its parasitics and antenna repair
source flow/top_setup.tcl
foreach each $corners {
  foreach lib [concat $::env(TOP_MACRO_LIBS) $views/mapper_port_$each.lib] {
    read_liberty -corner $each $lib
  }
}
read_db $out/cts.odb
source $platform/setRC.tcl

# Layers
# Signals route on M2 to M7, and M8 and M9 carry only the mesh. The tree
# was built on M5 wire estimates, but routed on M2 to M7 it ran mostly on
# M2 and M3 at twice the resistance, which made the mean arrival 76 ps
# later than at the tree stage and opened 1,053 hold misses (route-top-4).
# Clocks therefore route on M4 to M7. The keep-out's blockages on M1 to M5
# stay in the database, so the router crosses it on M6 and M7 alone.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $out/reports/route_congestion.rpt -verbose

# Port budgets
# The SDC is read on global-route parasitics, so that the port budgets count
# from the register nearest the mean arrival on the routed clock. Read
# before them, it chose one that stood 52 ps late at SS (route-top-4). The
# estimate is made again after it, because of the SDC's output loads.
estimate_parasitics -global_routing
set ::clock_tree_built 1
read_sdc constraints/mapper_top.sdc
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDF*}

# Repair on global-route parasitics
# Slew and capacitance are repaired with scan enable and test mode left free
# as in the earlier stages, so that their nets are buffered. Wires longer
# than 100 um get repeaters, as at placement. Margins follow what extraction
# found after this stage in route-top-5: 141 pins over the slew limit that a
# 10% margin had met, setup from -36.3 ps after repair to -5.2 ps, and hold
# at FF from -1.1 to -8.5 ps. Timing is repaired in the functional mode,
# which sign-off times.
set max_wire_length 100
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -global_routing
repair_design -max_wire_length $max_wire_length -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -setup_margin 15 -skip_pin_swap
repair_timing -hold -hold_margin 18 -skip_pin_swap
# The setup repair's buffer chains on long wires left 43 pins over the slew
# limit (route-top-4), so slew and capacitance are repaired again.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_design -max_wire_length $max_wire_length -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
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
