# Hoodoo-CORR scan shift mode

source /opt/signoff/sdc.tcl

# Create the clocks
# The tester drives both clocks at 25 MHz in step, so paths between them,
# such as the chain through the lockup latch, are timed as on one clock.
create_clock -name clk_core -period 40.0 [get_ports clk_core]
create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# Propagate the clocks once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Hold scan shift and the reset bypass on, which is what distinguishes this mode from func
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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

# Ports on the core clock
set core_clock [at_mean_arrival clk_core]
set core_inputs [get_ports {smp_valid smp_data[*] period_start res_ready rst_core_n scan_en test_mode}]
set_input_delay {*}$core_clock -max 18.0 $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set core_outputs [get_ports {res_valid res_data[*] res_lag[*] res_tx[*] res_slot[*]}]
set_output_delay {*}$core_clock -max 18.0 $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# Ports on the register clock
set reg_clock [at_mean_arrival clk_reg]
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*] rst_reg_n}]
set_input_delay {*}$reg_clock -max 18.0 $reg_inputs
set_input_delay {*}$reg_clock -min 0.0 $reg_inputs
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$reg_clock -max 18.0 $reg_outputs
set_output_delay {*}$reg_clock -min 0.0 $reg_outputs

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
        set_input_delay {*}$clock -max 18.0 $port
        set_input_delay {*}$clock -min 0.0 $port
    } else {
        set_output_delay {*}$clock -max 18.0 $port
        set_output_delay {*}$clock -min 0.0 $port
    }
}

# Register bridge
# Every flop loads its scan input in shift, so the functional paths across the
# bridge carry nothing. They keep the bounds of functional mode, where the
# request and acknowledge levels each enter a two-flop synchronizer.
set_max_delay 7.2 -ignore_clock_latency -from [get_cells u_bridge.request*] -to [get_pins u_bridge.u_request_sync.stage1*/D]
set_false_path -hold -from [get_cells u_bridge.request*] -to [get_pins u_bridge.u_request_sync.stage1*/D]
set_max_delay 7.2 -ignore_clock_latency -from [get_cells u_bridge.core_ack*] -to [get_pins {u_bridge.u_ack_sync.stage1*/D u_bridge.u_ack_live_sync.stage1*/D}]
set_false_path -hold -from [get_cells u_bridge.core_ack*] -to [get_pins {u_bridge.u_ack_sync.stage1*/D u_bridge.u_ack_live_sync.stage1*/D}]

# The held access and read data are taken only after their level has passed
# its synchronizer. Synthesis names the access flops after the nets that they drive.
set held_access [get_cells {u_bridge.access_we* u_bridge.access_addr* u_bridge.access_wdata* u_bridge.held_id*}]
set_max_delay 7.2 -ignore_clock_latency -from $held_access -to [get_clocks clk_core]
set_false_path -hold -from $held_access -to [get_clocks clk_core]
set held_read [get_cells u_bridge.held_rdata*]
set_max_delay 7.2 -ignore_clock_latency -from $held_read -to [get_clocks clk_reg]
set_false_path -hold -from $held_read -to [get_clocks clk_reg]
