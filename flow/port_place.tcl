# mapper_port placement, scan insertion and the first look at timing and congestion
source flow/port_setup.tcl
read_db $out/pdn.odb

# Scan flops, before placement so that the placer sees their size
source flow/scan_swap.tcl
global_connect

read_sdc constraints/mapper_port.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDF*}

# Global placement
set_routing_layers -signal M2-M5 -clock M2-M5
global_placement -timing_driven -skip_io -density 0.60
write_db $out/global_place.odb

# Scan chains
source flow/scan_stitch.tcl
global_connect

# Electrical repair and legal placement
estimate_parasitics -placement
repair_design
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $out/placed.odb

# Timing at the slow corner
estimate_parasitics -placement
set timing [open $out/reports/place_timing.txt w]
puts $timing [format "setup_wns_ps        %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $timing [format "setup_tns_ps        %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $timing [format "hold_wns_ps         %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $timing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $out/reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/place_electrical.txt
report_cell_usage > $out/reports/place_cells.txt

# Global route for the congestion map
set_global_routing_layer_adjustment M2-M5 0.25
global_route -allow_congestion -congestion_report_file $out/reports/congestion.rpt
