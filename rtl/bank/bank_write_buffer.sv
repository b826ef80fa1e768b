// Write buffer of one SRAM pair. Every B4 result is written here, and a
// result for a line that already has an entry replaces that entry in place,
// so each line has at most one. The oldest entry drains into the SRAM pair
// in a cycle that B0 leaves free, and until then every entry forwards its
// word to B0's match and to the lookup stage. The entry that the lookup
// stage reads is chosen in B0, a cycle ahead. Words are in SRAM format,
// meta word above the window.
module bank_write_buffer #(
  parameter int ENTRIES = 2
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         write_valid,
  input  logic [7:0]   write_address,
  input  logic [191:0] write_word,
  output logic         write_new,
  output logic         full,
  input  logic         drain,
  output logic         head_valid,
  output logic [7:0]   head_address,
  output logic [191:0] head_word,
  input  logic [7:0]   slot_address,
  input  logic         slot_take,
  output logic         slot_match,
  output logic         lookup_match,
  output logic [191:0] lookup_word
);

  logic [ENTRIES-1:0]             entry_valid;
  logic [ENTRIES-1:0][7:0]        entry_address;
  logic [ENTRIES-1:0][191:0]      entry_word;
  logic [ENTRIES-1:0]             write_hit;
  logic [ENTRIES-1:0]             slot_hit;
  logic [ENTRIES-1:0]             lookup_hit;
  logic [ENTRIES-1:0]             lookup_hit_next;
  logic                           write_to_slot;
  logic [ENTRIES-1:0]             entry_load;
  logic [ENTRIES-1:0]             entry_push;
  logic [ENTRIES-1:0]             entry_pop;
  logic [ENTRIES-1:0]             entry_head;
  logic [2:0]                     head_pointer;
  logic [2:0]                     tail_pointer;
  logic [3:0]                     count;
  logic                           push;
  logic                           pop;
  logic                           head_replaced;

  // Address match
  for (genvar i = 0; i < ENTRIES; i++) begin : g_match
    assign write_hit[i] = entry_valid[i] && entry_address[i] == write_address;
    assign slot_hit[i] = entry_valid[i] && entry_address[i] == slot_address;
  end

  assign slot_match = |slot_hit;

  // Entry of B0's line after this edge, for the lookup in the next cycle;
  // the B4 result written at this edge may create it
  assign write_to_slot = write_valid && write_address == slot_address;
  assign lookup_hit_next = (slot_hit & ~entry_pop) | (entry_load & {ENTRIES{write_to_slot}});

  always_ff @(posedge clk) begin
    if (reset) begin
      lookup_hit <= '0;
    end else if (slot_take) begin
      lookup_hit <= lookup_hit_next;
    end
  end

  assign lookup_match = |lookup_hit;

  always_comb begin
    lookup_word = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      lookup_word = lookup_word | (entry_word[i] & {192{lookup_hit[i]}});
    end
  end

  // Head
  always_comb begin
    head_address = '0;
    head_word = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (head_pointer == 3'(i)) begin
        head_address = entry_address[i];
        head_word = entry_word[i];
      end
    end
  end

  assign head_valid = count != 4'd0;
  assign full = count == 4'(ENTRIES);

  // A result for the head line while it drains keeps the entry, which then
  // holds the newer word, and the SRAM write of the older word is harmless
  assign write_new = write_valid & !(|write_hit);
  assign push = write_new;
  assign head_replaced = write_valid & (|(write_hit & entry_head));
  assign pop = drain & head_valid & !head_replaced;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_pointer <= 3'd0;
      tail_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      if (pop) begin
        head_pointer <= (head_pointer == 3'(ENTRIES - 1)) ? 3'd0 : head_pointer + 3'd1;
      end
      if (push) begin
        tail_pointer <= (tail_pointer == 3'(ENTRIES - 1)) ? 3'd0 : tail_pointer + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, pop};
    end
  end

  // Entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    assign entry_head[i] = head_pointer == 3'(i);
    assign entry_push[i] = push && tail_pointer == 3'(i);
    assign entry_pop[i] = pop & entry_head[i];
    assign entry_load[i] = entry_push[i] | (write_valid & write_hit[i]);

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid[i] <= 1'b0;
      end else if (entry_push[i]) begin
        entry_valid[i] <= 1'b1;
      end else if (entry_pop[i]) begin
        entry_valid[i] <= 1'b0;
      end
    end

    sack_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_load[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [7:0]   address;
    logic [191:0] word;

    always_ff @(posedge entry_clk) begin
      address <= write_address;
      word <= write_word;
    end

    assign entry_address[i] = address;
    assign entry_word[i] = word;
  end

endmodule
