# Hoodoo-CORR functional mode

source /opt/signoff/sdc.tcl

# Create the clocks
create_clock -name clk_core -period 7.2727 [get_ports clk_core]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan shift and the reset bypass off, which is what distinguishes this mode from shift
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Begin automotive grade (written by grade/grade.tcl)
# Derate late cell delays by OCV times the ten-year aging factor (1.05 x 1.06)
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.113
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Limit slew
set_max_transition 1.0 [current_design]
set_max_transition -clock_path 0.4 [all_clocks]
# End automotive grade

# Limit fanout
set_max_fanout 8 [current_design]

# Drive the inputs and load the outputs
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk_core clk_reg}]
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs -no_clocks]
set_load 0.030 [all_outputs]

# Sample input and period start
set core_clock [at_mean_arrival clk_core]
set core_inputs [get_ports {smp_valid smp_data[*] period_start}]
set_input_delay {*}$core_clock -max 2.9 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs

# Result output
set result_inputs [get_ports res_ready]
set_input_delay {*}$core_clock -max 2.9 $result_inputs
set_input_delay {*}$core_clock -min 0.0 $result_inputs
set result_outputs [get_ports {res_valid res_data[*] res_lag[*] res_tx[*] res_slot[*]}]
set_output_delay {*}$core_clock -max 3.3 $result_outputs
set_output_delay {*}$core_clock -min 0.0 $result_outputs

# Register port
set reg_clock [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$reg_clock -max 18.0 $reg_inputs
set_input_delay {*}$reg_clock -min 0.0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_clock -max 18.0 $reg_outputs
set_output_delay {*}$reg_clock -min 0.0 $reg_outputs

# Resets and test ports
set core_inputs [get_ports {rst_core_n scan_en test_mode}]
set_input_delay {*}$core_clock -max 2.9 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set reg_inputs [get_ports rst_reg_n]
set_input_delay {*}$reg_clock -max 2.9 $reg_inputs
set_input_delay {*}$reg_clock -min 0.0 $reg_inputs

# Time each scan port against the clock of the flop at its end of the chain
set reg_cells {}
foreach cell [all_registers -clock clk_reg -cells] {
    lappend reg_cells [get_full_name $cell]
}
foreach port [get_ports {scan_in[*] scan_out[*]}] {
    set direction [get_property $port direction]
    if {$direction eq "input"} {
        set ends [get_fanout -from $port -flat -endpoints_only]
    } else {
        set ends [get_fanin -to $port -flat -startpoints_only]
    }
    set clock $core_clock
    if {[llength $ends] && [lsearch -exact $reg_cells [get_full_name [lindex [get_cells -of_objects $ends] 0]]] >= 0} {
        set clock $reg_clock
    }
    if {$direction eq "input"} {
        set_input_delay {*}$clock -max 2.9 $port
        set_input_delay {*}$clock -min 0.0 $port
    } else {
        set_output_delay {*}$clock -max 3.3 $port
        set_output_delay {*}$clock -min 0.0 $port
    }
}

# Register bridge
# The request and acknowledge are levels that each enter a two-flop
# synchronizer, so their wires are bounded to one core period and hold is not checked.
set_max_delay 7.2 -ignore_clock_latency -from [get_cells u_bridge.request*] -to [get_pins u_bridge.u_request_sync.stage1*/D]
set_false_path -hold -from [get_cells u_bridge.request*] -to [get_pins u_bridge.u_request_sync.stage1*/D]
set_max_delay 7.2 -ignore_clock_latency -from [get_cells u_bridge.core_ack*] -to [get_pins {u_bridge.u_ack_sync.stage1*/D u_bridge.u_ack_live_sync.stage1*/D}]
set_false_path -hold -from [get_cells u_bridge.core_ack*] -to [get_pins {u_bridge.u_ack_sync.stage1*/D u_bridge.u_ack_live_sync.stage1*/D}]

# The host's access is loaded with the request and held until the acknowledge,
# and the core reads it only after the request has passed its synchronizer.
# Synthesis names these flops after the access nets that they drive.
set held_access [get_cells {u_bridge.access_we* u_bridge.access_addr* u_bridge.access_wdata* u_bridge.held_id*}]
set_max_delay 7.2 -ignore_clock_latency -from $held_access -to [get_clocks clk_core]
set_false_path -hold -from $held_access -to [get_clocks clk_core]

# The read data is loaded with the acknowledge and taken by the host only after
# the acknowledge has passed its synchronizer.
set held_read [get_cells u_bridge.held_rdata*]
set_max_delay 7.2 -ignore_clock_latency -from $held_read -to [get_clocks clk_reg]
set_false_path -hold -from $held_read -to [get_clocks clk_reg]

# Reset synchronizers
# Both resets are asserted asynchronously and released through two flops in
# each clock that they reach, so only the wire to those flops' reset pins is bounded.
set core_reset_pins [get_pins {u_core_reset.stage*/RESET_B u_bridge.u_core_reset_copy.stage*/RESET_B}]
set_max_delay 7.2 -ignore_clock_latency -from [get_ports rst_core_n] -to $core_reset_pins
set_false_path -hold -from [get_ports rst_core_n] -to $core_reset_pins
set reg_reset_pins [get_pins {u_reg_reset.stage*/RESET_B u_bridge.u_reg_reset_copy.stage*/RESET_B}]
set_max_delay 7.2 -ignore_clock_latency -from [get_ports rst_reg_n] -to $reg_reset_pins
set_false_path -hold -from [get_ports rst_reg_n] -to $reg_reset_pins
