# mapper_top placement of the top's own cells, and the first look at timing and congestion
source flow/top_setup.tcl

foreach lib $::env(TOP_MACRO_LIBS) {
  read_liberty $lib
}
read_liberty $views/mapper_port_$corner.lib
read_db $out/pdn.odb

# Scan flops, before placement so that the placer sees their size
source flow/scan_swap.tcl
global_connect

read_sdc constraints/mapper_top.sdc
# The flow leaves the scan enable free, because the electrical repair skips
# nets that case analysis holds and its 5,800 loads need a tree. The
# sign-off modes hold it.
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDF*}
check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops > $out/reports/place_check_setup.txt

# Pin registers
# The first client stage, the line request registers and the last line stage
# stand next to their pins, because only the port budget's remainder is left
# for the wire. The placer would put them anywhere between pin and partition,
# where every position has the same wire length, so they are held at the
# edge through global placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

proc is_scan_flop {inst} {
  return [string match SDFH* [[$inst getMaster] getName]]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The flop that an input drives, directly or through one gate (the reset of
# a control bit), with that gate
proc input_register {net depth} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[is_scan_flop $inst]} {
      if {[[$iterm getMTerm] getName] eq "D"} {
        return [list $inst]
      }
    } elseif {$depth > 0 && [output_net $inst] ne "NULL"} {
      set behind [input_register [output_net $inst] [expr {$depth - 1}]]
      if {[llength $behind]} {
        return [concat $inst $behind]
      }
    }
  }
  return {}
}

# The flop that drives an output, directly or through two gates (the
# inverter of a QN flop and the reset of a control bit), with those gates
proc output_register {net depth} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_scan_flop $inst]} {
      return [list $inst]
    }
    if {$depth == 0} {
      return {}
    }
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        set behind [output_register [$input getNet] [expr {$depth - 1}]]
        if {[llength $behind]} {
          return [concat $inst $behind]
        }
      }
    }
  }
  return {}
}

proc pin_registers {bterm} {
  if {[$bterm getIoType] eq "INPUT"} {
    return [input_register [$bterm getNet] 1]
  }
  return [output_register [$bterm getNet] 2]
}

