# mapper_top clock trees, then setup and hold repair at SS and FF with propagated clocks
source flow/top_setup.tcl
foreach each $corners {
  foreach lib [concat $::env(TOP_MACRO_LIBS) $views/mapper_port_$each.lib] {
    read_liberty -corner $each $lib
  }
}
read_db $out/placed.odb
read_sdc constraints/mapper_top.sdc
source $platform/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* ICG* SDF*}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Counter banks off the tree
# The tree builder would put the banks on one macro tree with the
# partitions, clocked apart from the top's flops. Their clock pins are taken
# off here and hung on the register tree afterwards.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
    set pin [$inst findITerm clk]
    lappend banks [list $inst [$pin getNet]]
    $pin disconnect
  }
}

# Port register groups
# Every register on a client, line or request port must be clocked within
# 50 ps of the mean arrival. The tree builder spreads each port's group over
# several leaves at the die edge, which ran up to 95 ps late (line0_data at
# the east edge, signoff-3), so each group gets a leaf buffer of its own
# after the tree. A group is found by walking from the port through its
# buffer and gates to the first register.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [sta::sta_to_db_inst $cell] 1
}

# Clocked registers that a net reaches through buffers and gates, towards
# its drivers (backward) or its loads
proc first_registers {net backward} {
  set found {}
  set queue [list $net]
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      if {$backward ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[dict exists $::registers $inst]} {
        if {[$inst findITerm CLK] ne "NULL"} {
          lappend found $inst
        }
        continue
      }
      if {[dict exists $seen $inst] || [[$inst getMaster] isBlock]} {
        continue
      }
      dict set seen $inst 1
      foreach next [$inst getITerms] {
        if {($backward ? [$next isInputSignal] : [$next isOutputSignal]) && [$next getNet] ne "NULL"} {
          lappend queue [$next getNet]
        }
      }
    }
  }
  return $found
}

set port_groups [dict create]
foreach bterm [$block getBTerms] {
  if {![regexp {^(client\d|line\d|line_req)} [$bterm getName] -> group]} {
    continue
  }
  foreach inst [first_registers [$bterm getNet] [expr {[$bterm getIoType] eq "OUTPUT"}]] {
    # Each partition's request registers stand on its own path from the
    # request pins, so they form a group of their own.
    set key $group
    if {$group eq "line_req" && [regexp {g_port\\?\[(\d+)} [$inst getName] -> port]} {
      set key line_req$port
    }
    dict set port_groups $key $inst 1
  }
}

# Partition edge register groups
# The top's registers on either side of a partition's data pins are held to
# the same mean as the partitions' own port registers. On the tree builder's
# leaves, whose taps are chosen on placement estimates, port 0's last client
# stage came 49 ps after the mean once routed and the event registers up to
# 71 ps (route-top-12). So each partition's client, line, request and event
# registers get a leaf buffer of their own as well. A register already in a
# port group stays there.
set grouped [dict create]
dict for {group insts} $port_groups {
  dict for {inst unused} $insts {
    dict set grouped $inst $group
  }
}
foreach partition [$block getInsts] {
  if {[[$partition getMaster] getName] ne "mapper_port"} {
    continue
  }
  foreach iterm [$partition getITerms] {
    if {[$iterm getNet] eq "NULL" || ![regexp {^(client|line|odu|event)_} [[$iterm getMTerm] getName] -> kind]} {
      continue
    }
    foreach inst [first_registers [$iterm getNet] [$iterm isInputSignal]] {
      if {![dict exists $grouped $inst]} {
        dict set port_groups [$partition getName]_$kind $inst 1
      }
    }
  }
}

# Trees
# Clock wires are estimated on M5, whose resistance is a third of the
# platform's clock figure. The partitions are sinks with the insertion delay
# that their timing models give, so the tree balances the top's flops
# against the partitions' own.
set_wire_rc -clock -layer M5
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable

# Registers at the die edges hang on long leaf wires, which left about 60
# of them with up to 450 ps of clock slew. Those wires get buffers here.
estimate_parasitics -placement
repair_clock_nets

# Counter banks on early taps
# Each bank takes its clock from the net that feeds the leaf buffer nearest
# to its clock pin, one buffer ahead of the flops around it, because every
# bank input needs 50 ps of hold in the typical-only model.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc leaf_buffers {root} {
  set leaves {}
  set queue [list [list $root NULL NULL]]
  while {[llength $queue]} {
    lassign [lindex $queue 0] net driver input
    set queue [lrange $queue 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
        lappend queue [list [output_net $inst] $inst $net]
      } else {
        set leaf 1
      }
    }
    if {$leaf && $driver ne "NULL"} {
      lappend leaves [list $driver $input]
    }
  }
  return $leaves
}

