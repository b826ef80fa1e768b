// B3 advance: realigns the window at its first zero bit. The first zero is
// found in two levels, a zero flag and a first-zero index for each of 16
// groups of 8 bits, and the window is shifted down by it with a log shifter,
// while base rises and length and count fall by the same amount. A state
// merged in B2 may have all 128 bits set, which gives a shift of 128.
module bank_advance (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         b2_valid,
  input  logic         b2_fill,
  input  logic         b2_flush,
  input  logic [8:0]   b2_line,
  input  logic [182:0] b2_payload,
  input  logic         b2_state_valid,
  input  logic [14:0]  b2_tag,
  input  logic [23:0]  b2_base,
  input  logic [7:0]   b2_length,
  input  logic [7:0]   b2_count,
  input  logic         b2_nack,
  input  logic [127:0] b2_window,
  input  logic         b2_miss,
  input  logic         b2_duplicate,
  input  logic         b2_beyond,
  input  logic         b2_fresh,
  input  logic         b2_fill_duplicate,
  input  logic         b2_evict,
  input  logic         b2_replace,
  input  logic         b2_merged,
  output logic         b3_valid,
  output logic         b3_fill,
  output logic         b3_flush,
  output logic [8:0]   b3_line,
  output logic [182:0] b3_payload,
  output logic         b3_state_valid,
  output logic [14:0]  b3_tag,
  output logic [23:0]  b3_base,
  output logic [7:0]   b3_length,
  output logic [7:0]   b3_count,
  output logic         b3_nack,
  output logic [127:0] b3_window,
  output logic         b3_miss,
  output logic         b3_duplicate,
  output logic         b3_beyond,
  output logic         b3_fresh,
  output logic         b3_fill_duplicate,
  output logic         b3_evict,
  output logic         b3_replace,
  output logic [23:0]  b3_prior_base,
  output logic         b3_forward_valid,
  output logic [14:0]  b3_forward_tag,
  output logic [23:0]  b3_forward_base,
  output logic [7:0]   b3_forward_length,
  output logic [6:0]   b3_forward_count,
  output logic         b3_forward_nack,
  output logic [127:0] b3_forward_window
);

  logic [15:0]      group_open;
  logic [15:0][2:0] group_first;
  logic [15:0]      group_lead;
  logic [3:0]       first_group;
  logic [2:0]       first_bit;
  logic             any_open;
  logic [7:0]       shift;
  logic [7:0][127:0] shift_stage;
  logic [127:0]     shifted;
  logic             base_carry;
  logic [7:0]       base_low;
  logic [15:0]      base_upper_next;
  logic             data_clk;

  // First zero, per group of 8 bits
  for (genvar g = 0; g < 16; g++) begin : g_group
    logic [7:0] bits;

    assign bits = b2_window[8*g +: 8];
    assign group_open[g] = !(&bits);
    assign group_first[g] = !bits[0] ? 3'd0
                          : !bits[1] ? 3'd1
                          : !bits[2] ? 3'd2
                          : !bits[3] ? 3'd3
                          : !bits[4] ? 3'd4
                          : !bits[5] ? 3'd5
                          : !bits[6] ? 3'd6
                          : 3'd7;

    if (g == 0) begin : g_lowest
      assign group_lead[g] = group_open[g];
    end else begin : g_upper
      assign group_lead[g] = group_open[g] & !(|group_open[g-1:0]);
    end
  end

  // First zero, across groups
  always_comb begin
    first_group = 4'd0;
    first_bit = 3'd0;
    for (int g = 0; g < 16; g++) begin
      first_group = first_group | (4'(g) & {4{group_lead[g]}});
      first_bit = first_bit | (group_first[g] & {3{group_lead[g]}});
    end
  end

  assign any_open = |group_open;
  assign shift = any_open ? {1'b0, first_group, first_bit} : 8'd128;

  // Log shifter, coarse steps first because the group index is known before
  // the bit index; a shift of 128 empties the window
  assign shift_stage[0] = b2_window;

  for (genvar k = 0; k < 7; k++) begin : g_shift
    assign shift_stage[k + 1] = shift[6 - k] ? (shift_stage[k] >> (1 << (6 - k))) : shift_stage[k];
  end

  assign shifted = any_open ? shift_stage[7] : '0;

  // New base; the upper bits take a carry select on an increment made
  // ahead of the first-zero search
  assign {base_carry, base_low} = {1'b0, b2_base[7:0]} + {1'b0, shift};
  assign base_upper_next = b2_base[23:8] + 16'd1;

  // B3 register
  always_ff @(posedge clk) begin
    if (reset) begin
      b3_valid <= 1'b0;
    end else begin
      b3_valid <= b2_valid;
    end
  end

  sack_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (b2_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // A state merged in B2 starts from the state that the operation ahead of
  // it leaves, which is now in B3
  always_ff @(posedge data_clk) begin
    b3_fill <= b2_fill;
    b3_flush <= b2_flush;
    b3_line <= b2_line;
    b3_payload <= b2_payload;
    b3_state_valid <= b2_state_valid;
    b3_tag <= b2_tag;
    b3_base <= {base_carry ? base_upper_next : b2_base[23:8], base_low};
    b3_length <= b2_length - shift;
    b3_count <= b2_count + {7'd0, b2_fresh} - shift;
    b3_nack <= b2_nack & (shift == 8'd0);
    b3_window <= shifted;
    b3_miss <= b2_miss;
    b3_duplicate <= b2_duplicate;
    b3_beyond <= b2_beyond;
    b3_fresh <= b2_fresh;
    b3_fill_duplicate <= b2_fill_duplicate;
    b3_evict <= b2_evict;
    b3_replace <= b2_replace;
    b3_prior_base <= b2_merged ? b3_forward_base : b2_base;
  end

  // State left in B3, realigned, so its count is below 128
  assign b3_forward_valid = b3_replace ? b3_fill : b3_state_valid;
  assign b3_forward_tag = b3_replace ? b3_payload[182:168] : b3_tag;
  assign b3_forward_base = b3_replace ? b3_payload[167:144] : b3_base;
  assign b3_forward_length = b3_replace ? b3_payload[143:136] : b3_length;
  assign b3_forward_count = b3_replace ? b3_payload[135:129] : b3_count[6:0];
  assign b3_forward_nack = b3_replace ? b3_payload[128] : b3_nack;
  assign b3_forward_window = b3_replace ? b3_payload[127:0] : b3_window;

endmodule
