# Static IR drop of mapper_top, fed at the bump pads on M9
source flow/top_setup.tcl
foreach lib [concat $::env(TOP_MACRO_LIBS) $views/mapper_port_SS.lib] {
  read_liberty $lib
}
# The placed database, because the analysis leaves out cells that are not placed
read_db $out/placed.odb
read_sdc constraints/mapper_top.sdc
source $platform/setRC.tcl
# The platform gives no resistance for M8 and M9. We take sign-off's figure,
# 0.01 kOhm per um at minimum width (0.4 Ohm a square), above the extraction
# rules' 8.4e-3 and 8.9e-3.
set_layer_rc -layer M8 -resistance 1.0e-2
set_layer_rc -layer M9 -resistance 1.0e-2

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macro powers
# The counter banks take the specification's figure. A partition draws its SRAMs at the specification's
# figures plus its own logic, which the partition's IR run reports at the same assumed activity.
proc read_limits {file} {
  set limits [open $file]
  set section ""
  set values [dict create]
  while {[gets $limits line] >= 0} {
    if {[regexp {^\s*\[(.*)\]\s*$} $line -> section]} {
      continue
    }
    if {$section eq "power.macro_mw" && [regexp {^\s*(\w+)\s*=\s*([0-9.]+)} $line -> master value]} {
      dict set values $master $value
    }
  }
  close $limits
  return $values
}
set macro_mw [read_limits signoff/mapper_top.limits.toml]
set port_macro_mw [read_limits signoff/mapper_port.limits.toml]
set port_report [open build/mapper_port/reports/power_pdn.txt]
set port_logic_w 0.0
while {[gets $port_report line] >= 0} {
  if {[regexp {^(Sequential|Combinational|Clock)\s+\S+\s+\S+\s+\S+\s+(\S+)} $line -> group total]} {
    set port_logic_w [expr {$port_logic_w + $total}]
  }
}
close $port_report
if {$port_logic_w == 0.0} {
  error "no logic power in build/mapper_port/reports/power_pdn.txt"
}
# The partition holds 8 state banks, 8 store banks and the B2 bank
set port_sram_mw [expr {8 * [dict get $port_macro_mw fakeram_32x46] + 8 * [dict get $port_macro_mw fakeregfile_64x64] \
  + [dict get $port_macro_mw fakeregfile_128x64]}]
dict set macro_mw mapper_port [expr {$port_logic_w * 1e3 + $port_sram_mw}]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock]} {
    if {![dict exists $macro_mw $master]} {
      error "no power given for $master"
    }
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[dict get $macro_mw $master] * 1e-3}]
  }
}

# Logic power at a toggle rate of 0.1 per cycle until the workload gives activity
set_power_activity -global -activity 0.1
set_power_activity -input -activity 0.1
report_power > $out/reports/power_pdn.txt

# Bump pads
# Pads of 16 um stand on a square grid, VDD and VSS alternating in both
# directions, so that each rail has a pad every 50 um along the diagonals.
# Each pad feeds the analysis at points 4 um apart along every M9 strap of
# its net under it, because one point a bump would draw the whole pad's
# current through one strap width. Sign-off's power sources are the same
# points, written here as TOML.
set bump_pitch 50.0
set pad 16.0
set supply 0.63
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set report [open $out/reports/ir_pdn.txt w]
set toml [open $out/reports/ir_sources.toml w]
puts $report [format "bump_pitch_um %.1f" $bump_pitch]
puts $report [format "partition_mw %.1f" [dict get $macro_mw mapper_port]]
puts $toml "\[power.sources\]"
foreach net {VDD VSS} parity {0 1} {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {([$box xMax] - [$box xMin]) / double($dbu)}] \
          [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
      }
    }
  }
  if {![llength $straps]} {
    error "no M9 straps on $net"
  }
  set sites [open $out/ir_sources_$net.csv w]
  set points {}
  set pads 0
  for {set column 0} {($column + 0.5) * $bump_pitch < $die_width} {incr column} {
    for {set row 0} {($row + 0.5) * $bump_pitch < $die_height} {incr row} {
      if {($column + $row) % 2 != $parity} {
        continue
      }
      set x [expr {($column + 0.5) * $bump_pitch}]
      set y [expr {($row + 0.5) * $bump_pitch}]
      set covered 0
      foreach strap $straps {
        lassign $strap center width bottom top
        if {abs($center - $x) > ($pad + $width) / 2.0 || $y - $pad / 2.0 > $top || $y + $pad / 2.0 < $bottom} {
          continue
        }
        incr covered
        # The straps end at the core edge, which can cut through a pad at
        # the die's edge, so points off the strap are left out.
        foreach offset {-6 -2 2 6} {
          if {$y + $offset < $bottom || $y + $offset > $top} {
            continue
          }
          puts $sites [format "%.3f, %.3f, %.3f, %.2f" $center [expr {$y + $offset}] $width \
            [expr {$net eq "VDD" ? $supply : 0.0}]]
          lappend points [format {["M9", %.3f, %.3f]} $center [expr {$y + $offset}]]
        }
      }
      if {!$covered} {
        error "the $net pad at $x $y covers no M9 strap of its net"
      }
      incr pads
    }
  }
  close $sites
  puts $report "$net pads $pads points [llength $points]"
  puts $toml "$net = \["
  for {set first 0} {$first < [llength $points]} {incr first 4} {
    puts $toml "  [join [lrange $points $first [expr {$first + 3}]] {, }],"
  }
  puts $toml "\]"
}
close $toml
close $report

foreach net {VDD VSS} {
  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  tee -append -file $out/reports/ir_pdn.txt [list analyze_power_grid -net $net -vsrc $out/ir_sources_$net.csv \
    -voltage_file $out/reports/ir_voltage_$net.csv]
}
