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
# Written by scripts/bump_sources.py: five points along the M9 strap under each 16 um bump pad
sources.VDD = [["M9", 28.2, 21.0], ["M9", 28.2, 24.6], ["M9", 28.2, 28.2], ["M9", 28.2, 31.8], ["M9", 28.2, 35.4], ["M9", 28.2, 64.2], ["M9", 28.2, 67.8], ["M9", 28.2, 71.4], ["M9", 28.2, 75.0], ["M9", 28.2, 78.6], ["M9", 28.2, 107.4], ["M9", 28.2, 111.0], ["M9", 28.2, 114.6], ["M9", 28.2, 118.2], ["M9", 28.2, 121.8], ["M9", 28.2, 150.6], ["M9", 28.2, 154.2], ["M9", 28.2, 157.8], ["M9", 28.2, 161.4], ["M9", 28.2, 165.0], ["M9", 28.2, 193.8], ["M9", 28.2, 197.4], ["M9", 28.2, 201.0], ["M9", 28.2, 204.6], ["M9", 28.2, 208.2], ["M9", 28.2, 237.0], ["M9", 28.2, 240.6], ["M9", 28.2, 244.2], ["M9", 28.2, 247.8], ["M9", 28.2, 251.4], ["M9", 71.4, 21.0], ["M9", 71.4, 24.6], ["M9", 71.4, 28.2], ["M9", 71.4, 31.8], ["M9", 71.4, 35.4], ["M9", 71.4, 64.2], ["M9", 71.4, 67.8], ["M9", 71.4, 71.4], ["M9", 71.4, 75.0], ["M9", 71.4, 78.6], ["M9", 71.4, 107.4], ["M9", 71.4, 111.0], ["M9", 71.4, 114.6], ["M9", 71.4, 118.2], ["M9", 71.4, 121.8], ["M9", 71.4, 150.6], ["M9", 71.4, 154.2], ["M9", 71.4, 157.8], ["M9", 71.4, 161.4], ["M9", 71.4, 165.0], ["M9", 71.4, 193.8], ["M9", 71.4, 197.4], ["M9", 71.4, 201.0], ["M9", 71.4, 204.6], ["M9", 71.4, 208.2], ["M9", 71.4, 237.0], ["M9", 71.4, 240.6], ["M9", 71.4, 244.2], ["M9", 71.4, 247.8], ["M9", 71.4, 251.4], ["M9", 114.6, 21.0], ["M9", 114.6, 24.6], ["M9", 114.6, 28.2], ["M9", 114.6, 31.8], ["M9", 114.6, 35.4], ["M9", 114.6, 64.2], ["M9", 114.6, 67.8], ["M9", 114.6, 71.4], ["M9", 114.6, 75.0], ["M9", 114.6, 78.6], ["M9", 114.6, 107.4], ["M9", 114.6, 111.0], ["M9", 114.6, 114.6], ["M9", 114.6, 118.2], ["M9", 114.6, 121.8], ["M9", 114.6, 150.6], ["M9", 114.6, 154.2], ["M9", 114.6, 157.8], ["M9", 114.6, 161.4], ["M9", 114.6, 165.0], ["M9", 114.6, 193.8], ["M9", 114.6, 197.4], ["M9", 114.6, 201.0], ["M9", 114.6, 204.6], ["M9", 114.6, 208.2], ["M9", 114.6, 237.0], ["M9", 114.6, 240.6], ["M9", 114.6, 244.2], ["M9", 114.6, 247.8], ["M9", 114.6, 251.4], ["M9", 157.8, 21.0], ["M9", 157.8, 24.6], ["M9", 157.8, 28.2], ["M9", 157.8, 31.8], ["M9", 157.8, 35.4], ["M9", 157.8, 64.2], ["M9", 157.8, 67.8], ["M9", 157.8, 71.4], ["M9", 157.8, 75.0], ["M9", 157.8, 78.6], ["M9", 157.8, 107.4], ["M9", 157.8, 111.0], ["M9", 157.8, 114.6], ["M9", 157.8, 118.2], ["M9", 157.8, 121.8], ["M9", 157.8, 150.6], ["M9", 157.8, 154.2], ["M9", 157.8, 157.8], ["M9", 157.8, 161.4], ["M9", 157.8, 165.0], ["M9", 157.8, 193.8], ["M9", 157.8, 197.4], ["M9", 157.8, 201.0], ["M9", 157.8, 204.6], ["M9", 157.8, 208.2], ["M9", 157.8, 237.0], ["M9", 157.8, 240.6], ["M9", 157.8, 244.2], ["M9", 157.8, 247.8], ["M9", 157.8, 251.4], ["M9", 201.0, 21.0], ["M9", 201.0, 24.6], ["M9", 201.0, 28.2], ["M9", 201.0, 31.8], ["M9", 201.0, 35.4], ["M9", 201.0, 64.2], ["M9", 201.0, 67.8], ["M9", 201.0, 71.4], ["M9", 201.0, 75.0], ["M9", 201.0, 78.6], ["M9", 201.0, 107.4], ["M9", 201.0, 111.0], ["M9", 201.0, 114.6], ["M9", 201.0, 118.2], ["M9", 201.0, 121.8], ["M9", 201.0, 150.6], ["M9", 201.0, 154.2], ["M9", 201.0, 157.8], ["M9", 201.0, 161.4], ["M9", 201.0, 165.0], ["M9", 201.0, 193.8], ["M9", 201.0, 197.4], ["M9", 201.0, 201.0], ["M9", 201.0, 204.6], ["M9", 201.0, 208.2], ["M9", 201.0, 237.0], ["M9", 201.0, 240.6], ["M9", 201.0, 244.2], ["M9", 201.0, 247.8], ["M9", 201.0, 251.4], ["M9", 244.2, 21.0], ["M9", 244.2, 24.6], ["M9", 244.2, 28.2], ["M9", 244.2, 31.8], ["M9", 244.2, 35.4], ["M9", 244.2, 64.2], ["M9", 244.2, 67.8], ["M9", 244.2, 71.4], ["M9", 244.2, 75.0], ["M9", 244.2, 78.6], ["M9", 244.2, 107.4], ["M9", 244.2, 111.0], ["M9", 244.2, 114.6], ["M9", 244.2, 118.2], ["M9", 244.2, 121.8], ["M9", 244.2, 150.6], ["M9", 244.2, 154.2], ["M9", 244.2, 157.8], ["M9", 244.2, 161.4], ["M9", 244.2, 165.0], ["M9", 244.2, 193.8], ["M9", 244.2, 197.4], ["M9", 244.2, 201.0], ["M9", 244.2, 204.6], ["M9", 244.2, 208.2], ["M9", 244.2, 237.0], ["M9", 244.2, 240.6], ["M9", 244.2, 244.2], ["M9", 244.2, 247.8], ["M9", 244.2, 251.4]]
sources.VSS = [["M9", 47.2, 40.0], ["M9", 47.2, 43.6], ["M9", 47.2, 47.2], ["M9", 47.2, 50.8], ["M9", 47.2, 54.4], ["M9", 47.2, 83.2], ["M9", 47.2, 86.8], ["M9", 47.2, 90.4], ["M9", 47.2, 94.0], ["M9", 47.2, 97.6], ["M9", 47.2, 126.4], ["M9", 47.2, 130.0], ["M9", 47.2, 133.6], ["M9", 47.2, 137.2], ["M9", 47.2, 140.8], ["M9", 47.2, 169.6], ["M9", 47.2, 173.2], ["M9", 47.2, 176.8], ["M9", 47.2, 180.4], ["M9", 47.2, 184.0], ["M9", 47.2, 212.8], ["M9", 47.2, 216.4], ["M9", 47.2, 220.0], ["M9", 47.2, 223.6], ["M9", 47.2, 227.2], ["M9", 47.2, 256.0], ["M9", 47.2, 259.6], ["M9", 47.2, 263.2], ["M9", 47.2, 266.8], ["M9", 47.2, 270.4], ["M9", 90.4, 40.0], ["M9", 90.4, 43.6], ["M9", 90.4, 47.2], ["M9", 90.4, 50.8], ["M9", 90.4, 54.4], ["M9", 90.4, 83.2], ["M9", 90.4, 86.8], ["M9", 90.4, 90.4], ["M9", 90.4, 94.0], ["M9", 90.4, 97.6], ["M9", 90.4, 126.4], ["M9", 90.4, 130.0], ["M9", 90.4, 133.6], ["M9", 90.4, 137.2], ["M9", 90.4, 140.8], ["M9", 90.4, 169.6], ["M9", 90.4, 173.2], ["M9", 90.4, 176.8], ["M9", 90.4, 180.4], ["M9", 90.4, 184.0], ["M9", 90.4, 212.8], ["M9", 90.4, 216.4], ["M9", 90.4, 220.0], ["M9", 90.4, 223.6], ["M9", 90.4, 227.2], ["M9", 90.4, 256.0], ["M9", 90.4, 259.6], ["M9", 90.4, 263.2], ["M9", 90.4, 266.8], ["M9", 90.4, 270.4], ["M9", 133.6, 40.0], ["M9", 133.6, 43.6], ["M9", 133.6, 47.2], ["M9", 133.6, 50.8], ["M9", 133.6, 54.4], ["M9", 133.6, 83.2], ["M9", 133.6, 86.8], ["M9", 133.6, 90.4], ["M9", 133.6, 94.0], ["M9", 133.6, 97.6], ["M9", 133.6, 126.4], ["M9", 133.6, 130.0], ["M9", 133.6, 133.6], ["M9", 133.6, 137.2], ["M9", 133.6, 140.8], ["M9", 133.6, 169.6], ["M9", 133.6, 173.2], ["M9", 133.6, 176.8], ["M9", 133.6, 180.4], ["M9", 133.6, 184.0], ["M9", 133.6, 212.8], ["M9", 133.6, 216.4], ["M9", 133.6, 220.0], ["M9", 133.6, 223.6], ["M9", 133.6, 227.2], ["M9", 133.6, 256.0], ["M9", 133.6, 259.6], ["M9", 133.6, 263.2], ["M9", 133.6, 266.8], ["M9", 133.6, 270.4], ["M9", 176.8, 40.0], ["M9", 176.8, 43.6], ["M9", 176.8, 47.2], ["M9", 176.8, 50.8], ["M9", 176.8, 54.4], ["M9", 176.8, 83.2], ["M9", 176.8, 86.8], ["M9", 176.8, 90.4], ["M9", 176.8, 94.0], ["M9", 176.8, 97.6], ["M9", 176.8, 126.4], ["M9", 176.8, 130.0], ["M9", 176.8, 133.6], ["M9", 176.8, 137.2], ["M9", 176.8, 140.8], ["M9", 176.8, 169.6], ["M9", 176.8, 173.2], ["M9", 176.8, 176.8], ["M9", 176.8, 180.4], ["M9", 176.8, 184.0], ["M9", 176.8, 212.8], ["M9", 176.8, 216.4], ["M9", 176.8, 220.0], ["M9", 176.8, 223.6], ["M9", 176.8, 227.2], ["M9", 176.8, 256.0], ["M9", 176.8, 259.6], ["M9", 176.8, 263.2], ["M9", 176.8, 266.8], ["M9", 176.8, 270.4], ["M9", 220.0, 40.0], ["M9", 220.0, 43.6], ["M9", 220.0, 47.2], ["M9", 220.0, 50.8], ["M9", 220.0, 54.4], ["M9", 220.0, 83.2], ["M9", 220.0, 86.8], ["M9", 220.0, 90.4], ["M9", 220.0, 94.0], ["M9", 220.0, 97.6], ["M9", 220.0, 126.4], ["M9", 220.0, 130.0], ["M9", 220.0, 133.6], ["M9", 220.0, 137.2], ["M9", 220.0, 140.8], ["M9", 220.0, 169.6], ["M9", 220.0, 173.2], ["M9", 220.0, 176.8], ["M9", 220.0, 180.4], ["M9", 220.0, 184.0], ["M9", 220.0, 212.8], ["M9", 220.0, 216.4], ["M9", 220.0, 220.0], ["M9", 220.0, 223.6], ["M9", 220.0, 227.2], ["M9", 220.0, 256.0], ["M9", 220.0, 259.6], ["M9", 220.0, 263.2], ["M9", 220.0, 266.8], ["M9", 220.0, 270.4], ["M9", 263.2, 40.0], ["M9", 263.2, 43.6], ["M9", 263.2, 47.2], ["M9", 263.2, 50.8], ["M9", 263.2, 54.4], ["M9", 263.2, 83.2], ["M9", 263.2, 86.8], ["M9", 263.2, 90.4], ["M9", 263.2, 94.0], ["M9", 263.2, 97.6], ["M9", 263.2, 126.4], ["M9", 263.2, 130.0], ["M9", 263.2, 133.6], ["M9", 263.2, 137.2], ["M9", 263.2, 140.8], ["M9", 263.2, 169.6], ["M9", 263.2, 173.2], ["M9", 263.2, 176.8], ["M9", 263.2, 180.4], ["M9", 263.2, 184.0], ["M9", 263.2, 212.8], ["M9", 263.2, 216.4], ["M9", 263.2, 220.0], ["M9", 263.2, 223.6], ["M9", 263.2, 227.2], ["M9", 263.2, 256.0], ["M9", 263.2, 259.6], ["M9", 263.2, 263.2], ["M9", 263.2, 266.8], ["M9", 263.2, 270.4]]

# CLOCK TREE
# Insertion and skew of the quad's own registers, from the requirements
[[goal]]
figure = "clock_latency_ns"
max = 0.590

[[goal]]
figure = "clock_skew_ns"
max = 0.100
