`timescale 1ns / 1ps

// Select registers of the staged skid buffers against the merge's grant.
// It reaches inside the design, which the sign-off bench must not, so only
// scripts/sim/select_check.sh builds it, with the bench on the RTL.
module sack_select_check #(
  parameter int INPUTS = 4,
  parameter int BANK_INPUTS = 0,
  parameter bit CHAIN_STAGE = 1'b0,
  parameter int SELECT_COPIES = 0
) (
  input logic              clk,
  input logic              rst_n,
  input logic              scan_en,
  input logic [INPUTS-1:0] grant
);

  if (SELECT_COPIES > 0 && CHAIN_STAGE) begin : g_check
    // The rule holds after a functional edge, once an edge with rst_n low
    // has been seen. An edge with scan_en high counts as a scan load even
    // though the RTL still takes its reset there.
    logic reset_seen = 1'b0;
    logic holds = 1'b0;

    always @(posedge clk) begin
      reset_seen <= reset_seen | (!rst_n & !scan_en);
      holds <= !scan_en & (reset_seen | !rst_n);
    end

    // Start line and cycle count, so that a run's log shows the check bound
    logic announced = 1'b0;
    int   checked = 0;

    always @(posedge clk) begin
      if (holds) begin
        if (!announced) begin
          $display("select check: %m, inputs %0d to %0d, %0d copies each, from %0.2f ns", BANK_INPUTS,
                   INPUTS - 1, SELECT_COPIES, $realtime);
        end
        announced <= 1'b1;
        checked <= checked + 1;
      end
    end

    // Sampled at the edge, so the values are those held since the edge before
    for (genvar i = BANK_INPUTS; i < INPUTS; i++) begin : g_buffer
      int first_entry = 0;
      int second_entry = 0;

      always @(posedge clk) begin
        if (holds && grant[i]) begin
          first_entry <= first_entry + int'(!g_input[i].u_skid.g_two.read_pointer);
          second_entry <= second_entry + int'(g_input[i].u_skid.g_two.read_pointer);
        end
      end

      final begin
        $display("select check: %m, %0d cycles checked, grant with read_pointer 0 in %0d, with 1 in %0d",
                 checked, first_entry, second_entry);
      end

      for (genvar c = 0; c < SELECT_COPIES; c++) begin : g_slice
        logic read_pointer;
        logic select_0;
        logic select_1;

        assign read_pointer = g_input[i].u_skid.g_two.read_pointer;
        assign select_0 = g_input[i].u_skid.g_two.g_registered.g_copy[c].select_0;
        assign select_1 = g_input[i].u_skid.g_two.g_registered.g_copy[c].select_1;

        always @(posedge clk) begin
          if (holds && (select_0 !== (grant[i] & !read_pointer) || select_1 !== (grant[i] & read_pointer))) begin
            $display("BENCH FAIL: %m: select_0 %b select_1 %b, grant %b read_pointer %b", select_0, select_1,
                     grant[i], read_pointer);
            $error("select registers of input %0d, copy %0d, differ from grant and read_pointer", i, c);
          end
        end
      end
    end
  end

endmodule

bind top_merge sack_select_check #(
  .INPUTS        (INPUTS),
  .BANK_INPUTS   (BANK_INPUTS),
  .CHAIN_STAGE   (CHAIN_STAGE),
  .SELECT_COPIES (SELECT_COPIES)
) u_select_check (
  .clk     (clk),
  .rst_n   (rst_n),
  .scan_en (scan_en),
  .grant   (grant)
);
