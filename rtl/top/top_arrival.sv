// Arrival path from the west port to the banks. The port register feeds a
// 16-entry credit FIFO that is bypassed when empty, and the router register
// holds the head until its bank has a link credit, in order. A launched
// arrival goes through one spine station to the bank pins. We return a port
// credit for every arrival that leaves the FIFO, once the RESET event has been
// taken and while CTRL.ENABLE is set.
module top_arrival (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              scan_en,
  input  logic              link_open,
  input  logic              enable,
  input  logic              arr_valid,
  input  logic [53:0]       arr_data,
  output logic              arr_credit,
  output logic              overrun,
  input  logic [7:0]        bank_credit,
  output logic [7:0]        bank_valid,
  output logic [53:0]       bank_data
);

  localparam int LINK_CREDITS = 8;
  localparam int PORT_CREDITS = 16;

  // Port register
  logic        port_valid;
  logic [53:0] port_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= arr_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_data <= arr_data;
  end

  // Credit FIFO
  logic        fifo_push;
  logic        fifo_pop;
  logic        fifo_empty;
  logic        fifo_full;
  logic [53:0] fifo_head;

  top_arrival_fifo #(
    .WIDTH (54),
    .DEPTH (PORT_CREDITS)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (fifo_push),
    .push_data (port_data),
    .pop       (fifo_pop),
    .head      (fifo_head),
    .empty     (fifo_empty),
    .full      (fifo_full)
  );

  // Router register
  logic        router_valid;
  logic [53:0] router_data;
  logic [2:0]  router_bank;
  logic        router_free;
  logic        router_load;
  logic        router_gclk;
  logic        launch;
  logic        bypass;
  logic [7:0]  credit_ok;

  assign router_bank = router_data[26:24] ^ router_data[35:33];
  assign launch = router_valid & credit_ok[router_bank];
  assign router_free = !router_valid | launch;
  assign router_load = router_free & (port_valid | !fifo_empty);
  assign bypass = port_valid & fifo_empty & router_free;
  assign fifo_pop = router_free & !fifo_empty;
  assign fifo_push = port_valid & !bypass & !fifo_full;
  assign overrun = port_valid & !bypass & fifo_full;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      router_valid <= 1'b0;
    end else if (router_free) begin
      router_valid <= port_valid | !fifo_empty;
    end
  end

  sack_clock_gate u_router_gate (
    .clk         (clk),
    .enable      (router_load),
    .test_enable (scan_en),
    .gated_clk   (router_gclk)
  );

  always_ff @(posedge router_gclk) begin
    router_data <= fifo_head | (port_data & {54{fifo_empty}});
  end

  // Spine station
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_valid <= '0;
    end else begin
      bank_valid <= launch ? 8'(1) << router_bank : '0;
    end
  end

  always_ff @(posedge clk) begin
    bank_data <= router_data;
  end

  // Link credits, eight per bank
  logic [7:0] credit_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= bank_credit;
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_link
    logic [3:0] credits;
    logic       spend;

    assign spend = launch && router_bank == 3'(k);
    assign credit_ok[k] = credits != 4'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= 4'(LINK_CREDITS);
      end else begin
        credits <= credits + {3'd0, credit_return[k]} - {3'd0, spend};
      end
    end
  end

  // Port credits
  logic [4:0] owed;
  logic       issue;

  assign issue = link_open & enable & (owed != 5'd0 | router_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed <= 5'(PORT_CREDITS);
    end else begin
      owed <= owed + {4'd0, router_load} - {4'd0, issue};
    end
  end

  always_ff @(posedge clk) begin
    if (!port_rst_n) begin
      arr_credit <= 1'b0;
    end else begin
      arr_credit <= issue;
    end
  end

endmodule
