# ==========================================================================
# tile_setup_g11.toml: modes, port budgets, scan and supply, 1.1 GHz
# ==========================================================================

# The tile's, with the length-four hop split again for 0.908 ns

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/tile_func_g11.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/tile_shift.sdc"]

# ==========================================================================
# Port budgets
# ==========================================================================

# Length-four wires at positions 16 to 31 of a site have crossed a whole
# tile on the way in and arrive after 425 ps.
[[timing.port]]
name = [
  "north_l4_in[16]", "north_l4_in[17]", "north_l4_in[18]", "north_l4_in[19]", "north_l4_in[20]", "north_l4_in[21]", "north_l4_in[22]", "north_l4_in[23]", "north_l4_in[24]", "north_l4_in[25]", "north_l4_in[26]", "north_l4_in[27]", "north_l4_in[28]", "north_l4_in[29]", "north_l4_in[30]", "north_l4_in[31]",
  "north_l4_in[48]", "north_l4_in[49]", "north_l4_in[50]", "north_l4_in[51]", "north_l4_in[52]", "north_l4_in[53]", "north_l4_in[54]", "north_l4_in[55]", "north_l4_in[56]", "north_l4_in[57]", "north_l4_in[58]", "north_l4_in[59]", "north_l4_in[60]", "north_l4_in[61]", "north_l4_in[62]", "north_l4_in[63]",
  "east_l4_in[16]", "east_l4_in[17]", "east_l4_in[18]", "east_l4_in[19]", "east_l4_in[20]", "east_l4_in[21]", "east_l4_in[22]", "east_l4_in[23]", "east_l4_in[24]", "east_l4_in[25]", "east_l4_in[26]", "east_l4_in[27]", "east_l4_in[28]", "east_l4_in[29]", "east_l4_in[30]", "east_l4_in[31]",
  "east_l4_in[48]", "east_l4_in[49]", "east_l4_in[50]", "east_l4_in[51]", "east_l4_in[52]", "east_l4_in[53]", "east_l4_in[54]", "east_l4_in[55]", "east_l4_in[56]", "east_l4_in[57]", "east_l4_in[58]", "east_l4_in[59]", "east_l4_in[60]", "east_l4_in[61]", "east_l4_in[62]", "east_l4_in[63]",
  "south_l4_in[16]", "south_l4_in[17]", "south_l4_in[18]", "south_l4_in[19]", "south_l4_in[20]", "south_l4_in[21]", "south_l4_in[22]", "south_l4_in[23]", "south_l4_in[24]", "south_l4_in[25]", "south_l4_in[26]", "south_l4_in[27]", "south_l4_in[28]", "south_l4_in[29]", "south_l4_in[30]", "south_l4_in[31]",
  "south_l4_in[48]", "south_l4_in[49]", "south_l4_in[50]", "south_l4_in[51]", "south_l4_in[52]", "south_l4_in[53]", "south_l4_in[54]", "south_l4_in[55]", "south_l4_in[56]", "south_l4_in[57]", "south_l4_in[58]", "south_l4_in[59]", "south_l4_in[60]", "south_l4_in[61]", "south_l4_in[62]", "south_l4_in[63]",
  "west_l4_in[16]", "west_l4_in[17]", "west_l4_in[18]", "west_l4_in[19]", "west_l4_in[20]", "west_l4_in[21]", "west_l4_in[22]", "west_l4_in[23]", "west_l4_in[24]", "west_l4_in[25]", "west_l4_in[26]", "west_l4_in[27]", "west_l4_in[28]", "west_l4_in[29]", "west_l4_in[30]", "west_l4_in[31]",
  "west_l4_in[48]", "west_l4_in[49]", "west_l4_in[50]", "west_l4_in[51]", "west_l4_in[52]", "west_l4_in[53]", "west_l4_in[54]", "west_l4_in[55]", "west_l4_in[56]", "west_l4_in[57]", "west_l4_in[58]", "west_l4_in[59]", "west_l4_in[60]", "west_l4_in[61]", "west_l4_in[62]", "west_l4_in[63]",
]
modes    = ["func"]
input_ns = [0.04, 0.425]

# Wires started one tile back arrive after 220 ps.
[[timing.port]]
name     = ["*_l1_in*", "*_l4_in*"]
modes    = ["func"]
input_ns = [0.04, 0.22]

