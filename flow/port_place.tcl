# mapper_port scan chains, repair, legal placement and timing at the slow corner
source flow/port_setup.tcl
source flow/port_checks.tcl
foreach lib [concat $::env(PORT_SS_LIBS) $::env(PORT_MACRO_LIBS)] {
  read_liberty $lib
}
read_db $out/global_place.odb
read_constraints $::env(PORT_SDC)
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* ICG* SDF*}
set_routing_layers -signal M2-M5 -clock M2-M5

# Scan chains
source flow/scan_stitch.tcl
global_connect

# Scan outputs
# A chain ends on its last flop's QN, which would drive the port and the
# top's wire alone, so each scan output gets a buffer at its pin.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set scan_buffers 0
foreach bterm [$block getBTerms] {
  if {![string match {scan_out*} [$bterm getName]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {[$box yMax] / double($dbu) + 1.0}]
  regexp {\[(\d+)\]} [$bterm getName] -> chain
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[$bterm getNet] getName] -location [list $x $y] \
    -buffer_name scan_out_buffer_$chain -net_name scan_out_chain_$chain
  incr scan_buffers
}
puts "scan output buffers: $scan_buffers"

# Input buffers
# An input that reaches gates other than flops (the reset bypass muxes, the
# ring's hop count) gets a buffer next to its pin, so that the top's wire
# drives one known pin.
set core [$block getCoreArea]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set input_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL" || [$bterm getName] in $clock_ports} {
    continue
  }
  set logic_loads 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isSequential] && ![$master isBlock] && ![string match BUF* [$master getName]]} {
      incr logic_loads
    }
  }
  if {$logic_loads == 0} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
  set name [regsub -all {[\[\]]} [$bterm getName] _]
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -location [list $x $y] \
    -buffer_name input_buffer_$name -net_name input_$name
  incr input_buffers
}
puts "input buffers: $input_buffers"
check_constrained $out/reports/place_constrained.txt

# Electrical repair and legal placement
# scan_en and test_mode are held by case analysis in the functional mode, so
# repair_design would leave their nets unbuffered (scan_en reaches every
# flop). They are freed for the repair and held again after it.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# Setup repair on the worst 5% of failing endpoints by buffer removal,
# sizing and pin swaps only. Rebuffering took hours on this netlist, and
# threshold swaps are left out to hold the SLVT share.
estimate_parasitics -placement
report_tns > $out/reports/place_before_repair.txt
report_wns >> $out/reports/place_before_repair.txt
repair_timing -setup -repair_tns 5 -skip_last_gasp -sequence "unbuffer,sizeup,swap"
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros
global_connect
check_supplies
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

# Worst paths by unit
# Each of the 5,000 worst endpoints counts once, under the units of its
# startpoint and endpoint (lanes merged), with its slack. Stages are half
# the pins on the worst path.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[regexp {^(u_[a-z]+)/g_lane} $name -> unit]} {
    return "$unit lane"
  }
  if {[regexp {^(u_[a-z]+)/} $name -> unit]} {
    return $unit
  }
  if {[string first / $name] < 0} {
    return port
  }
  return mapper_port
}
set groups [dict create]
foreach path_end [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
  set slack [sta::time_sta_ui [$path_end slack]]
  set path [$path_end path]
  set start [[$path start_path] pin]
  set end [[$path_end vertex] pin]
  set key [list [unit_of $start] [unit_of $end]]
  if {![dict exists $groups $key]} {
    set cells [expr {[llength [$path pins]] / 2}]
    dict set groups $key [list 0 0 $slack [get_full_name $start] [get_full_name $end] $cells]
  }
  if {$slack < 0} {
    lassign [dict get $groups $key] count total worst start_name end_name cells
    dict set groups $key [list [incr count] [expr {$total + $slack}] $worst $start_name $end_name $cells]
  }
}
set file [open $out/reports/place_paths_by_unit.txt w]
puts $file [format "%-22s %-22s %9s %10s %11s %6s  %s" from to failing tns_ps worst_ps stages "worst path"]
foreach key [lsort -command {apply {{a b} {expr {[lindex [dict get $::groups $a] 2] < [lindex [dict get $::groups $b] 2] ? -1 : 1}}}} [dict keys $groups]] {
  lassign [dict get $groups $key] count total worst start_name end_name cells
  puts $file [format "%-22s %-22s %9d %10.1f %11.1f %6d  %s -> %s" {*}$key $count $total $worst $cells $start_name $end_name]
}
close $file
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/place_electrical.txt
utl::redirectFileBegin $out/reports/place_cells.txt
report_cell_usage
report_design_area
utl::redirectFileEnd
