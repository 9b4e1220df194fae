# mapper_port constraints, in ps and fF, for the modes func and shift

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift}} {
  error "mapper_port.sdc: unknown mode $mode"
}

# Clocks
if {$mode eq "func"} {
  set core_period 1000
  set ring_period 5000
} else {
  set core_period 10000
  set ring_period 10000
}
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM models have only a typical view, so their own delays get twice the derate.
foreach macro {fakeram_32x46 fakeregfile_64x64 fakeregfile_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$macro]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$macro]
}

# Mode
if {$mode eq "func"} {
  # The scan enable is held low in functional mode.
  set_case_analysis 0 [get_ports scan_en]
  # The reset synchronizers are not bypassed in functional mode.
  set_case_analysis 0 [get_ports test_mode]
} else {
  # The scan enable is held high for the whole shift.
  set_case_analysis 1 [get_ports scan_en]
  # Shift mode bypasses the reset synchronizers to the reset pins.
  set_case_analysis 1 [get_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# Core data ports, registered next to their pins
set core_half [expr {$core_period / 2.0}]
set core_inputs [get_ports {client_data[*] client_valid client_sof odu_req odu_sof odu_mfas[*]}]
set core_outputs [get_ports {line_data[*] line_valid line_sof event_valid event_channel[*] event_code[*]}]
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max $core_half $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max $core_half $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Ring segment ports
set ring_half [expr {$ring_period / 2.0}]
set ring_inputs [get_ports {ring_in_data[*] ring_in_sync}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_sync}]
set ring_outside [at_mean_arrival ring_clk]
set_input_delay {*}$ring_outside -max $ring_half $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_half $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports, half a period of their chain's clock. Chain 0 holds the ring
# clock's flops and every other chain the core clock's.
set ring_scan [get_ports {scan_in[0] scan_out[0]}]
set core_scan_inputs {}
set core_scan_outputs {}
foreach port [get_ports {scan_in[*]}] {
  if {[get_full_name $port] ne "scan_in\[0\]"} {
    lappend core_scan_inputs $port
  }
}
foreach port [get_ports {scan_out[*]}] {
  if {[get_full_name $port] ne "scan_out\[0\]"} {
    lappend core_scan_outputs $port
  }
}
set_input_delay {*}$ring_outside -max $ring_half [get_ports {scan_in[0]}]
set_input_delay {*}$ring_outside -min 0 [get_ports {scan_in[0]}]
set_output_delay {*}$ring_outside -max $ring_half [get_ports {scan_out[0]}]
set_output_delay {*}$ring_outside -min 0 [get_ports {scan_out[0]}]
set_input_delay {*}$core_outside -max $core_half $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_half $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# Asynchronous resets
# core_rst_n is asynchronous at the pin and enters the core domain through its
# reset synchronizer (or, in shift mode, its bypass). It is given its clock's
# input delay so that its paths are timed, and a bound of one period (half in
# shift mode) without clock latency.
set_input_delay {*}$core_outside 0 [get_ports core_rst_n]
set_max_delay [expr {$mode eq "func" ? $core_period : $core_half}] -ignore_clock_latency -from [get_ports core_rst_n]
# core_rst_n is asynchronous at the pin, so it has no hold relation.
set_false_path -hold -from [get_ports core_rst_n]
# ring_rst_n likewise enters the ring domain through its own synchronizer.
set_input_delay {*}$ring_outside 0 [get_ports ring_rst_n]
set_max_delay [expr {$mode eq "func" ? $ring_period : $ring_half}] -ignore_clock_latency -from [get_ports ring_rst_n]
# ring_rst_n is asynchronous at the pin, so it has no hold relation.
set_false_path -hold -from [get_ports ring_rst_n]

# Clock domain crossings
# core_clk and ring_clk are asynchronous. Every crossing goes through a
# two-flop synchronizer or a handshake-qualified capture, so we bound the
# wire and logic delay to one core period without clock latency.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Same bound for the ring to core direction.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Asynchronous crossings have no hold relation between the two clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Same for the ring to core direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