# Length-four wires that pass the tile leave at positions 16 to 31, with
# 425 ps spent before the far edge.
[[timing.port]]
name = [
  "north_l4_out[16]", "north_l4_out[17]", "north_l4_out[18]", "north_l4_out[19]", "north_l4_out[20]", "north_l4_out[21]", "north_l4_out[22]", "north_l4_out[23]", "north_l4_out[24]", "north_l4_out[25]", "north_l4_out[26]", "north_l4_out[27]", "north_l4_out[28]", "north_l4_out[29]", "north_l4_out[30]", "north_l4_out[31]",
  "north_l4_out[48]", "north_l4_out[49]", "north_l4_out[50]", "north_l4_out[51]", "north_l4_out[52]", "north_l4_out[53]", "north_l4_out[54]", "north_l4_out[55]", "north_l4_out[56]", "north_l4_out[57]", "north_l4_out[58]", "north_l4_out[59]", "north_l4_out[60]", "north_l4_out[61]", "north_l4_out[62]", "north_l4_out[63]",
  "east_l4_out[16]", "east_l4_out[17]", "east_l4_out[18]", "east_l4_out[19]", "east_l4_out[20]", "east_l4_out[21]", "east_l4_out[22]", "east_l4_out[23]", "east_l4_out[24]", "east_l4_out[25]", "east_l4_out[26]", "east_l4_out[27]", "east_l4_out[28]", "east_l4_out[29]", "east_l4_out[30]", "east_l4_out[31]",
  "east_l4_out[48]", "east_l4_out[49]", "east_l4_out[50]", "east_l4_out[51]", "east_l4_out[52]", "east_l4_out[53]", "east_l4_out[54]", "east_l4_out[55]", "east_l4_out[56]", "east_l4_out[57]", "east_l4_out[58]", "east_l4_out[59]", "east_l4_out[60]", "east_l4_out[61]", "east_l4_out[62]", "east_l4_out[63]",
  "south_l4_out[16]", "south_l4_out[17]", "south_l4_out[18]", "south_l4_out[19]", "south_l4_out[20]", "south_l4_out[21]", "south_l4_out[22]", "south_l4_out[23]", "south_l4_out[24]", "south_l4_out[25]", "south_l4_out[26]", "south_l4_out[27]", "south_l4_out[28]", "south_l4_out[29]", "south_l4_out[30]", "south_l4_out[31]",
  "south_l4_out[48]", "south_l4_out[49]", "south_l4_out[50]", "south_l4_out[51]", "south_l4_out[52]", "south_l4_out[53]", "south_l4_out[54]", "south_l4_out[55]", "south_l4_out[56]", "south_l4_out[57]", "south_l4_out[58]", "south_l4_out[59]", "south_l4_out[60]", "south_l4_out[61]", "south_l4_out[62]", "south_l4_out[63]",
  "west_l4_out[16]", "west_l4_out[17]", "west_l4_out[18]", "west_l4_out[19]", "west_l4_out[20]", "west_l4_out[21]", "west_l4_out[22]", "west_l4_out[23]", "west_l4_out[24]", "west_l4_out[25]", "west_l4_out[26]", "west_l4_out[27]", "west_l4_out[28]", "west_l4_out[29]", "west_l4_out[30]", "west_l4_out[31]",
  "west_l4_out[48]", "west_l4_out[49]", "west_l4_out[50]", "west_l4_out[51]", "west_l4_out[52]", "west_l4_out[53]", "west_l4_out[54]", "west_l4_out[55]", "west_l4_out[56]", "west_l4_out[57]", "west_l4_out[58]", "west_l4_out[59]", "west_l4_out[60]", "west_l4_out[61]", "west_l4_out[62]", "west_l4_out[63]",
]
modes     = ["func"]
output_ns = [0.0, 0.483]

# Wires started in the tile leave within 220 ps.
[[timing.port]]
name      = ["*_l1_out*", "*_l4_out*"]
modes     = ["func"]
output_ns = [0.0, 0.688]

# Control, configuration and scan inputs come from spine registers over up
# to 300 ps of M7, and the chain outputs go back to one.
[[timing.port]]
name     = ["rst", "run", "cfg_shift", "cfg_loop", "cfg_wdata*", "scan_en", "scan_in*"]
modes    = ["func"]
input_ns = [0.04, 0.3]

[[timing.port]]
name      = ["cfg_rdata*", "scan_out*"]
modes     = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.4, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name    = "*"
modes   = ["func", "shift"]
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# ==========================================================================
# Scan
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the chains are stitched by place after global placement, and the RTL ties scan_out low"

# ==========================================================================
# Supply
# ==========================================================================

