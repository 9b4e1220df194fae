# mapper_port global route estimate: overflow by layer and where it lies
source flow/port_setup.tcl
read_db $out/placed.odb

# Placed layout, cells and macros without wires
set hidden {}
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend hidden -display_option [list "Layers/[$layer getName]" false]
  }
}
save_image -resolution 0.2 {*}$hidden $out/placed.png

set_routing_layers -signal M2-M5 -clock M2-M5
set_global_routing_layer_adjustment M2-M5 0.25

utl::teeStringBegin
global_route -allow_congestion -verbose -congestion_report_file $out/reports/congestion.rpt
set text [utl::teeStringEnd]
set file [open $out/reports/congestion_layers.txt w]
puts $file $text
close $file

# Overflow map
# Each overflowing GCell in the report is a box on one layer. Boxes that
# touch on the same layer (eight neighbours) form one hotspot, so a contiguous
# hotspot shows as one large group and isolated overflow as many small ones.
set cells [dict create]
if {[file exists $out/reports/congestion.rpt]} {
  set report [open $out/reports/congestion.rpt]
  while {[gets $report line] >= 0} {
    if {[regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} $line -> x0 y0 x1 y1 layer]} {
      set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * 1000)}}]
      dict set cells $layer [lrange $box 0 1] $box
    }
  }
  close $report
  if {![dict size $cells] && [file size $out/reports/congestion.rpt] > 0} {
    error "no overflow box read from a congestion report that is not empty"
  }
}

set file [open $out/reports/congestion_hotspots.txt w]
puts $file [format "%-6s %8s %8s %9s  %s" layer gcells hotspots largest "largest hotspot (um)"]
dict for {layer boxes} $cells {
  set group [dict create]
  set sizes {}
  set extents {}
  dict for {corner box} $boxes {
    if {[dict exists $group $corner]} {
      continue
    }
    set index [llength $sizes]
    dict set group $corner $index
    set queue [list $corner]
    set size 0
    set extent $box
    while {[llength $queue]} {
      set current [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      incr size
      lassign [dict get $boxes $current] x0 y0 x1 y1
      lassign $extent ex0 ey0 ex1 ey1
      set extent [list [expr {min($ex0, $x0)}] [expr {min($ey0, $y0)}] [expr {max($ex1, $x1)}] [expr {max($ey1, $y1)}]]
      set width [expr {$x1 - $x0}]
      set height [expr {$y1 - $y0}]
      foreach dx [list -$width 0 $width] {
        foreach dy [list -$height 0 $height] {
          set next [list [expr {$x0 + $dx}] [expr {$y0 + $dy}]]
          if {[dict exists $boxes $next] && ![dict exists $group $next]} {
            dict set group $next $index
            lappend queue $next
          }
        }
      }
    }
    lappend sizes $size
    lappend extents $extent
  }
  set largest [lindex [lsort -integer -decreasing -indices $sizes] 0]
  set extent [lmap value [lindex $extents $largest] {expr {$value / 1000.0}}]
  puts $file [format "%-6s %8d %8d %9d  (%.1f, %.1f) to (%.1f, %.1f)" $layer [dict size $boxes] [llength $sizes] [lindex $sizes $largest] {*}$extent]
}
if {![file exists $out/reports/congestion.rpt]} {
  puts $file "no congestion report written, see congestion_layers.txt"
}
close $file
