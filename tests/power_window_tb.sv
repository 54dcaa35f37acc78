`timescale 1ns/1ps

module power_window_tb;

  // The quad's own testbench runs as it stands, with its plusargs.
  dpe_quad_tb bench ();

  // WINDOW
  // Only the nets of the netlists are dumped, one level deep at the quad and
  // in each tile, since the cell models' inner nets carry no power of their
  // own. The run ends with the window, so the last time in the file is its
  // end.
  real   from_ns;
  real   to_ns;
  string file;

  initial begin
    if (!$value$plusargs("window_from_ns=%f", from_ns) || !$value$plusargs("window_to_ns=%f", to_ns)
        || !$value$plusargs("window_vcd=%s", file)) begin
      $fatal(1, "give +window_from_ns, +window_to_ns and +window_vcd");
    end
    #(from_ns);
    $dumpfile(file);
    $dumpvars(1, bench.dut);
    $dumpvars(1, bench.dut.u_tile_sw);
    $dumpvars(1, bench.dut.u_tile_se);
    $dumpvars(1, bench.dut.u_tile_nw);
    $dumpvars(1, bench.dut.u_tile_ne);
    #(to_ns - from_ns);
    $dumpflush;
    $display("WINDOW %0.1f to %0.1f ns dumped to %s", from_ns, to_ns, file);
    $finish;
  end

endmodule
