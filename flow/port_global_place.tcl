# mapper_port scan flops and global placement
source flow/port_setup.tcl
source flow/port_checks.tcl
foreach lib [concat $::env(PORT_SS_LIBS) $::env(PORT_MACRO_LIBS)] {
  read_liberty $lib
}
read_db $out/pdn.odb
check_macros

# Scan flops, before placement so that the placer sees their size
source flow/scan_swap.tcl
global_connect
check_supplies

read_constraints $::env(PORT_SDC)
check_constrained $out/reports/global_place_constrained.txt 0
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFHQN* ICG* SDF*}
set_routing_layers -signal M2-M5 -clock M2-M5

# Global placement is not timing-driven. At each of its timing steps the
# placer rebuffers every driver (Rebuffer::fullyRebuffer), kept or virtual,
# and on this netlist that covered 10% of the pins in 23 minutes. Timing is
# repaired after placement instead. It is routability-driven, because the
# event reporter's select nets detoured through the crowded west third on
# placement that looked only at density (run route-3).
global_placement -density 0.60 -routability_driven
write_db $out/global_place.odb
