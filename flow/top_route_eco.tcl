# mapper_top timing ECO on the routed database
# One round on extracted parasitics at SS and FF: setup and hold repair in
# the functional mode. Cells that the round does not touch keep their place.
# New and resized cells are legalized with the rest locked, the nets on their
# pins get new guides from the incremental global route, and the detailed
# route runs again from the guides.
source flow/top_setup.tcl
foreach each $corners {
  foreach lib [concat $::env(TOP_MACRO_LIBS) $views/mapper_port_$each.lib] {
    read_liberty -corner $each $lib
  }
}
read_db $out/route.odb
set block [ord::get_db_block]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# Extracted parasitics
# Read again after the SDC, as in the final stage, for the output loads.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/route_eco_before.spef
foreach each $corners {
  read_spef -corner $each $out/route_eco_before.spef
}
set ::clock_tree_built 1
read_sdc constraints/mapper_top.sdc
foreach each $corners {
  read_spef -corner $each $out/route_eco_before.spef
}
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDF*}

proc report_round {file} {
  set report [open $file w]
  foreach each $::corners {
    set scene [sta::find_scene $each]
    puts $report [format "%-3s setup_wns_ps    %.1f" $each [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $report [format "%-3s setup_tns_ps    %.1f" $each [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
    puts $report [format "%-3s hold_wns_ps     %.1f" $each [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  }
  close $report
}
report_round $out/reports/route_eco_before.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $out/reports/route_eco_before_paths.txt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -digits 1 > $out/reports/route_eco_before_hold.txt

source flow/eco_round.tcl
set before [cell_snapshot $block]

# Repair
# The misses left after the detailed route in route-top-7 were two scan
# outputs of port 3, whose pins drove 30 fF of top wire, and one scan input
# into a bank flop clocked 70 ps late. Margins of 10 ps cover the new nets,
# which are timed without wires until the final stage extracts them. The
# partition's timing models carry the constraints' derates (flow/
# derated_model.tcl); before they did, flat timing read the paths into and
# out of a partition about 23 ps worse than the top did (route-top-8).
global_route -start_incremental
# Buffer removal is skipped: on route-top-11 its move crashed the resizer
# (signal 11 in UnbufferMove, estimating slews after a removal).
repair_timing -setup -setup_margin 10 -skip_pin_swap -skip_buffer_removal
repair_timing -hold -hold_margin 10 -skip_pin_swap

# Legalization of new and resized cells, and their nets
set changed [changed_cells $block $before]
legalize_changed $block $changed -max_displacement {160 160}
lassign [nets_to_reroute $block $before $changed] nets moved
set summary [open $out/reports/route_eco_changes.txt w]
puts $summary [format "cells new or resized %d, moved by legalization %d, nets on their pins %d" \
  [dict size $changed] $moved [dict size $nets]]
dict for {name inst} $changed {
  puts $summary "$name [[$inst getMaster] getName]"
}
close $summary
puts "route ECO: [dict size $changed] cells new or resized, $moved moved, [dict size $nets] nets on their pins"
global_route -end_incremental -congestion_report_file $out/reports/route_eco_congestion.rpt
global_connect

# Detailed route from the guides
# With the other wires kept, the router took up every net that has guides
# again, and its first pass had not ended after 35 minutes at 14.7 GB
# (route-top-8), where the stage's own first pass ends after 36 minutes at
# 8.4 GB. So every signal and clock net loses its wires, and the route
# starts from the guides, as the stage's own does.
# A round that changes no cell keeps the routed database as it is.
if {[dict size $nets] > 0} {
  set stripped [strip_signal_wires $block]
  puts "route ECO: $stripped nets lose their wires"
  set_routing_layers -signal M2-M7 -clock M2-M7
  detail_route_retry $block $out/reports/route_eco_drc.rpt
}
write_db $out/route_eco.odb