set held {}
foreach bterm [$block getBTerms] {
  if {![regexp {^(client\d|line\d|line_req)} [$bterm getName]]} {
    continue
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach inst [pin_registers $bterm] {
    set width [[$inst getMaster] getWidth]
    if {[$box xMin] <= [$die xMin]} {
      set x [expr {[$die xMin] + $dbu}]
    } else {
      set x [expr {[$die xMax] - $dbu - $width}]
    }
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
puts "pin registers held at the edge: [llength $held]"

# Global placement
# The top's own logic fills a few percent of the free area, so the target
# density only bounds local clusters next to the pins and partitions.
set_routing_layers -signal M2-M7 -clock M4-M7
global_placement -timing_driven -skip_io -density 0.60
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Middle bus stages and request copies
# The placer pulls the stage between a partition and its edge register to
# the partition, so that port 0's line bus crossed the whole strip in one
# cycle (route-top-2, -132 ps). The bus's path runs along the strip at the
# edge pin's height, then through the channel beside the partition to its
# pin. The hop at the partition has only the half period that the
# partition's port budget leaves to the top, and the hop at the edge a whole
# one, so the middle stage goes one third of the path from the partition
# (at the midpoint, port 3's client bus missed by 186 ps, route-top-3). Each
# partition's copy of the ODU3 request registers sits on the same kind of
# path from the request pins on the east edge, and the placer left all four
# copies at that edge, so port 0's copy drove 708 um into its partition in
# the half period (-120 ps at global route, route-top-4). Gates that serve
# a stage alone (a control bit's reset, a QN inverter) go with it, and
# detailed placement legalizes them all.
#
# Edge registers on the east side
# The line outputs' budget leaves 600 ps of the period to the top after
# the last line stage, and the request inputs' 600 ps before the request
# registers, so on the east side the edge register goes a quarter of the
# path from its pin, and the middle hop keeps five twelfths of the path
# (port 0's request copies missed by 64.6 ps at global route over two
# thirds of it, route-top-6). The client inputs leave 450 ps, and their
# edge registers stay at the pins.
proc single_load_cells {flop} {
  set cells {}
  foreach iterm [$flop getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    set name [[$iterm getMTerm] getName]
    if {$name eq "D"} {
      if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0} {
        continue
      }
      foreach term [$net getITerms] {
        set driver [$term getInst]
        if {[$term isOutputSignal] && ![is_scan_flop $driver] && [[$driver getMaster] getType] eq "CORE"} {
          lappend cells $driver
        }
      }
    } elseif {$name eq "QN" && [llength [$net getITerms]] == 2 && [llength [$net getBTerms]] == 0} {
      foreach term [$net getITerms] {
        set load [$term getInst]
        if {$load ne $flop && ![is_scan_flop $load] && [[$load getMaster] getType] eq "CORE"} {
          lappend cells $load
        }
      }
    }
  }
  return $cells
}

proc box_center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The point at a distance along a bus's path from its edge pin: along the
# strip at the pin's height, then up or down the channel to the partition's
# pin height
proc path_point {path distance} {
  lassign $path edge_x edge_y corner_x pin_y
  set along [expr {abs($corner_x - $edge_x)}]
  if {$distance <= $along} {
    return [list [expr {round($edge_x + ($corner_x > $edge_x ? $distance : -$distance))}] $edge_y]
  }
  return [list $corner_x [expr {round($edge_y + ($pin_y > $edge_y ? 1 : -1) * ($distance - $along))}]]
}

set channel_offset [expr {5 * $dbu}]
set middle 0
set edge 0
set edge_placed [dict create]
# Each partition's request registers, by port and bit
set request_flops [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_odu_timing\.g_port\[(\d+)\]\.(request\w*)(\[\d+\])?\$} $name -> port name bit]} {
    dict set request_flops $port,$name$bit $inst
  }
}
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "mapper_port"} {
    continue
  }
  regexp {u_port(\d+)} [$partition getName] -> port
  foreach iterm [$partition getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^client_(data|valid|sof)(.*)$} $pin -> field bit]} {
      set stage [output_register [$iterm getNet] 2]
      set side -1
      set bus client
      set top_name client${port}_$field$bit
    } elseif {[regexp {^line_(data|valid|sof)(.*)$} $pin -> field bit]} {
      set stage [input_register [$iterm getNet] 1]
      set side 1
      set bus line
      set top_name line${port}_$field$bit
    } elseif {[regexp {^odu_(req|sof|mfas)(.*)$} $pin -> field bit]} {
      set stage [output_register [$iterm getNet] 2]
      set side 1
      set bus request
      set top_name [dict get {req line_req sof line_req_sof mfas line_req_mfas} $field]$bit
    } else {
      continue
    }
    set top_pin [$block findBTerm $top_name]
    if {![llength $stage] || $top_pin eq "NULL"} {
      error "no middle stage or top pin for [$partition getName]/$pin"
    }
    set flop [lindex $stage end]
    lassign [box_center [[lindex [$top_pin getBPins] 0] getBBox]] edge_x edge_y
    lassign [box_center [$iterm getBBox]] pin_x pin_y
    set corner_x [expr {$pin_x + $side * $channel_offset}]
    set path [list $edge_x $edge_y $corner_x $pin_y]
    set total [expr {abs($corner_x - $edge_x) + abs($pin_y - $edge_y)}]
    lassign [path_point $path [expr {2 * $total / 3}]] x y
    foreach inst [concat [list $flop] [single_load_cells $flop] [lrange $stage 0 end-1]] {
      $inst setLocation $x $y
    }
    incr middle
    if {$side > 0} {
      if {$bus eq "request"} {
        set name [dict get {req request sof request_sof mfas request_mfas} $field]
        if {![dict exists $request_flops $port,$name$bit]} {
          error "no request register $name$bit for [$partition getName]"
        }
        set edge_stage [list [dict get $request_flops $port,$name$bit]]
      } else {
        set edge_stage [pin_registers $top_pin]
      }
      if {![llength $edge_stage] || [lindex $edge_stage end] eq "NULL"} {
        error "no edge register for [$partition getName]/$pin"
      }
      set edge_flop [lindex $edge_stage end]
      if {[dict exists $edge_placed $edge_flop]} {
        error "edge register [$edge_flop getName] found again for [$partition getName]/$pin"
      }
      dict set edge_placed $edge_flop 1
      lassign [path_point $path [expr {$total / 4}]] x y
      foreach inst [concat [list $edge_flop] [single_load_cells $edge_flop] [lrange $edge_stage 0 end-1]] {
        $inst setLocation $x $y
      }
      incr edge
    }
  }
}
puts "middle bus stages and request copies placed a third of their path from the partition: $middle"
puts "east edge registers placed a quarter of their path from the pin: $edge"
write_db $out/global_place.odb

# Scan chains of the top's own flops, by placement, on the scan ports after
# the partitions' chains: the ring chain first, then the core chains
set port_chains 0
set partitions 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "mapper_port"} {
    incr partitions
    set port_chains [llength [lsearch -all -glob [lmap mterm [[$inst getMaster] getMTerms] {$mterm getName}] {scan_in*}]]
  }
}
set ::scan_first_chain [expr {$partitions * $port_chains}]
source flow/scan_stitch.tcl
global_connect

# Port buffers
# Each switching port gets a buffer at its pin. The port buffering skips
# inputs held by case analysis, so the scan enable and test mode get theirs
# explicitly.
estimate_parasitics -placement
buffer_ports -inputs -outputs
foreach name {scan_en test_mode} {
  set bterm [$block findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net $name \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMax] / double($dbu) + 1.0}]] \
    -buffer_name ${name}_buffer -net_name ${name}_buffered
}

# Electrical and timing repair, then legal placement
# Wires longer than 100 um get repeaters. The client buses run 220 to 300 um
# up the channels in parallel, and their extracted slew came out 1.5 times
# the global-route estimate, up to 488 ps from one inverter (route-top-5).
set max_wire_length 100
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose
write_db $out/placed.odb

# Timing at the slow corner, in the func mode
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set timing [open $out/reports/place_timing.txt w]
puts $timing [format "setup_wns_ps        %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $timing [format "setup_tns_ps        %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $timing [format "hold_wns_ps         %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $timing
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $out/reports/place_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/place_electrical.txt
tee -quiet -file $out/reports/place_cells.txt {report_cell_usage}

# Global route for the congestion map
set_global_routing_layer_adjustment M2-M7 0.25
tee -file $out/reports/global_route.txt \
  {global_route -allow_congestion -verbose -congestion_report_file $out/reports/congestion.rpt}
write_db $out/global_route.odb
