# Static IR drop of mapper_top, fed at the bump sites on M9
source flow/top_setup.tcl
foreach lib [concat $::env(TOP_MACRO_LIBS) $views/mapper_port_SS.lib] {
  read_liberty $lib
}
read_db $out/pdn.odb
read_sdc constraints/mapper_top.sdc
source $platform/setRC.tcl
# The platform gives no resistance for M8 and M9. Their minimum width is twice M7's, so we take half of M7's
# resistance per micron at the same sheet resistance, which is pessimistic for thicker top metals.
set_layer_rc -layer M8 -resistance 6.26555E-03
set_layer_rc -layer M9 -resistance 6.26555E-03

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

# Bump sites
# Bumps stand on a square grid of this pitch, VDD and VSS alternating along x, each on the M9 strap of its
# net nearest to the site.
set bump_pitch 50.0
if {[info exists ::env(TOP_BUMP_PITCH)]} {
  set bump_pitch $::env(TOP_BUMP_PITCH)
}
set supply 0.63
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set report [open $out/reports/ir_pdn.txt w]
puts $report [format "bump_pitch_um %.1f" $bump_pitch]
puts $report [format "partition_mw %.1f" [dict get $macro_mw mapper_port]]
foreach net {VDD VSS} first [list [expr {$bump_pitch / 2.0}] [expr {$bump_pitch}]] {
  set straps {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
          [expr {([$box xMax] - [$box xMin]) / double($dbu)}]]
      }
    }
  }
  if {![llength $straps]} {
    error "no M9 straps on $net"
  }
  set sites [open $out/ir_sources_$net.csv w]
  set count 0
  for {set x $first} {$x < $die_width} {set x [expr {$x + 2.0 * $bump_pitch}]} {
    set nearest [lindex [lsort -real -index 0 [lmap strap $straps {list [expr {abs([lindex $strap 0] - $x)}] {*}$strap}]] 0]
    for {set y [expr {$bump_pitch / 2.0}]} {$y < $die_height} {set y [expr {$y + $bump_pitch}]} {
      puts $sites [format "%.3f, %.3f, %.3f, %.2f" [lindex $nearest 1] $y [lindex $nearest 2] [expr {$net eq "VDD" ? $supply : 0.0}]]
      incr count
    }
  }
  close $sites
  puts $report "$net sources $count"

  set_pdnsim_net_voltage -net $net -voltage [expr {$net eq "VDD" ? $supply : 0.0}]
  analyze_power_grid -net $net -vsrc $out/ir_sources_$net.csv -voltage_file $out/reports/ir_voltage_$net.csv
}
close $report
