`timescale 1ns / 1ps

// Scan shift of the sack_bank netlist
module sack_bank_scan_tb;

  logic       clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  scan_flush_check #(.CHAINS(4)) u_check (
    .shift_clk (clk),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  sack_bank u_dut (
    .clk             (clk),
    .rst_n           (1'b1),
    .arr_valid       (1'b0),
    .arr_data        (54'd0),
    .arr_credit      (),
    .fill_valid      (1'b0),
    .fill_data       (192'd0),
    .fill_credit     (),
    .evt_valid       (),
    .evt_data        (),
    .evt_ready       (1'b0),
    .evict_valid     (),
    .evict_data      (),
    .evict_ready     (1'b0),
    .cfg_enable      (1'b0),
    .cfg_nack_k      (4'd0),
    .cmd_flush       (1'b0),
    .init_done       (),
    .flush_busy      (),
    .stat_arrival    (),
    .stat_ack        (),
    .stat_nack       (),
    .stat_miss       (),
    .stat_duplicate  (),
    .stat_beyond     (),
    .stat_fill       (),
    .stat_evict      (),
    .stat_fill_error (),
    .scan_en         (1'b1),
    .test_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

endmodule
