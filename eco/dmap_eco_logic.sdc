# ------------------------------------------------------------------
# dmap_eco_logic.sdc   Synthesis constraints of the clip-count ECO logic
# ------------------------------------------------------------------

# Times in ps, as in the kit's libraries. The logic is built for 550 ps
# against the block's 941, because its cells go into the free sites that
# the release 1.0 placement leaves, farther apart than a fresh placement.
create_clock -name clk -period 550 [get_ports clk]

# ==================================================================
# Inputs from release 1.0 registers
# ==================================================================

# Register outputs arrive after clock-to-output; the read value comes
# through the register file's read multiplexer.
set_input_delay 60  -clock clk [get_ports {llr_valid_n llr_data_n[*] port_addr_n[*] rst_n}]
set_input_delay 350 -clock clk [get_ports {read_value[*]}]
set_false_path -from [get_ports scan_en]

# ==================================================================
# Output to the read word register
# ==================================================================

set_output_delay 60 -clock clk [get_ports {read_next[*]}]