set leaves [leaf_buffers [[$block findBTerm core_clk] getNet]]
set bank_report {}
foreach bank $banks {
  set inst [lindex $bank 0]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best -1
  foreach leaf $leaves {
    lassign $leaf buffer input
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best < 0 || $distance < $best} {
      set best $distance
      set tap $input
    }
  }
  $pin connect $tap
  lappend bank_report [format "%-60s %-28s %6.1f um" [$inst getName] [$tap getName] [expr {$best / double($dbu)}]]
}

# Port register leaves
# Each group's leaf buffer stands at the group's centre and takes its clock
# from the tree net whose arrival brings the group nearest the mean at both
# corners. The first tap is the input of the nearest leaf buffer. The
# buffer's own delay and branch are measured there, and up to six taps
# ranked by that estimate are tried in turn, keeping the best. The tree builder's leaves
# that are left without a register are removed.
set_propagated_clock [all_clocks]
set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set tree_nets {}
set queue [list [[$block findBTerm core_clk] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]] && [output_net $inst] ne "NULL"} {
      lappend tree_nets [list [output_net $inst] $inst]
      lappend queue [output_net $inst]
    }
  }
}

proc clock_arrivals {inst pin} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::find_pin "[$inst getName]/$pin"] vertices] 0]
  set arrivals {}
  dict for {corner time} [dict get [::clock_arrival::at_vertex $vertex rise 1] core_clk] {
    dict set arrivals $corner [sta::time_sta_ui $time]
  }
  return $arrivals
}

proc clock_offsets {inst} {
  set offsets {}
  dict for {corner time} [clock_arrivals $inst CLK] {
    dict set offsets $corner [expr {$time - [dict get $::tree_means $corner]}]
  }
  return $offsets
}

estimate_parasitics -placement
lassign [::clock_arrival::measure core_clk] name pins means
set tree_means [dict map {scene time} $means {sta::time_sta_ui $time}]
puts "core_clk mean arrival before the port leaves: $tree_means"

# Partition clock pins
# A partition's port budgets count from its own registers, which lag its
# clock pin by the insertion delay of its model, taken as the middle of the
# model's shortest and longest clock tree paths. The macro tree reaches
# ports 0 and 3 about 80 ps after ports 1 and 2, so their inputs and
# outputs got different shares of the half period (scan inputs into port 1
# -34 ps at global route). The early pins get a chain of buffers up to the
# latest, and the registers' tree root one up to the same internal arrival.
set insertion [dict create]
foreach each $corners {
  set delays {}
  set file [open $out/reports/views_latency_$each.txt]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^core_clk\s+(min|max)\s+([0-9.]+)} $line -> kind delay]} {
      lappend delays $delay
    }
  }
  close $file
  dict set insertion $each [expr {([tcl::mathfunc::min {*}$delays] + [tcl::mathfunc::max {*}$delays]) / 2.0}]
}

proc delay_chain {iterm count x y name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set net [$iterm getNet]
  $iterm disconnect
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${name}_$index]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
  }
  $iterm connect $net
}

set partitions [lmap cell [get_cells -filter "ref_name == mapper_port"] {sta::sta_to_db_inst $cell}]
set internal {}
foreach inst $partitions {
  dict set internal $inst [expr {[dict get [clock_arrivals $inst core_clk] $corner] + [dict get $insertion $corner]}]
}
set latest [tcl::mathfunc::max [dict get $tree_means $corner] {*}[dict values $internal]]
set stage_delay 20.0
set balance_report {}
foreach inst $partitions {
  set count [expr {round(($latest - [dict get $internal $inst]) / $stage_delay)}]
  if {$count > 0} {
    set pin [$inst findITerm core_clk]
    lassign [$pin getAvgXY] found pin_x pin_y
    delay_chain $pin $count $pin_x [expr {$pin_y - 2 * $dbu}] clkdelay_[$inst getName]
  }
  lappend balance_report [format "%-8s %2d buffers" [$inst getName] $count]
}
set count [expr {round(($latest - [dict get $tree_means $corner]) / $stage_delay)}]
set roots [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] clkbuf_regs_*_core_clk]
if {$count > 0 && [llength $roots] == 1} {
  set root [$block findInst [lindex $roots 0]]
  lassign [$root getLocation] x y
  delay_chain [$root findITerm A] $count $x $y clkdelay_registers
}
lappend balance_report [format "%-8s %2d buffers" registers $count]
estimate_parasitics -placement
lassign [::clock_arrival::measure core_clk] name pins means
set tree_means [dict map {scene time} $means {sta::time_sta_ui $time}]
puts "core_clk mean arrival after the partition balance: $tree_means"

