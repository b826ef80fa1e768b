`timescale 1ns / 1ps

// Four-state reset of the sack_cache netlist with its partitions
module sack_cache_xcheck_tb;

  localparam real PERIOD_NS = 0.84;
  localparam real HCLK_PERIOD_NS = 2.0;
  localparam int RESET_HCLK_CYCLES = 16;
  localparam int CONTROLS = 6;
  localparam int DATA = 4;

  logic         clk = 1'b0;
  logic         hclk = 1'b0;
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         arr_credit;
  logic         evt_valid;
  logic [95:0]  evt_data;
  logic         fill_ready;
  logic         evict_valid;
  logic [191:0] evict_data;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [8:0]   scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  // hclk starts off the clk grid so that the two never share an edge
  initial begin
    #0.337;
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  sack_cache u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .arr_valid     (1'b0),
    .arr_data      (64'd0),
    .arr_credit    (arr_credit),
    .evt_valid     (evt_valid),
    .evt_data      (evt_data),
    .evt_ready     (1'b1),
    .fill_valid    (1'b0),
    .fill_data     (192'd0),
    .fill_ready    (fill_ready),
    .evict_valid   (evict_valid),
    .evict_data    (evict_data),
    .evict_ready   (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (9'd0),
    .scan_out      (scan_out)
  );

  // Outputs
  string control_names [CONTROLS] = '{
    "arr_credit", "evt_valid", "fill_ready", "evict_valid", "ahb_hreadyout", "ahb_hresp"
  };
  logic [CONTROLS-1:0] controls;
  assign controls = {ahb_hresp, ahb_hreadyout, evict_valid, fill_ready, evt_valid, arr_credit};

  string data_names [DATA] = '{"evt_data", "evict_data", "ahb_hrdata", "scan_out"};
  string idle_names [DATA] = '{"evt_valid low", "evict_valid low", "no read", "scan_en low"};
  int data_widths [DATA] = '{96, 192, 32, 9};

  function automatic int unknown_bits(input int index);
    int count;
    count = 0;
    case (index)
      0: for (int bit_index = 0; bit_index < 96; bit_index++) count += $isunknown(evt_data[bit_index]);
      1: for (int bit_index = 0; bit_index < 192; bit_index++) count += $isunknown(evict_data[bit_index]);
      2: for (int bit_index = 0; bit_index < 32; bit_index++) count += $isunknown(ahb_hrdata[bit_index]);
      default: for (int bit_index = 0; bit_index < 9; bit_index++) count += $isunknown(scan_out[bit_index]);
    endcase
    return count;
  endfunction

  // No AHB-Lite access is made, so hrdata is never valid
  function automatic bit data_valid(input int index);
    case (index)
      0: return evt_valid === 1'b1;
      1: return evict_valid === 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  `include "xcheck_body.svh"

  // Reset, then idle
  // Both resets are held for 16 hclk cycles (38 clk cycles) and released
  // together. The AHB-Lite outputs are sampled on the clk grid, which is
  // more often than they can change.
  initial begin
    int cycles;
    cycles = 400;
    void'($value$plusargs("cycles=%d", cycles));
    repeat (RESET_HCLK_CYCLES) @(posedge hclk);
    #(PERIOD_NS / 4.0);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (cycles) begin
      @(negedge clk);
      sample();
    end
    report();
    $finish;
  end

endmodule
