// Round-toward-zero logic added to the routed quad's normalize stages.
module rounding_patch (
  input  logic         control_n,      // CONTROL bit 1 of the quad node
  input  logic [3:0]   format,         // first_format inputs, tile t
  input  logic [15:0]  guard,          // first_field bit 3 inputs, slot s
  input  logic [3:0]   truncate_n,     // first_truncate, tile t
  input  logic [43:0]  base_n,         // first_base, tile t in [11t+10:11t]
  input  logic [79:0]  zeros_n,        // first_zeros, slot s in [5s+4:5s]
  input  logic [15:0]  carried_n,      // first_carried
  input  logic [15:0]  zero_n,         // first_zero
  input  logic [31:0]  special_n,      // first_special, slot s in [2s+1:2s]
  input  logic [383:0] number,         // value register inputs, slot s bits 23:0 in [24s+23:24s]
  output logic [3:0]   truncate_next,  // first_truncate inputs
  output logic [15:0]  guard_next,     // first_field bit 3 inputs
  output logic [383:0] number_gated
);

  // The flops have only an inverted output, so every register output here
  // comes inverted.

  // FIRST STAGE
  // Toward zero clears the guard bit of a BF16 fold, which leaves the
  // second stage's rounding without an increment.
  logic toward_zero;

  assign toward_zero = ~control_n;
  assign truncate_next = {4{toward_zero}} & format;

  for (genvar s = 0; s < 16; s++) begin : g_guard
    assign guard_next[s] = guard[s] & ~truncate_next[s/4];
  end

  // RANGE OF EACH TILE'S EXPONENT BASE
  // The second stage's exponent is base - zeros + carried on 11 bits, and
  // overflows from 255 to 1023. With zeros - carried between -1 and 31, a
  // base from 286 to 1022 always overflows, and bases within 32 of either
  // bound depend on the slot's count.
  logic [3:0] inside;
  logic [3:0] low_edge;
  logic [3:0] high_edge;
  logic [4:0] low_room [4];     // base - 254
  logic [4:0] high_excess [4];  // base - 1023

  for (genvar t = 0; t < 4; t++) begin : g_tile
    logic [10:0] base;

    assign base = ~base_n[11*t +: 11];
    assign inside[t] = (base >= 11'd286) & (base <= 11'd1022);
    assign low_edge[t] = (base >= 11'd254) & (base <= 11'd285);
    assign high_edge[t] = (base >= 11'd1023) & (base <= 11'd1054);
    assign low_room[t] = 5'(base - 11'd254);
    assign high_excess[t] = 5'(base - 11'd1023);
  end

  // SECOND STAGE
  for (genvar s = 0; s < 16; s++) begin : g_slot
    localparam int T = s / 4;

    logic [4:0] zeros;
    logic       carried;
    logic       overflow;
    logic       saturate;

    assign zeros = ~zeros_n[5*s +: 5];
    assign carried = ~carried_n[s];

    // Exponent without a rounding carry at 255 or more
    assign overflow = inside[T]
                    | (low_edge[T] & ({1'b0, zeros} + {5'd0, ~carried} <= {1'b0, low_room[T]}))
                    | (high_edge[T] & ({1'b0, high_excess[T]} + {5'd0, carried} <= {1'b0, zeros}));
    assign saturate = ~truncate_n[T] & zero_n[s] & (&special_n[2*s +: 2]) & overflow;

    // Largest finite number in place of an infinity
    assign number_gated[24*s +: 23] = number[24*s +: 23] | {23{saturate}};
    assign number_gated[24*s+23] = number[24*s+23] & ~saturate;
  end

endmodule
