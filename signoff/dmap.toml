# ------------------------------------------------------------------
# dmap.toml   DMAP sign-off configuration
# ------------------------------------------------------------------

include  = "signoff/dmap.limits.toml"
design   = "eco/design_1_2.json"
patience = 3

# Release 1.2: VERSION by a metal-only ECO on the release 1.1 layout. The
# RTL and bench are the patched copy that make v12-src writes. A trial
# layout is judged with -D layout=NAME.
[vars]
layout = "dmap_1_2"

[files]
synth = "build/eco12/synth/dmap.synth.v"
def   = "build/$layout/final.def"
gds   = "build/$layout/final.gds"

# ------------------------------------------------------------------
# Frozen release 1.1 layout
# ------------------------------------------------------------------

# Metal only: every cell of release 1.1, fill included, keeps its master
# and place, and the outline and pins stay. Signals never reach M8 and
# M9, so the grid there and its vias are held as well.
[frozen]
start  = "build/dmap_1_1/final.def"
keep   = ["base_layers", "pins", "pin_order", "outline"]
layers = ["M8", "M9", "V7", "V8"]
reason = "release 1.2 adds VERSION by rewiring spare cells of the routed release 1.1 database in metal only"

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# ------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/dmap_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/dmap_shift.sdc"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after the floorplan"

# ------------------------------------------------------------------
# Clock gating bench
# ------------------------------------------------------------------

# Reads the clock gates inside the design, so it is not the design's bench
[[extra_bench]]
top      = "dmap_gating_tb"
files    = ["build/eco12/src/tb/dmap_gating_tb.sv"]
plusargs = ["+test=traffic", "+test=reset", "+test=scan"]

# ------------------------------------------------------------------
# Power
# ------------------------------------------------------------------

[power]
workload = "test=workload"
mode     = "func"

# ------------------------------------------------------------------
# Ports beyond the locked budgets
# ------------------------------------------------------------------

# Scan ports carry the symbol and LLR budgets in operation, and every
# port has 2 ns of the 10 ns shift period.
[[timing.port]]
name      = ["scan_*"]
modes     = ["func"]
input_ns  = [0.0, 0.420]
output_ns = [0.0, 0.380]

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 2.0]
output_ns = [0.0, 2.0]

# ------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------

[[rebuilt]]
committed = "views/dmap.lef"
built     = "build/$layout/views/dmap.lef"

[[rebuilt]]
committed = "views/dmap_ss.lib"
built     = "build/$layout/views/dmap_ss.lib"

[[rebuilt]]
committed = "views/dmap_ff.lib"
built     = "build/$layout/views/dmap_ff.lib"

[[rebuilt]]
committed = "views/dmap_shift_ss.lib"
built     = "build/$layout/views/dmap_shift_ss.lib"

[[rebuilt]]
committed = "views/dmap_shift_ff.lib"
built     = "build/$layout/views/dmap_shift_ff.lib"

[[rebuilt]]
committed = "views/dmap.v"
built     = "build/$layout/views/dmap.v"

[[rebuilt]]
committed = "views/dmap_func.sdc"
built     = "build/$layout/views/dmap_func.sdc"

[[rebuilt]]
committed = "views/dmap_shift.sdc"
built     = "build/$layout/views/dmap_shift.sdc"

# ------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, asserted at once and released through two flops in each domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["shift"]
reason = "test_mode hands both resets past their synchronizers, so that the tester drives them directly; the chains shift with the resets released"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.request"]
reason = "control request into clk, four-phase handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ctrl.ack_q"]
reason = "acknowledge into cfg_clk, four-phase handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.port_write", "u_ctrl.port_addr", "u_ctrl.port_wdata"]
reason = "loaded one cfg_clk edge before the request rises and held until the access ends"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.read_word_q"]
reason = "held while the acknowledge is high; captured on cfg_clk after the synchronized acknowledge"

[[crossing]]
scheme = "static"
from   = ["scan_en", "test_mode"]
reason = "held low in operation; set only in test, with the clocks stopped between mode changes"
