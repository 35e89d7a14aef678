# ----------------------------------------------------------------------------
# segrel_lir_common.toml    Sign-off settings shared by every grade
# ----------------------------------------------------------------------------

# ============================================================================
# Macros
# ============================================================================

[[macro]]
name  = "fakeram_256x128"
model = ["models/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

# ============================================================================
# Design-rule limits
# ============================================================================

# The constraints of every mode must set the specification's data
# transition and fanout limits (constraints/limits.sdc).
[timing]
max_slew_ns = 0.150
max_fanout  = 32

# ============================================================================
# Scan
# ============================================================================

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the power grid and stitched after global placement"

# ============================================================================
# Crossings
# ============================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "reset pins, asserted asynchronously and released through lir_reset_sync"

# In capture the tester drives the ring reset on ring_clk, and test mode
# takes the pin through the bypass into the ring node as its synchronous
# reset, and into the clear of the ring side's own synchronizer.
[[crossing]]
scheme = "reset"
from   = ["ring_rst_n"]
to     = ["u_ring_reset.clear_stage"]
modes  = ["capture"]
reason = "ring reset pin at its own synchronizer's asynchronous clear"

[[crossing]]
scheme = "other"
from   = ["ring_rst_n"]
to     = ["u_ring_node.request", "u_ring_node.response_waiting", "u_ring_node.ring_out_valid", "u_ring_node.ring_out_data", "u_ring_node.node_running"]
modes  = ["capture"]
reason = "in capture the tester drives the ring reset on ring_clk, and the ring node takes it through the bypass as the synchronous reset of its registers and the input of its reset state register, timed on ring_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.request"]
reason = "request level of the four-phase handshake, synchronized in the table engine"

[[crossing]]
scheme = "synchroniser"
from   = ["u_table_engine.core_ack", "u_table_engine.core_done", "u_table_engine.core_in_reset"]
reason = "acknowledge and done levels and the core reset state, synchronized in the ring node"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_node.node_running"]
reason = "ring reset state as the ring node applies it, synchronized in the table engine"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_data"]
reason = "request fields held stable while the request level is high"

[[crossing]]
scheme = "qualified"
from   = ["u_table_engine.response_status", "u_table_engine.response_data"]
reason = "response fields held stable while the done level is high"
