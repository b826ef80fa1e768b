// B0 slot: picks one operation a cycle (a fill first, then arrivals and
// flush steps in turn) and admits it only while its event or eviction entry
// can be reserved. The operation's line is matched against B1 to B3 and the
// write buffer of its pair, and only an operation that matches nothing reads
// the SRAM pair, which leaves the pair free for a write-buffer drain
// otherwise. The stage ends in the SRAM input latch and the B1 register.
module bank_slot #(
  parameter int EVICT_DEPTH = 6
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  sweep_active,
  input  logic [7:0]            sweep_address,
  input  logic                  init_done,
  input  logic                  cfg_enable,
  input  logic                  arrival_valid,
  input  logic [53:0]           arrival_data,
  input  logic                  fill_valid,
  input  logic [191:0]          fill_data,
  input  logic                  flush_valid,
  input  logic [8:0]            flush_line,
  output logic                  take,
  output logic                  arrival_take,
  output logic                  fill_take,
  output logic                  flush_take,
  input  logic                  event_pop,
  input  logic                  event_none,
  input  logic                  evict_pop,
  input  logic                  evict_none,
  input  logic                  hold,
  input  logic                  b2_valid,
  input  logic [8:0]            b2_line,
  input  logic                  b3_valid,
  input  logic [8:0]            b3_line,
  output logic                  b1_valid,
  output logic                  b1_fill,
  output logic                  b1_flush,
  output logic [8:0]            b1_line,
  output logic [182:0]          b1_payload,
  output logic                  b1_holder_b2,
  output logic                  b1_holder_b3,
  output logic [7:0]            buffer_slot_address,
  input  logic [1:0]            buffer_slot_match,
  input  logic [1:0]            buffer_full,
  input  logic [1:0]            buffer_write_new,
  input  logic [1:0]            buffer_head_valid,
  input  logic [1:0][7:0]       buffer_head_address,
  input  logic [1:0][191:0]     buffer_head_word,
  output logic [1:0]            buffer_drain,
  output logic [1:0]            sram_enable,
  output logic [1:0]            sram_write,
  output logic [1:0][7:0]       sram_address,
  output logic [1:0][191:0]     sram_write_word
);

  logic [3:0]   event_reserved;
  logic [3:0]   evict_reserved;
  logic         event_room;
  logic         evict_room;
  logic         arrival_ready;
  logic         fill_ready;
  logic         flush_ready;
  logic         flush_turn;
  logic         pick_arrival;
  logic         pick_fill;
  logic         pick_flush;
  logic         pick;
  logic [8:0]   line;
  logic [7:0]   address;
  logic         pair;
  logic         match_b1;
  logic         match_b2;
  logic         match_b3;
  logic         pipeline_match;
  logic         needs_read;
  logic         head_line_match;
  logic         pair_blocked;
  logic         go;
  logic [182:0] fill_payload;
  logic [182:0] arrival_payload;
  logic [182:0] payload;
  logic [1:0]   read;
  logic         payload_clk;

  // Reservations
  assign event_room = event_reserved < 4'd8;
  assign evict_room = evict_reserved < 4'(EVICT_DEPTH);

  always_ff @(posedge clk) begin
    if (reset) begin
      event_reserved <= 4'd0;
      evict_reserved <= 4'd0;
    end else begin
      event_reserved <= event_reserved + {3'd0, arrival_take} - {3'd0, event_pop} - {3'd0, event_none};
      evict_reserved <= evict_reserved + {3'd0, fill_take | flush_take} - {3'd0, evict_pop} - {3'd0, evict_none};
    end
  end

  // Pick
  assign arrival_ready = init_done & cfg_enable & arrival_valid & event_room;
  assign fill_ready = init_done & fill_valid & evict_room;
  assign flush_ready = init_done & flush_valid & evict_room;

  assign pick_fill = fill_ready;
  assign pick_arrival = !fill_ready & arrival_ready & (!flush_ready | !flush_turn);
  assign pick_flush = !fill_ready & flush_ready & (!arrival_ready | flush_turn);
  assign pick = fill_ready | arrival_ready | flush_ready;

  assign line = pick_fill ? fill_data[176:168] : (pick_arrival ? arrival_data[32:24] : flush_line);

  assign address = {line[8:4], line[2:0]};
  assign pair = line[3];

  // Forwarding match
  assign match_b1 = b1_valid && b1_line == line;
  assign match_b2 = b2_valid && b2_line == line;
  assign match_b3 = b3_valid && b3_line == line;
  assign pipeline_match = match_b1 | match_b2 | match_b3;
  assign buffer_slot_address = address;
  assign needs_read = !pipeline_match & !buffer_slot_match[pair];

  // When the pair's buffer is full and B3 brings a new line to it, the head
  // must drain in this cycle, so the operation may neither read the pair nor
  // be the one that keeps the head from draining
  assign head_line_match = buffer_head_valid[pair] && buffer_head_address[pair] == address;
  assign pair_blocked = buffer_full[pair] & buffer_write_new[pair];
  assign go = pick & !(pair_blocked & (needs_read | head_line_match));

  // A hold in the lookup stage stops B0 after the SRAM has been driven, so
  // the read below is then wasted and repeated, while a drain completes
  assign take = go & !hold;
  assign arrival_take = take & pick_arrival;
  assign fill_take = take & pick_fill;
  assign flush_take = take & pick_flush;

  always_ff @(posedge clk) begin
    if (reset) begin
      flush_turn <= 1'b0;
    end else if (arrival_take) begin
      flush_turn <= 1'b1;
    end else if (flush_take) begin
      flush_turn <= 1'b0;
    end
  end

  // SRAM pairs
  for (genvar p = 0; p < 2; p++) begin : g_pair
    assign read[p] = go && needs_read && pair == 1'(p);
    assign buffer_drain[p] = !sweep_active && buffer_head_valid[p] && !read[p] && !(go && pair == 1'(p) && head_line_match);
    assign sram_enable[p] = sweep_active | read[p] | buffer_drain[p];
    assign sram_write[p] = sweep_active | buffer_drain[p];
    assign sram_address[p] = sweep_active ? sweep_address : (read[p] ? address : buffer_head_address[p]);
    assign sram_write_word[p] = buffer_head_word[p] & {192{!sweep_active}};
  end

  // B1 register
  assign fill_payload = {fill_data[191:177], fill_data[167:0]};
  assign arrival_payload = {138'd0, arrival_data[53:48], arrival_data[47:33], arrival_data[23:0]};
  assign payload = pick_fill ? fill_payload : (pick_arrival ? arrival_payload : '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      b1_valid <= 1'b0;
    end else begin
      b1_valid <= take | hold;
    end
  end

  // Holder of the line for the lookup stage, decided here so that the
  // lookup's state select is ready before the SRAM word. What B1 and B2
  // hold now moves to B2 and B3. A held operation found its line in B2,
  // which moves to B3 while B2 takes the bubble.
  always_ff @(posedge clk) begin
    if (reset) begin
      b1_holder_b2 <= 1'b0;
      b1_holder_b3 <= 1'b0;
    end else if (take) begin
      b1_holder_b2 <= match_b1;
      b1_holder_b3 <= match_b2;
    end else if (hold) begin
      b1_holder_b2 <= 1'b0;
      b1_holder_b3 <= 1'b1;
    end
  end

  sack_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    b1_fill <= pick_fill;
    b1_flush <= pick_flush;
    b1_line <= line;
    b1_payload <= payload;
  end

endmodule
