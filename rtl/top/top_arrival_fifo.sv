// Arrival credit FIFO with one gated register per entry
module top_arrival_fifo #(
  parameter int WIDTH = 54,
  parameter int DEPTH = 16,
  localparam int POINTER_BITS = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty,
  output logic             full
);

  logic [POINTER_BITS-1:0]     write_pointer;
  logic [DEPTH-1:0]            read_select;
  logic [POINTER_BITS:0]       count;
  logic [DEPTH-1:0][WIDTH-1:0] entry;

  assign empty = count == '0;
  assign full = count == (POINTER_BITS + 1)'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select <= DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count <= count + {{POINTER_BITS{1'b0}}, push} - {{POINTER_BITS{1'b0}}, pop};
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_gclk;
    logic [WIDTH-1:0] word;

    sack_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && write_pointer == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      word <= push_data;
    end

    assign entry[i] = word;
  end

  // The head reads as zero while empty, so the router can OR in the bypass word
  always_comb begin
    head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head = head | (entry[i] & {WIDTH{read_select[i] & !empty}});
    end
  end

endmodule
