`timescale 1ns / 1ps

// Scan shift of the sack_cache netlist with its partitions
module sack_cache_scan_tb;

  logic       shift_clk;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

  scan_flush_check #(.CHAINS(9)) u_check (
    .shift_clk (shift_clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Both clocks run at the shift rate, edge-aligned as a tester drives them
  sack_cache u_dut (
    .clk           (shift_clk),
    .rst_n         (1'b1),
    .hclk          (shift_clk),
    .hresetn       (1'b1),
    .arr_valid     (1'b0),
    .arr_data      (64'd0),
    .arr_credit    (),
    .evt_valid     (),
    .evt_data      (),
    .evt_ready     (1'b0),
    .fill_valid    (1'b0),
    .fill_data     (192'd0),
    .fill_ready    (),
    .evict_valid   (),
    .evict_data    (),
    .evict_ready   (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd0),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .scan_en       (1'b1),
    .test_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule
