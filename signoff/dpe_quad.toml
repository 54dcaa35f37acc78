include = "signoff/dpe_quad.limits.toml"
design = "design.json"

[files]
synth = "build/dpe_quad/1_synth.v"
def = "build/dpe_quad/6_final.def"
gds = "build/dpe_quad/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dpe_quad.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dpe_quad.shift.sdc"]

# MACROS
[[macro]]
name = "dpe_tile"
lef = "build/dpe_tile/dpe_tile.lef"
gds = "build/dpe_tile/6_final.gds"
lib = { slow = "build/dpe_tile/dpe_tile_ss.lib", typical = "build/dpe_tile/dpe_tile_tt.lib", fast = "build/dpe_tile/dpe_tile_ff.lib" }

[[macro]]
name = "fakeram_256x64"
model = ["model/fakeram_256x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["model/fakeram_256x128.sv"]

# PORT BUDGETS
# Ports that the limits leave out, derived in doc/timing_budgets.rst. Delays count from the mean clock arrival at
# the quad's own registers.
[[timing.port]]
name = ["clk", "ring_clk"]
driver = "BUFx4_ASAP7_75t_L"

[[timing.port]]
name = ["rst_n", "ring_rst_n"]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["ring_in_valid", "ring_in_data"]
modes = ["func"]
input_ns = [0.0, 6.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["ring_out_valid", "ring_out_data"]
modes = ["func"]
output_ns = [0.0, 6.0]
load_ff = 4.0

[[timing.port]]
name = ["scan_in[7]", "scan_in[15]", "scan_in[23]", "scan_in[31]", "scan_in[39]"]
modes = ["func"]
input_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = ["scan_out[7]", "scan_out[15]", "scan_out[23]", "scan_out[31]", "scan_out[39]"]
modes = ["func"]
output_ns = [0.0, 3.0]
load_ff = 4.0

[[timing.port]]
name = ["scan_en", "scan_in"]
modes = ["func"]
input_ns = [0.0, 0.150]
driver = "BUFx2_ASAP7_75t_L"

[[timing.port]]
name = "scan_out"
modes = ["func"]
output_ns = [0.0, 0.150]
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "outside pins, each synchronized once in the spine and sent on as a synchronous reset"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.u_node.request", "u_ring_node.u_node.acknowledge", "u_ring_node.core_held"]
reason = "ring write request, core acknowledge and the quad node's core reset state, each a level held until the far side answers"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_node.select", "u_ring_node.u_node.write_value"]
to = ["u_ring_node.u_node.control", "u_ring_node.u_node.scratch"]
reason = "write data held on the ring side while the request is up, taken on the core side only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.u_node.control", "u_ring_node.u_node.scratch"]
to = ["u_ring_node.u_node.control_copy", "u_ring_node.u_node.scratch_copy"]
reason = "core registers that change only with the acknowledge, copied on the ring side while the synchronized acknowledge is seen"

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
# Insertion and skew of the quad's own registers, from the requirements
[[goal]]
figure = "clock_latency_ns"
max = 0.590

[[goal]]
figure = "clock_skew_ns"
max = 0.100
