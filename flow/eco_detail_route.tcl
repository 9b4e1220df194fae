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
set stripped 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr stripped
  }
}
puts "ECO route: $stripped nets lose their wires"

# The router can stop with DRT-1231 (a pin without an access point) on a net
# that the ECO did not touch. That net then loses its wires too, and the
# route runs again.
for {set attempt 1} {1} {incr attempt} {
  set route_command [list detailed_route -output_drc $out/reports/route_drc.rpt -drc_report_iter_step 5 -verbose 1]
  if {![catch {tee -variable route_output $route_command} message]} {
    break
  }
  if {$attempt == 4 || ![regexp {DRT-1231} $message]} {
    error $message
  }
  set pin [lindex [regexp -all -inline {Pin (\S+) does not have access point} $route_output] end]
  set net NULL
  if {[regexp {^PIN/(.*)$} $pin -> port_name] && [set bterm [$block findBTerm $port_name]] ne "NULL"} {
    set net [$bterm getNet]
  } elseif {[regexp {^(.*)/([^/]+)$} $pin -> inst_name term_name] && [set inst [$block findInst $inst_name]] ne "NULL"} {
    set net [[$inst findITerm $term_name] getNet]
  } elseif {[set bterm [$block findBTerm $pin]] ne "NULL"} {
    set net [$bterm getNet]
  }
  if {$net eq "NULL"} {
    error "ECO route: DRT-1231 on pin '$pin', which names no net"
  }
  puts "ECO route: DRT-1231 on $pin, net [$net getName] loses its wires, route attempt [expr {$attempt + 1}]"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
check_antennas -report_file $out/reports/route_antennas_detailed.txt
write_db $out/routed.odb
