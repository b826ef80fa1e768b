// Event counter summing one pulse per bank
module top_stat_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [7:0]  pulse,
  output logic [31:0] count
);

  logic [3:0] pulses;
  logic [3:0] pulses_seen;

  always_comb begin
    pulses = '0;
    for (int k = 0; k < 8; k++) begin
      pulses = pulses + {3'd0, pulse[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulses_seen <= '0;
      count <= '0;
    end else begin
      pulses_seen <= pulses;
      count <= count + {28'd0, pulses_seen};
    end
  end

endmodule
