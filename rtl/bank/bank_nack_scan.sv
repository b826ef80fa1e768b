// B4 NACK scan: settles the NACK state and forms the event, the write-back
// word and the eviction word of the operation in B3. A state taken from B2 or
// B3 carries a NACK state that was not yet final, so we keep the line, base
// and NACK state of the last two B4 results, and the youngest one for the
// same line replaces the carried state when its base equals the new base.
// The NACK threshold (cfg_nack_k) is wired here for the threshold rule and
// has no effect yet.
module bank_nack_scan (
  input  logic         clk,
  input  logic         reset,
  input  logic [3:0]   cfg_nack_k,
  input  logic         b3_valid,
  input  logic         b3_fill,
  input  logic         b3_flush,
  input  logic [8:0]   b3_line,
  input  logic [182:0] b3_payload,
  input  logic         b3_state_valid,
  input  logic [14:0]  b3_tag,
  input  logic [23:0]  b3_base,
  input  logic [7:0]   b3_length,
  input  logic [7:0]   b3_count,
  input  logic         b3_nack,
  input  logic [127:0] b3_window,
  input  logic         b3_miss,
  input  logic         b3_duplicate,
  input  logic         b3_beyond,
  input  logic         b3_fresh,
  input  logic         b3_fill_duplicate,
  input  logic         b3_evict,
  input  logic         b3_replace,
  input  logic [23:0]  b3_prior_base,
  output logic         event_push,
  output logic [95:0]  event_word,
  output logic         event_none,
  output logic         evict_push,
  output logic [191:0] evict_word,
  output logic         evict_none,
  output logic         write_valid,
  output logic         write_pair,
  output logic [7:0]   write_address,
  output logic [191:0] write_word,
  output logic         stat_arrival,
  output logic         stat_ack,
  output logic         stat_nack,
  output logic         stat_miss,
  output logic         stat_duplicate,
  output logic         stat_beyond,
  output logic         stat_fill,
  output logic         stat_evict,
  output logic         stat_fill_error,
  output logic         flush_last
);

  localparam logic [2:0] KIND_DUPLICATE = 3'd4;
  localparam logic [2:0] KIND_BEYOND = 3'd5;
  localparam logic [2:0] KIND_MISS = 3'd6;

  logic [1:0]       history_valid;
  logic [1:0][8:0]  history_line;
  logic [1:0][23:0] history_base;
  logic [1:0]       history_nack;
  logic             recent_hit;
  logic             older_hit;
  logic             recent_nack;
  logic             older_nack;
  logic             nack_state;
  logic [7:0]       holes;
  logic             open;
  logic             arrival;
  logic             advanced;
  logic             report;
  logic             nack_after;
  logic [2:0]       kind;
  logic [53:0]      arrival_word;
  logic             result_valid;
  logic [14:0]      result_tag;
  logic [23:0]      result_base;
  logic [7:0]       result_length;
  logic [6:0]       result_count;
  logic             result_nack;
  logic [127:0]     result_window;

  // NACK state of the line
  assign recent_hit = history_valid[0] && history_line[0] == b3_line;
  assign older_hit = history_valid[1] && history_line[1] == b3_line;

  assign recent_nack = history_nack[0] && history_base[0] == b3_base;
  assign older_nack = history_nack[1] && history_base[1] == b3_base;
  assign nack_state = recent_hit ? recent_nack : (older_hit ? older_nack : b3_nack);

  // Hole count and report
  assign holes = b3_length - b3_count;
  assign open = holes != 8'd0;
  assign arrival = b3_valid & !b3_fill & !b3_flush;
  assign advanced = b3_base != b3_prior_base;
  assign report = b3_fresh & open & !nack_state;
  assign nack_after = open & (nack_state | report);

  // Event
  always_comb begin
    if (b3_miss) begin
      kind = KIND_MISS;
    end else if (b3_duplicate) begin
      kind = KIND_DUPLICATE;
    end else if (b3_beyond) begin
      kind = KIND_BEYOND;
    end else begin
      kind = {1'b0, report, advanced};
    end
  end

  assign arrival_word = {b3_payload[44:39], b3_payload[38:24], b3_line, b3_payload[23:0]};
  assign event_push = arrival & (b3_miss | b3_duplicate | b3_beyond | (b3_fresh & (advanced | report)));
  assign event_none = arrival & !event_push;

  assign event_word = b3_miss ? {kind, 39'd0, arrival_word} : {kind, holes[6:0], b3_length, b3_base, arrival_word};

  // Eviction of the occupant
  assign evict_push = b3_valid & b3_evict;
  assign evict_none = b3_valid & (b3_fill | b3_flush) & !b3_evict;
  assign evict_word = {b3_tag, b3_line, b3_base, b3_length, b3_count[6:0], nack_after, b3_window};

  // Line state left by the operation; a fill or flush leaves its own word
  assign result_valid = b3_replace ? b3_fill : b3_state_valid;
  assign result_tag = b3_replace ? b3_payload[182:168] : b3_tag;
  assign result_base = b3_replace ? b3_payload[167:144] : b3_base;
  assign result_length = b3_replace ? b3_payload[143:136] : b3_length;
  assign result_count = b3_replace ? b3_payload[135:129] : b3_count[6:0];
  assign result_nack = b3_replace ? b3_payload[128] : nack_after;
  assign result_window = b3_replace ? b3_payload[127:0] : b3_window;

  // Write-back in SRAM format
  assign write_valid = b3_valid;
  assign write_pair = b3_line[3];
  assign write_address = {b3_line[8:4], b3_line[2:0]};
  assign write_word = {8'd0, result_nack, result_count, result_length, result_base, result_tag, result_valid, result_window};

  // Last two results
  always_ff @(posedge clk) begin
    if (reset) begin
      history_valid <= 2'b00;
    end else if (b3_valid) begin
      history_valid <= {history_valid[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (b3_valid) begin
      history_line[1] <= history_line[0];
      history_base[1] <= history_base[0];
      history_nack[1] <= history_nack[0];
      history_line[0] <= b3_line;
      history_base[0] <= result_base;
      history_nack[0] <= result_nack;
    end
  end

  // Counted occurrences
  assign stat_arrival = arrival;
  assign stat_ack = event_push & (kind == 3'd1 || kind == 3'd3);
  assign stat_nack = event_push & (kind == 3'd2 || kind == 3'd3);
  assign stat_miss = arrival & b3_miss;
  assign stat_duplicate = arrival & b3_duplicate;
  assign stat_beyond = arrival & b3_beyond;
  assign stat_fill = b3_valid & b3_fill & !b3_fill_duplicate;
  assign stat_evict = evict_push;
  assign stat_fill_error = b3_valid & b3_fill & b3_fill_duplicate;
  assign flush_last = b3_valid && b3_flush && b3_line == 9'd511;

  // The threshold rule is not part of this revision
  logic unused_threshold;
  assign unused_threshold = ^cfg_nack_k;

endmodule
