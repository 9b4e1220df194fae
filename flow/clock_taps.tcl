# Clock taps of the partition edge registers, moved in the first round of the top route ECO
# Flat timing holds every register that a partition data pin reaches in one
# stage within 50 ps of their mean clock arrival. The tree stage picks its
# taps on placement estimates. After the detailed route of route-top-12,
# client 0's registers came 49 ps late and client 3's 37 ps early at SS, and
# the event registers in front of the counter banks, which sit on shared
# leaves, up to 70 ps late. So every set of edge registers on one clock net
# that lies more than 15 ps off the top's mean arrival at a corner moves here,
# on extracted parasitics, to the tap that brings it nearest the mean at both
# corners. A leaf buffer of their own takes another tree net at its input,
# and registers on a shared leaf join another leaf near them. The
# incremental global route takes up the nets whose pins changed.
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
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

proc mean_arrivals {insts} {
  set sums {}
  foreach inst $insts {
    dict for {corner time} [clock_arrivals $inst CLK] {
      set sum [expr {[dict exists $sums $corner] ? [dict get $sums $corner] : 0.0}]
      dict set sums $corner [expr {$sum + $time}]
    }
  }
  return [dict map {corner sum} $sums {expr {$sum / [llength $insts]}}]
}

proc worst_offset {arrivals} {
  set worst 0.0
  dict for {corner time} $arrivals {
    set worst [expr {max($worst, abs($time - [dict get $::tap_target $corner]))}]
  }
  return $worst
}

proc offsets_text {arrivals} {
  return [dict map {corner time} $arrivals {format %.1f [expr {$time - [dict get $::tap_target $corner]}]}]
}

proc centre {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    lassign [$inst getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  return [list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]]
}

set dbu [$block getDbUnitsPerMicron]
lassign [::clock_arrival::measure core_clk] name pins means
set tap_target [dict map {corner time} $means {sta::time_sta_ui $time}]

set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set edge_registers [dict create]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == mapper_port"]] {
  if {[regexp {/(scan_|test_mode|core_rst_n|ring_|core_clk)} [get_full_name $pin]]} {
    continue
  }
  foreach cell [concat [get_fanin -to $pin -startpoints_only -only_cells -flat] \
    [get_fanout -from $pin -endpoints_only -only_cells -flat]] {
    set inst [sta::sta_to_db_inst $cell]
    if {[dict exists $registers [get_full_name $cell]] && [$inst findITerm CLK] ne "NULL"} {
      dict set edge_registers $inst 1
    }
  }
}
set edge_sets [dict create]
foreach inst [dict keys $edge_registers] {
  dict lappend edge_sets [[$inst findITerm CLK] getNet] $inst
}

# Every net of the tree with the registers and buffers that it clocks. The
# partitions' delay chains are no taps.
set tree_nets {}
set queue [list [[$block findBTerm core_clk] getNet]]
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && [output_net $inst] ne "NULL"} {
      lappend loads [list $inst A]
      lappend queue [output_net $inst]
    } elseif {[$inst findITerm CLK] ne "NULL" && [[$inst findITerm CLK] getNet] eq $net} {
      lappend loads [list $inst CLK]
    }
  }
  if {![string match *delay* [$net getName]] && [llength $loads]} {
    lappend tree_nets [list $net $loads]
  }
}

proc nearest_load {loads x y} {
  set best {}
  foreach load $loads {
    lassign [[lindex $load 0] getLocation] load_x load_y
    set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
    if {![llength $best] || $distance < [lindex $best 0]} {
      set best [list $distance {*}$load]
    }
  }
  return $best
}

# A leaf buffer that takes another net adds the wire from that net's nearest
# pin to the arrival there. On the tree's routed nets of route-top-12 a load
# arrives 0.15 ps later for every micron between it and its driver, at SS and
# at FF alike. A net that a move takes as its tap keeps its own driver, so that
# no prediction rests on a tap that moves too.
set wire_delay 0.15
set tap_moves {}
set tap_report {}
set taps_taken [dict create]
set drivers_moved [dict create]
set ranked {}
dict for {net insts} $edge_sets {
  lappend ranked [list [worst_offset [mean_arrivals $insts]] $net]
}
foreach entry [lsort -real -decreasing -index 0 $ranked] {
  set net [lindex $entry 1]
  set insts [dict get $edge_sets $net]
  set arrivals [mean_arrivals $insts]
  set offset [worst_offset $arrivals]
  set line [format "%-40s %3d registers  offsets %s" [$net getName] [llength $insts] [offsets_text $arrivals]]
  if {$offset <= 15.0} {
    lappend tap_report "$line  kept"
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set own_leaf [expr {[llength [$net getITerms]] == [llength $insts] + 1}]
  set movable [expr {[string match BUF* [[$driver getMaster] getName]] && ![dict exists $taps_taken $net]}]
  lassign [centre $insts] x y
  lassign [$driver getLocation] driver_x driver_y
  set own [dict map {corner time} [clock_arrivals $driver A] {expr {[dict get $arrivals $corner] - $time}}]
  set best [list $offset NULL $arrivals {}]
  foreach entry $tree_nets {
    lassign $entry candidate loads
    if {$candidate eq $net || [dict exists $drivers_moved $candidate]} {
      continue
    }
    # The registers onto a leaf near them
    set sinks [lsearch -all -inline -index 1 $loads CLK]
    if {!$own_leaf && [llength $sinks] && [llength $sinks] + [llength $insts] <= 32 && \
      [lindex [nearest_load $sinks $x $y] 0] <= 30 * $dbu} {
      set predicted [mean_arrivals [lmap sink $sinks {lindex $sink 0}]]
      if {[worst_offset $predicted] + 5.0 < [lindex $best 0]} {
        set best [list [worst_offset $predicted] $candidate $predicted registers]
      }
    }
    # The leaf buffer onto another net, its other registers with it
    if {!$movable} {
      continue
    }
    lassign [nearest_load $loads $driver_x $driver_y] distance load_inst load_pin
    if {$distance > 100 * $dbu || $load_inst eq $driver} {
      continue
    }
    set wire [expr {$wire_delay * $distance / double($dbu)}]
    set predicted [dict map {corner time} [clock_arrivals $load_inst $load_pin] \
      {expr {$time + $wire + [dict get $own $corner]}}]
    if {[worst_offset $predicted] + ($own_leaf ? 0.0 : 5.0) < [lindex $best 0]} {
      set best [list [worst_offset $predicted] $candidate $predicted buffer]
    }
  }
  lassign $best after candidate predicted kind
  if {$candidate eq "NULL" || $after > $offset - 5.0} {
    lappend tap_report "$line  no better tap"
    continue
  }
  dict set taps_taken $candidate 1
  if {$kind eq "buffer"} {
    lappend tap_moves [list [$driver findITerm A] $candidate]
    dict set drivers_moved $net 1
    set kind "buffer [$driver getName] on"
  } else {
    foreach inst $insts {
      lappend tap_moves [list [$inst findITerm CLK] $candidate]
    }
    set kind "registers on"
  }
  lappend tap_report "$line  $kind [$candidate getName], predicted [offsets_text $predicted]"
}
foreach move $tap_moves {
  lassign $move iterm candidate
  $iterm disconnect
  $iterm connect $candidate
}
set report [open $out/reports/route_eco_clock_taps.txt w]
puts $report "core_clk mean arrival [dict map {corner time} $tap_target {format %.1f $time}]"
foreach line $tap_report {
  puts $report $line
}
close $report
puts "route ECO: [llength $tap_moves] clock pins moved to other taps"
