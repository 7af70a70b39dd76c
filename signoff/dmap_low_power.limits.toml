# ------------------------------------------------------------------
# dmap_low_power.limits.toml   DMAP low-power release limits
# ------------------------------------------------------------------

kind  = "block"
kit   = "asap7"
cells = 100000                     # ceiling: twice the planned 50,000

[limits]
ir_drop_pct = 3                    # static drop per rail

[routing]
top_layer        = "M7"            # signals on M1 to M7
top_supply_layer = "M9"            # grid on M8 and M9

[power]
macro_mw.fakeregfile_128x64 = 1.2  # assumed power of each SRAM

# ------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------

[[timing.clock]]
name           = ["clk"]
modes          = ["func"]
period_ns      = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["cfg_clk"]
modes          = ["func"]
period_ns      = 4.0
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.028]

# ------------------------------------------------------------------
# Ports
# ------------------------------------------------------------------

[[timing.port]]
name     = ["sym_*"]
modes    = ["func"]
input_ns = [0.0, 0.420]

[[timing.port]]
name      = ["llr_*"]
modes     = ["func"]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = ["cfg_*"]
modes     = ["func"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4f_ASAP7_75t_R"
load_ff = 5.0

# ------------------------------------------------------------------
# Goals
# ------------------------------------------------------------------

[[goal]]
figure = "bench_lane_mbaud"        # symbols per microsecond per lane
min    = 1062.5

[[goal]]
figure = "bench_latency_cycles"    # input port to LLR port
max    = 148

[[goal]]
figure = "die_area_um2"            # the release 1.0 outline, 137.376 x 114.480 um
max    = 15727

[[goal]]
figure = "power_mw"                # TT workload: at least 10% below release 1.2's 59.90 mW
max    = 53.9
