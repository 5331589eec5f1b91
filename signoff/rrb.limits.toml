# Maoming-RRB sign-off limits, from the specification
kind = "block"
kit = "asap7"

# planned size is about 85,000 cells; this is the ceiling, twice the estimate
cells = 170000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_128x64 = 3.0

[timing]
max_delay_ns = 0.666

# clocks, functional mode
[[timing.clock]]
name = ["CK_CORE"]
modes = ["func"]
period_ns = 0.666
uncertainty_ns = [0.008, 0.020]

[[timing.clock]]
name = ["RDCLK_A", "RDCLK_B"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["RING_CLK"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# clocks, scan shift
[[timing.clock]]
name = ["SCAN_CLK"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.300]

# ports, scan shift: every port against SCAN_CLK
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# PHY: edge-aligned data against RDCLK at its pin
[[timing.port]]
name = ["phy_a_*", "phy_b_*"]
modes = ["func"]
input_ns = [0.060, 0.560]
against = "pin"

# host return
[[timing.port]]
name = ["host_*"]
modes = ["func"]
input_ns = [0.0, 0.267]
output_ns = [0.0, 0.267]

# channel scheduler
[[timing.port]]
name = ["sch_*"]
modes = ["func"]
input_ns = [0.0, 0.333]
output_ns = [0.0, 0.333]

# register ring
[[timing.port]]
name = ["ring_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# throughput and latency from the sustained workload
[[goal]]
figure = "bench_line_interval_a"
max = 3.75

[[goal]]
figure = "bench_line_interval_b"
max = 3.75

[[goal]]
figure = "bench_clean_latency"
max = 11

# outline at RTL freeze: 62% starting utilisation, 2.2:1, die 329.076 x 152.010 um
[[goal]]
figure = "die_area_um2"
max = 50100
