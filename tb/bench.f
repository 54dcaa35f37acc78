model/fakeram_256x64.sv
model/fakeram_256x128.sv
$FLOW_HOME/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
rtl/check_arm.sv
rtl/sync_2ff.sv
rtl/reset_sync.sv
rtl/clock_gate.sv
rtl/sram_256x64.sv
rtl/sram_256x128.sv
rtl/tile_clock_control.sv
rtl/tile_ring_node.sv
rtl/tile_loader.sv
rtl/tile_fetch.sv
rtl/tile_crossbar.sv
rtl/tile_multiplier.sv
rtl/tile_adder_tree.sv
rtl/dpe_tile.sv
rtl/quad_reset.sv
rtl/quad_stream_buffer.sv
rtl/quad_broadcast.sv
rtl/quad_load_steer.sv
rtl/quad_normalize.sv
rtl/quad_result_merge.sv
rtl/quad_ring_node.sv
rtl/dpe_quad.sv
model/dpe_model_pkg.sv
tb/dpe_quad_tb.sv
