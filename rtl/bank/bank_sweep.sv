// Meta SRAM clear after reset, one address of both pairs a cycle
module bank_sweep (
  input  logic       clk,
  input  logic       reset,
  output logic       active,
  output logic [7:0] address,
  output logic       init_done
);

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b1;
      address <= 8'd0;
      init_done <= 1'b0;
    end else if (active) begin
      address <= address + 8'd1;
      if (address == 8'd255) begin
        active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

endmodule
