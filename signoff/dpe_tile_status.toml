include = "signoff/dpe_tile.limits.toml"
name = "dpe_tile_status"
design = "eco/status/dpe_tile.json"

[files]
synth = "build/dpe_tile_status/1_synth.v"
def = "build/dpe_tile_status/6_final.def"
gds = "build/dpe_tile_status/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpe_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpe_tile.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["build/status/model/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["build/status/model/fakeram_256x128.sv"]

# PROBE BENCH
# The quad's probe bench around the tiles under test (doc/test_plan.rst), which also holds every tile's sum ports to
# the model's adder tree. Its arming check is left to the runs on the RTL, because the mutant check flattens the tile
# and its assertions with it. It counts for coverage and mutants only.
[[extra_bench]]
top = "dpe_tile_probe_tb"
files = ["build/status/rtl/reset_sync.sv", "build/status/rtl/quad_reset.sv", "build/status/rtl/quad_stream_buffer.sv",
         "build/status/rtl/quad_broadcast.sv", "build/status/rtl/quad_load_steer.sv",
         "build/status/rtl/quad_normalize.sv", "build/status/rtl/quad_result_merge.sv",
         "build/status/rtl/quad_ring_node.sv", "build/status/rtl/dpe_quad.sv", "build/status/model/dpe_model_pkg.sv",
         "build/status/tb/dpe_quad_tb.sv", "build/status/tb/dpe_quad_probe_tb.sv",
         "build/status/tb/dpe_tile_probe_tb.sv"]
plusargs = ["+test=workload", "+test=formats", "+test=packing", "+test=load_stream", "+test=core_reset", "+test=ring",
            "+test=ring_reset", "+test=isolated", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3",
            "+test=reset_limits"]

# PORT BUDGETS
# One set for all four placements, derived in doc/timing_budgets.rst. Delays count from the mean clock arrival at
# the tile's registers.
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = "tile_id"
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["scan_in[7]", "ring_in_valid", "ring_in_data", "ring_rst_n"]
modes = ["func"]
input_ns = [0.010, 6.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out[7]", "ring_out_valid", "ring_out_data"]
modes = ["func"]
output_ns = [-0.020, 6.0]
load_ff = 10.0

[[timing.port]]
name = ["wake", "col_valid", "col_bubble", "col_fold", "col_data", "ld_valid", "ld_first", "ld_last", "ld_data", "rst_n", "scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.010, 0.550]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["col_ready", "ld_ready", "ld_pending", "ld_busy", "sum_*", "scan_out"]
modes = ["func"]
output_ns = [-0.020, 0.500]
load_ff = 10.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.010, 4.0]
output_ns = [-0.020, 4.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request", "u_ring_node.acknowledge", "u_clock_control.clearing"]
reason = "ring write request, core acknowledge and core reset state, each a level held until the far side answers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.select", "u_ring_node.write_value"]
to = ["u_ring_node.control", "u_ring_node.scratch"]
reason = "write data held on the ring side while the request is up, taken on the core side only after the synchronized request"

[[crossing]]
scheme = "static"
from = ["tile_id"]
reason = "the node address is tied in the spine and never changes"

[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["shift"]
reason = "the tester changes scan_en only while the shift clocks are stopped (integration notes, scan), which the scan shift simulation asserts"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and stitched after global placement"

# POWER
# Power and drop are taken over the workload's full-rate window. Its idle window (idle_start_ns to idle_end_ns)
# gives the idle figure of the project's own power script.
[power]
workload = "test=workload"
from_ns = "full_start_ns"
to_ns = "full_end_ns"

# CLOCK TREE
# The tile's share of the quad's 590 ps insertion and 100 ps skew, after about 150 ps of trunk to its clock pin
[[goal]]
figure = "clock_latency_ns"
max = 0.440

[[goal]]
figure = "clock_skew_ns"
max = 0.100

# METAL-ONLY FIX
# Release 2.2 starts from release 2.1's routed layout, rebuilt and compared with the committed base-layer digest.
[frozen]
start = "build/dpe_tile/6_final.def"
keep = ["ports", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["V4", "M5", "V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9"]
reason = "the fix reuses release 2.1's masks of the base layers and of V4, M5, V5, M6 and the layers above, so only M1 to M4 and V1 to V3 may change"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0
