# mapper_top floorplan: outline, partitions, counter banks, keep-out, pins and taps
source flow/top_setup.tcl

foreach lib $::env(TOP_MACRO_LIBS) {
  read_liberty $lib
}
read_liberty $views/mapper_port_$corner.lib
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(TOP_MACRO_LEFS) {
  read_lef $lef
}
read_lef $views/mapper_port.lef
read_verilog $out/synth.v
link_design mapper_top

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value pitch} {
  return [expr {$pitch * round($value / $pitch)}]
}

proc size_of {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

proc instances_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    error "expected $count instances of $master_name, found [llength $found]"
  }
  return [lsort -dictionary -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc place_fixed {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

set partitions [instances_of mapper_port 4]
set banks [instances_of fakeram_256x64 8]
lassign [size_of [lindex $partitions 0]] port_width port_height
lassign [size_of [lindex $banks 0]] bank_width bank_height

# Outline
# Partitions stand on a 0.432 um grid in x (M5 tracks and sites) and a
# 2.16 um grid in y (M4 tracks and rows), so that their pins stay on the
# top's tracks, and a channel may come out one grid step narrower or wider.
# The strip takes whatever height gives 1.6 to 1.
set x_grid 0.432
set y_grid 2.16
set margin [snap 8.0 $x_grid]
set channel [snap 10.0 $x_grid]
set aspect 1.6
set port_x {}
for {set port 0} {$port < 4} {incr port} {
  lappend port_x [snap [expr {$margin + $port * ($port_width + $channel)}] $x_grid]
}
set die_width [expr {[lindex $port_x 3] + $port_width + $margin}]
set strip [snap [expr {$die_width / $aspect - $port_height}] $y_grid]
set die_height [expr {$port_height + $strip}]

# The core stops one grid step short of the south and north edges, so that
# the lowest rail keeps its vias and the channels' straps their ends inside
# the die.
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 0 $y_grid $die_width [expr {$die_height - $y_grid}]]
source $platform/openRoad/make_tracks.tcl

# Partitions, one row flush with the north edge, port 0 at the west
foreach partition $partitions x $port_x {
  place_fixed $partition $x $strip R0
}
set channels [lmap west [lrange $port_x 0 2] east [lrange $port_x 1 3] {expr {$east - $west - $port_width}}]

# Partition pin positions in the top, in um (partitions are R0)
proc pin_box {inst pin_name} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [[[$inst findITerm $pin_name] getMTerm] getBBox]
  lassign [$inst getLocation] x y
  return [list [expr {([$box xMin] + $x) / double($dbu)}] [expr {([$box yMin] + $y) / double($dbu)}] \
    [expr {([$box xMax] + $x) / double($dbu)}] [expr {([$box yMax] + $y) / double($dbu)}]]
}

proc pins_matching {inst pattern} {
  set names {}
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[string match $pattern [$mterm getName]]} {
      lappend names [$mterm getName]
    }
  }
  return $names
}

# Area of the cells under a hierarchical instance name
proc unit_area {prefix} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [string first $prefix [string map {\\ {}} [$inst getName]]] == 0} {
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  return $area
}

# Counter banks
# A port's two banks stand in one column under its partition, east of its
# event pins, with their pins facing west. The counter logic of that port
# sits between the event pins and the banks, so the column stands that far
# east of the last event pin that the logic fills at the placement density.
# The column keeps clear of the partition's south edge by the band that its
# south pins need to fan out.
set density 0.6
set pin_band [expr {5 * $y_grid}]
set column_top [expr {$strip - $pin_band}]
# The upper bank's lowest pin needs room to leave it on M4 clear of the
# lower bank's obstruction: with the banks abutted the router left a spacing
# marker there in every column (run route-top-1). The gap lies within the
# rows' 2 um halo around both banks, so it gets no row, no tap and no cell.
set bank_gap 1.08
set bank_zones {}
for {set port 0} {$port < 4} {incr port} {
  set partition [lindex $partitions $port]
  set event_east 0.0
  foreach pin [pins_matching $partition event_*] {
    set event_east [expr {max($event_east, [lindex [pin_box $partition $pin] 2])}]
  }
  set logic_area [unit_area "u_pm_counters.g_port\[$port\]"]
  set logic_width [expr {$logic_area / ($density * 2 * $bank_height)}]
  set bank_x [snap [expr {$event_east + $logic_width}] 0.054]
  set lower [lindex $banks [expr {2 * $port}]]
  set upper [lindex $banks [expr {2 * $port + 1}]]
  place_fixed $upper $bank_x [snap [expr {$column_top - $bank_height}] 0.048] R0
  place_fixed $lower $bank_x [snap [expr {$column_top - 2 * $bank_height - $bank_gap}] 0.048] R0
  lappend bank_zones [list [expr {$bank_x - $logic_width}] [expr {$bank_x + $bank_width}]]
  dict set bank_report $port [format "x %.3f logic %.0f um2 width %.1f" $bank_x $logic_area $logic_width]
}

