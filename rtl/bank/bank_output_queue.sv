// Output queue of events or evictions; its head is the port register and a
// word leaves at each edge at which the registered ready is high
module bank_output_queue #(
  parameter int WIDTH = 96,
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             ready,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data
);

  localparam int ENTRIES = DEPTH - 1;

  logic [ENTRIES-1:0][WIDTH-1:0] entry_data;
  logic [2:0]                    read_pointer;
  logic [2:0]                    write_pointer;
  logic [3:0]                    count;
  logic                          stored;
  logic                          head_free;
  logic                          head_load;
  logic                          head_from_push;
  logic                          fifo_push;
  logic                          fifo_pop;
  logic                          head_clk;
  logic [WIDTH-1:0]              fifo_head;

  // Head register
  assign stored = count != 4'd0;
  assign head_free = !out_valid | ready;
  assign head_load = head_free & (stored | push);
  assign head_from_push = head_free & !stored & push;
  assign fifo_pop = head_free & stored;
  assign fifo_push = push & !head_from_push;

  always_ff @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
    end else if (head_free) begin
      out_valid <= stored | push;
    end
  end

  sack_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_comb begin
    fifo_head = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (read_pointer == 3'(i)) begin
        fifo_head = entry_data[i];
      end
    end
  end

  always_ff @(posedge head_clk) begin
    out_data <= stored ? fifo_head : push_data;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= 3'd0;
      write_pointer <= 3'd0;
      count <= 4'd0;
    end else begin
      if (fifo_pop) begin
        read_pointer <= (read_pointer == 3'(ENTRIES - 1)) ? 3'd0 : read_pointer + 3'd1;
      end
      if (fifo_push) begin
        write_pointer <= (write_pointer == 3'(ENTRIES - 1)) ? 3'd0 : write_pointer + 3'd1;
      end
      count <= count + {3'd0, fifo_push} - {3'd0, fifo_pop};
    end
  end

  // Entries behind the head
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic entry_clk;

    sack_clock_gate u_gate (
      .clk         (clk),
      .enable      (fifo_push && write_pointer == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WIDTH-1:0] data;

    always_ff @(posedge entry_clk) begin
      data <= push_data;
    end

    assign entry_data[i] = data;
  end

endmodule
