# Swap every DFFHQN flop for the SDFHx1 of its threshold flavour
# SDFHx1 has only QN, like DFFHQN, so the functional connections carry over
# unchanged. Scan enable goes to scan_en, and scan in stays open until the
# chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_(\w+)$} $master_name -> flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx1_ASAP7_75t_$flavour]
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_inst setOrient $orient
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
  }
}
puts "scan_swap: $swapped flops swapped to SDFHx1"