# The fabric's M7 straps reach the tile's M6 straps only in the gaps of the
# centre row and beyond its ends, so the drop is judged with the supply fed
# there alone: at the centre of each gap and beside each end, on every M6
# strap. The floorplan check holds these points to the gaps.
[power]
sources.VDD = [
  ["M6", 2.400, 9.713], ["M6", 11.888, 9.713], ["M6", 20.272, 9.713], ["M6", 29.040, 9.713], ["M6", 37.872, 9.713], ["M6", 46.256, 9.713], ["M6", 55.152, 9.713], ["M6", 63.920, 9.713], ["M6", 72.816, 9.713], ["M6", 82.200, 9.713],
  ["M6", 2.400, 22.673], ["M6", 11.888, 22.673], ["M6", 20.272, 22.673], ["M6", 29.040, 22.673], ["M6", 37.872, 22.673], ["M6", 46.256, 22.673], ["M6", 55.152, 22.673], ["M6", 63.920, 22.673], ["M6", 72.816, 22.673], ["M6", 82.200, 22.673],
  ["M6", 2.400, 35.633], ["M6", 11.888, 35.633], ["M6", 20.272, 35.633], ["M6", 29.040, 35.633], ["M6", 37.872, 35.633], ["M6", 46.256, 35.633], ["M6", 55.152, 35.633], ["M6", 63.920, 35.633], ["M6", 72.816, 35.633], ["M6", 82.200, 35.633],
  ["M6", 2.400, 48.593], ["M6", 11.888, 48.593], ["M6", 20.272, 48.593], ["M6", 29.040, 48.593], ["M6", 37.872, 48.593], ["M6", 46.256, 48.593], ["M6", 55.152, 48.593], ["M6", 63.920, 48.593], ["M6", 72.816, 48.593], ["M6", 82.200, 48.593],
  ["M6", 2.400, 61.553], ["M6", 11.888, 61.553], ["M6", 20.272, 61.553], ["M6", 29.040, 61.553], ["M6", 37.872, 61.553], ["M6", 46.256, 61.553], ["M6", 55.152, 61.553], ["M6", 63.920, 61.553], ["M6", 72.816, 61.553], ["M6", 82.200, 61.553],
  ["M6", 2.400, 74.513], ["M6", 11.888, 74.513], ["M6", 20.272, 74.513], ["M6", 29.040, 74.513], ["M6", 37.872, 74.513], ["M6", 46.256, 74.513], ["M6", 55.152, 74.513], ["M6", 63.920, 74.513], ["M6", 72.816, 74.513], ["M6", 82.200, 74.513],
]
sources.VSS = [
  ["M6", 2.400, 9.457], ["M6", 11.888, 9.457], ["M6", 20.272, 9.457], ["M6", 29.040, 9.457], ["M6", 37.872, 9.457], ["M6", 46.256, 9.457], ["M6", 55.152, 9.457], ["M6", 63.920, 9.457], ["M6", 72.816, 9.457], ["M6", 82.200, 9.457],
  ["M6", 2.400, 22.417], ["M6", 11.888, 22.417], ["M6", 20.272, 22.417], ["M6", 29.040, 22.417], ["M6", 37.872, 22.417], ["M6", 46.256, 22.417], ["M6", 55.152, 22.417], ["M6", 63.920, 22.417], ["M6", 72.816, 22.417], ["M6", 82.200, 22.417],
  ["M6", 2.400, 35.377], ["M6", 11.888, 35.377], ["M6", 20.272, 35.377], ["M6", 29.040, 35.377], ["M6", 37.872, 35.377], ["M6", 46.256, 35.377], ["M6", 55.152, 35.377], ["M6", 63.920, 35.377], ["M6", 72.816, 35.377], ["M6", 82.200, 35.377],
  ["M6", 2.400, 48.337], ["M6", 11.888, 48.337], ["M6", 20.272, 48.337], ["M6", 29.040, 48.337], ["M6", 37.872, 48.337], ["M6", 46.256, 48.337], ["M6", 55.152, 48.337], ["M6", 63.920, 48.337], ["M6", 72.816, 48.337], ["M6", 82.200, 48.337],
  ["M6", 2.400, 61.297], ["M6", 11.888, 61.297], ["M6", 20.272, 61.297], ["M6", 29.040, 61.297], ["M6", 37.872, 61.297], ["M6", 46.256, 61.297], ["M6", 55.152, 61.297], ["M6", 63.920, 61.297], ["M6", 72.816, 61.297], ["M6", 82.200, 61.297],
  ["M6", 2.400, 74.257], ["M6", 11.888, 74.257], ["M6", 20.272, 74.257], ["M6", 29.040, 74.257], ["M6", 37.872, 74.257], ["M6", 46.256, 74.257], ["M6", 55.152, 74.257], ["M6", 63.920, 74.257], ["M6", 72.816, 74.257], ["M6", 82.200, 74.257],
]
