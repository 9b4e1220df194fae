# mapper_top fill, final database and hand-off views, with timing on extracted parasitics
source flow/top_setup.tcl
foreach each $corners {
  foreach lib [concat $::env(TOP_MACRO_LIBS) $views/mapper_port_$each.lib] {
    read_liberty -corner $each $lib
  }
}
read_db $out/route_eco.odb
set block [ord::get_db_block]

# Fill
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
write_db $out/final.odb
write_def $out/final.def

# Views
# The kit has one set of extraction rules, so both corners' parasitics come
# from the same extraction.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
foreach each $corners {
  write_spef $out/final_$each.spef
}
write_verilog $out/final.v
write_abstract_lef -bloat_occupied_layers $out/mapper_top.lef

# Timing in the func mode at each corner
# The SDC is read after the parasitics, as in sign-off, so that the port
# budgets count from the register nearest the mean arrival on the extracted
# clock. The parasitics are read again after it, for its output loads.
set ::clock_tree_built 1
foreach each $corners {
  read_spef -corner $each $out/final_$each.spef
}
read_sdc constraints/mapper_top.sdc
write_sdc $out/final.sdc
foreach each $corners {
  read_spef -corner $each $out/final_$each.spef
}
set report [open $out/reports/final_timing.txt w]
foreach each $corners {
  set scene [sta::find_scene $each]
  puts $report [format "%-3s setup_wns_ps    %.1f" $each [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  puts $report [format "%-3s setup_tns_ps    %.1f" $each [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  puts $report [format "%-3s hold_wns_ps     %.1f" $each [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
foreach clock {core_clk ring_clk} {
  puts $report [format "%-8s mean_arrival_ps %.1f" $clock [mean_clock_arrival $clock $corner]]
}
close $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $out/reports/final_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $out/reports/final_hold_paths.txt
report_clock_skew -digits 1 > $out/reports/final_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/final_electrical.txt
