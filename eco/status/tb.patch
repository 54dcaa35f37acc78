--- a/tb/dpe_quad_tb.sv
+++ b/tb/dpe_quad_tb.sv
@@ -2183,6 +2183,7 @@
     ring_settle();
     wait_results();
     ring_expect(0, 3, 8'h01, "STATUS after a CONTROL write into a busy crossing");
+    ring_write(0, 3, 8'h01);
     ring_expect(0, 1, {6'd0, toward_zero, 1'b0}, "CONTROL after a dropped write");
     mode_columns(16);
     wait_results();
@@ -2234,7 +2235,7 @@
     ring_settle();
     ring_expect(2, 2, 8'h35 + 8'(34), "SCRATCH after an abandoned header");
 
-    // ID and STATUS ignore writes
+    // ID ignores writes, and a clear STATUS stays clear when written
     ring_write(2, 0, 8'h00);
     ring_id(2);
     ring_write(3, 3, 8'hFF);
@@ -2281,7 +2282,27 @@
         fail($sformatf("node %0d flagged a dropped write but SCRATCH holds %h", n, value));
       if (!status[0] && value !== 8'h22)
         fail($sformatf("node %0d dropped a write without a flag, SCRATCH holds %h", n, value));
-      ring_expect(n, 3, 8'h00, "STATUS after it was read");
+    end
+    status_kept(5'b11111, 8'h01);
+    for (int n = 0; n < 5; n++) begin
+      ring_write(n, 3, 8'h01);
+      ring_expect(n, 3, 8'h00, "STATUS after the value read was written back");
+    end
+
+    // A STATUS write right behind a taken write finds the crossing busy, and
+    // is taken all the same without a flag.
+    for (int n = 0; n < 5; n++) begin
+      bit [7:0] values[$];
+      busy_drop(n, 8'h33);
+      ring_reads.delete();
+      ring_send(ring_head(n, 1'b1, 2), 8'h44);
+      ring_send(ring_head(n, 1'b1, 3), 8'h01);
+      ring_send(ring_head(n, 1'b0, 3), 8'h00);
+      ring_batch(values);
+      if (values.size() != 1 || values[0] !== 8'h04)
+        fail($sformatf("node %0d: STATUS behind a write and a STATUS write of 01 does not read 04", n));
+      ring_expect(n, 3, 8'h00, "STATUS after a write to it while the crossing was busy");
+      ring_expect(n, 2, 8'h44, "SCRATCH written ahead of a STATUS write");
     end
     for (int n = 0; n < 5; n++)
       ring_write(n, 1, 8'h00);
@@ -2309,21 +2330,35 @@
     mode_held(1'b1);
 
     // Core-side writes during a core reset. The mode is toward zero before
-    // it, and the core reset returns it to nearest even.
+    // it, and the core reset returns it to nearest even. Nodes 0, 1 and 4
+    // enter it with STATUS bit 0 set, so that both drop bits are set in it.
+    busy_drop(0, 8'h19);
+    busy_drop(1, 8'h19);
+    busy_drop(4, 8'h19);
     rst_n_next = 1'b0;
     ring_cycles(6);
     ring_read(1, 3, status);
-    if (status[3] !== 1'b1)
-      fail($sformatf("STATUS of node 1 reads %h during a core reset", status));
+    if (status !== 8'h09)
+      fail($sformatf("STATUS of node 1 reads %h during a core reset, not 09", status));
     ring_write(1, 2, 8'h77);
     ring_write(0, 2, 8'h66);
     ring_write(4, 1, 8'h55);
     control_outcomes.push_back(WRITE_DROPPED);
     ring_write(0, 1, 8'h02);
-    ring_expect(1, 3, 8'h0A, "STATUS after a write during core reset");
-    ring_expect(1, 3, 8'h08, "STATUS read again during core reset");
-    ring_expect(0, 3, 8'h0A, "STATUS of the quad node");
-    ring_expect(4, 3, 8'h0A, "STATUS of node 4");
+    ring_expect(1, 3, 8'h0B, "STATUS after a write during core reset");
+    ring_expect(1, 3, 8'h0B, "STATUS read again during core reset");
+
+    // STATUS writes during the reset are taken and flag nothing
+    ring_write(1, 3, 8'h0C);
+    ring_expect(1, 3, 8'h0B, "STATUS after a write of 0C during core reset");
+    ring_write(1, 3, 8'h01);
+    ring_expect(1, 3, 8'h0A, "STATUS after a write of 01 during core reset");
+    ring_write(1, 3, 8'h02);
+    ring_expect(1, 3, 8'h08, "STATUS after a write of 02 during core reset");
+    ring_expect(4, 3, 8'h0B, "STATUS of node 4");
+    ring_write(4, 3, 8'h02);
+    ring_expect(4, 3, 8'h09, "STATUS of node 4 after a write of 02 during core reset");
+    ring_expect(0, 3, 8'h0B, "STATUS of the quad node");
     ring_expect(1, 2, 8'h00, "SCRATCH during core reset");
     ring_id(3);
     rst_n_next = 1'b1;
@@ -2343,7 +2378,8 @@
     end
     wait_ready();
 
-    // writes are taken once STATUS shows the core out of reset
+    // Writes are taken once STATUS shows the core out of reset. The end of
+    // the reset clears no drop bit, so bit 0 of nodes 0 and 4 is still set.
     begin
       int polls;
       polls = 0;
@@ -2352,25 +2388,166 @@
         ring_read(1, 3, status);
         polls++;
       end
-      if (status !== 8'h00)
-        fail($sformatf("STATUS of node 1 reads %h after the clear", status));
+      if (status !== 8'h02)
+        fail($sformatf("STATUS of node 1 reads %h after the clear, not 02", status));
     end
     for (int n = 0; n < 5; n++) begin
       ring_expect(n, 1, 8'h00, "CONTROL after core reset");
       ring_expect(n, 2, 8'h00, "SCRATCH after core reset");
-      if (n != 1)
-        ring_expect(n, 3, 8'h00, "STATUS after core reset");
+      ring_expect(n, 3, n == 0 || n == 4 ? 8'h03 : 8'h02, "STATUS after core reset");
     end
+    status_write_back();
     ring_write(1, 2, 8'h5C);
     ring_expect(1, 2, 8'h5C, "SCRATCH written after core reset");
     wait_loaded();
     sweep(0, 4);
     quiet();
+    status_ring_reset();
     load_mode_fold();
     mode_columns(16);
     quiet();
   endtask
 
+  // STATUS WRITE-BACK
+  // Software reads STATUS, writes the value read back at once, and only then
+  // handles what it showed.
+
+  // a write right behind a taken one, which finds the crossing busy
+  task automatic busy_drop(int node, bit [7:0] value);
+    ring_send(ring_head(node, 1'b1, 2), value);
+    ring_send(ring_head(node, 1'b1, 2), ~value);
+    ring_settle();
+  endtask
+
+  // Reads STATUS of the nodes set in mask twice, once with a data beat of
+  // ones, then writes 03 to STATUS of nodes 5 to 7 and to registers 7 and
+  // 11 of every node. None of this may change the drop bits.
+  task automatic status_kept(bit [4:0] mask, bit [7:0] wanted);
+    bit [7:0] values[$];
+    for (int n = 0; n < 5; n++) begin
+      if (!mask[n])
+        continue;
+      ring_reads.delete();
+      ring_send(ring_head(n, 1'b0, 3), 8'hFF);
+      ring_send(ring_head(n, 1'b0, 3), 8'h00);
+      ring_batch(values);
+      if (values.size() != 2 || values[0] !== wanted || values[1] !== wanted)
+        fail($sformatf("node %0d: two reads of STATUS do not both return %h", n, wanted));
+    end
+    for (int n = 5; n < 8; n++) begin
+      ring_send(ring_head(n, 1'b1, 3), 8'h03);
+      ring_send(ring_head(n, 1'b0, 3), 8'h03);
+    end
+    for (int n = 0; n < 5; n++) begin
+      ring_send(ring_head(n, 1'b1, 7), 8'h03);
+      ring_send(ring_head(n, 1'b1, 11), 8'h03);
+    end
+    ring_settle();
+    for (int n = 0; n < 5; n++)
+      if (mask[n])
+        ring_expect(n, 3, wanted, "STATUS after writes to other nodes and registers");
+  endtask
+
+  // reads STATUS of one node until bit 3 shows the core out of reset
+  task automatic status_after_clear(int node, output bit [7:0] status);
+    status = 8'h08;
+    for (int polls = 0; polls < 20 && status[3]; polls++)
+      ring_read(node, 3, status);
+  endtask
+
+  // After the core reset of the ring run nodes 0 and 4 read 03 and nodes 1
+  // to 3 read 02.
+  task automatic status_write_back();
+    bit [7:0] status;
+
+    // A drop between the read and the write-back sets a bit that read 0,
+    // and the write-back leaves it set.
+    ring_read(2, 3, status);
+    busy_drop(2, 8'h2A);
+    ring_write(2, 3, status);
+    ring_expect(2, 3, 8'h01, "STATUS after a drop between the read and the write-back");
+    ring_write(2, 3, 8'h01);
+    for (int n = 1; n < 4; n += 2) begin
+      ring_read(n, 3, status);
+      ring_write(n, 3, status);
+    end
+    for (int n = 1; n < 4; n++)
+      ring_expect(n, 3, 8'h00, "STATUS written back");
+
+    // A bit set at the read is written back, and the retry that follows is
+    // dropped for the same reason. The bit must read 1 again (design
+    // review, W2). Node 4 shows it for bit 0, and node 0 for bit 1, with
+    // its CONTROL retry dropped in a second core reset.
+    ring_read(4, 3, status);
+    ring_write(4, 3, status);
+    busy_drop(4, 8'h4B);
+    ring_expect(4, 3, 8'h01, "STATUS after a write-back and a second busy drop");
+    ring_write(4, 3, 8'h01);
+    ring_read(0, 3, status);
+    ring_write(0, 3, status);
+    ring_expect(0, 3, 8'h00, "STATUS of the quad node written back");
+    rst_n_next = 1'b0;
+    ring_cycles(6);
+    control_outcomes.push_back(WRITE_DROPPED);
+    ring_write(0, 1, 8'h02);
+    ring_expect(0, 3, 8'h0A, "STATUS after a write-back and a second drop in a core reset");
+    rst_n_next = 1'b1;
+    cycles(1);
+    first_access(2, 0);
+    wait_ready();
+    status_after_clear(0, status);
+    if (status !== 8'h02)
+      fail($sformatf("STATUS of the quad node reads %h after the second clear, not 02", status));
+    ring_write(0, 3, status);
+    for (int n = 0; n < 5; n++)
+      ring_expect(n, 3, 8'h00, "STATUS after every node was written back");
+    $display("NOTE STATUS: repeated drops after a write-back read 1 at node 4 (bit 0) and node 0 (bit 1)");
+  endtask
+
+  // A ring reset in mid-traffic clears both drop bits. The STATUS writes on
+  // the ring when it falls clear no bit that is set, so only the reset can
+  // clear them. A STATUS write at the first edge taken after it passes
+  // with frames right behind it.
+  task automatic status_ring_reset();
+    bit [7:0] status;
+    bit [7:0] values[$];
+    for (int n = 0; n < 5; n++)
+      busy_drop(n, 8'h5C);
+    rst_n_next = 1'b0;
+    ring_cycles(6);
+    ring_write(2, 2, 8'h00);
+    rst_n_next = 1'b1;
+    cycles(1);
+    first_access(3, 0);
+    wait_ready();
+    status_after_clear(2, status);
+    if (status !== 8'h03)
+      fail($sformatf("STATUS of node 2 reads %h after a busy drop and a drop in core reset, not 03", status));
+    stream_for(300, 0, 4);
+    for (int n = 0; n < 5; n++)
+      ring_send(ring_head(n, 1'b1, 3), 8'h00);
+    ring_send(ring_head(4, 1'b1, 3), 8'h02);
+    ring_cycles(6);
+    ring_reset();
+    ring_cycles(RING_FIRST_EDGE - 2);
+    ring_reads.delete();
+    ring_send(ring_head(2, 1'b1, 3), 8'h03);
+    ring_send(ring_head(2, 1'b0, 3), 8'h00);
+    ring_send(ring_head(2, 1'b1, 2), 8'h6D);
+    ring_send(ring_head(2, 1'b1, 2), 8'h92);
+    ring_batch(values);
+    if (values.size() != 1 || values[0] !== 8'h00)
+      fail("STATUS right behind a STATUS write at the first ring edge taken does not read 00");
+    ring_expect(2, 3, 8'h01, "STATUS after a busy drop behind the first frames after ring reset");
+    ring_write(2, 3, 8'h01);
+    for (int n = 0; n < 5; n++)
+      ring_expect(n, 3, 8'h00, "STATUS after ring reset");
+    ring_expect(2, 2, 8'h6D, "SCRATCH written behind the first frames after ring reset");
+    wait_loaded();
+    wait_streamed();
+    quiet();
+  endtask
+
   // RUN: RING RESET
   bit [7:0] scratch_model [5];
 
@@ -2380,7 +2557,8 @@
   endtask
 
   // Two writes to one node whose headers enter ring_in six ring cycles apart
-  // are both taken. At five cycles the second is dropped with STATUS bit 0.
+  // are both taken. At five cycles the second is dropped with STATUS bit 0,
+  // which the write-back of the value read clears.
   // A read whose data beat follows the data beat of a taken write by four
   // cycles returns the written value.
   task automatic write_spacing(int node, int spacing);
@@ -2404,6 +2582,8 @@
                      node, spacing, scratch_model[node]));
     if (status !== (spacing > 5 ? 8'h00 : 8'h01))
       fail($sformatf("node %0d, writes %0d ring cycles apart: STATUS reads %h", node, spacing, status));
+    ring_write(node, 3, status);
+    ring_expect(node, 3, 8'h00, "STATUS written back after two writes");
     ring_expect(node, 2, scratch_model[node], $sformatf("SCRATCH after two writes %0d ring cycles apart", spacing));
     $display("NOTE node %0d, writes %0d ring cycles apart: STATUS %h, SCRATCH and the read four cycles behind %h, written %h then %h",
              node, spacing, status, values.size() > 0 ? values[0] : 8'h00, first_value, second_value);
@@ -2425,12 +2605,21 @@
         write_spacing(n, spacing);
     wait_streamed();
 
-    // ring reset in mid-traffic, the core goes on and keeps its registers
+    // Ring reset in mid-traffic. The core goes on and keeps its registers,
+    // and the drop bits that every node holds are cleared.
     stream_for(1500, 0, 12);
     send(random_record(2, 3, 1, 6, 4, 12));
     send(random_record(1, 7, 0, 6, 4, 12));
-    for (int n = 0; n < 5; n++)
+    for (int n = 0; n < 5; n++) begin
+      ring_send(ring_head(n, 1'b1, 2), scratch_model[n]);
+      ring_send(ring_head(n, 1'b1, 2), ~scratch_model[n]);
+    end
+    ring_settle();
+    for (int n = 0; n < 5; n++) begin
+      ring_expect(n, 3, 8'h01, "STATUS ahead of the ring reset");
       ring_id(n);
+    end
+    ring_send(ring_head(1, 1'b1, 3), 8'h00);
     ring_send(ring_head(3, 1'b0, 0), 8'h00);
     ring_queue.push_back('0);
     ring_send(ring_head(4, 1'b0, 0), 8'h00);
@@ -2457,6 +2646,29 @@
       wait_streamed();
     end
 
+    // A STATUS write offered at the first edge taken after each ring reset,
+    // with a taken write and a dropped one right behind it
+    for (int n = 0; n < 5; n++) begin
+      bit [7:0] values[$];
+      stream_for(200, 0, 12);
+      ring_reset();
+      ring_cycles(RING_FIRST_EDGE - 2);
+      scratch_model[n] = 8'hD0 + 8'(n);
+      ring_reads.delete();
+      ring_send(ring_head(n, 1'b1, 3), 8'h03);
+      ring_send(ring_head(n, 1'b1, 2), scratch_model[n]);
+      ring_send(ring_head(n, 1'b1, 2), 8'hE0 + 8'(n));
+      ring_send(ring_head(n, 1'b0, 3), 8'h00);
+      ring_batch(values);
+      if (values.size() != 1 || values[0] !== 8'h05)
+        fail($sformatf("node %0d: STATUS behind a STATUS write at the first ring edge and a dropped write does not read 05", n));
+      ring_expect(n, 3, 8'h01, $sformatf("STATUS of node %0d after a STATUS write at the first ring edge", n));
+      ring_write(n, 3, 8'h01);
+      ring_expect(n, 3, 8'h00, "STATUS written back");
+      expect_scratch($sformatf("STATUS write to node %0d at the first ring edge after reset", n));
+      wait_streamed();
+    end
+
     // beats offered from the first cycle after the release: the first taken is edge four
     ring_reset();
     ring_log.delete();
@@ -2577,6 +2789,11 @@
     $display("NOTE core reset %0d falls %0.2f clk cycles after node %0d takes the write's data beat", k, fall, node);
     send(random_record((k + 1) % TILES, 16 + k % 8, 1, 2, 3, 9));
 
+    // STATUS of every node is cleared during the clear, so that the bits
+    // read below belong to the late writes alone
+    for (int n = 0; n < 5; n++)
+      ring_send(ring_head(n, 1'b1, 3), 8'h03);
+
     // the register reads zero during the clear
     cycles(60);
     ring_reads.delete();
@@ -2627,7 +2844,7 @@
         fail($sformatf("core reset %0d: STATUS of node %0d reads %h after the clear", k, n, status));
       if (scratch === late_value[n]) begin
         late_taken++;
-        if (status[1] && n != node)
+        if (status[1])
           fail($sformatf("core reset %0d: node %0d took a write and flagged it as dropped", k, n));
       end else if (scratch === 8'h00) begin
         late_dropped++;