proc worst_offset {offsets} {
  return [tcl::mathfunc::max {*}[lmap value [dict values $offsets] {expr {abs($value)}}]]
}

# A tap counts as near when any pin of its net is, not only its driver.
# No tree driver lies within 100 um of the south-west corner, so client 3's
# group had only late leaf nets to choose from (+49.5 ps at global route).
proc pin_distance {net x y} {
  set nearest -1
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] pin_x pin_y
    set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
    if {$nearest < 0 || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

set tap_reach [expr {150 * $dbu}]

# Registers beside the partitions' north-row edges lie 100 to 150 um from
# the tree nets in the south strip, so every leaf net near them arrives 20
# to 70 ps after the mean once the branch is added (port 0's client stage at
# the die's west margin, port 3's line stage at the east, run cts-top-3).
# An earlier net whose driver lies within 200 um is therefore a candidate
# too, and the ranking adds 0.15 ps a micron of wire from the driver, the
# figure these estimates give.
set driver_reach [expr {200 * $dbu}]
set wire_delay 0.15

set group_report {}
dict for {group insts} $port_groups {
  set sum_x 0
  set sum_y 0
  foreach inst [dict keys $insts] {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [dict size $insts]
  set group_x [expr {$sum_x / $count}]
  set group_y [expr {$sum_y / $count}]
  set buffer [odb::dbInst_create $block $leaf_master clkbuf_port_$group]
  $buffer setLocation $group_x $group_y
  $buffer setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block clknet_port_$group]
  $leaf_net setSigType CLOCK
  [$buffer findITerm Y] connect $leaf_net
  foreach inst [dict keys $insts] {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $leaf_net
  }
  set input [$buffer findITerm A]
  set probe $inst

  set candidates {}
  foreach entry $tree_nets {
    lassign $entry net driver
    lassign [$driver getLocation] x y
    lappend candidates [list [expr {abs($x - $group_x) + abs($y - $group_y)}] $net $driver]
  }
  set candidates [lsort -integer -index 0 $candidates]
  set nearest {}
  foreach candidate $candidates {
    if {[llength [[lindex $candidate 1] getITerms]] > 2 && ![string match *delay* [[lindex $candidate 1] getName]]} {
      set nearest $candidate
      break
    }
  }
  lassign $nearest distance net driver
  $input connect $net
  estimate_parasitics -placement
  set offsets [clock_offsets $probe]
  set best [list [worst_offset $offsets] $net $offsets]
  set own {}
  dict for {scene arrival} [clock_arrivals $driver Y] {
    dict set own $scene [expr {[dict get $offsets $scene] - $arrival - $wire_delay * $distance / $dbu}]
  }

  set ranked {}
  foreach candidate $candidates {
    lassign $candidate distance net driver
    if {$net eq [lindex $best 1] || ($distance > $driver_reach && [pin_distance $net $group_x $group_y] > $tap_reach)} {
      continue
    }
    set predicted 0.0
    dict for {scene arrival} [clock_arrivals $driver Y] {
      set predicted [expr {max($predicted, abs($arrival + [dict get $own $scene] + $wire_delay * $distance / $dbu))}]
    }
    lappend ranked [list $predicted $net]
  }
  foreach candidate [lrange [lsort -real -index 0 $ranked] 0 5] {
    if {[lindex $best 0] <= 10.0} {
      break
    }
    set net [lindex $candidate 1]
    $input disconnect
    $input connect $net
    estimate_parasitics -placement
    set offsets [clock_offsets $probe]
    if {[worst_offset $offsets] < [lindex $best 0]} {
      set best [list [worst_offset $offsets] $net $offsets]
    }
  }
  $input disconnect
  $input connect [lindex $best 1]
  lappend group_report [format "%-9s %3d registers  tap %-34s offsets %s" $group $count [[lindex $best 1] getName] \
    [dict map {scene offset} [lindex $best 2] {format %.1f $offset}]]
}
# Core reset synchronizer
# The synchronized reset reaches every top register and the counter banks'
# stale flags, through about 950 ps of gates and wire at SS to port 0's
# banks (-54 ps at global route, launched 82 ps after their capture). Its
# two flops therefore take the tree net that clocks them nearest to 100 ps
# ahead of the mean. The reset's own gate tree keeps the near loads' hold,
# and the hold repair below covers the rest.
set sync_lead 100.0
set sync_flops [lmap cell [get_cells u_core_reset.stage*] {sta::sta_to_db_inst $cell}]
set sync_x 0
set sync_y 0
foreach inst $sync_flops {
  lassign [$inst getLocation] x y
  incr sync_x $x
  incr sync_y $y
}
set sync_x [expr {$sync_x / [llength $sync_flops]}]
set sync_y [expr {$sync_y / [llength $sync_flops]}]
set probe [lindex $sync_flops end]
set ranked {}
foreach entry $tree_nets {
  lassign $entry net driver
  if {[string match *delay* [$net getName]] || [pin_distance $net $sync_x $sync_y] > 80 * $dbu} {
    continue
  }
  set arrival [dict get [clock_arrivals $driver Y] $corner]
  lappend ranked [list [expr {abs($arrival - [dict get $tree_means $corner] + $sync_lead)}] $net]
}
estimate_parasitics -placement
set offsets [clock_offsets $probe]
set best [list [expr {abs([dict get $offsets $corner] + $sync_lead)}] [[$probe findITerm CLK] getNet] $offsets]
foreach candidate [lrange [lsort -real -index 0 $ranked] 0 3] {
  set net [lindex $candidate 1]
  foreach inst $sync_flops {
    [$inst findITerm CLK] disconnect
    [$inst findITerm CLK] connect $net
  }
  estimate_parasitics -placement
  set offsets [clock_offsets $probe]
  set miss [expr {abs([dict get $offsets $corner] + $sync_lead)}]
  if {![llength $best] || $miss < [lindex $best 0]} {
    set best [list $miss $net $offsets]
  }
}
foreach inst $sync_flops {
  [$inst findITerm CLK] disconnect
  [$inst findITerm CLK] connect [lindex $best 1]
}
set sync_report [format "u_core_reset  tap %-34s offsets %s" [[lindex $best 1] getName] \
  [dict map {scene offset} [lindex $best 2] {format %.1f $offset}]]

set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    set net [output_net $inst]
    if {$net ne "NULL" && [string match clkbuf_* [$inst getName]] && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}
estimate_parasitics -placement

# Propagated clocks
# The SDC is read again with the tree built, so that the port budgets count
# from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/mapper_top.sdc

# Repair at both corners
# The flow leaves scan enable and test mode free, as in placement, so that
# the shift paths get hold repair and the test mode net gets its buffers,
# which the electrical repair skips on a net held by case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin 10 -skip_pin_swap
# The hold buffers cost some setup paths their margin, so setup gets a
# second pass that keeps the hold slack.
repair_timing -setup -skip_pin_swap
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
write_db $out/cts.odb

# Timing in the func mode at each corner
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
estimate_parasitics -placement
set report [open $out/reports/cts_timing.txt w]
foreach each $corners {
  set scene [sta::find_scene $each]
  puts $report [format "%-3s setup_wns_ps    %.1f" $each [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
  puts $report [format "%-3s setup_tns_ps    %.1f" $each [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
  puts $report [format "%-3s hold_wns_ps     %.1f" $each [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
foreach clock {core_clk ring_clk} {
  puts $report [format "%-8s mean_arrival_ps %.1f" $clock [mean_clock_arrival $clock $corner]]
}
foreach line $bank_report {
  puts $report "bank $line"
}
foreach line $group_report {
  puts $report "port group $line"
}
puts $report "synchronizer $sync_report"
foreach partition [get_cells -filter "ref_name == mapper_port"] {
  set name [get_full_name $partition]
  puts $report [format "partition %-8s core_clk pin arrival %s" $name \
    [dict map {scene time} [clock_arrivals [sta::sta_to_db_inst $partition] core_clk] {format %.1f $time}]]
}
close $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $out/reports/cts_paths.txt
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -digits 1 > $out/reports/cts_hold_paths.txt
report_clock_skew -digits 1 > $out/reports/cts_skew.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/cts_electrical.txt
