# ------------------------------------------------------------------
# dmap_common.toml   Sign-off settings shared by every DMAP layout
# ------------------------------------------------------------------

patience = 3

# ------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------

[[macro]]
name  = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

# ------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and stitched by the layout flow after the floorplan"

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
# Crossings
# ------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "cfg_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, asserted at once and released through two flops in each domain; a flop that takes a synchronized reset as data is cleared by it, holds data that a cleared valid tag, a cleared held flag or initialization qualifies, or is on the control port, whose sequencer takes the main reset through the two flops of u_ctrl.u_main_sync and whose cfg_ack rise and read capture, which take it at once, are read a cfg_clk period later and repeated where it held them back (specification, Section 10.4)"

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
from   = ["u_ctrl.port_write", "u_ctrl.port_addr", "u_ctrl.port_wdata", "u_ctrl.port_again"]
reason = "loaded one cfg_clk edge before the request rises and held until the access ends; the repeat flag changes only while the clk side is in reset or initializes, before the access is performed"

[[crossing]]
scheme = "qualified"
from   = ["u_ctrl.read_word_q"]
reason = "held while the acknowledge is high; captured on cfg_clk after the synchronized acknowledge"

[[crossing]]
scheme = "static"
from   = ["scan_en", "test_mode"]
reason = "held low in operation; set only in test, with the clocks stopped between mode changes"
