# mapper_port timing on extracted parasitics, with threshold swaps for hold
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

# Timing on extracted parasitics
# The kit has one set of extraction rules. Each corner reads the SPEF on
# its own, because a single read leaves the fast corner unannotated.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef -corner ss $out/final.spef
read_spef -corner ff $out/final.spef

# Slew repair by threshold swap
# Extraction can leave a driver a few ps over the slew limit at SS (route-12:
# an INVx1 in the AMP mapper at 321.9 ps against 320). Its SLVT twin has the
# same layout and pins and a stronger output, so no wire moves.
set slew_swaps {}
utl::redirectStringBegin
report_check_types -max_slew -violators
set violators [utl::redirectStringEnd]
foreach line [split $violators \n] {
  if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins $pin_name]
  if {[get_property $pin direction] ne "output"} {
    continue
  }
  set driver [get_cells -of_objects $pin]
  if {![regsub {_75t_(L|R)$} [get_property $driver ref_name] {_75t_SL} twin]} {
    continue
  }
  replace_cell $driver $twin
  lappend slew_swaps [[sta::sta_to_db_inst $driver] getName] $twin
}
set report [open $out/reports/final_slew_swaps.txt w]
puts $report "drivers swapped to SLVT for slew: [expr {[llength $slew_swaps] / 2}]"
foreach {name twin} $slew_swaps {
  puts $report "$name $twin"
}
close $report

# Hold repair by threshold swap
# Extraction left a few scan hops from the B2 hold register 1 or 2 ps short
# of hold at FF (run route-6), and a new cell or wire would cost a whole
# detailed route here. An LVT flop that launches such a path becomes its
# RVT twin, which has the same layout and pins, so no wire moves, when every
# path from it keeps 20 ps of setup. The swap gains about 1.6 ps at FF,
# so paths within 1 ps of a miss get it too.
set hold_swaps {}
for {set round 0} {$round < 3} {incr round} {
  set launches {}
  foreach path_end [find_timing_paths -path_delay min -corner ff -group_path_count 200 -endpoint_path_count 1 -slack_max 1.0] {
    lappend launches [get_full_name [get_cells -of_objects [get_property $path_end startpoint]]]
  }
  set swapped 0
  foreach name [lsort -unique $launches] {
    set flop [get_cells $name]
    set master [get_property $flop ref_name]
    if {![regsub {_75t_L$} $master {_75t_R} twin]} {
      continue
    }
    set setup [get_property [get_pins -of_objects $flop -filter "direction == output"] slack_max]
    if {$setup < 20.0} {
      continue
    }
    replace_cell $flop $twin
    lappend hold_swaps [[sta::sta_to_db_inst $flop] getName] $twin
    incr swapped
  }
  if {$swapped == 0} {
    break
  }
}
set report [open $out/reports/final_hold_swaps.txt w]
puts $report "flops swapped to RVT for hold: [expr {[llength $hold_swaps] / 2}]"
foreach {name twin} $hold_swaps {
  puts $report "$name $twin"
}
close $report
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
