# Fabric, release 2.1: the 1.1 GHz speed grade relaid with its row channel routable; the limits of release 2.0.
kind = "block"
kit = "asap7"
cells = 22000

[limits]
ir_drop_pct = 1.4

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.8

[[timing.clock]]
name = "fabric_clk"
modes = ["func"]
period_ns = 0.908
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "noc_clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.01, 0.03]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.01, 0.03]

[[timing.port]]
name = ["s_axis_*", "m_axis_*"]
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

[[goal]]
figure = "bench_stream_in_permille"
min = 995

[[goal]]
figure = "bench_stream_out_permille"
min = 995

[[goal]]
figure = "bench_config_beats"
max = 400

# The outline of releases 1.x: the 4 by 2 tile array, channels of at most 10 um, the spine, kept by the speed grade
[[goal]]
figure = "die_area_um2"
max = 80000
