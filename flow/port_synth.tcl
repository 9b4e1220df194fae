# Synthesis of mapper_port at the slow corner
yosys -import

set top mapper_port
set out $::env(PORT_OUT)
set libs $::env(PORT_SYNTH_LIBS)
set macro_libs $::env(PORT_MACRO_LIBS)

# Cells and macros as black boxes
foreach lib [concat $libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Elaboration
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $top {*}$::env(PORT_RTL)
hierarchy -check -top $top

# Register arrays
# Arrays become flops one word at a time, ahead of the coarse passes. Their
# port sharing merged the 96 reads of the B2 hold register into words of 32
# entries, and its flops then took the merged word's index, so that the flop
# named hold[1][0] held entry 32. No register is merged into a read port:
# the generator's row table became a ROM that took its address register in,
# and the data register that came out of it had no RTL name (run signoff-4).
yosys proc
memory -nowiden -nordff
synth -top $top -run :fine

# Each byte lane keeps its own module, so that equal registers of different
# lanes are not merged into one flop that fans out across the partition.
# The units keep theirs too, so that placement and path reports can find
# their cells by name.
setattr -mod -set keep_hierarchy 1 *_lane
foreach unit {port_aligner pointer_interpreter elastic_store pointer_generator amp_mapper event_report ring_segment} {
  setattr -mod -set keep_hierarchy 1 $unit*
}
synth -top $top -flatten -noabc -run coarse:fine
synth -top $top -noabc -run fine:check
opt -purge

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
dfflibmap -liberty $::env(PORT_FLOP_LIB) {*}$dont_use_args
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

# Flat counts
setattr -mod -unset keep_hierarchy *
flatten
tee -q -o $out/reports/synth_stat.txt stat {*}$liberty_args

proc count {selection} {
  regexp {(\d+) objects} [tee -q -s result.string select -count {*}$selection] -> number
  return $number
}
set cells [count {t:*_ASAP7_75t_*}]
set flops [count {t:DFF*_ASAP7_75t_*}]
set buffers [count {t:BUF*_ASAP7_75t_* t:HB*_ASAP7_75t_*}]
set ties [count {t:TIE*_ASAP7_75t_*}]
set slvt [count {t:*_ASAP7_75t_SL}]
set macros [count {t:fake*}]
regexp {Chip area for (?:top )?module '[^']+': ([0-9.]+)} [read [open $out/reports/synth_stat.txt]] -> area
set report [open $out/reports/synth_summary.txt w]
puts $report [format "cells               %d" $cells]
puts $report [format "logic_cells         %d" [expr {$cells - $buffers - $ties}]]
puts $report [format "flops               %d" $flops]
puts $report [format "buffers             %d" $buffers]
puts $report [format "ties                %d" $ties]
puts $report [format "macros              %d" $macros]
puts $report [format "cell_area_um2       %.1f" $area]
puts $report [format "slvt_pct            %.1f" [expr {100.0 * $slvt / $cells}]]
close $report
