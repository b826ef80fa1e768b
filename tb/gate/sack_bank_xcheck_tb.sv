`timescale 1ns / 1ps

// Four-state reset of the sack_bank netlist
module sack_bank_xcheck_tb;

  localparam real PERIOD_NS = 0.84;
  localparam int RESET_CYCLES = 16;
  localparam int CONTROLS = 15;
  localparam int DATA = 3;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         arr_credit;
  logic         fill_credit;
  logic         evt_valid;
  logic [95:0]  evt_data;
  logic         evict_valid;
  logic [191:0] evict_data;
  logic         init_done;
  logic         flush_busy;
  logic [8:0]   stat;
  logic [3:0]   scan_out;

  always #(PERIOD_NS / 2.0) clk = ~clk;

  sack_bank u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .arr_valid       (1'b0),
    .arr_data        (54'd0),
    .arr_credit      (arr_credit),
    .fill_valid      (1'b0),
    .fill_data       (192'd0),
    .fill_credit     (fill_credit),
    .evt_valid       (evt_valid),
    .evt_data        (evt_data),
    .evt_ready       (1'b1),
    .evict_valid     (evict_valid),
    .evict_data      (evict_data),
    .evict_ready     (1'b1),
    .cfg_enable      (1'b1),
    .cfg_nack_k      (4'd0),
    .cmd_flush       (1'b0),
    .init_done       (init_done),
    .flush_busy      (flush_busy),
    .stat_arrival    (stat[0]),
    .stat_ack        (stat[1]),
    .stat_nack       (stat[2]),
    .stat_miss       (stat[3]),
    .stat_duplicate  (stat[4]),
    .stat_beyond     (stat[5]),
    .stat_fill       (stat[6]),
    .stat_evict      (stat[7]),
    .stat_fill_error (stat[8]),
    .scan_en         (1'b0),
    .test_mode       (1'b0),
    .scan_in         (4'd0),
    .scan_out        (scan_out)
  );

  // Outputs
  string control_names [CONTROLS] = '{
    "arr_credit", "fill_credit", "evt_valid", "evict_valid", "init_done", "flush_busy",
    "stat_arrival", "stat_ack", "stat_nack", "stat_miss", "stat_duplicate", "stat_beyond",
    "stat_fill", "stat_evict", "stat_fill_error"
  };
  logic [CONTROLS-1:0] controls;
  assign controls = {stat[8], stat[7], stat[6], stat[5], stat[4], stat[3], stat[2], stat[1], stat[0],
                     flush_busy, init_done, evict_valid, evt_valid, fill_credit, arr_credit};

  string data_names [DATA] = '{"evt_data", "evict_data", "scan_out"};
  string idle_names [DATA] = '{"evt_valid low", "evict_valid low", "scan_en low"};
  int data_widths [DATA] = '{96, 192, 4};

  function automatic int unknown_bits(input int index);
    int count;
    count = 0;
    case (index)
      0: for (int bit_index = 0; bit_index < 96; bit_index++) count += $isunknown(evt_data[bit_index]);
      1: for (int bit_index = 0; bit_index < 192; bit_index++) count += $isunknown(evict_data[bit_index]);
      default: for (int bit_index = 0; bit_index < 4; bit_index++) count += $isunknown(scan_out[bit_index]);
    endcase
    return count;
  endfunction

  function automatic bit data_valid(input int index);
    case (index)
      0: return evt_valid === 1'b1;
      1: return evict_valid === 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  `include "xcheck_body.svh"

  // Reset, then idle
  initial begin
    int cycles;
    cycles = 400;
    void'($value$plusargs("cycles=%d", cycles));
    repeat (RESET_CYCLES) @(posedge clk);
    #(PERIOD_NS / 4.0);
    rst_n = 1'b1;
    repeat (cycles) begin
      @(negedge clk);
      sample();
    end
    report();
    $finish;
  end

endmodule
