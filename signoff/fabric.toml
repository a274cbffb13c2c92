# ==========================================================================
# fabric.toml: sign-off of the top level
# ==========================================================================

include  = "signoff/fabric.limits.toml"
design   = "design.json"
patience = 4

# The tile's hand-off views
[vars]
tile_views = "build/tile/views"

# ==========================================================================
# Files
# ==========================================================================

[files]
synth = "build/fabric/synth/fabric.v"
def   = "build/fabric/results/asap7/fabric/base/6_final.def"
gds   = "build/fabric/results/asap7/fabric/base/6_final.gds"

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/fabric_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/fabric_shift.sdc"]

# ==========================================================================
# Tiles
# ==========================================================================

# The tile is simulated and proved as its RTL, which design.json lists.
# The layout was made with the flow's copy of its abstract, which opens
# the centre pin row on M6 (flow/tile_access.py).
[[macro]]
name = "tile"
lef  = "build/fabric/tile_views/tile.lef"
gds  = "$tile_views/tile.gds"
lib  = { slow = "$tile_views/tile_slow.lib", typical = "$tile_views/tile_typical.lib", fast = "$tile_views/tile_fast.lib" }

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
ports  = ["scan_in*", "scan_out*", "u_tile_*/scan_in*"]
stage  = "layout"
reason = "the chains are stitched by location after global placement; the RTL ties scan_out and the tiles' scan inputs low"

# ==========================================================================
# Power
# ==========================================================================

# Feed points on the M9 straps under each bump pad, from the bump map of
# the outline (scripts/bump_map.py)
[power.sources]
VDD = [
  ["M9", 26.450, 26.180], ["M9", 32.700, 26.180], ["M9", 38.950, 26.180],
  ["M9", 126.450, 26.180], ["M9", 132.700, 26.180], ["M9", 138.950, 26.180],
  ["M9", 226.450, 26.180], ["M9", 232.700, 26.180], ["M9", 238.950, 26.180],
  ["M9", 326.450, 26.180], ["M9", 332.700, 26.180], ["M9", 338.950, 26.180],
  ["M9", 76.450, 76.180], ["M9", 82.700, 76.180], ["M9", 88.950, 76.180],
  ["M9", 176.450, 76.180], ["M9", 182.700, 76.180], ["M9", 188.950, 76.180],
  ["M9", 276.450, 76.180], ["M9", 282.700, 76.180], ["M9", 288.950, 76.180],
  ["M9", 26.450, 126.180], ["M9", 32.700, 126.180], ["M9", 38.950, 126.180],
  ["M9", 126.450, 126.180], ["M9", 132.700, 126.180], ["M9", 138.950, 126.180],
  ["M9", 226.450, 126.180], ["M9", 232.700, 126.180], ["M9", 238.950, 126.180],
  ["M9", 326.450, 126.180], ["M9", 332.700, 126.180], ["M9", 338.950, 126.180],
  ["M9", 76.450, 176.180], ["M9", 82.700, 176.180], ["M9", 88.950, 176.180],
  ["M9", 176.450, 176.180], ["M9", 182.700, 176.180], ["M9", 188.950, 176.180],
  ["M9", 276.450, 176.180], ["M9", 282.700, 176.180], ["M9", 288.950, 176.180],
]
VSS = [
  ["M9", 79.570, 26.180], ["M9", 85.820, 26.180], ["M9", 92.070, 26.180],
  ["M9", 179.570, 26.180], ["M9", 185.820, 26.180], ["M9", 192.070, 26.180],
  ["M9", 279.570, 26.180], ["M9", 285.820, 26.180], ["M9", 292.070, 26.180],
  ["M9", 29.570, 76.180], ["M9", 35.820, 76.180], ["M9", 42.070, 76.180],
  ["M9", 129.570, 76.180], ["M9", 135.820, 76.180], ["M9", 142.070, 76.180],
  ["M9", 229.570, 76.180], ["M9", 235.820, 76.180], ["M9", 242.070, 76.180],
  ["M9", 329.570, 76.180], ["M9", 335.820, 76.180], ["M9", 342.070, 76.180],
  ["M9", 79.570, 126.180], ["M9", 85.820, 126.180], ["M9", 92.070, 126.180],
  ["M9", 179.570, 126.180], ["M9", 185.820, 126.180], ["M9", 192.070, 126.180],
  ["M9", 279.570, 126.180], ["M9", 285.820, 126.180], ["M9", 292.070, 126.180],
  ["M9", 29.570, 176.180], ["M9", 35.820, 176.180], ["M9", 42.070, 176.180],
  ["M9", 129.570, 176.180], ["M9", 135.820, 176.180], ["M9", 142.070, 176.180],
  ["M9", 229.570, 176.180], ["M9", 235.820, 176.180], ["M9", 242.070, 176.180],
  ["M9", 329.570, 176.180], ["M9", 335.820, 176.180], ["M9", 342.070, 176.180],
]
