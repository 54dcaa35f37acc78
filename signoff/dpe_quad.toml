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

# PROBE BENCH
# The quad bench with probes bound into the tiles' root clock gates, the SRAM models and the assertion arming, for
# what no port shows: tile clock gating and the packed weight image (doc/test_plan.rst). It counts for coverage and
# mutants only.
[[extra_bench]]
top = "dpe_quad_probe_tb"
files = ["model/dpe_model_pkg.sv", "tb/dpe_quad_tb.sv", "tb/dpe_quad_probe_tb.sv"]
plusargs = ["+test=workload", "+test=formats", "+test=packing", "+test=load_stream", "+test=core_reset", "+test=ring",
            "+test=ring_reset", "+test=isolated", "+test=random +seed=1", "+test=random +seed=2", "+test=random +seed=3",
            "+test=reset_limits"]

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
modes = ["func", "shift"]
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
reason = "release 2.1 as built: core registers that change with the acknowledge and with a core reset, copied on the ring side while the synchronized acknowledge is seen, which outlasts the handshake by two ring edges, so a core reset in that time can be sampled as it changes; the fix of release 2.3 takes the copy from the held write value, and its configuration has no such crossing"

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
# Written by scripts/bump_sources.py: 21 VDD and 21 VSS bumps of 20 um, at least 40 um apart, each fed along the M9 straps of its rail under the pad
sources.VDD = [["M9", 21.0, 27.6], ["M9", 21.0, 31.2], ["M9", 21.0, 34.8], ["M9", 21.0, 38.4], ["M9", 21.0, 42.0], ["M9", 28.2, 27.6], ["M9", 28.2, 31.2], ["M9", 28.2, 34.8], ["M9", 28.2, 38.4], ["M9", 28.2, 42.0], ["M9", 35.4, 27.6], ["M9", 35.4, 31.2], ["M9", 35.4, 34.8], ["M9", 35.4, 38.4], ["M9", 35.4, 42.0], ["M9", 107.4, 27.6], ["M9", 107.4, 31.2], ["M9", 107.4, 34.8], ["M9", 107.4, 38.4], ["M9", 107.4, 42.0], ["M9", 114.6, 27.6], ["M9", 114.6, 31.2], ["M9", 114.6, 34.8], ["M9", 114.6, 38.4], ["M9", 114.6, 42.0], ["M9", 121.8, 27.6], ["M9", 121.8, 31.2], ["M9", 121.8, 34.8], ["M9", 121.8, 38.4], ["M9", 121.8, 42.0], ["M9", 193.8, 27.6], ["M9", 193.8, 31.2], ["M9", 193.8, 34.8], ["M9", 193.8, 38.4], ["M9", 193.8, 42.0], ["M9", 201.0, 27.6], ["M9", 201.0, 31.2], ["M9", 201.0, 34.8], ["M9", 201.0, 38.4], ["M9", 201.0, 42.0], ["M9", 208.2, 27.6], ["M9", 208.2, 31.2], ["M9", 208.2, 34.8], ["M9", 208.2, 38.4], ["M9", 208.2, 42.0], ["M9", 85.8, 63.6], ["M9", 85.8, 67.2], ["M9", 85.8, 70.8], ["M9", 85.8, 74.4], ["M9", 85.8, 78.0], ["M9", 93.0, 63.6], ["M9", 93.0, 67.2], ["M9", 93.0, 70.8], ["M9", 93.0, 74.4], ["M9", 93.0, 78.0], ["M9", 100.2, 63.6], ["M9", 100.2, 67.2], ["M9", 100.2, 70.8], ["M9", 100.2, 74.4], ["M9", 100.2, 78.0], ["M9", 172.2, 63.6], ["M9", 172.2, 67.2], ["M9", 172.2, 70.8], ["M9", 172.2, 74.4], ["M9", 172.2, 78.0], ["M9", 179.4, 63.6], ["M9", 179.4, 67.2], ["M9", 179.4, 70.8], ["M9", 179.4, 74.4], ["M9", 179.4, 78.0], ["M9", 186.6, 63.6], ["M9", 186.6, 67.2], ["M9", 186.6, 70.8], ["M9", 186.6, 74.4], ["M9", 186.6, 78.0], ["M9", 258.6, 63.6], ["M9", 258.6, 67.2], ["M9", 258.6, 70.8], ["M9", 258.6, 74.4], ["M9", 258.6, 78.0], ["M9", 265.8, 63.6], ["M9", 265.8, 67.2], ["M9", 265.8, 70.8], ["M9", 265.8, 74.4], ["M9", 265.8, 78.0], ["M9", 273.0, 63.6], ["M9", 273.0, 67.2], ["M9", 273.0, 70.8], ["M9", 273.0, 74.4], ["M9", 273.0, 78.0], ["M9", 21.0, 99.6], ["M9", 21.0, 103.2], ["M9", 21.0, 106.8], ["M9", 21.0, 110.4], ["M9", 21.0, 114.0], ["M9", 28.2, 99.6], ["M9", 28.2, 103.2], ["M9", 28.2, 106.8], ["M9", 28.2, 110.4], ["M9", 28.2, 114.0], ["M9", 35.4, 99.6], ["M9", 35.4, 103.2], ["M9", 35.4, 106.8], ["M9", 35.4, 110.4], ["M9", 35.4, 114.0], ["M9", 107.4, 99.6], ["M9", 107.4, 103.2], ["M9", 107.4, 106.8], ["M9", 107.4, 110.4], ["M9", 107.4, 114.0], ["M9", 114.6, 99.6], ["M9", 114.6, 103.2], ["M9", 114.6, 106.8], ["M9", 114.6, 110.4], ["M9", 114.6, 114.0], ["M9", 121.8, 99.6], ["M9", 121.8, 103.2], ["M9", 121.8, 106.8], ["M9", 121.8, 110.4], ["M9", 121.8, 114.0], ["M9", 193.8, 99.6], ["M9", 193.8, 103.2], ["M9", 193.8, 106.8], ["M9", 193.8, 110.4], ["M9", 193.8, 114.0], ["M9", 201.0, 99.6], ["M9", 201.0, 103.2], ["M9", 201.0, 106.8], ["M9", 201.0, 110.4], ["M9", 201.0, 114.0], ["M9", 208.2, 99.6], ["M9", 208.2, 103.2], ["M9", 208.2, 106.8], ["M9", 208.2, 110.4], ["M9", 208.2, 114.0], ["M9", 85.8, 135.6], ["M9", 85.8, 139.2], ["M9", 85.8, 142.8], ["M9", 85.8, 146.4], ["M9", 85.8, 150.0], ["M9", 93.0, 135.6], ["M9", 93.0, 139.2], ["M9", 93.0, 142.8], ["M9", 93.0, 146.4], ["M9", 93.0, 150.0], ["M9", 100.2, 135.6], ["M9", 100.2, 139.2], ["M9", 100.2, 142.8], ["M9", 100.2, 146.4], ["M9", 100.2, 150.0], ["M9", 172.2, 135.6], ["M9", 172.2, 139.2], ["M9", 172.2, 142.8], ["M9", 172.2, 146.4], ["M9", 172.2, 150.0], ["M9", 179.4, 135.6], ["M9", 179.4, 139.2], ["M9", 179.4, 142.8], ["M9", 179.4, 146.4], ["M9", 179.4, 150.0], ["M9", 186.6, 135.6], ["M9", 186.6, 139.2], ["M9", 186.6, 142.8], ["M9", 186.6, 146.4], ["M9", 186.6, 150.0], ["M9", 258.6, 135.6], ["M9", 258.6, 139.2], ["M9", 258.6, 142.8], ["M9", 258.6, 146.4], ["M9", 258.6, 150.0], ["M9", 265.8, 135.6], ["M9", 265.8, 139.2], ["M9", 265.8, 142.8], ["M9", 265.8, 146.4], ["M9", 265.8, 150.0], ["M9", 273.0, 135.6], ["M9", 273.0, 139.2], ["M9", 273.0, 142.8], ["M9", 273.0, 146.4], ["M9", 273.0, 150.0], ["M9", 21.0, 171.6], ["M9", 21.0, 175.2], ["M9", 21.0, 178.8], ["M9", 21.0, 182.4], ["M9", 21.0, 186.0], ["M9", 28.2, 171.6], ["M9", 28.2, 175.2], ["M9", 28.2, 178.8], ["M9", 28.2, 182.4], ["M9", 28.2, 186.0], ["M9", 35.4, 171.6], ["M9", 35.4, 175.2], ["M9", 35.4, 178.8], ["M9", 35.4, 182.4], ["M9", 35.4, 186.0], ["M9", 107.4, 171.6], ["M9", 107.4, 175.2], ["M9", 107.4, 178.8], ["M9", 107.4, 182.4], ["M9", 107.4, 186.0], ["M9", 114.6, 171.6], ["M9", 114.6, 175.2], ["M9", 114.6, 178.8], ["M9", 114.6, 182.4], ["M9", 114.6, 186.0], ["M9", 121.8, 171.6], ["M9", 121.8, 175.2], ["M9", 121.8, 178.8], ["M9", 121.8, 182.4], ["M9", 121.8, 186.0], ["M9", 193.8, 171.6], ["M9", 193.8, 175.2], ["M9", 193.8, 178.8], ["M9", 193.8, 182.4], ["M9", 193.8, 186.0], ["M9", 201.0, 171.6], ["M9", 201.0, 175.2], ["M9", 201.0, 178.8], ["M9", 201.0, 182.4], ["M9", 201.0, 186.0], ["M9", 208.2, 171.6], ["M9", 208.2, 175.2], ["M9", 208.2, 178.8], ["M9", 208.2, 182.4], ["M9", 208.2, 186.0], ["M9", 85.8, 207.6], ["M9", 85.8, 211.2], ["M9", 85.8, 214.8], ["M9", 85.8, 218.4], ["M9", 85.8, 222.0], ["M9", 93.0, 207.6], ["M9", 93.0, 211.2], ["M9", 93.0, 214.8], ["M9", 93.0, 218.4], ["M9", 93.0, 222.0], ["M9", 100.2, 207.6], ["M9", 100.2, 211.2], ["M9", 100.2, 214.8], ["M9", 100.2, 218.4], ["M9", 100.2, 222.0], ["M9", 172.2, 207.6], ["M9", 172.2, 211.2], ["M9", 172.2, 214.8], ["M9", 172.2, 218.4], ["M9", 172.2, 222.0], ["M9", 179.4, 207.6], ["M9", 179.4, 211.2], ["M9", 179.4, 214.8], ["M9", 179.4, 218.4], ["M9", 179.4, 222.0], ["M9", 186.6, 207.6], ["M9", 186.6, 211.2], ["M9", 186.6, 214.8], ["M9", 186.6, 218.4], ["M9", 186.6, 222.0], ["M9", 258.6, 207.6], ["M9", 258.6, 211.2], ["M9", 258.6, 214.8], ["M9", 258.6, 218.4], ["M9", 258.6, 222.0], ["M9", 265.8, 207.6], ["M9", 265.8, 211.2], ["M9", 265.8, 214.8], ["M9", 265.8, 218.4], ["M9", 265.8, 222.0], ["M9", 273.0, 207.6], ["M9", 273.0, 211.2], ["M9", 273.0, 214.8], ["M9", 273.0, 218.4], ["M9", 273.0, 222.0], ["M9", 21.0, 243.6], ["M9", 21.0, 247.2], ["M9", 21.0, 250.8], ["M9", 21.0, 254.4], ["M9", 21.0, 258.0], ["M9", 28.2, 243.6], ["M9", 28.2, 247.2], ["M9", 28.2, 250.8], ["M9", 28.2, 254.4], ["M9", 28.2, 258.0], ["M9", 35.4, 243.6], ["M9", 35.4, 247.2], ["M9", 35.4, 250.8], ["M9", 35.4, 254.4], ["M9", 35.4, 258.0], ["M9", 107.4, 243.6], ["M9", 107.4, 247.2], ["M9", 107.4, 250.8], ["M9", 107.4, 254.4], ["M9", 107.4, 258.0], ["M9", 114.6, 243.6], ["M9", 114.6, 247.2], ["M9", 114.6, 250.8], ["M9", 114.6, 254.4], ["M9", 114.6, 258.0], ["M9", 121.8, 243.6], ["M9", 121.8, 247.2], ["M9", 121.8, 250.8], ["M9", 121.8, 254.4], ["M9", 121.8, 258.0], ["M9", 193.8, 243.6], ["M9", 193.8, 247.2], ["M9", 193.8, 250.8], ["M9", 193.8, 254.4], ["M9", 193.8, 258.0], ["M9", 201.0, 243.6], ["M9", 201.0, 247.2], ["M9", 201.0, 250.8], ["M9", 201.0, 254.4], ["M9", 201.0, 258.0], ["M9", 208.2, 243.6], ["M9", 208.2, 247.2], ["M9", 208.2, 250.8], ["M9", 208.2, 254.4], ["M9", 208.2, 258.0]]
sources.VSS = [["M9", 61.6, 27.6], ["M9", 61.6, 31.2], ["M9", 61.6, 34.8], ["M9", 61.6, 38.4], ["M9", 61.6, 42.0], ["M9", 68.8, 27.6], ["M9", 68.8, 31.2], ["M9", 68.8, 34.8], ["M9", 68.8, 38.4], ["M9", 68.8, 42.0], ["M9", 76.0, 27.6], ["M9", 76.0, 31.2], ["M9", 76.0, 34.8], ["M9", 76.0, 38.4], ["M9", 76.0, 42.0], ["M9", 148.0, 27.6], ["M9", 148.0, 31.2], ["M9", 148.0, 34.8], ["M9", 148.0, 38.4], ["M9", 148.0, 42.0], ["M9", 155.2, 27.6], ["M9", 155.2, 31.2], ["M9", 155.2, 34.8], ["M9", 155.2, 38.4], ["M9", 155.2, 42.0], ["M9", 162.4, 27.6], ["M9", 162.4, 31.2], ["M9", 162.4, 34.8], ["M9", 162.4, 38.4], ["M9", 162.4, 42.0], ["M9", 234.4, 27.6], ["M9", 234.4, 31.2], ["M9", 234.4, 34.8], ["M9", 234.4, 38.4], ["M9", 234.4, 42.0], ["M9", 241.6, 27.6], ["M9", 241.6, 31.2], ["M9", 241.6, 34.8], ["M9", 241.6, 38.4], ["M9", 241.6, 42.0], ["M9", 248.8, 27.6], ["M9", 248.8, 31.2], ["M9", 248.8, 34.8], ["M9", 248.8, 38.4], ["M9", 248.8, 42.0], ["M9", 40.0, 63.6], ["M9", 40.0, 67.2], ["M9", 40.0, 70.8], ["M9", 40.0, 74.4], ["M9", 40.0, 78.0], ["M9", 47.2, 63.6], ["M9", 47.2, 67.2], ["M9", 47.2, 70.8], ["M9", 47.2, 74.4], ["M9", 47.2, 78.0], ["M9", 54.4, 63.6], ["M9", 54.4, 67.2], ["M9", 54.4, 70.8], ["M9", 54.4, 74.4], ["M9", 54.4, 78.0], ["M9", 126.4, 63.6], ["M9", 126.4, 67.2], ["M9", 126.4, 70.8], ["M9", 126.4, 74.4], ["M9", 126.4, 78.0], ["M9", 133.6, 63.6], ["M9", 133.6, 67.2], ["M9", 133.6, 70.8], ["M9", 133.6, 74.4], ["M9", 133.6, 78.0], ["M9", 140.8, 63.6], ["M9", 140.8, 67.2], ["M9", 140.8, 70.8], ["M9", 140.8, 74.4], ["M9", 140.8, 78.0], ["M9", 212.8, 63.6], ["M9", 212.8, 67.2], ["M9", 212.8, 70.8], ["M9", 212.8, 74.4], ["M9", 212.8, 78.0], ["M9", 220.0, 63.6], ["M9", 220.0, 67.2], ["M9", 220.0, 70.8], ["M9", 220.0, 74.4], ["M9", 220.0, 78.0], ["M9", 227.2, 63.6], ["M9", 227.2, 67.2], ["M9", 227.2, 70.8], ["M9", 227.2, 74.4], ["M9", 227.2, 78.0], ["M9", 61.6, 99.6], ["M9", 61.6, 103.2], ["M9", 61.6, 106.8], ["M9", 61.6, 110.4], ["M9", 61.6, 114.0], ["M9", 68.8, 99.6], ["M9", 68.8, 103.2], ["M9", 68.8, 106.8], ["M9", 68.8, 110.4], ["M9", 68.8, 114.0], ["M9", 76.0, 99.6], ["M9", 76.0, 103.2], ["M9", 76.0, 106.8], ["M9", 76.0, 110.4], ["M9", 76.0, 114.0], ["M9", 148.0, 99.6], ["M9", 148.0, 103.2], ["M9", 148.0, 106.8], ["M9", 148.0, 110.4], ["M9", 148.0, 114.0], ["M9", 155.2, 99.6], ["M9", 155.2, 103.2], ["M9", 155.2, 106.8], ["M9", 155.2, 110.4], ["M9", 155.2, 114.0], ["M9", 162.4, 99.6], ["M9", 162.4, 103.2], ["M9", 162.4, 106.8], ["M9", 162.4, 110.4], ["M9", 162.4, 114.0], ["M9", 234.4, 99.6], ["M9", 234.4, 103.2], ["M9", 234.4, 106.8], ["M9", 234.4, 110.4], ["M9", 234.4, 114.0], ["M9", 241.6, 99.6], ["M9", 241.6, 103.2], ["M9", 241.6, 106.8], ["M9", 241.6, 110.4], ["M9", 241.6, 114.0], ["M9", 248.8, 99.6], ["M9", 248.8, 103.2], ["M9", 248.8, 106.8], ["M9", 248.8, 110.4], ["M9", 248.8, 114.0], ["M9", 40.0, 135.6], ["M9", 40.0, 139.2], ["M9", 40.0, 142.8], ["M9", 40.0, 146.4], ["M9", 40.0, 150.0], ["M9", 47.2, 135.6], ["M9", 47.2, 139.2], ["M9", 47.2, 142.8], ["M9", 47.2, 146.4], ["M9", 47.2, 150.0], ["M9", 54.4, 135.6], ["M9", 54.4, 139.2], ["M9", 54.4, 142.8], ["M9", 54.4, 146.4], ["M9", 54.4, 150.0], ["M9", 126.4, 135.6], ["M9", 126.4, 139.2], ["M9", 126.4, 142.8], ["M9", 126.4, 146.4], ["M9", 126.4, 150.0], ["M9", 133.6, 135.6], ["M9", 133.6, 139.2], ["M9", 133.6, 142.8], ["M9", 133.6, 146.4], ["M9", 133.6, 150.0], ["M9", 140.8, 135.6], ["M9", 140.8, 139.2], ["M9", 140.8, 142.8], ["M9", 140.8, 146.4], ["M9", 140.8, 150.0], ["M9", 212.8, 135.6], ["M9", 212.8, 139.2], ["M9", 212.8, 142.8], ["M9", 212.8, 146.4], ["M9", 212.8, 150.0], ["M9", 220.0, 135.6], ["M9", 220.0, 139.2], ["M9", 220.0, 142.8], ["M9", 220.0, 146.4], ["M9", 220.0, 150.0], ["M9", 227.2, 135.6], ["M9", 227.2, 139.2], ["M9", 227.2, 142.8], ["M9", 227.2, 146.4], ["M9", 227.2, 150.0], ["M9", 61.6, 171.6], ["M9", 61.6, 175.2], ["M9", 61.6, 178.8], ["M9", 61.6, 182.4], ["M9", 61.6, 186.0], ["M9", 68.8, 171.6], ["M9", 68.8, 175.2], ["M9", 68.8, 178.8], ["M9", 68.8, 182.4], ["M9", 68.8, 186.0], ["M9", 76.0, 171.6], ["M9", 76.0, 175.2], ["M9", 76.0, 178.8], ["M9", 76.0, 182.4], ["M9", 76.0, 186.0], ["M9", 148.0, 171.6], ["M9", 148.0, 175.2], ["M9", 148.0, 178.8], ["M9", 148.0, 182.4], ["M9", 148.0, 186.0], ["M9", 155.2, 171.6], ["M9", 155.2, 175.2], ["M9", 155.2, 178.8], ["M9", 155.2, 182.4], ["M9", 155.2, 186.0], ["M9", 162.4, 171.6], ["M9", 162.4, 175.2], ["M9", 162.4, 178.8], ["M9", 162.4, 182.4], ["M9", 162.4, 186.0], ["M9", 234.4, 171.6], ["M9", 234.4, 175.2], ["M9", 234.4, 178.8], ["M9", 234.4, 182.4], ["M9", 234.4, 186.0], ["M9", 241.6, 171.6], ["M9", 241.6, 175.2], ["M9", 241.6, 178.8], ["M9", 241.6, 182.4], ["M9", 241.6, 186.0], ["M9", 248.8, 171.6], ["M9", 248.8, 175.2], ["M9", 248.8, 178.8], ["M9", 248.8, 182.4], ["M9", 248.8, 186.0], ["M9", 40.0, 207.6], ["M9", 40.0, 211.2], ["M9", 40.0, 214.8], ["M9", 40.0, 218.4], ["M9", 40.0, 222.0], ["M9", 47.2, 207.6], ["M9", 47.2, 211.2], ["M9", 47.2, 214.8], ["M9", 47.2, 218.4], ["M9", 47.2, 222.0], ["M9", 54.4, 207.6], ["M9", 54.4, 211.2], ["M9", 54.4, 214.8], ["M9", 54.4, 218.4], ["M9", 54.4, 222.0], ["M9", 126.4, 207.6], ["M9", 126.4, 211.2], ["M9", 126.4, 214.8], ["M9", 126.4, 218.4], ["M9", 126.4, 222.0], ["M9", 133.6, 207.6], ["M9", 133.6, 211.2], ["M9", 133.6, 214.8], ["M9", 133.6, 218.4], ["M9", 133.6, 222.0], ["M9", 140.8, 207.6], ["M9", 140.8, 211.2], ["M9", 140.8, 214.8], ["M9", 140.8, 218.4], ["M9", 140.8, 222.0], ["M9", 212.8, 207.6], ["M9", 212.8, 211.2], ["M9", 212.8, 214.8], ["M9", 212.8, 218.4], ["M9", 212.8, 222.0], ["M9", 220.0, 207.6], ["M9", 220.0, 211.2], ["M9", 220.0, 214.8], ["M9", 220.0, 218.4], ["M9", 220.0, 222.0], ["M9", 227.2, 207.6], ["M9", 227.2, 211.2], ["M9", 227.2, 214.8], ["M9", 227.2, 218.4], ["M9", 227.2, 222.0], ["M9", 61.6, 243.6], ["M9", 61.6, 247.2], ["M9", 61.6, 250.8], ["M9", 61.6, 254.4], ["M9", 61.6, 258.0], ["M9", 68.8, 243.6], ["M9", 68.8, 247.2], ["M9", 68.8, 250.8], ["M9", 68.8, 254.4], ["M9", 68.8, 258.0], ["M9", 76.0, 243.6], ["M9", 76.0, 247.2], ["M9", 76.0, 250.8], ["M9", 76.0, 254.4], ["M9", 76.0, 258.0], ["M9", 148.0, 243.6], ["M9", 148.0, 247.2], ["M9", 148.0, 250.8], ["M9", 148.0, 254.4], ["M9", 148.0, 258.0], ["M9", 155.2, 243.6], ["M9", 155.2, 247.2], ["M9", 155.2, 250.8], ["M9", 155.2, 254.4], ["M9", 155.2, 258.0], ["M9", 162.4, 243.6], ["M9", 162.4, 247.2], ["M9", 162.4, 250.8], ["M9", 162.4, 254.4], ["M9", 162.4, 258.0], ["M9", 234.4, 243.6], ["M9", 234.4, 247.2], ["M9", 234.4, 250.8], ["M9", 234.4, 254.4], ["M9", 234.4, 258.0], ["M9", 241.6, 243.6], ["M9", 241.6, 247.2], ["M9", 241.6, 250.8], ["M9", 241.6, 254.4], ["M9", 241.6, 258.0], ["M9", 248.8, 243.6], ["M9", 248.8, 247.2], ["M9", 248.8, 250.8], ["M9", 248.8, 254.4], ["M9", 248.8, 258.0]]

# CLOCK TREE
# Insertion and skew of the quad's own registers, from the requirements
[[goal]]
figure = "clock_latency_ns"
max = 0.590

[[goal]]
figure = "clock_skew_ns"
max = 0.100
