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
from   = ["u_ring_reset.retime_stage"]
reason = "ring reset state, synchronized in the table engine"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_node.request_write", "u_ring_node.request_address", "u_ring_node.request_data"]
reason = "request fields held stable while the request level is high"

[[crossing]]
scheme = "qualified"
from   = ["u_table_engine.response_status", "u_table_engine.response_data"]
reason = "response fields held stable while the done level is high"
