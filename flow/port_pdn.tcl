# mapper_port power grid: M1 and M2 followpins, M5 straps, M4 to M5 at the macros
source flow/port_setup.tcl
source flow/port_checks.tcl
read_db $out/floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid, with the partition's supply pins on the M5 straps
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Macro columns: the x spans of the macros, merged where they overlap
set spans {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
  }
}
set columns {}
foreach span [lsort -real -index 0 $spans] {
  lassign $span low high
  if {[llength $columns] && $low <= [lindex $columns end 1]} {
    lset columns end 1 [expr {max($high, [lindex $columns end 1])}]
  } else {
    lappend columns [list $low $high]
  }
}

# M5 straps
# Between the macro columns a VDD and VSS pair stands about every 5.4 um.
# Over a column a pair stands every 1.08 um, because each bank draws its
# current through the M4 to M5 vias where the straps cross its rails, and
# those vias set most of the bank's drop. In every span the outer pairs
# stand at its edges: a centred set left up to 5 um of cells at the core's
# west edge and beside each column fed along their M2 rails alone, which
# gave the partition's worst VSS drop (run signoff-2).
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set logic_width 0.12
set logic_pitch 5.4
set bank_width 0.312
set bank_pitch 1.08
set bank_spacing 0.072
set strap_margin 0.3

proc straps {left right width pitch spacing} {
  set pair [expr {2 * $width + $spacing}]
  set span [expr {$right - $left - 2 * $::strap_margin - $pair}]
  if {$span < 0} {
    return
  }
  set count [expr {int(ceil($span / $pitch)) + 1}]
  set step $pitch
  if {$count > 1} {
    set step [expr {0.048 * floor($span / ($count - 1) / 0.048)}]
  }
  set offset [expr {0.048 * round(($left + $::strap_margin - $::core_left) / 0.048)}]
  add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $step \
    -offset $offset -number_of_straps $count
}

# Logic straps span the rows, which stop 2 um short of every macro. Straps
# in that gap meet no rail, so the row ends beside a bank were fed from the
# next strap west alone, 4 um along the M1 and M2 rails (run signoff-4).
# The two store columns stand up to 0.4 um apart, each beside its own lanes,
# so the rows beside them end at two places. The outer straps stand inside
# the shorter rows: inside the longer ones alone, the first VSS strap east
# of the store missed the northern rows, which were fed 4.4 um along their
# rails, and VSS dropped 0.62% (run signoff-20). Rows that end further from
# the column, beside the B2 bank, do not count.
proc row_span {low high} {
  set left $low
  set right $high
  set reach 3.0
  foreach row [$::block getRows] {
    set box [$row getBBox]
    set row_left [expr {[$box xMin] / double($::dbu)}]
    set row_right [expr {[$box xMax] / double($::dbu)}]
    if {$row_left >= $low - 0.001 && $row_left < $low + $reach} {
      set left [expr {max($left, $row_left)}]
    }
    if {$row_right <= $high + 0.001 && $row_right > $high - $reach} {
      set right [expr {min($right, $row_right)}]
    }
  }
  return [list $left $right]
}

set edge $core_left
foreach column $columns {
  lassign $column low high
  straps {*}[row_span $edge $low] $logic_width $logic_pitch $bank_spacing
  straps $low $high $bank_width $bank_pitch $bank_spacing
  set edge $high
}
straps {*}[row_span $edge $core_right] $logic_width $logic_pitch $bank_spacing

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Banks: their M4 rails join the M5 straps that cross them
set bank_masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend bank_masters [[$inst getMaster] getName]
  }
}
define_pdn_grid -name banks -macro -cells [lsort -unique $bank_masters] -halo {2 2 2 2} -voltage_domains CORE
add_pdn_connect -grid banks -layers {M4 M5}

pdngen

check_supplies

write_db $out/pdn.odb
