# mapper_top constraints, in ps and fF, for the modes func and shift

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {[info exists ::SIGNOFF_MODE]} {
  set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift}} {
  error "mapper_top.sdc: unknown mode $mode"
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
# The counter banks have only a typical view, so their own delays get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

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
set core_outside [at_mean_arrival core_clk]
set ring_outside [at_mean_arrival ring_clk]
set core_half [expr {$core_period / 2.0}]
set ring_half [expr {$ring_period / 2.0}]

# Client inputs
# The PCS sits across the die, so its words arrive late in the cycle. In
# shift, where only the chains move data, every port takes half the period.
set client_names {}
set line_names {}
foreach port {0 1 2 3} {
  lappend client_names "client${port}_data\[*\]" client${port}_valid client${port}_sof
  lappend line_names "line${port}_data\[*\]" line${port}_valid line${port}_sof
}
set client_inputs [get_ports $client_names]
set client_delay [expr {$mode eq "func" ? 550 : $core_half}]
set_input_delay {*}$core_outside -max $client_delay $client_inputs
set_input_delay {*}$core_outside -min 0 $client_inputs

# Line outputs and requests
# The line framer abuts the east edge, for its requests as for the mapped words.
set line_inputs [get_ports {line_req line_req_sof line_req_mfas[*]}]
set line_outputs [get_ports $line_names]
set line_delay [expr {$mode eq "func" ? 400 : $core_half}]
set_input_delay {*}$core_outside -max $line_delay $line_inputs
set_input_delay {*}$core_outside -min 0 $line_inputs
set_output_delay {*}$core_outside -max $line_delay $line_outputs
set_output_delay {*}$core_outside -min 0 $line_outputs

# Register ring
set ring_inputs [get_ports {ring_in_data[*] ring_in_sync}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_sync}]
set ring_delay [expr {$mode eq "func" ? 2250 : $ring_half}]
set_input_delay {*}$ring_outside -max $ring_delay $ring_inputs
set_input_delay {*}$ring_outside -min 0 $ring_inputs
set_output_delay {*}$ring_outside -max $ring_delay $ring_outputs
set_output_delay {*}$ring_outside -min 0 $ring_outputs

# Scan ports
# In shift mode a scan port gets half a period of its chain's clock. In func
# mode the ports carry no data, but they stay timed, and each of their paths
# runs on through a partition whose own constraints already give it half a
# period at its pin. The top therefore keeps a quarter period for the tester's
# side in func mode, which leaves the other quarter to the wire between the
# die edge and the partition (route-top-11: half a period here missed setup
# by 40 ps on scan inputs into the partitions).
# Chains 56 p to 56 p + 55 run through partition u_port<p>, whose first chain
# holds its ring clock's flops. Chain 224 is the top's own ring chain, and
# chains 225 to 233 the top's core chains.
set port_chains 56
set ring_chains {}
for {set port 0} {$port <= 4} {incr port} {
  lappend ring_chains [expr {$port * $port_chains}]
}
set ring_scan_inputs {}
set ring_scan_outputs {}
set core_scan_inputs {}
set core_scan_outputs {}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
  regexp {^scan_(in|out)\[(\d+)\]$} [get_full_name $port] -> direction chain
  set domain [expr {$chain in $ring_chains ? "ring" : "core"}]
  set group ${domain}_scan_[expr {$direction eq "in" ? "inputs" : "outputs"}]
  lappend $group $port
}
set ring_scan_delay [expr {$mode eq "func" ? $ring_period / 4.0 : $ring_half}]
set core_scan_delay [expr {$mode eq "func" ? $core_period / 4.0 : $core_half}]
set_input_delay {*}$ring_outside -max $ring_scan_delay $ring_scan_inputs
set_input_delay {*}$ring_outside -min 0 $ring_scan_inputs
set_output_delay {*}$ring_outside -max $ring_scan_delay $ring_scan_outputs
set_output_delay {*}$ring_outside -min 0 $ring_scan_outputs
set_input_delay {*}$core_outside -max $core_scan_delay $core_scan_inputs
set_input_delay {*}$core_outside -min 0 $core_scan_inputs
set_output_delay {*}$core_outside -max $core_scan_delay $core_scan_outputs
set_output_delay {*}$core_outside -min 0 $core_scan_outputs

# Asynchronous resets
# core_rst_n is asynchronous at the pin. The top's synchronizer and each
# partition's own take it into the core domain (or, in shift mode, bypass it),
# so we bound the delay and leave hold out.
set_max_delay [expr {$mode eq "func" ? $core_period : $core_half}] -from [get_ports core_rst_n]
# core_rst_n has no clock at the pin, so it has no hold relation.
set_false_path -hold -from [get_ports core_rst_n]
# ring_rst_n likewise enters the ring domain through the synchronizers, and the
# core domain through the synchronized copy that holds off the configuration
# crossing. The ring period bounds both, because the stretch of that copy
# outlasts the ring synchronizer's delay.
set_max_delay [expr {$mode eq "func" ? $ring_period : $ring_half}] -from [get_ports ring_rst_n]
# ring_rst_n has no clock at the pin, so it has no hold relation.
set_false_path -hold -from [get_ports ring_rst_n]

# Clock domain crossings
# core_clk and ring_clk are asynchronous. Every crossing in the ring
# controller goes through a two-flop synchronizer or a capture that a
# synchronized request qualifies. The qualifier needs at least one full core
# period more than the data, so we bound wire and logic delay to one period of
# the faster clock, without clock latency, as in the partition.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Same bound for the ring to core direction.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
# Asynchronous crossings have no hold relation between the two clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
# Same for the ring to core direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]
