// We merge several streams in round robin into one output register, from a
// skid buffer on each input. Bank inputs get two skid entries, because the
// bank registers our ready at its pin, and chain inputs, which see ready
// directly, get one that a winning word bypasses, so an idle merge adds one
// cycle, or with CHAIN_STAGE two that every word waits in for a cycle, so that
// the select starts at our own registers. The inject input has priority and
// carries the RESET event once after each reset, into an empty output
// register. A merge that drives a top port (OUTPUT_SPARE) holds two words and
// shows the older one through a select, so that the port's ready reaches only
// registers. With SELECT_COPIES, staged inputs take their select lines from
// registers loaded with the grant of the next cycle, in that many copies
// along the word.
module top_merge #(
  parameter int WIDTH = 96,
  parameter int BANK_INPUTS = 2,
  parameter int CHAIN_INPUTS = 1,
  parameter bit OUTPUT_SPARE = 1'b0,
  parameter bit CHAIN_STAGE = 1'b0,
  parameter int SELECT_COPIES = 0,
  localparam int INPUTS = BANK_INPUTS + CHAIN_INPUTS
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         out_rst_n,
  input  logic                         scan_en,
  input  logic [INPUTS-1:0]            in_valid,
  input  logic [INPUTS-1:0][WIDTH-1:0] in_data,
  output logic [INPUTS-1:0]            in_ready,
  input  logic                         inject_valid,
  input  logic [WIDTH-1:0]             inject_data,
  output logic                         out_valid,
  output logic [WIDTH-1:0]             out_data,
  input  logic                         out_ready
);

  logic [INPUTS-1:0]            cand_valid;
  logic [INPUTS-1:0]            cand_valid_next;
  logic [INPUTS-1:0]            grant_next;
  logic [INPUTS-1:0][WIDTH-1:0] selected;
  logic [INPUTS-1:0]            take;
  logic [INPUTS-1:0]            grant;
  logic                         accept;
  logic                         advance;
  logic                         inject_taken;
  logic                         word_taken;

  // Registered select lines serve only staged inputs, whose candidates are
  // known from registers one cycle ahead.
  if (SELECT_COPIES > 0 && (BANK_INPUTS != 0 || !CHAIN_STAGE)) begin : g_bad_select
    $error("top_merge: SELECT_COPIES needs CHAIN_STAGE and no bank inputs");
  end

  // Input buffers
  for (genvar i = 0; i < INPUTS; i++) begin : g_input
    top_skid #(
      .WIDTH          (WIDTH),
      .PIN_REGISTERED (i < BANK_INPUTS),
      .STAGED         (CHAIN_STAGE && i >= BANK_INPUTS),
      .SELECT_COPIES  (SELECT_COPIES)
    ) u_skid (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .in_valid        (in_valid[i]),
      .in_data         (in_data[i]),
      .in_ready        (in_ready[i]),
      .cand_valid      (cand_valid[i]),
      .cand_valid_next (cand_valid_next[i]),
      .grant           (grant[i] & !inject_valid),
      .grant_next      (grant_next[i]),
      .select_block    (inject_valid),
      .take            (take[i]),
      .selected        (selected[i])
    );
  end

  // Round-robin arbiter
  // The first candidate after the last grant, or else the first candidate.
  function automatic logic [INPUTS-1:0] round_robin(input logic [INPUTS-1:0] candidates,
                                                    input logic [INPUTS-1:0] after);
    logic [INPUTS-1:0] masked;
    logic [INPUTS-1:0] pick_from;
    logic [INPUTS-1:0] picked;
    masked = candidates & after;
    pick_from = masked != '0 ? masked : candidates;
    picked = '0;
    for (int i = INPUTS - 1; i >= 0; i--) begin
      if (pick_from[i]) begin
        picked = '0;
        picked[i] = 1'b1;
      end
    end
    return picked;
  endfunction

  logic [INPUTS-1:0] after_last;
  logic [INPUTS-1:0] after_last_next;
  logic [INPUTS-1:0] after_grant;

  assign grant = round_robin(cand_valid, after_last);

  always_comb begin
    after_grant = '0;
    for (int i = 1; i < INPUTS; i++) begin
      after_grant[i] = after_grant[i-1] | grant[i-1];
    end
  end

  // The RESET event goes only into an empty output register. top_reset_event
  // counts it as sent by the same rule, from evt_valid, so the two must
  // change together.
  assign inject_taken = inject_valid & !out_valid;
  assign advance = accept & !inject_valid & cand_valid != '0;
  assign word_taken = inject_taken | advance;
  assign take = advance ? grant : '0;

  assign after_last_next = advance ? after_grant : after_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      after_last <= '0;
    end else begin
      after_last <= after_last_next;
    end
  end

  // The grant of the next cycle, for the staged inputs' select registers
  // (unused without SELECT_COPIES)
  assign grant_next = round_robin(cand_valid_next, after_last_next);

  // Output
  logic             out_valid_next;
  logic [WIDTH-1:0] granted_data;

  always_comb begin
    granted_data = inject_data & {WIDTH{inject_valid}};
    for (int i = 0; i < INPUTS; i++) begin
      granted_data = granted_data | selected[i];
    end
  end

  generate
    if (OUTPUT_SPARE) begin : g_spare
      logic                  taken_out;
      logic [1:0]            count;
      logic [1:0]            count_next;
      logic                  write_pointer;
      logic                  read_pointer;
      logic [1:0][WIDTH-1:0] entry;

      // Two entries, read in turn. We take a word whenever one is free by our
      // own registers, and the port shows the entry under the read pointer.
      // A port register that loaded or held on out_ready missed setup by
      // 120.7 ps at SS at global route (run top_third_trial), because the
      // ready input then had to reach every data bit, so out_ready now moves
      // only the read pointer and the count.
      assign accept = count != 2'd2;
      assign taken_out = out_valid & out_ready;
      assign count_next = count + {1'b0, word_taken} - {1'b0, taken_out};
      assign out_valid_next = count_next != 2'd0;

      always_ff @(posedge clk) begin
        if (!out_rst_n || !rst_n) begin
          count <= 2'd0;
          write_pointer <= 1'b0;
          read_pointer <= 1'b0;
        end else begin
          count <= count_next;
          write_pointer <= write_pointer ^ word_taken;
          read_pointer <= read_pointer ^ taken_out;
        end
      end

      // The entry under the write pointer is free whenever we take a word,
      // so its gate is enabled by the take alone.
      for (genvar i = 0; i < 2; i++) begin : g_entry
        logic             entry_gclk;
        logic [WIDTH-1:0] word;

        sack_clock_gate u_gate (
          .clk         (clk),
          .enable      (word_taken && write_pointer == 1'(i)),
          .test_enable (scan_en),
          .gated_clk   (entry_gclk)
        );

        always_ff @(posedge entry_gclk) begin
          word <= granted_data;
        end

        assign entry[i] = word;
      end

      assign out_data = read_pointer ? entry[1] : entry[0];
    end else begin : g_direct
      logic out_free;
      logic out_gclk;

      assign out_free = !out_valid | out_ready;
      assign accept = out_free;
      assign out_valid_next = out_free ? word_taken : out_valid;

      sack_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (word_taken),
        .test_enable (scan_en),
        .gated_clk   (out_gclk)
      );

      always_ff @(posedge out_gclk) begin
        out_data <= granted_data;
      end
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!out_rst_n || !rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= out_valid_next;
    end
  end

endmodule
