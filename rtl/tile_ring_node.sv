// Register ring node of the tile with its crossing to the core clock.
module tile_ring_node (
  input  logic       ring_clk,
  input  logic       ring_rst_n,
  input  logic [2:0] node,
  input  logic       ring_in_valid,
  input  logic [7:0] ring_in_data,
  output logic       ring_out_valid,
  output logic [7:0] ring_out_data,

  // Core side, on the ungated branch of clk
  input  logic       clk,
  input  logic       rst,
  input  logic       clearing,       // core reset or metadata clear
  output logic       hold,
  output logic       toward_zero,    // CONTROL bit 1, used by the quad node only
  output logic       ring_request
);

  localparam logic [3:0] ID = 4'h0;
  localparam logic [3:0] CONTROL = 4'h1;
  localparam logic [3:0] SCRATCH = 4'h2;
  localparam logic [3:0] STATUS = 4'h3;

  // RING RESET CAPTURE

  logic ring_rst;

  always_ff @(posedge ring_clk) begin
    ring_rst <= ~ring_rst_n;
  end

  // FRAME PARSING

  logic       in_frame;              // the beat before was a header
  logic       read_hit;
  logic       write_hit;
  logic [3:0] register;
  logic       header_beat;
  logic       data_beat;

  assign header_beat = ring_in_valid & ~in_frame;
  assign data_beat = ring_in_valid & in_frame;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_frame <= 1'b0;
    end else begin
      in_frame <= header_beat;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (header_beat) begin
      read_hit <= (ring_in_data[7:5] == node) & ~ring_in_data[4];
      write_hit <= (ring_in_data[7:5] == node) & ring_in_data[4];
      register <= ring_in_data[3:0];
    end
  end

  // CROSSING, RING SIDE

  logic       request;
  logic       acknowledge;           // core side
  logic       acknowledge_seen;
  logic       core_reset_seen;
  logic       crossing_busy;
  logic       core_write;
  logic       accept;
  logic       drop_reset;
  logic       drop_busy;
  logic       select;                // 1: SCRATCH
  logic [7:0] write_value;

  sync_2ff u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_seen)
  );

  sync_2ff u_reset_sync (
    .clk (ring_clk),
    .d   (clearing),
    .q   (core_reset_seen)
  );

  assign crossing_busy = request | acknowledge_seen;
  assign core_write = data_beat & write_hit & ((register == CONTROL) | (register == SCRATCH));
  assign drop_reset = core_write & core_reset_seen;
  assign drop_busy = core_write & ~core_reset_seen & crossing_busy;
  assign accept = core_write & ~core_reset_seen & ~crossing_busy;

  // A request pending when the core enters reset is withdrawn. The core side
  // ignores requests for the whole reset and clear, which outlasts the two
  // ring cycles that this takes.
  always_ff @(posedge ring_clk) begin
    if (ring_rst || core_reset_seen) begin
      request <= 1'b0;
    end else if (accept) begin
      request <= 1'b1;
    end else if (acknowledge_seen) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (accept) begin
      select <= register == SCRATCH;
      write_value <= ring_in_data;
    end
  end

  // Copies of the core-side registers, renewed while the acknowledge is seen
  logic [7:0] control;
  logic [7:0] scratch;
  logic [7:0] control_copy;
  logic [7:0] scratch_copy;

  always_ff @(posedge ring_clk) begin
    if (core_reset_seen) begin
      control_copy <= '0;
      scratch_copy <= '0;
    end else if (acknowledge_seen) begin
      control_copy <= control;
      scratch_copy <= scratch;
    end
  end

  // STATUS

  logic       dropped_busy;
  logic       dropped_reset;
  logic       status_read;
  logic [7:0] status;

  assign status_read = data_beat & read_hit & (register == STATUS);
  assign status = {4'd0, core_reset_seen, crossing_busy, dropped_reset, dropped_busy};

  always_ff @(posedge ring_clk) begin
    if (ring_rst || status_read) begin
      dropped_busy <= 1'b0;
      dropped_reset <= 1'b0;
    end else begin
      dropped_busy <= dropped_busy | drop_busy;
      dropped_reset <= dropped_reset | drop_reset;
    end
  end

  // RING STAGE

  logic [7:0] read_value;

  always_comb begin
    case (register)
      ID:      read_value = {5'b10100, node};
      CONTROL: read_value = control_copy;
      SCRATCH: read_value = scratch_copy;
      STATUS:  read_value = status;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      ring_out_data <= (data_beat && read_hit) ? read_value : ring_in_data;
    end
  end

  // CROSSING, CORE SIDE

  logic request_seen;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_seen)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      acknowledge <= 1'b0;
      control <= '0;
      scratch <= '0;
    end else if (!request_seen || clearing) begin
      acknowledge <= 1'b0;
    end else if (!acknowledge) begin
      acknowledge <= 1'b1;
      if (select) begin
        scratch <= write_value;
      end else begin
        control <= write_value;
      end
    end
  end

  assign hold = control[0];
  assign toward_zero = control[1];
  assign ring_request = request_seen | acknowledge;

endmodule
