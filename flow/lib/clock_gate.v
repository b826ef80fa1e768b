// Synthesis body of sack_clock_gate: the kit's integrated clock gate under the wrapper's own instance name
module sack_clock_gate (
  input  clk,
  input  enable,
  input  test_enable,
  output gated_clk
);

  ICGx4_ASAP7_75t_L _TECHMAP_REPLACE_ (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