# Keep-out
# The 30 x 30 um keep-out stands in the strip's east half, under the west
# part of partition 3 between the channel and that port's counter column,
# and at mid-height of the strip, between the line bus bands of ports 1
# and 2. It holds no cells and no routing below M6.
set keepout_width [expr {0.054 * ceil(30.0 / 0.054)}]
set keepout_height [expr {0.27 * ceil(30.0 / 0.27)}]
set channel_east [lindex $port_x 3]
set column_west [lindex $bank_zones 3 0]
if {$column_west - $channel_east < $keepout_width + 2 * $channel} {
  error "keep-out does not fit between channel and counter column of port 3"
}
set keepout_x [snap [expr {($channel_east + $column_west - $keepout_width) / 2.0}] 0.054]
# Its edges stand half a row off the rails, so that no rail runs along them.
set keepout_y [expr {[snap [expr {($strip - $keepout_height) / 2.0}] 0.27] + 0.135}]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_width}] [expr {$keepout_y + $keepout_height}]]
if {$keepout_x < $die_width / 2.0} {
  error "keep-out is not in the east half"
}
odb::dbBlockage_create $block {*}[lmap value $keepout {um $value}]
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}[lmap value $keepout {um $value}]
}

# The tap step cuts rows only around macros, so the rows that cross the
# keep-out are split here, 2 um clear of it like the macros' halo.
lassign [lmap value $keepout {um $value}] keepout_x0 keepout_y0 keepout_x1 keepout_y1
set cut_x0 [expr {$keepout_x0 - [um 2.0]}]
set cut_x1 [expr {$keepout_x1 + [um 2.0]}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $keepout_y1 || [$box yMax] <= $keepout_y0} {
    continue
  }
  set site [$row getSite]
  set site_width [$site getWidth]
  set name [$row getName]
  set orient [$row getOrient]
  lassign [$row getOrigin] row_x row_y
  set row_end [$box xMax]
  odb::dbRow_destroy $row
  set left_sites [expr {($cut_x0 - $row_x) / $site_width}]
  set right_x [expr {$row_x + $site_width * (($cut_x1 - $row_x + $site_width - 1) / $site_width)}]
  set right_sites [expr {($row_end - $right_x) / $site_width}]
  odb::dbRow_create $block ${name}_west $site $row_x $row_y $orient HORIZONTAL $left_sites $site_width
  odb::dbRow_create $block ${name}_east $site $right_x $row_y $orient HORIZONTAL $right_sites $site_width
}

# Macro checks: orientation, grid, inside the die, no overlap, clear of the keep-out
proc overlap {box x0 y0 x1 y1} {
  return [expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}]
}

set macros [concat $partitions $banks]
set die [$block getDieArea]
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getOrient] ni {R0 MX}} {
    error "[$inst getName] has orientation [$inst getOrient]"
  }
  if {[$box xMin] % [um 0.054] || [$box yMin] % [um 0.048]} {
    error "[$inst getName] is off the placement grid"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "[$inst getName] lies outside the die"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [overlap $box {*}[lmap side {xMin yMin xMax yMax} {$other_box $side}]]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
  if {[overlap $box {*}[lmap value $keepout {um $value}]]} {
    error "[$inst getName] overlaps the keep-out"
  }
}

# Taps, with rows kept 2 um clear of the macros and the keep-out
tapcell -halo_width_x 2 -halo_width_y 2 -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# Pins
# West and east pins are on M4 and south pins on M5, every fourth track.
# Pin positions start on a track (offset 0.012 um, pitch 0.048 um).
proc on_track {value} {
  return [expr {0.012 + 0.048 * round(($value - 0.012) / 0.048)}]
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend group [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $group]
  }
  return $names
}

proc place_side {names edge layer center pitch} {
  set position [on_track [expr {$center - [llength $names] * $pitch / 2.0}]]
  foreach name $names {
    place_edge_pin $name $edge $layer $position
    set position [expr {$position + $pitch}]
  }
}

