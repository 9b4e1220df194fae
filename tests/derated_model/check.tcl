# One session of the derated timing model check (tests/derated_model/run.sh)
# CHECK_STEP models: write the block's plain, latest and earliest models
# CHECK_STEP netlist: time the parent on the block's netlist
# CHECK_STEP model: time the parent on the model CHECK_MODEL
# Slacks go to CHECK_DIR/STEP.txt, one path and side a line, in ps.
set dir $::env(CHECK_DIR)
set step $::env(CHECK_STEP)
source flow/derated_model.tcl

# The project's on-chip variation: 5% early and late on cells and nets
proc constraints {parent} {
  create_clock -name clk -period 1000 [get_ports clk]
  set_propagated_clock [all_clocks]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  if {$parent} {
    set_input_delay 100 -clock clk [get_ports {a b}]
    set_output_delay 100 -clock clk [get_ports y]
  }
}

# Setup (max) and hold (min) slack of the parent's paths into and out of the block
proc write_slacks {path} {
  set stream [open $path w]
  foreach {name option port} {a_in -from a b_in -from b y_out -to y} {
    foreach side {max min} {
      set ends [find_timing_paths $option [get_ports $port] -path_delay $side \
                  -group_path_count 1 -endpoint_path_count 1]
      if {[llength $ends] != 1} {
        error "derated model check: no $side path for $name"
      }
      puts $stream [format "%s %s %.3f" $name $side [expr {[[lindex $ends 0] slack] * 1e12}]]
    }
  }
  close $stream
}

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if {$step eq "models"} {
  read_verilog tests/cases/derate_block.v
  link_design derate_block
  constraints 0
  write_timing_model -library_name derate_plain -cell_name derate_block $dir/plain.lib
  derated_model::write derate_latest derate_block $dir/latest.lib latest $dir/latest_shifts.txt
  constraints 0
  derated_model::write derate_earliest derate_block $dir/earliest.lib earliest $dir/earliest_shifts.txt
} elseif {$step eq "netlist"} {
  read_verilog tests/cases/derate_block.v
  read_verilog tests/cases/derate_parent.v
  link_design derate_parent
  constraints 1
  write_slacks $dir/netlist.txt
} elseif {$step eq "model"} {
  set model $::env(CHECK_MODEL)
  read_liberty $dir/$model.lib
  read_verilog tests/cases/derate_parent.v
  link_design derate_parent
  constraints 1
  write_slacks $dir/$model.txt
} else {
  error "derated model check: unknown step $step"
}
