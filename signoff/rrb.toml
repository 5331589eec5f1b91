include = "signoff/rrb.limits.toml"
design = "design.json"
patience = 3

# The layout's folder; -D layout=FOLDER judges another build of the flow (make RRB=FOLDER)
[vars]
layout = "build/rrb"

[files]
synth = "$layout/synth/rrb.v"
def = "$layout/final.def"
gds = "$layout/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rrb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrb_shift.sdc"]

[[extra_bench]]
top = "rrb_abort_tb"
files = ["tb/rrb_tb_pkg.sv", "tests/rrb_abort_tb.sv"]
plusargs = ["+test=held_after_abort", "+test=abort_start", "+test=cancelled_reissue", "+test=deep_tracker"]

[[extra_bench]]
top = "rrb_order_tb"
files = ["tb/rrb_tb_pkg.sv", "tests/rrb_order_tb.sv"]
plusargs = ["+test=release_walk", "+test=cmd_order", "+test=host_drain"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

[power]
mode = "func"
workload = "test=workload"

# Crossings, functional mode

[[crossing]]
scheme = "other"
from = ["u_ring_node.*", "u_front_a.g_lane[*].u_lane.g_entry[*].stored", "u_front_b.g_lane[*].u_lane.g_entry[*].stored", "spare_*_sdfhx1_*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out is the last flop of a chain (a spare flop may end one), and the ring chain may end on any ring-node flop that the scan order puts last; outside shift mode it carries no function and nothing samples it"

[[crossing]]
scheme = "synchroniser"
from = ["u_front_a.g_lane[*].u_lane.read_gray", "u_front_a.g_lane[*].u_lane.write_gray", "u_front_b.g_lane[*].u_lane.read_gray", "u_front_b.g_lane[*].u_lane.write_gray", "u_ring_node.acknowledge", "u_ring_node.overrun_seen", "u_ring_node.request", "u_ring_node.overrun_flag"]
reason = "Gray-coded lane FIFO pointers, and the ring node's four-phase request, acknowledge and overrun flags, each through a two-flop synchroniser"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_rst_sync.first_stage"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through its synchroniser"

[[crossing]]
scheme = "reset"
from = ["rdclk_a_rst_n"]
to = ["u_rdclk_a_rst_sync.first_stage"]
modes = ["func"]
reason = "RDCLK_A reset pin, released through its synchroniser"

[[crossing]]
scheme = "reset"
from = ["rdclk_b_rst_n"]
to = ["u_rdclk_b_rst_sync.first_stage"]
modes = ["func"]
reason = "RDCLK_B reset pin, released through its synchroniser"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_rst_sync.first_stage"]
modes = ["func"]
reason = "ring reset pin, released through its synchroniser"

[[crossing]]
scheme = "reset"
from = ["u_core_rst_sync.second_stage", "u_front_a.write_busy", "u_front_b.write_busy"]
modes = ["func"]
reason = "the core reset into each PHY front's RDCLK domain, and each front's write-busy flag into the core, reach only synchronisers"

[[crossing]]
scheme = "qualified"
from = ["u_front_a.g_lane[*].u_lane.g_entry[*].stored", "u_front_b.g_lane[*].u_lane.g_entry[*].stored", "u_front_a.g_lane[*].u_lane.entry_flags", "u_front_b.g_lane[*].u_lane.entry_flags"]
reason = "lane FIFO words and their flags, read by the core only at entries that the synchronised write pointer has passed"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.held_addr", "u_ring_node.held_data", "u_ring_node.held_write", "u_ring_node.read_data"]
reason = "the ring node's held request and the core's read data stay stable from before the request (or acknowledge) edge until its synchronised copy is answered"
