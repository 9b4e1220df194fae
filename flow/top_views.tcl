# Abstract and timing model of mapper_port for the top, one corner a session
source flow/top_setup.tcl
set source $::env(TOP_PORT_SOURCE)
# The views' folder, where make asks for another
if {[info exists ::env(TOP_VIEW_DIR)]} {
  set views $::env(TOP_VIEW_DIR)
}

foreach lib $::env(PORT_MACRO_LIBS) {
  read_liberty $lib
}

if {[file extension $source] eq ".odb"} {
  read_db $source
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef $::env(PORT_MACRO_LEFS) {
    read_lef $lef
  }
  read_verilog $source
  link_design mapper_port
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Interim outline
# Before the partition has a floorplan, its outline comes from the netlist as
# the partition's floorplan will size it: cells (flops as their scan twins)
# and macros at 52% utilization, width to height 1 to 1.6, with pins on the
# planned edges.
if {[file extension $source] ne ".odb"} {
  set scan_master [[ord::get_db] findMaster SDFHx1_ASAP7_75t_L]
  set scan_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match DFFHQN* [$master getName]]} {
      set area [expr {$area + $scan_area}]
    } else {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  set grid 2.16
  set margin 2.16
  set core_width [expr {$grid * round(sqrt($area / 0.52 / 1.6) / $grid)}]
  set core_height [expr {$grid * round($core_width * 1.6 / $grid)}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
  source $platform/openRoad/make_tracks.tcl

  set west {}
  set east {}
  set south {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[string match client* $name]} {
      lappend west $name
    } elseif {[string match line* $name] || [string match odu* $name]} {
      lappend east $name
    } else {
      lappend south $name
    }
  }
  set_io_pin_constraint -pin_names $west -region left:*
  set_io_pin_constraint -pin_names $east -region right:*
  set_io_pin_constraint -pin_names $south -region bottom:*
  place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.192

  # Supply pins: a VDD and VSS pair of M5 straps every 5.4 um, as in the
  # partition's grid
  set m5 [[ord::get_db_tech] findLayer M5]
  set strap [expr {round(0.12 * $dbu)}]
  set pitch [expr {round(5.4 * $dbu)}]
  set core [$block getCoreArea]
  foreach {name type offset} {VDD POWER 0.6 VSS GROUND 3.3} {
    set net [odb::dbNet_create $block $name]
    $net setSpecial
    $net setSigType $type
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setSigType $type
    $bterm setIoType INOUT
    for {set x [expr {[$core xMin] + round($offset * $dbu)}]} {$x + $strap < [$core xMax]} {incr x $pitch} {
      set bpin [odb::dbBPin_create $bterm]
      odb::dbBox_create $bpin $m5 $x [$core yMin] [expr {$x + $strap}] [$core yMax]
      $bpin setPlacementStatus FIRM
    }
  }
}

# Partition routing
# The partition routes M1 to M5 everywhere, so the abstract blocks all five
# layers over the whole outline, whatever the stage it is written from.
set die [$block getDieArea]
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}

# Supply pins in pieces
# The IR analysis draws a block's current at the middle of each of its supply
# pin shapes, which for a full-height strap puts the whole partition's
# current into the few top straps at its mid-height. Cut into pieces of one
# mesh pitch, each holding one VDD and one VSS strap of the top's M8 mesh,
# the straps take the current at every via stack, as the partition's own IR
# run is fed.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    set shapes {}
    foreach box [$bpin getBoxes] {
      lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      set pitch [expr {round($mesh_pitch * $dbu)}]
      for {set low $y0} {$low < $y1} {set low $high} {
        set high [expr {min($y1, ($low / $pitch + 1) * $pitch)}]
        odb::dbBox_create $bpin $layer $x0 $low $x1 $high
      }
    }
    $bpin setPlacementStatus FIRM
  }
}

# Parasitics
# A routed partition is extracted, and timed with propagated clocks so that
# the model carries its trees' insertion delay.
# A partition with its trees but not yet routed is timed on placement
# estimates, with propagated clocks and the clock wires on M5 as its flow
# sets them.
set stage [file rootname [file tail $source]]
if {$stage eq "placed"} {
  source $platform/setRC.tcl
  estimate_parasitics -placement
} elseif {$stage eq "cts"} {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set ::clock_tree_built 1
} elseif {$stage eq "final"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $views/mapper_port_$corner.spef
  read_spef $views/mapper_port_$corner.spef
  set ::clock_tree_built 1
}

# Constraints
# The views leave out the SDC's port drivers, because write_timing_model
# would count the clock port's driver into every arc, and its port delays
# and loads, which the model sets aside. (An output load read before the
# parasitics was timed wrongly until they were read again, which made the
# model's output arcs 25 to 57 ps late at SS.)
source flow/derated_model.tcl
derated_model::read_sdc constraints/mapper_port.sdc

# The model keeps the constraints' derates; the fast view's clock-to-output
# arcs take the earliest arrival, for hold, the others the latest.
set model $views/mapper_port_$corner.lib
derated_model::write mapper_port_$corner mapper_port $model \
  [expr {$corner eq "FF" ? "earliest" : "latest"}] $out/reports/views_derates_$corner.txt

# Interim clock pins
# Before the partition has its clock trees, each clock is one unbuffered net:
# the model's clock pin then carries all its sinks (12.9 pF on core_clk from
# the placed database) and its clock tree paths that net's delay (1.1 ns
# early and 50 ns late at SS), which no tree will have. The model then takes both clocks at the pin,
# with no insertion delay and the input of the root buffer that a tree will
# have, and the report keeps the figures it had.
set root_capacitance [get_property [lindex [get_lib_pins */BUFx12f_ASAP7_75t_L/A] 0] capacitance]
set stream [open $model]
set lines [split [read $stream] \n]
close $stream
set tree [expr {$stage in {cts final}}]
set kind ""
set clock 0
set latencies {}
set edited {}
foreach line $lines {
  if {[regexp {^\s*pin\("(\w+)"\)} $line -> pin]} {
    set kind ""
    set clock 0
  } elseif {[regexp {^\s*clock : true;} $line]} {
    set clock 1
  } elseif {$clock && [regexp {^(\s*capacitance : )([-0-9.]+);} $line -> head value]} {
    lappend latencies "$pin capacitance $value"
    if {!$tree} {
      set line [format "%s%.4f;" $head $root_capacitance]
    }
  } elseif {[regexp {timing_type : (min|max)_clock_tree_path;} $line -> found]} {
    set kind $found
  } elseif {[regexp {timing_type :} $line]} {
    set kind ""
  } elseif {$kind ne "" && [regexp {values\("([-0-9.]+)"\)} $line -> value]} {
    lappend latencies "$pin $kind $value"
    if {!$tree} {
      regsub {values\("[-0-9.]+"\)} $line {values("0.00000")} line
    }
  }
  lappend edited $line
}
set stream [open $model w]
puts -nonewline $stream [join $edited \n]
close $stream

if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $views/mapper_port.lef
  set report [open $out/reports/views.txt w]
  puts $report "source              $source"
  puts $report [format "outline_um          %.3f x %.3f" \
    [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
  close $report
}
# Capacitance (fF) and insertion delay (ps, rise then fall) of each clock pin, as the model gave them
set report [open $out/reports/views_latency_$corner.txt w]
puts $report "source              $source"
puts $report "kept                [expr {$tree ? "yes" : "no, taken at the pin"}]"
foreach entry $latencies {
  puts $report [format "%-19s %-12s %s" {*}$entry]
}
close $report
