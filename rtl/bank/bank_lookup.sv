// B1/B2 lookup: takes the whole line state from its youngest holder (B2,
// then B3, then the write buffer, else the SRAM word read in B0), compares
// the tag, classes the offset and sets the arrival's bit with count and
// length. A state taken from B2 is not yet realigned, and an arrival that
// lies 128 or more past that base is held here for one cycle, so that it
// meets the realigned state in B3. For a fill the state taken is the
// occupant, while the fill word rides on in the payload.
module bank_lookup (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic              b1_valid,
  input  logic              b1_fill,
  input  logic              b1_flush,
  input  logic [8:0]        b1_line,
  input  logic [182:0]      b1_payload,
  input  logic              b1_holder_b2,
  input  logic              b1_holder_b3,
  output logic              hold,
  input  logic [1:0][191:0] sram_word,
  input  logic [1:0]        buffer_lookup_match,
  input  logic [1:0][191:0] buffer_lookup_word,
  input  logic              b3_forward_valid,
  input  logic [14:0]       b3_forward_tag,
  input  logic [23:0]       b3_forward_base,
  input  logic [7:0]        b3_forward_length,
  input  logic [6:0]        b3_forward_count,
  input  logic              b3_forward_nack,
  input  logic [127:0]      b3_forward_window,
  output logic              b2_valid,
  output logic              b2_fill,
  output logic              b2_flush,
  output logic [8:0]        b2_line,
  output logic [182:0]      b2_payload,
  output logic              b2_state_valid,
  output logic [14:0]       b2_tag,
  output logic [23:0]       b2_base,
  output logic [7:0]        b2_length,
  output logic [7:0]        b2_count,
  output logic              b2_nack,
  output logic [127:0]      b2_window,
  output logic              b2_miss,
  output logic              b2_duplicate,
  output logic              b2_beyond,
  output logic              b2_fresh,
  output logic              b2_fill_duplicate,
  output logic              b2_evict,
  output logic              b2_replace,
  output logic              b2_merged
);

  logic         b2_forward_valid;
  logic [14:0]  b2_forward_tag;
  logic [23:0]  b2_forward_base;
  logic [7:0]   b2_forward_length;
  logic [7:0]   b2_forward_count;
  logic         b2_forward_nack;
  logic [127:0] b2_forward_window;
  logic         from_b2;
  logic         from_b3;
  logic         pair;
  logic         select_b2;
  logic         select_b3;
  logic         select_memory;
  logic         select_buffer;
  logic [1:0]   select_sram;
  logic [191:0] b2_forward_word;
  logic [191:0] b3_forward_word;
  logic [191:0] buffer_word;
  logic [191:0] state_word;
  logic         state_valid;
  logic [14:0]  state_tag;
  logic [23:0]  state_base;
  logic [7:0]   state_length;
  logic [7:0]   state_count;
  logic         state_nack;
  logic [127:0] state_window;
  logic         arrival;
  logic [23:0]  psn;
  logic [14:0]  arrival_tag;
  logic [14:0]  fill_tag;
  logic [7:0]   offset_low;
  logic [16:0]  psn_previous;
  logic         near;
  logic [23:0]  offset;
  logic         below;
  logic [127:0] bit_mask;
  logic         already;
  logic         hit;
  logic         in_window;
  logic         fresh;
  logic [127:0] window_next;
  logic [7:0]   length_next;
  logic [7:0]   reach;
  logic         fill_duplicate;
  logic [23:0]  hold_offset;
  logic         data_clk;

  // State left in B2, realigned or not; a fill or flush in B2 leaves its own
  // word, which is zero for a flush
  assign b2_forward_valid = b2_replace ? b2_fill : b2_state_valid;
  assign b2_forward_tag = b2_replace ? b2_payload[182:168] : b2_tag;
  assign b2_forward_base = b2_replace ? b2_payload[167:144] : b2_base;
  assign b2_forward_length = b2_replace ? b2_payload[143:136] : b2_length;
  assign b2_forward_count = b2_replace ? {1'b0, b2_payload[135:129]} : b2_count + {7'd0, b2_fresh};
  assign b2_forward_nack = b2_replace ? b2_payload[128] : b2_nack;
  assign b2_forward_window = b2_replace ? b2_payload[127:0] : b2_window;

  // Holder select. The selects come from registers, so the SRAM word, the
  // latest of the inputs, meets a single AND-OR level.
  assign from_b2 = b1_holder_b2;
  assign from_b3 = b1_holder_b3;
  assign pair = b1_line[3];

  assign select_b2 = from_b2;
  assign select_b3 = !from_b2 & from_b3;
  assign select_memory = !from_b2 & !from_b3;
  assign select_buffer = select_memory & buffer_lookup_match[pair];
  assign select_sram[0] = select_memory & !buffer_lookup_match[pair] & !pair;
  assign select_sram[1] = select_memory & !buffer_lookup_match[pair] & pair;

  assign b2_forward_word = {8'd0, b2_forward_nack, b2_forward_count[6:0], b2_forward_length, b2_forward_base, b2_forward_tag, b2_forward_valid, b2_forward_window};
  assign b3_forward_word = {8'd0, b3_forward_nack, b3_forward_count, b3_forward_length, b3_forward_base, b3_forward_tag, b3_forward_valid, b3_forward_window};
  assign buffer_word = buffer_lookup_word[pair];

  assign state_word = (b2_forward_word & {192{select_b2}})
                    | (b3_forward_word & {192{select_b3}})
                    | (buffer_word & {192{select_buffer}})
                    | (sram_word[0] & {192{select_sram[0]}})
                    | (sram_word[1] & {192{select_sram[1]}});

  // Count bit 7 is set only in a state merged in B2 with all 128 bits set
  assign state_valid = state_word[128];
  assign state_tag = state_word[143:129];
  assign state_base = state_word[167:144];
  assign state_length = state_word[175:168];
  assign state_count = {select_b2 & b2_forward_count[7], state_word[182:176]};
  assign state_nack = state_word[183];
  assign state_window = state_word[127:0];

  logic unused_spare;
  assign unused_spare = ^state_word[191:184];

  // Arrival offset and window class
  assign arrival = !b1_fill & !b1_flush;
  assign psn = b1_payload[23:0];
  assign arrival_tag = b1_payload[38:24];

  // The offset lies in the window when the upper 17 bits of psn equal those
  // of the base, plus one when the low 7 bits borrow. We compare against a
  // precomputed psn - 128 so that no carry chain follows the SRAM output
  // into the 128-bit update; the full difference only decides below or past.
  assign offset_low = {1'b0, psn[6:0]} - {1'b0, state_base[6:0]};
  assign psn_previous = psn[23:7] - 17'd1;
  assign near = offset_low[7] ? (psn_previous == state_base[23:7]) : (psn[23:7] == state_base[23:7]);
  assign offset = psn - state_base;
  assign below = offset >= 24'h800000;
  assign hit = state_valid && state_tag == arrival_tag;
  assign in_window = arrival & hit & near;
  assign bit_mask = 128'd1 << offset_low[6:0];
  assign already = |(state_window & bit_mask);
  assign fresh = in_window & !already;
  assign reach = {1'b0, offset_low[6:0]} + 8'd1;

  // Setting a bit that is already set changes nothing, so window and length
  // need only the in-window class. The bit test is the latest result of the
  // stage, so the count is left as it was and B3 adds the new bit.
  assign window_next = state_window | (bit_mask & {128{in_window}});
  assign length_next = (in_window && {1'b0, offset_low[6:0]} >= state_length) ? reach : state_length;

  // Fill against the occupant
  assign fill_tag = b1_payload[182:168];
  assign fill_duplicate = b1_fill && state_valid && state_tag == fill_tag;

  // Replay hold, from the B2 register alone so that it is known early.
  // An offset just past half the sequence space is below the unaligned base
  // but may lie beyond the realigned one, so it holds too.
  assign hold_offset = psn - b2_base;
  assign hold = b1_valid && arrival && from_b2 && !b2_replace && b2_state_valid && b2_tag == arrival_tag && hold_offset >= 24'd128 && hold_offset < 24'h800080;

  // B2 register
  always_ff @(posedge clk) begin
    if (reset) begin
      b2_valid <= 1'b0;
    end else begin
      b2_valid <= b1_valid & !hold;
    end
  end

  sack_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (b1_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    b2_fill <= b1_fill;
    b2_flush <= b1_flush;
    b2_line <= b1_line;
    b2_payload <= b1_payload;
    b2_state_valid <= state_valid;
    b2_tag <= state_tag;
    b2_base <= state_base;
    b2_length <= length_next;
    b2_count <= state_count;
    b2_nack <= state_nack;
    b2_window <= window_next;
    b2_miss <= arrival & !hit;
    b2_duplicate <= arrival & hit & (below | (near & already));
    b2_beyond <= arrival & hit & !below & !near;
    b2_fresh <= fresh;
    b2_fill_duplicate <= fill_duplicate;
    b2_evict <= (b1_fill | b1_flush) & state_valid & !fill_duplicate;
    b2_replace <= b1_flush | (b1_fill & !fill_duplicate);
    b2_merged <= from_b2;
  end

endmodule
