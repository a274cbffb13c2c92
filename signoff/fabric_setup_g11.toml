# ==========================================================================
# fabric_setup_g11.toml: modes, crossings and scan, 1.1 GHz
# ==========================================================================

# The release 1.2 fabric's, with the 0.908 ns function-mode constraints

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/fabric_func_g11.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fabric_shift.sdc"]

# ==========================================================================
# Crossings
# ==========================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_input_fifo.u_write_pointer.gray", "u_input_fifo.u_read_pointer.gray",
          "u_output_fifo.u_write_pointer.gray", "u_output_fifo.u_read_pointer.gray"]
reason = "Gray pointers of the two FIFOs, each through a two-flop synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_control.noc_request", "u_reset_control.noc_acknowledge",
          "u_reset_control.fabric_hold", "u_reset_control.fabric_clear"]
reason = "the reset handshake, each flag from a flop of its own through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from   = ["u_input_fifo.entries", "u_output_fifo.entries"]
reason = "FIFO words, read only behind the synchronized write pointer"

[[crossing]]
scheme = "reset"
from   = ["fabric_rst_n", "noc_rst_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each into a two-flop synchronizer"

[[crossing]]
scheme = "static"
from   = ["fabric_rst_n", "noc_rst_n"]
modes  = ["shift"]
reason = "the tester holds both resets inactive while it shifts"

# ==========================================================================
# Scan
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after global placement; the RTL ties scan_out and the tiles' scan inputs low"
