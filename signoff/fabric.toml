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
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by location after global placement; the RTL ties scan_out and the tiles' scan inputs low"

# ==========================================================================
# Faults
# ==========================================================================

# Deliberate faults of the review's findings, each seen to fail its bench
# run (tests/faults/README.rst)

[[fault]]
patch = "tests/faults/no_drain.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/short_chain.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/no_fill_limit.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/write_when_frozen.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/no_input_discard.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/no_header_crc.patch"
fails = "bench"

# ==========================================================================
# Power
# ==========================================================================

# Feed points on the M9 straps under each bump pad, from the bump map of
# the outline (scripts/bump_map.py)
[power.sources]
VDD = [
  ["M9", 26.450, 32.230], ["M9", 32.700, 32.230], ["M9", 38.950, 32.230],
  ["M9", 126.450, 32.230], ["M9", 132.700, 32.230], ["M9", 138.950, 32.230],
  ["M9", 226.450, 32.230], ["M9", 232.700, 32.230], ["M9", 238.950, 32.230],
  ["M9", 326.450, 32.230], ["M9", 332.700, 32.230], ["M9", 338.950, 32.230],
  ["M9", 76.450, 82.230], ["M9", 82.700, 82.230], ["M9", 88.950, 82.230],
  ["M9", 176.450, 82.230], ["M9", 182.700, 82.230], ["M9", 188.950, 82.230],
  ["M9", 276.450, 82.230], ["M9", 282.700, 82.230], ["M9", 288.950, 82.230],
  ["M9", 26.450, 132.230], ["M9", 32.700, 132.230], ["M9", 38.950, 132.230],
  ["M9", 126.450, 132.230], ["M9", 132.700, 132.230], ["M9", 138.950, 132.230],
  ["M9", 226.450, 132.230], ["M9", 232.700, 132.230], ["M9", 238.950, 132.230],
  ["M9", 326.450, 132.230], ["M9", 332.700, 132.230], ["M9", 338.950, 132.230],
  ["M9", 76.450, 182.230], ["M9", 82.700, 182.230], ["M9", 88.950, 182.230],
  ["M9", 176.450, 182.230], ["M9", 182.700, 182.230], ["M9", 188.950, 182.230],
  ["M9", 276.450, 182.230], ["M9", 282.700, 182.230], ["M9", 288.950, 182.230],
]
VSS = [
  ["M9", 79.570, 32.230], ["M9", 85.820, 32.230], ["M9", 92.070, 32.230],
  ["M9", 179.570, 32.230], ["M9", 185.820, 32.230], ["M9", 192.070, 32.230],
  ["M9", 279.570, 32.230], ["M9", 285.820, 32.230], ["M9", 292.070, 32.230],
  ["M9", 29.570, 82.230], ["M9", 35.820, 82.230], ["M9", 42.070, 82.230],
  ["M9", 129.570, 82.230], ["M9", 135.820, 82.230], ["M9", 142.070, 82.230],
  ["M9", 229.570, 82.230], ["M9", 235.820, 82.230], ["M9", 242.070, 82.230],
  ["M9", 329.570, 82.230], ["M9", 335.820, 82.230], ["M9", 342.070, 82.230],
  ["M9", 79.570, 132.230], ["M9", 85.820, 132.230], ["M9", 92.070, 132.230],
  ["M9", 179.570, 132.230], ["M9", 185.820, 132.230], ["M9", 192.070, 132.230],
  ["M9", 279.570, 132.230], ["M9", 285.820, 132.230], ["M9", 292.070, 132.230],
  ["M9", 29.570, 182.230], ["M9", 35.820, 182.230], ["M9", 42.070, 182.230],
  ["M9", 129.570, 182.230], ["M9", 135.820, 182.230], ["M9", 142.070, 182.230],
  ["M9", 229.570, 182.230], ["M9", 235.820, 182.230], ["M9", 242.070, 182.230],
  ["M9", 329.570, 182.230], ["M9", 335.820, 182.230], ["M9", 342.070, 182.230],
]