proc place_edge_pin {name edge layer position} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  switch $edge {
    west  { set location [list 0 $position]; set size {0.192 0.024} }
    east  { set location [list [expr {[$die xMax] / double($dbu)}] $position]; set size {0.192 0.024} }
    south { set location [list $position 0]; set size {0.024 0.192} }
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
  dict set ::placed_pins $name 1
}

set pin_pitch 0.192
set placed_pins [dict create]

# Client buses run from the west edge along the strip and up the channel west
# of their partition, so port 0 enters highest and each bus takes its own band.
for {set port 0} {$port < 4} {incr port} {
  set names [port_names [list client${port}_data* client${port}_valid client${port}_sof]]
  place_side $names west M4 [expr {$strip * (1.0 - ($port + 0.5) / 4.0)}] $pin_pitch
}

# Line buses run down the channel east of their partition and along the strip
# to the east edge, so port 3 leaves highest. The framer's requests enter
# above them, next to the ODU3 timing at the east end.
for {set port 0} {$port < 4} {incr port} {
  set names [port_names [list line${port}_data* line${port}_valid line${port}_sof]]
  place_side $names east M4 [expr {$strip * ($port + 0.5) / 4.0}] $pin_pitch
}
place_side [port_names {line_req line_req_sof line_req_mfas*}] east M4 [expr {$strip * 15.0 / 16.0}] $pin_pitch

# Each scan pin of a partition chain stands straight below the partition pin
# that it feeds or reads. Pins of chains that the partition's views do not
# have yet join the centre group below.
foreach partition $partitions {
  foreach pin [concat [pins_matching $partition scan_in*] [pins_matching $partition scan_out*]] {
    set net [[$partition findITerm $pin] getNet]
    if {$net eq "NULL"} {
      puts "floorplan: [$partition getName]/$pin is not connected"
      continue
    }
    foreach bterm [$net getBTerms] {
      lassign [pin_box $partition $pin] x0 y0 x1 y1
      place_edge_pin [$bterm getName] south M5 [on_track [expr {($x0 + $x1) / 2.0}]]
    }
  }
}

# The clocks enter at the south centre, with the resets, scan control,
# the top's own chains and the ring around them: the ring enters west of the
# clocks towards port 0 and leaves east of them from port 3.
set west_of_clocks {}
foreach name [port_names {ring_in_sync ring_in_data* scan_in* scan_out* scan_en test_mode}] {
  if {![dict exists $placed_pins $name]} {
    lappend west_of_clocks $name
  }
}
set east_of_clocks [port_names {core_rst_n ring_rst_n ring_out_sync ring_out_data*}]
set center [on_track [expr {$die_width / 2.0}]]
set position [expr {$center - [llength $west_of_clocks] * $pin_pitch - $pin_pitch / 2.0}]
foreach name [concat $west_of_clocks core_clk ring_clk $east_of_clocks] {
  place_edge_pin $name south M5 $position
  set position [expr {$position + $pin_pitch}]
}
if {[dict size $placed_pins] != [llength [$block getBTerms]]} {
  error "[expr {[llength [$block getBTerms]] - [dict size $placed_pins]}] ports have no edge"
}

# Report
set report [open $out/reports/floorplan.txt w]
puts $report [format "partition_um        %.3f x %.3f" $port_width $port_height]
puts $report [format "die_um              %.3f x %.3f" $die_width $die_height]
puts $report [format "aspect              %.3f" [expr {$die_width / $die_height}]]
puts $report [format "margin_um           %.3f" $margin]
puts $report [format "channels_um         %.3f %.3f %.3f" {*}$channels]
puts $report [format "strip_um            %.3f" $strip]
puts $report [format "strip_plan_um       %.3f" [expr {0.9 * $port_width + 29}]]
puts $report [format "keepout_um          %.3f %.3f %.3f %.3f" {*}$keepout]
dict for {port line} $bank_report {
  puts $report [format "banks_port%d         %s" $port $line]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set free_area [expr {$die_width * $strip + ($die_width - 4 * $port_width) * $port_height \
  - 8 * $bank_width * $bank_height - $keepout_width * $keepout_height}]
puts $report [format "cell_area_um2       %.1f" $cell_area]
puts $report [format "free_area_um2       %.1f" $free_area]
puts $report [format "logic_density_pct   %.1f" [expr {100.0 * $cell_area / $free_area}]]
close $report

write_db $out/floorplan.odb
