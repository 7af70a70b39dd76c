# ------------------------------------------------------------------
# dmap_fast_func.sdc   DMAP speed grade functional constraints
# ------------------------------------------------------------------

# ==================================================================
# Clocks
# ==================================================================

create_clock -name clk     -period  842 [get_ports clk]
create_clock -name cfg_clk -period 4000 [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold   8 [get_clocks {clk cfg_clk}]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==================================================================
# Mode
# ==================================================================

# Scan shift and the reset bypass of test mode are idle in operation
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# ==================================================================
# Drive, load and derates
# ==================================================================

# The block's timing views leave the outside driver out, since a model
# would count it into every arc
if {![info exists ::block_views] || !$::block_views} {
    set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The SRAM has a typical view only, so it takes twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

# ==================================================================
# Symbol and LLR ports (clk)
# ==================================================================

source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk]

set_input_delay  {*}$outside -max 420 [get_ports {sym_valid sym_data[*]}]
set_input_delay  {*}$outside -min   0 [get_ports {sym_valid sym_data[*]}]
set_output_delay {*}$outside -max 380 [get_ports {llr_valid llr_data[*]}]
set_output_delay {*}$outside -min   0 [get_ports {llr_valid llr_data[*]}]

# Chains 0 to 14 shift on clk and take the budgets of the symbol and LLR ports
set scan_in_clk  [get_ports {scan_in[14:0]}]
set scan_out_clk [get_ports {scan_out[14:0]}]

set_input_delay  {*}$outside -max 420 $scan_in_clk
set_input_delay  {*}$outside -min   0 $scan_in_clk
set_output_delay {*}$outside -max 380 $scan_out_clk
set_output_delay {*}$outside -min   0 $scan_out_clk

# ==================================================================
# Control port (cfg_clk)
# ==================================================================

set outside [at_mean_arrival cfg_clk]

set cfg_inputs  [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*]}]

set_input_delay  {*}$outside -max 2000 $cfg_inputs
set_input_delay  {*}$outside -min    0 $cfg_inputs
set_output_delay {*}$outside -max 2000 $cfg_outputs
set_output_delay {*}$outside -min    0 $cfg_outputs

# Chain 15 holds the cfg_clk registers, so its ports follow the control port
set_input_delay  {*}$outside -max 2000 [get_ports {scan_in[15]}]
set_input_delay  {*}$outside -min    0 [get_ports {scan_in[15]}]
set_output_delay {*}$outside -max 2000 [get_ports {scan_out[15]}]
set_output_delay {*}$outside -min    0 [get_ports {scan_out[15]}]

# ==================================================================
# Asynchronous resets
# ==================================================================

# rst_n has no clock. It asserts the reset synchronizer of each domain
# at once and is released through its two flops, so one period of that
# domain bounds it and its hold check is cut.
set_max_delay  842 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_reset_sync_main.stage*]
set_max_delay 4000 -ignore_clock_latency -from [get_ports rst_n] -to [get_cells u_reset_sync_cfg_main.stage*]
set_false_path -hold -from [get_ports rst_n]

# cfg_rst_n reaches only its own synchronizer, on cfg_clk
set_max_delay 4000 -ignore_clock_latency -from [get_ports cfg_rst_n] -to [get_cells u_reset_sync_cfg.stage*]
set_false_path -hold -from [get_ports cfg_rst_n]

# ==================================================================
# Clock domain crossings
# ==================================================================

set port_registers [get_cells {u_ctrl.port_write* u_ctrl.port_addr[* u_ctrl.port_wdata[* u_ctrl.port_again*}]

# The port registers load on cfg_clk one edge before the request rises
# and hold until the access ends, so the clk side samples settled data.
# The repeat flag changes only while the clk side is in reset or
# initializes, long before the repeated access is performed.
# One clk period bounds their skew against the synchronized request.
set_max_delay 842 -ignore_clock_latency -from $port_registers -to [get_clocks clk]
set_false_path -hold -from $port_registers -to [get_clocks clk]

# The request enters a two-flop synchronizer on clk
set_max_delay 842 -ignore_clock_latency -from [get_cells u_ctrl.request*] -to [get_cells u_ctrl.u_req_sync.stage1*]
set_false_path -hold -from [get_cells u_ctrl.request*] -to [get_cells u_ctrl.u_req_sync.stage1*]

# The acknowledge enters a two-flop synchronizer on cfg_clk
set_max_delay 4000 -ignore_clock_latency -from [get_cells u_ctrl.ack_q*] -to [get_cells u_ctrl.u_ack_sync.stage1*]
set_false_path -hold -from [get_cells u_ctrl.ack_q*] -to [get_cells u_ctrl.u_ack_sync.stage1*]

# The read word holds while the acknowledge is high and is captured on
# cfg_clk only after the synchronized acknowledge is seen
set_max_delay 4000 -ignore_clock_latency -from [get_cells {u_ctrl.read_word_q[*}] -to [get_cells {u_ctrl.read_data[*}]
set_false_path -hold -from [get_cells {u_ctrl.read_word_q[*}] -to [get_cells {u_ctrl.read_data[*}]
