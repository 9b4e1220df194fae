# mapper_port hand-off views at one corner: Liberty, SPEF, and at SS also
# the abstract and the netlist
source flow/port_setup.tcl
set corner $::env(PORT_VIEW_CORNER)
set views $out/views
foreach lib [concat $::env(PORT_${corner}_LIBS) $::env(PORT_MACRO_LIBS)] {
  read_liberty $lib
}
read_db $out/final.odb
source flow/derated_model.tcl

# The views' SDC has no set_driving_cell, because write_timing_model would
# count the clock port's driver into every arc; port delays and loads are
# left out too, since the model sets them aside.
set ::clock_tree_built 1
derated_model::read_sdc $views/mapper_port.sdc

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $views/mapper_port_$corner.spef
read_spef $views/mapper_port_$corner.spef
# The model keeps the constraints' derates; the fast view's clock-to-output
# arcs take the earliest arrival, for hold, the others the latest.
derated_model::write mapper_port_$corner mapper_port $views/mapper_port_$corner.lib \
  [expr {$corner eq "FF" ? "earliest" : "latest"}] $views/mapper_port_${corner}_derates.txt

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/mapper_port.lef
  write_verilog $views/mapper_port.v
}
