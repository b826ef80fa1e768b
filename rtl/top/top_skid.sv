// Receiving end of a registered-ready link
module top_skid #(
  parameter int WIDTH = 96,
  parameter bit PIN_REGISTERED = 1'b1,
  parameter bit STAGED = 1'b0,
  parameter int SELECT_COPIES = 0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             in_ready,
  output logic             cand_valid,
  output logic             cand_valid_next,
  input  logic             grant,
  input  logic             grant_next,
  input  logic             select_block,
  input  logic             take,
  output logic [WIDTH-1:0] selected
);

  logic       ready_seen;
  logic       arriving;
  logic       stored;
  logic       push;
  logic       pop;
  logic       ready_next;
  logic [1:0] count;
  logic [1:0] count_next;

  // Without a stage, ready is raised only on an empty buffer. A sender that
  // registers ready again at its pin can still move two words after we lower
  // it, so it gets two entries and we keep a copy of its pin register to see
  // the moves.
  generate
    if (PIN_REGISTERED) begin : g_pin_copy
      logic ready_pin;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          ready_pin <= 1'b0;
        end else begin
          ready_pin <= in_ready;
        end
      end

      assign ready_seen = ready_pin;
    end else begin : g_direct
      assign ready_seen = in_ready;
    end
  endgenerate

  assign arriving = in_valid & ready_seen;
  assign stored = count != 2'd0;
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // A staged input stores every word before the merge may select it, so the
  // merge's grant and select start at our own registers, one cycle later.
  // It serves only a sender that sees ready directly, so ready can stay high
  // while one of the two entries is free and neither overflows.
  generate
    if (STAGED) begin : g_staged
      assign cand_valid = stored;
      assign cand_valid_next = count_next != 2'd0;
      assign pop = take;
      assign push = arriving;
      assign ready_next = count_next != 2'd2;
    end else begin : g_bypass
      assign cand_valid = stored | arriving;
      assign cand_valid_next = 1'b0;
      assign pop = take & stored;
      assign push = arriving & (stored | !take);
      assign ready_next = count_next == 2'd0;
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= 2'd0;
      in_ready <= 1'b1;
    end else begin
      count <= count_next;
      in_ready <= ready_next;
    end
  end

  // Entries and merge select
  generate
    if (PIN_REGISTERED || STAGED) begin : g_two
      logic                  write_pointer;
      logic                  read_pointer;
      logic [1:0][WIDTH-1:0] entry;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          write_pointer <= 1'b0;
          read_pointer <= 1'b0;
        end else begin
          write_pointer <= write_pointer ^ push;
          read_pointer <= read_pointer ^ pop;
        end
      end

      for (genvar i = 0; i < 2; i++) begin : g_entry
        logic             entry_gclk;
        logic [WIDTH-1:0] word;

        // The entry under the write pointer is free whenever a word
        // arrives, so it is written on every arrival and kept only on a
        // push. Its clock gate then never waits for take, which comes from
        // the output port's ready.
        sack_clock_gate u_gate (
          .clk         (clk),
          .enable      (arriving && write_pointer == 1'(i)),
          .test_enable (scan_en),
          .gated_clk   (entry_gclk)
        );

        always_ff @(posedge entry_gclk) begin
          word <= in_data;
        end

        assign entry[i] = word;
      end

      if (STAGED && SELECT_COPIES > 0) begin : g_registered
        // The select lines come from registers, one pair for each slice of
        // the word, loaded with the grant and read pointer that the merge
        // and this buffer will hold after the edge. They equal the
        // combinational select of g_stored in every cycle after a reset.
        // Each pair drives one slice, so that no select line fans out to the
        // whole word (run full_signoff_two: -92.5 ps at SS at global route
        // into the eviction port's entries, 211 ps of it in the select's
        // buffer tree).
        localparam int SLICE = (WIDTH + SELECT_COPIES - 1) / SELECT_COPIES;
        logic read_pointer_next;

        assign read_pointer_next = read_pointer ^ pop;

        for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_copy
          localparam int LOW = c * SLICE;
          localparam int HIGH = (LOW + SLICE < WIDTH ? LOW + SLICE : WIDTH) - 1;
          (* keep *) logic select_0;
          (* keep *) logic select_1;

          always_ff @(posedge clk) begin
            if (!rst_n) begin
              select_0 <= 1'b0;
              select_1 <= 1'b0;
            end else begin
              select_0 <= grant_next & !read_pointer_next;
              select_1 <= grant_next & read_pointer_next;
            end
          end

          assign selected[HIGH:LOW] = (entry[0][HIGH:LOW] & {(HIGH-LOW+1){select_0 & !select_block}})
                                    | (entry[1][HIGH:LOW] & {(HIGH-LOW+1){select_1 & !select_block}});
        end
      end else if (STAGED) begin : g_stored
        assign selected = (entry[0] & {WIDTH{grant & !read_pointer}})
                        | (entry[1] & {WIDTH{grant & read_pointer}});
      end else begin : g_passed
        assign selected = (in_data & {WIDTH{grant & !stored}})
                        | (entry[0] & {WIDTH{grant & stored & !read_pointer}})
                        | (entry[1] & {WIDTH{grant & stored & read_pointer}});
      end
    end else begin : g_one
      logic             entry_gclk;
      logic [WIDTH-1:0] entry;

      sack_clock_gate u_gate (
        .clk         (clk),
        .enable      (arriving),
        .test_enable (scan_en),
        .gated_clk   (entry_gclk)
      );

      always_ff @(posedge entry_gclk) begin
        entry <= in_data;
      end

      assign selected = (in_data & {WIDTH{grant & !stored}})
                      | (entry & {WIDTH{grant & stored}});
    end
  endgenerate

endmodule
