# mapper_port final database and DEF
source flow/port_setup.tcl

# Extraction re-encodes every wire of the database that it runs on, and the
# DEF written after it streamed 38 wires short of the database, with 34,062
# V1.M2.EN.2 markers (run signoff-7). The swaps that the final stage chose on
# its extracted copy are therefore applied to the routed database as it is.
read_db $out/routed.odb
global_connect

set block [ord::get_db_block]
set stream [open $out/reports/final_hold_swaps.txt]
gets $stream
while {[gets $stream line] >= 0} {
  lassign [split $line] name twin
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $twin]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "final swap: no instance $name or master $twin"
  }
  $inst swapMaster $master
}
close $stream

write_db $out/final.odb
write_def $out/final.def
