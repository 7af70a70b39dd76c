# ------------------------------------------------------------------
# dmap_shift.sdc   DMAP scan shift mode constraints
# ------------------------------------------------------------------

# ==================================================================
# Clocks
# ==================================================================

create_clock -name clk     -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]

set_clock_uncertainty -setup 28 [get_clocks {clk cfg_clk}]
set_clock_uncertainty -hold   8 [get_clocks {clk cfg_clk}]

# Propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# ==================================================================
# Mode
# ==================================================================

# Every scan flop takes its scan input, and the synchronized resets
# follow their ports so that the tester controls them
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# ==================================================================
# Drive, load and derates
# ==================================================================

set_driving_cell -lib_cell BUFx4f_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late  -cell_delay -net_delay 1.05

# The SRAM has a typical view only, so it takes twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -early -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late  -cell_check 1.10 [get_lib_cells */fakeregfile_128x64]

# ==================================================================
# Ports on clk
# ==================================================================

# The tester gets 2 ns of the 10 ns shift period on each side, on the
# chains and on the functional ports alike.

source /opt/signoff/sdc.tcl

set outside [at_mean_arrival clk]

set clk_inputs  [get_ports {sym_valid sym_data[*] scan_in[14:0]}]
set clk_outputs [get_ports {llr_valid llr_data[*] scan_out[14:0]}]

set_input_delay  {*}$outside -max 2000 $clk_inputs
set_input_delay  {*}$outside -min    0 $clk_inputs
set_output_delay {*}$outside -max 2000 $clk_outputs
set_output_delay {*}$outside -min    0 $clk_outputs

# ==================================================================
# Ports on cfg_clk
# ==================================================================

set outside [at_mean_arrival cfg_clk]

set cfg_inputs  [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*] scan_in[15]}]
set cfg_outputs [get_ports {cfg_ack cfg_rdata[*] scan_out[15]}]

set_input_delay  {*}$outside -max 2000 $cfg_inputs
set_input_delay  {*}$outside -min    0 $cfg_inputs
set_output_delay {*}$outside -max 2000 $cfg_outputs
set_output_delay {*}$outside -min    0 $cfg_outputs

# ==================================================================
# Asynchronous resets
# ==================================================================

# In test mode the resets pass the synchronizers and reach every register
# and clock gate of their domains. They stay untimed against the clocks
# and are bounded by one shift period, as the tester holds them steady
# through a shift.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n cfg_rst_n}]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# ==================================================================
# Clock domain crossings
# ==================================================================

set port_registers [get_cells {u_ctrl.port_write* u_ctrl.port_addr[* u_ctrl.port_wdata[* u_ctrl.port_again*}]

# The functional crossings keep their bounds, now one shift period, so
# that the two trees are never timed against each other.
set_max_delay 10000 -ignore_clock_latency -from $port_registers -to [get_clocks clk]
set_false_path -hold -from $port_registers -to [get_clocks clk]

# The request crosses into its synchronizer on clk
set_max_delay 10000 -ignore_clock_latency -from [get_cells u_ctrl.request*] -to [get_cells u_ctrl.u_req_sync.stage1*]
set_false_path -hold -from [get_cells u_ctrl.request*] -to [get_cells u_ctrl.u_req_sync.stage1*]

# The acknowledge crosses into its synchronizer on cfg_clk
set_max_delay 10000 -ignore_clock_latency -from [get_cells u_ctrl.ack_q*] -to [get_cells u_ctrl.u_ack_sync.stage1*]
set_false_path -hold -from [get_cells u_ctrl.ack_q*] -to [get_cells u_ctrl.u_ack_sync.stage1*]

# The read word is held while it crosses into cfg_rdata
set_max_delay 10000 -ignore_clock_latency -from [get_cells {u_ctrl.read_word_q[*}] -to [get_cells {u_ctrl.read_data[*}]
set_false_path -hold -from [get_cells {u_ctrl.read_word_q[*}] -to [get_cells {u_ctrl.read_data[*}]
