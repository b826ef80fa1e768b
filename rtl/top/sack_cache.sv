// Ishigaki-SACK top with the shared spine and its eight bank partitions
module sack_cache (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         arr_valid,
  // Bits 63:54 are reserved and ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]  arr_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         arr_credit,

  output logic         evt_valid,
  output logic [95:0]  evt_data,
  input  logic         evt_ready,

  input  logic         fill_valid,
  input  logic [191:0] fill_data,
  output logic         fill_ready,

  output logic         evict_valid,
  output logic [191:0] evict_data,
  input  logic         evict_ready,

  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  input  logic         scan_en,
  input  logic         test_mode,
  // Chain 8 (hclk) is stitched in the netlist
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]   scan_out
);

  localparam logic [95:0] RESET_EVENT = {3'd7, 93'd0};

  // Resets
  logic core_rst_n;
  logic spine_rst_n;
  logic port_rst_n;
  logic fabric_rst_n;

  top_reset u_reset (
    .clk          (clk),
    .rst_n        (rst_n),
    .hclk         (hclk),
    .hresetn      (hresetn),
    .test_mode    (test_mode),
    .core_rst_n   (core_rst_n),
    .spine_rst_n  (spine_rst_n),
    .port_rst_n   (port_rst_n),
    .fabric_rst_n (fabric_rst_n)
  );

  // Bank connections
  logic [7:0]            bank_arr_valid;
  logic [53:0]           bank_arr_data;
  logic [7:0]            bank_arr_credit;
  logic [7:0]            bank_fill_valid;
  logic [191:0]          bank_fill_data;
  logic [7:0]            bank_fill_credit;
  logic [7:0]            bank_evt_valid;
  logic [7:0][95:0]      bank_evt_data;
  logic [7:0]            bank_evt_ready;
  logic [7:0]            bank_evict_valid;
  logic [7:0][191:0]     bank_evict_data;
  logic [7:0]            bank_evict_ready;
  logic [7:0]            bank_init_done;
  logic [7:0]            bank_flush_busy;
  logic [7:0]            stat_arrival;
  logic [7:0]            stat_ack;
  logic [7:0]            stat_nack;
  logic [7:0]            stat_miss;
  logic [7:0]            stat_duplicate;
  logic [7:0]            stat_beyond;
  logic [7:0]            stat_fill;
  logic [7:0]            stat_evict;
  logic [7:0]            stat_fill_error;
  logic [7:0][3:0]       bank_scan_in;
  logic [7:0][3:0]       bank_scan_out;
  logic                  cfg_enable;
  logic [3:0]            cfg_nack_k;
  logic                  cmd_flush;

  // Scan chains through the banks
  for (genvar k = 0; k < 8; k++) begin : g_scan
    assign bank_scan_in[k] = {bank_scan_out[k][2:0], scan_in[k]};
    assign scan_out[k] = bank_scan_out[k][3];
  end

  assign scan_out[8] = 1'b0;

  // Arrivals
  logic link_open;
  logic credit_overrun;

  top_arrival u_arrival (
    .clk         (clk),
    .rst_n       (spine_rst_n),
    .port_rst_n  (port_rst_n),
    .scan_en     (scan_en),
    .link_open   (link_open),
    .enable      (cfg_enable),
    .arr_valid   (arr_valid),
    .arr_data    (arr_data[53:0]),
    .arr_credit  (arr_credit),
    .overrun     (credit_overrun),
    .bank_credit (bank_arr_credit),
    .bank_valid  (bank_arr_valid),
    .bank_data   (bank_arr_data)
  );

  // Fills
  top_fill u_fill (
    .clk         (clk),
    .rst_n       (spine_rst_n),
    .port_rst_n  (port_rst_n),
    .scan_en     (scan_en),
    .link_open   (link_open),
    .fill_valid  (fill_valid),
    .fill_data   (fill_data),
    .fill_ready  (fill_ready),
    .bank_credit (bank_fill_credit),
    .bank_valid  (bank_fill_valid),
    .bank_data   (bank_fill_data)
  );

  // Event chain, column 3 west to the port
  logic [3:1]       event_chain_valid;
  logic [3:1][95:0] event_chain_data;
  logic [3:1]       event_chain_ready;
  logic             reset_event_valid;

  top_merge #(
    .WIDTH        (96),
    .BANK_INPUTS  (2),
    .CHAIN_INPUTS (0)
  ) u_event_merge3 (
    .clk          (clk),
    .rst_n        (spine_rst_n),
    .out_rst_n    (spine_rst_n),
    .scan_en      (scan_en),
    .in_valid     ({bank_evt_valid[7], bank_evt_valid[3]}),
    .in_data      ({bank_evt_data[7], bank_evt_data[3]}),
    .in_ready     ({bank_evt_ready[7], bank_evt_ready[3]}),
    .inject_valid (1'b0),
    .inject_data  (96'd0),
    .out_valid    (event_chain_valid[3]),
    .out_data     (event_chain_data[3]),
    .out_ready    (event_chain_ready[3])
  );

  top_merge #(
    .WIDTH        (96),
    .BANK_INPUTS  (2),
    .CHAIN_INPUTS (1)
  ) u_event_merge2 (
    .clk          (clk),
    .rst_n        (spine_rst_n),
    .out_rst_n    (spine_rst_n),
    .scan_en      (scan_en),
    .in_valid     ({event_chain_valid[3], bank_evt_valid[6], bank_evt_valid[2]}),
    .in_data      ({event_chain_data[3], bank_evt_data[6], bank_evt_data[2]}),
    .in_ready     ({event_chain_ready[3], bank_evt_ready[6], bank_evt_ready[2]}),
    .inject_valid (1'b0),
    .inject_data  (96'd0),
    .out_valid    (event_chain_valid[2]),
    .out_data     (event_chain_data[2]),
    .out_ready    (event_chain_ready[2])
  );

  top_merge #(
    .WIDTH        (96),
    .BANK_INPUTS  (2),
    .CHAIN_INPUTS (1)
  ) u_event_merge1 (
    .clk          (clk),
    .rst_n        (spine_rst_n),
    .out_rst_n    (spine_rst_n),
    .scan_en      (scan_en),
    .in_valid     ({event_chain_valid[2], bank_evt_valid[5], bank_evt_valid[1]}),
    .in_data      ({event_chain_data[2], bank_evt_data[5], bank_evt_data[1]}),
    .in_ready     ({event_chain_ready[2], bank_evt_ready[5], bank_evt_ready[1]}),
    .inject_valid (1'b0),
    .inject_data  (96'd0),
    .out_valid    (event_chain_valid[1]),
    .out_data     (event_chain_data[1]),
    .out_ready    (event_chain_ready[1])
  );

  // Column 0 merge, whose output register is the event port
  top_merge #(
    .WIDTH        (96),
    .BANK_INPUTS  (2),
    .CHAIN_INPUTS (1),
    .OUTPUT_SPARE (1'b1)
  ) u_event_merge0 (
    .clk          (clk),
    .rst_n        (spine_rst_n),
    .out_rst_n    (port_rst_n),
    .scan_en      (scan_en),
    .in_valid     ({event_chain_valid[1], bank_evt_valid[4], bank_evt_valid[0]}),
    .in_data      ({event_chain_data[1], bank_evt_data[4], bank_evt_data[0]}),
    .in_ready     ({event_chain_ready[1], bank_evt_ready[4], bank_evt_ready[0]}),
    .inject_valid (reset_event_valid),
    .inject_data  (RESET_EVENT),
    .out_valid    (evt_valid),
    .out_data     (evt_data),
    .out_ready    (evt_ready)
  );

  // Evictions, one merge register in the spine for each column
  logic [3:0]        evict_column_valid;
  logic [3:0][191:0] evict_column_data;
  logic [3:0]        evict_column_ready;

  for (genvar c = 0; c < 4; c++) begin : g_evict_column
    top_merge #(
      .WIDTH        (192),
      .BANK_INPUTS  (2),
      .CHAIN_INPUTS (0)
    ) u_evict_merge (
      .clk          (clk),
      .rst_n        (spine_rst_n),
      .out_rst_n    (spine_rst_n),
      .scan_en      (scan_en),
      .in_valid     ({bank_evict_valid[c+4], bank_evict_valid[c]}),
      .in_data      ({bank_evict_data[c+4], bank_evict_data[c]}),
      .in_ready     ({bank_evict_ready[c+4], bank_evict_ready[c]}),
      .inject_valid (1'b0),
      .inject_data  (192'd0),
      .out_valid    (evict_column_valid[c]),
      .out_data     (evict_column_data[c]),
      .out_ready    (evict_column_ready[c])
    );
  end

  // Centre merge, whose output register is the eviction port. Its chain
  // inputs are staged, because a column's word that went through the bypass
  // and the select into the port entries missed setup at SS (run
  // top_eco_two), and evictions have no latency bound. Their select lines
  // come from registers, eight copies along the word, since the staged
  // top's select still missed by 92.5 ps at global route (run
  // full_signoff_two).
  top_merge #(
    .WIDTH        (192),
    .BANK_INPUTS  (0),
    .CHAIN_INPUTS (4),
    .OUTPUT_SPARE  (1'b1),
    .CHAIN_STAGE   (1'b1),
    .SELECT_COPIES (8)
  ) u_evict_port (
    .clk          (clk),
    .rst_n        (spine_rst_n),
    .out_rst_n    (port_rst_n),
    .scan_en      (scan_en),
    .in_valid     (evict_column_valid),
    .in_data      (evict_column_data),
    .in_ready     (evict_column_ready),
    .inject_valid (1'b0),
    .inject_data  (192'd0),
    .out_valid    (evict_valid),
    .out_data     (evict_data),
    .out_ready    (evict_ready)
  );

  // RESET event
  logic core_ready;

  top_reset_event u_reset_event (
    .clk          (clk),
    .rst_n        (spine_rst_n),
    .sweep_done   (core_ready),
    .evt_valid    (evt_valid),
    .evt_ready    (evt_ready),
    .inject_valid (reset_event_valid),
    .link_open    (link_open)
  );

  // Registers and AHB-Lite slave
  logic        request;
  logic [11:2] request_address;
  logic        request_write;
  logic [8:0]  request_data;
  logic        acknowledge;
  logic [31:0] read_data;

  top_registers u_registers (
    .clk             (clk),
    .rst_n           (spine_rst_n),
    .request         (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .core_ready      (core_ready),
    .bank_init_done  (bank_init_done),
    .bank_flush_busy (bank_flush_busy),
    .stat_arrival    (stat_arrival),
    .stat_ack        (stat_ack),
    .stat_nack       (stat_nack),
    .stat_miss       (stat_miss),
    .stat_duplicate  (stat_duplicate),
    .stat_beyond     (stat_beyond),
    .stat_fill       (stat_fill),
    .stat_evict      (stat_evict),
    .stat_fill_error (stat_fill_error),
    .credit_overrun  (credit_overrun),
    .cfg_enable      (cfg_enable),
    .cfg_nack_k      (cfg_nack_k),
    .cmd_flush       (cmd_flush)
  );

  top_ahb_slave u_ahb_slave (
    .hclk            (hclk),
    .rst_n           (fabric_rst_n),
    .hresetn         (hresetn),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .core_request    (request),
    .request_address (request_address),
    .request_write   (request_write),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .read_data       (read_data),
    .core_ready      (core_ready)
  );

  // Banks: upper row 0 to 3 and lower row 4 to 7, west to east
  sack_bank u_bank0 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .arr_valid       (bank_arr_valid[0]),
    .arr_data        (bank_arr_data),
    .arr_credit      (bank_arr_credit[0]),
    .fill_valid      (bank_fill_valid[0]),
    .fill_data       (bank_fill_data),
    .fill_credit     (bank_fill_credit[0]),
    .evt_valid       (bank_evt_valid[0]),
    .evt_data        (bank_evt_data[0]),
    .evt_ready       (bank_evt_ready[0]),
    .evict_valid     (bank_evict_valid[0]),
    .evict_data      (bank_evict_data[0]),
    .evict_ready     (bank_evict_ready[0]),
    .cfg_enable      (cfg_enable),
    .cfg_nack_k      (cfg_nack_k),
    .cmd_flush       (cmd_flush),
    .init_done       (bank_init_done[0]),
    .flush_busy      (bank_flush_busy[0]),
    .stat_arrival    (stat_arrival[0]),
    .stat_ack        (stat_ack[0]),
    .stat_nack       (stat_nack[0]),
    .stat_miss       (stat_miss[0]),
    .stat_duplicate  (stat_duplicate[0]),
    .stat_beyond     (stat_beyond[0]),
    .stat_fill       (stat_fill[0]),
    .stat_evict      (stat_evict[0]),
    .stat_fill_error (stat_fill_error[0]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (bank_scan_in[0]),
    .scan_out        (bank_scan_out[0])
  );

  sack_bank u_bank1 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .arr_valid       (bank_arr_valid[1]),
    .arr_data        (bank_arr_data),
    .arr_credit      (bank_arr_credit[1]),
    .fill_valid      (bank_fill_valid[1]),
    .fill_data       (bank_fill_data),
    .fill_credit     (bank_fill_credit[1]),
    .evt_valid       (bank_evt_valid[1]),
    .evt_data        (bank_evt_data[1]),
    .evt_ready       (bank_evt_ready[1]),
    .evict_valid     (bank_evict_valid[1]),
    .evict_data      (bank_evict_data[1]),
    .evict_ready     (bank_evict_ready[1]),
    .cfg_enable      (cfg_enable),
    .cfg_nack_k      (cfg_nack_k),
    .cmd_flush       (cmd_flush),
    .init_done       (bank_init_done[1]),
    .flush_busy      (bank_flush_busy[1]),
    .stat_arrival    (stat_arrival[1]),
    .stat_ack        (stat_ack[1]),
    .stat_nack       (stat_nack[1]),
    .stat_miss       (stat_miss[1]),
    .stat_duplicate  (stat_duplicate[1]),
    .stat_beyond     (stat_beyond[1]),
    .stat_fill       (stat_fill[1]),
    .stat_evict      (stat_evict[1]),
    .stat_fill_error (stat_fill_error[1]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (bank_scan_in[1]),
    .scan_out        (bank_scan_out[1])
  );

  sack_bank u_bank2 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .arr_valid       (bank_arr_valid[2]),
    .arr_data        (bank_arr_data),
    .arr_credit      (bank_arr_credit[2]),
    .fill_valid      (bank_fill_valid[2]),
    .fill_data       (bank_fill_data),
    .fill_credit     (bank_fill_credit[2]),
    .evt_valid       (bank_evt_valid[2]),
    .evt_data        (bank_evt_data[2]),
    .evt_ready       (bank_evt_ready[2]),
    .evict_valid     (bank_evict_valid[2]),
    .evict_data      (bank_evict_data[2]),
    .evict_ready     (bank_evict_ready[2]),
    .cfg_enable      (cfg_enable),
    .cfg_nack_k      (cfg_nack_k),
    .cmd_flush       (cmd_flush),
    .init_done       (bank_init_done[2]),
    .flush_busy      (bank_flush_busy[2]),
    .stat_arrival    (stat_arrival[2]),
    .stat_ack        (stat_ack[2]),
    .stat_nack       (stat_nack[2]),
    .stat_miss       (stat_miss[2]),
    .stat_duplicate  (stat_duplicate[2]),
    .stat_beyond     (stat_beyond[2]),
    .stat_fill       (stat_fill[2]),
    .stat_evict      (stat_evict[2]),
    .stat_fill_error (stat_fill_error[2]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (bank_scan_in[2]),
    .scan_out        (bank_scan_out[2])
  );

  sack_bank u_bank3 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .arr_valid       (bank_arr_valid[3]),
    .arr_data        (bank_arr_data),
    .arr_credit      (bank_arr_credit[3]),
    .fill_valid      (bank_fill_valid[3]),
    .fill_data       (bank_fill_data),
    .fill_credit     (bank_fill_credit[3]),
    .evt_valid       (bank_evt_valid[3]),
    .evt_data        (bank_evt_data[3]),
    .evt_ready       (bank_evt_ready[3]),
    .evict_valid     (bank_evict_valid[3]),
    .evict_data      (bank_evict_data[3]),
    .evict_ready     (bank_evict_ready[3]),
    .cfg_enable      (cfg_enable),
    .cfg_nack_k      (cfg_nack_k),
    .cmd_flush       (cmd_flush),
    .init_done       (bank_init_done[3]),
    .flush_busy      (bank_flush_busy[3]),
    .stat_arrival    (stat_arrival[3]),
    .stat_ack        (stat_ack[3]),
    .stat_nack       (stat_nack[3]),
    .stat_miss       (stat_miss[3]),
    .stat_duplicate  (stat_duplicate[3]),
    .stat_beyond     (stat_beyond[3]),
    .stat_fill       (stat_fill[3]),
    .stat_evict      (stat_evict[3]),
    .stat_fill_error (stat_fill_error[3]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (bank_scan_in[3]),
    .scan_out        (bank_scan_out[3])
  );

  sack_bank u_bank4 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .arr_valid       (bank_arr_valid[4]),
    .arr_data        (bank_arr_data),
    .arr_credit      (bank_arr_credit[4]),
    .fill_valid      (bank_fill_valid[4]),
    .fill_data       (bank_fill_data),
    .fill_credit     (bank_fill_credit[4]),
    .evt_valid       (bank_evt_valid[4]),
    .evt_data        (bank_evt_data[4]),
    .evt_ready       (bank_evt_ready[4]),
    .evict_valid     (bank_evict_valid[4]),
    .evict_data      (bank_evict_data[4]),
    .evict_ready     (bank_evict_ready[4]),
    .cfg_enable      (cfg_enable),
    .cfg_nack_k      (cfg_nack_k),
    .cmd_flush       (cmd_flush),
    .init_done       (bank_init_done[4]),
    .flush_busy      (bank_flush_busy[4]),
    .stat_arrival    (stat_arrival[4]),
    .stat_ack        (stat_ack[4]),
    .stat_nack       (stat_nack[4]),
    .stat_miss       (stat_miss[4]),
    .stat_duplicate  (stat_duplicate[4]),
    .stat_beyond     (stat_beyond[4]),
    .stat_fill       (stat_fill[4]),
    .stat_evict      (stat_evict[4]),
    .stat_fill_error (stat_fill_error[4]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (bank_scan_in[4]),
    .scan_out        (bank_scan_out[4])
  );

  sack_bank u_bank5 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .arr_valid       (bank_arr_valid[5]),
    .arr_data        (bank_arr_data),
    .arr_credit      (bank_arr_credit[5]),
    .fill_valid      (bank_fill_valid[5]),
    .fill_data       (bank_fill_data),
    .fill_credit     (bank_fill_credit[5]),
    .evt_valid       (bank_evt_valid[5]),
    .evt_data        (bank_evt_data[5]),
    .evt_ready       (bank_evt_ready[5]),
    .evict_valid     (bank_evict_valid[5]),
    .evict_data      (bank_evict_data[5]),
    .evict_ready     (bank_evict_ready[5]),
    .cfg_enable      (cfg_enable),
    .cfg_nack_k      (cfg_nack_k),
    .cmd_flush       (cmd_flush),
    .init_done       (bank_init_done[5]),
    .flush_busy      (bank_flush_busy[5]),
    .stat_arrival    (stat_arrival[5]),
    .stat_ack        (stat_ack[5]),
    .stat_nack       (stat_nack[5]),
    .stat_miss       (stat_miss[5]),
    .stat_duplicate  (stat_duplicate[5]),
    .stat_beyond     (stat_beyond[5]),
    .stat_fill       (stat_fill[5]),
    .stat_evict      (stat_evict[5]),
    .stat_fill_error (stat_fill_error[5]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (bank_scan_in[5]),
    .scan_out        (bank_scan_out[5])
  );

  sack_bank u_bank6 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .arr_valid       (bank_arr_valid[6]),
    .arr_data        (bank_arr_data),
    .arr_credit      (bank_arr_credit[6]),
    .fill_valid      (bank_fill_valid[6]),
    .fill_data       (bank_fill_data),
    .fill_credit     (bank_fill_credit[6]),
    .evt_valid       (bank_evt_valid[6]),
    .evt_data        (bank_evt_data[6]),
    .evt_ready       (bank_evt_ready[6]),
    .evict_valid     (bank_evict_valid[6]),
    .evict_data      (bank_evict_data[6]),
    .evict_ready     (bank_evict_ready[6]),
    .cfg_enable      (cfg_enable),
    .cfg_nack_k      (cfg_nack_k),
    .cmd_flush       (cmd_flush),
    .init_done       (bank_init_done[6]),
    .flush_busy      (bank_flush_busy[6]),
    .stat_arrival    (stat_arrival[6]),
    .stat_ack        (stat_ack[6]),
    .stat_nack       (stat_nack[6]),
    .stat_miss       (stat_miss[6]),
    .stat_duplicate  (stat_duplicate[6]),
    .stat_beyond     (stat_beyond[6]),
    .stat_fill       (stat_fill[6]),
    .stat_evict      (stat_evict[6]),
    .stat_fill_error (stat_fill_error[6]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (bank_scan_in[6]),
    .scan_out        (bank_scan_out[6])
  );

  sack_bank u_bank7 (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .arr_valid       (bank_arr_valid[7]),
    .arr_data        (bank_arr_data),
    .arr_credit      (bank_arr_credit[7]),
    .fill_valid      (bank_fill_valid[7]),
    .fill_data       (bank_fill_data),
    .fill_credit     (bank_fill_credit[7]),
    .evt_valid       (bank_evt_valid[7]),
    .evt_data        (bank_evt_data[7]),
    .evt_ready       (bank_evt_ready[7]),
    .evict_valid     (bank_evict_valid[7]),
    .evict_data      (bank_evict_data[7]),
    .evict_ready     (bank_evict_ready[7]),
    .cfg_enable      (cfg_enable),
    .cfg_nack_k      (cfg_nack_k),
    .cmd_flush       (cmd_flush),
    .init_done       (bank_init_done[7]),
    .flush_busy      (bank_flush_busy[7]),
    .stat_arrival    (stat_arrival[7]),
    .stat_ack        (stat_ack[7]),
    .stat_nack       (stat_nack[7]),
    .stat_miss       (stat_miss[7]),
    .stat_duplicate  (stat_duplicate[7]),
    .stat_beyond     (stat_beyond[7]),
    .stat_fill       (stat_fill[7]),
    .stat_evict      (stat_evict[7]),
    .stat_fill_error (stat_fill_error[7]),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (bank_scan_in[7]),
    .scan_out        (bank_scan_out[7])
  );

endmodule
