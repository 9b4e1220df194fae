# mapper_port final database, DEF, and timing on extracted parasitics
source flow/port_setup.tcl
source flow/port_checks.tcl
read_corners
read_db $out/routed.odb
set ::clock_tree_built 1
read_constraints $::env(PORT_SDC)

global_connect
check_placement -verbose
check_supplies
check_antennas -report_file $out/reports/final_antennas.txt
write_db $out/final.odb
write_def $out/final.def

# Timing on extracted parasitics
# The kit has one set of extraction rules. Each corner reads the SPEF on
# its own, because a single read leaves the fast corner unannotated.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef -corner ss $out/final.spef
read_spef -corner ff $out/final.spef
report_corners $out/reports/final_timing.txt
report_clock_arrival $out/reports/final_clock_arrival.txt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $out/reports/final_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $out/reports/final_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/final_electrical.txt
utl::redirectFileBegin $out/reports/final_cells.txt
report_cell_usage
report_design_area
utl::redirectFileEnd
