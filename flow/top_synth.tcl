# Synthesis of mapper_top at the slow corner, with mapper_port as a black box
yosys -import

set top mapper_top
set out $::env(TOP_OUT)
set libs $::env(TOP_SYNTH_LIBS)
set macro_libs $::env(TOP_MACRO_LIBS)

# Cells and macros as black boxes
# The partition's macros are read too, because its wrappers are parsed.
foreach lib [concat $libs $macro_libs $::env(TOP_PORT_MACRO_LIBS)] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaboration
# The partition's RTL is parsed, so that its ports are checked against the
# instances, but not elaborated: the top sees it only through its views.
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --blackboxed-module mapper_port \
  --top $top {*}$::env(TOP_RTL)
hierarchy -check -top $top
synth -top $top -run :fine

# Each port's counter logic keeps its module through mapping, so that its
# cells carry the instance name and the floorplan can size its region.
setattr -mod -set keep_hierarchy 1 pm_port_banks*
synth -top $top -flatten -noabc -run coarse:fine
synth -top $top -noabc -run fine:check
opt -purge

# The partitions keep their default parameters, so the netlist names none.
setparam -unset BUFFER_DEPTH -unset SCAN_CHAINS_PORT t:mapper_port

# Flops
# Each flop takes the name of the register bit that it drives, so that
# crossing entries, equivalence and path reports can name it.
splitnets
yosys rename -wire t:*DFF*
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFASRHQN*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $::env(TOP_FLOP_LIB) {*}$dont_use_args
opt
setundef -zero

# Logic, mapped for delay at the core clock period
set liberty_args {}
foreach lib $libs {
  lappend liberty_args -liberty $lib
}
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args \
  -constr $out/abc.constr -D 1000
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

check -assert -mapped
tee -o $out/reports/synth_check.txt check
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v

# Counts of the top's own cells
setattr -mod -unset keep_hierarchy *
flatten
tee -q -o $out/reports/synth_stat.txt stat {*}$liberty_args

proc count {selection} {
  regexp {(\d+) objects} [tee -q -s result.string select -count $selection] -> number
  return $number
}
set cells [count {t:*_ASAP7_75t_*}]
set flops [count {t:DFF*_ASAP7_75t_*}]
set buffers [count {t:BUF*_ASAP7_75t_* t:HB*_ASAP7_75t_*}]
set ties [count {t:TIE*_ASAP7_75t_*}]
set slvt [count {t:*_ASAP7_75t_SL}]
set macros [count {t:fake*}]
set partitions [count {t:mapper_port}]
regexp {Chip area for (?:top )?module '[^']+': ([0-9.]+)} [read [open $out/reports/synth_stat.txt]] -> area
set report [open $out/reports/synth_summary.txt w]
puts $report [format "cells               %d" $cells]
puts $report [format "logic_cells         %d" [expr {$cells - $buffers - $ties}]]
puts $report [format "flops               %d" $flops]
puts $report [format "buffers             %d" $buffers]
puts $report [format "ties                %d" $ties]
puts $report [format "macros              %d" $macros]
puts $report [format "partitions          %d" $partitions]
puts $report [format "cell_area_um2       %.1f" $area]
puts $report [format "slvt_pct            %.1f" [expr {100.0 * $slvt / $cells}]]
close $report
