// Flush counter: one step for each of the 512 lines, busy until the last
// step has left B4
module bank_flush (
  input  logic       clk,
  input  logic       reset,
  input  logic       start,
  input  logic       step_taken,
  input  logic       last_step_done,
  output logic       step_valid,
  output logic [8:0] step_line,
  output logic       busy
);

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      step_valid <= 1'b0;
      step_line <= 9'd0;
    end else if (start && !busy) begin
      busy <= 1'b1;
      step_valid <= 1'b1;
      step_line <= 9'd0;
    end else begin
      if (step_taken) begin
        step_line <= step_line + 9'd1;
        if (step_line == 9'd511) begin
          step_valid <= 1'b0;
        end
      end
      if (last_step_done) begin
        busy <= 1'b0;
      end
    end
  end

endmodule
