// Bank partition: 512 direct-mapped lines in two SRAM pairs (window and meta
// SRAM each), updated by a five-stage pipeline, one operation a cycle.
// Arrivals and fills come in through credit FIFOs, and events and evictions
// leave through queues whose heads are the port registers. Every port is
// registered next to its pin.
module sack_bank #(
  parameter int EVICT_DEPTH = 6
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         arr_valid,
  input  logic [53:0]  arr_data,
  output logic         arr_credit,
  input  logic         fill_valid,
  input  logic [191:0] fill_data,
  output logic         fill_credit,
  output logic         evt_valid,
  output logic [95:0]  evt_data,
  input  logic         evt_ready,
  output logic         evict_valid,
  output logic [191:0] evict_data,
  input  logic         evict_ready,
  input  logic         cfg_enable,
  input  logic [3:0]   cfg_nack_k,
  input  logic         cmd_flush,
  output logic         init_done,
  output logic         flush_busy,
  output logic         stat_arrival,
  output logic         stat_ack,
  output logic         stat_nack,
  output logic         stat_miss,
  output logic         stat_duplicate,
  output logic         stat_beyond,
  output logic         stat_fill,
  output logic         stat_evict,
  output logic         stat_fill_error,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int ARR_FIFO_DEPTH = 8;
  localparam int FILL_FIFO_DEPTH = 8;
  // A fill's write-back lands four cycles after its read, so a run of
  // EVICT_DEPTH fills to one pair needs EVICT_DEPTH - 3 entries to not stall
  localparam int BUFFER_ENTRIES = (EVICT_DEPTH > 5) ? EVICT_DEPTH - 3 : 2;

  // Pin registers
  logic         rst_n_pin;
  logic         reset;
  logic         arr_valid_pin;
  logic [53:0]  arr_data_pin;
  logic         fill_valid_pin;
  logic [191:0] fill_data_pin;
  logic         evt_ready_pin;
  logic         evict_ready_pin;
  logic         cfg_enable_pin;
  logic [3:0]   cfg_nack_k_pin;
  logic         cmd_flush_pin;
  logic         arr_data_clk;
  logic         fill_data_clk;

  always_ff @(posedge clk) begin
    rst_n_pin <= rst_n;
  end

  assign reset = !rst_n_pin;

  always_ff @(posedge clk) begin
    if (reset) begin
      arr_valid_pin <= 1'b0;
      fill_valid_pin <= 1'b0;
      evt_ready_pin <= 1'b0;
      evict_ready_pin <= 1'b0;
      cfg_enable_pin <= 1'b0;
      cmd_flush_pin <= 1'b0;
    end else begin
      arr_valid_pin <= arr_valid;
      fill_valid_pin <= fill_valid;
      evt_ready_pin <= evt_ready;
      evict_ready_pin <= evict_ready;
      cfg_enable_pin <= cfg_enable;
      cmd_flush_pin <= cmd_flush;
    end
  end

  always_ff @(posedge clk) begin
    cfg_nack_k_pin <= cfg_nack_k;
  end

  sack_clock_gate u_arr_gate (
    .clk         (clk),
    .enable      (arr_valid),
    .test_enable (scan_en),
    .gated_clk   (arr_data_clk)
  );

  always_ff @(posedge arr_data_clk) begin
    arr_data_pin <= arr_data;
  end

  sack_clock_gate u_fill_gate (
    .clk         (clk),
    .enable      (fill_valid),
    .test_enable (scan_en),
    .gated_clk   (fill_data_clk)
  );

  always_ff @(posedge fill_data_clk) begin
    fill_data_pin <= fill_data;
  end

  // Input FIFOs
  logic         arrival_valid;
  logic [53:0]  arrival_data;
  logic         arrival_take;
  logic         fill_head_valid;
  logic [191:0] fill_head_data;
  logic         fill_take;

  bank_input_fifo #(
    .WIDTH (54),
    .DEPTH (ARR_FIFO_DEPTH)
  ) u_arrival_fifo (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_valid   (arr_valid_pin),
    .in_data    (arr_data_pin),
    .take       (arrival_take),
    .head_valid (arrival_valid),
    .head_data  (arrival_data)
  );

  bank_input_fifo #(
    .WIDTH (192),
    .DEPTH (FILL_FIFO_DEPTH)
  ) u_fill_fifo (
    .clk        (clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .in_valid   (fill_valid_pin),
    .in_data    (fill_data_pin),
    .take       (fill_take),
    .head_valid (fill_head_valid),
    .head_data  (fill_head_data)
  );

  // Sweep and flush
  logic       sweep_active;
  logic [7:0] sweep_address;
  logic       flush_valid;
  logic [8:0] flush_line;
  logic       flush_take;
  logic       flush_last;

  bank_sweep u_sweep (
    .clk       (clk),
    .reset     (reset),
    .active    (sweep_active),
    .address   (sweep_address),
    .init_done (init_done)
  );

  bank_flush u_flush (
    .clk            (clk),
    .reset          (reset),
    .start          (cmd_flush_pin),
    .step_taken     (flush_take),
    .last_step_done (flush_last),
    .step_valid     (flush_valid),
    .step_line      (flush_line),
    .busy           (flush_busy)
  );

  // Pipeline signals
  logic                event_push;
  logic [95:0]         event_word;
  logic                event_none;
  logic                evict_push;
  logic [191:0]        evict_word;
  logic                evict_none;
  logic                hold;
  logic                b1_valid;
  logic                b1_fill;
  logic                b1_flush;
  logic [8:0]          b1_line;
  logic [182:0]        b1_payload;
  logic                b1_holder_b2;
  logic                b1_holder_b3;
  logic                b2_valid;
  logic                b2_fill;
  logic                b2_flush;
  logic [8:0]          b2_line;
  logic [182:0]        b2_payload;
  logic                b2_state_valid;
  logic [14:0]         b2_tag;
  logic [23:0]         b2_base;
  logic [7:0]          b2_length;
  logic [7:0]          b2_count;
  logic                b2_nack;
  logic [127:0]        b2_window;
  logic                b2_miss;
  logic                b2_duplicate;
  logic                b2_beyond;
  logic                b2_fresh;
  logic                b2_fill_duplicate;
  logic                b2_evict;
  logic                b2_replace;
  logic                b2_merged;
  logic                b3_valid;
  logic                b3_fill;
  logic                b3_flush;
  logic [8:0]          b3_line;
  logic [182:0]        b3_payload;
  logic                b3_state_valid;
  logic [14:0]         b3_tag;
  logic [23:0]         b3_base;
  logic [7:0]          b3_length;
  logic [7:0]          b3_count;
  logic                b3_nack;
  logic [127:0]        b3_window;
  logic                b3_miss;
  logic                b3_duplicate;
  logic                b3_beyond;
  logic                b3_fresh;
  logic                b3_fill_duplicate;
  logic                b3_evict;
  logic                b3_replace;
  logic [23:0]         b3_prior_base;
  logic                b3_forward_valid;
  logic [14:0]         b3_forward_tag;
  logic [23:0]         b3_forward_base;
  logic [7:0]          b3_forward_length;
  logic [6:0]          b3_forward_count;
  logic                b3_forward_nack;
  logic [127:0]        b3_forward_window;

  // Write buffers and SRAM pairs
  logic [7:0]          buffer_slot_address;
  logic [1:0]          buffer_slot_match;
  logic [1:0]          buffer_full;
  logic [1:0]          buffer_write_new;
  logic [1:0]          buffer_head_valid;
  logic [1:0][7:0]     buffer_head_address;
  logic [1:0][191:0]   buffer_head_word;
  logic [1:0]          buffer_drain;
  logic                slot_take;
  logic [1:0]          buffer_lookup_match;
  logic [1:0][191:0]   buffer_lookup_word;
  logic                write_valid;
  logic                write_pair;
  logic [7:0]          write_address;
  logic [191:0]        write_word;
  logic [1:0]          sram_enable;
  logic [1:0]          sram_write;
  logic [1:0][7:0]     sram_address;
  logic [1:0][191:0]   sram_write_word;
  logic [1:0][191:0]   sram_word;

  for (genvar p = 0; p < 2; p++) begin : g_pair
    bank_write_buffer #(
      .ENTRIES (BUFFER_ENTRIES)
    ) u_write_buffer (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .write_valid    (write_valid && write_pair == 1'(p)),
      .write_address  (write_address),
      .write_word     (write_word),
      .write_new      (buffer_write_new[p]),
      .full           (buffer_full[p]),
      .drain          (buffer_drain[p]),
      .head_valid     (buffer_head_valid[p]),
      .head_address   (buffer_head_address[p]),
      .head_word      (buffer_head_word[p]),
      .slot_address   (buffer_slot_address),
      .slot_take      (slot_take),
      .slot_match     (buffer_slot_match[p]),
      .lookup_match   (buffer_lookup_match[p]),
      .lookup_word    (buffer_lookup_word[p])
    );

    sack_sram_256x128 u_window_sram (
      .clk        (clk),
      .enable     (sram_enable[p]),
      .write      (sram_write[p]),
      .address    (sram_address[p]),
      .write_data (sram_write_word[p][127:0]),
      .read_data  (sram_word[p][127:0])
    );

    sack_sram_256x64 u_meta_sram (
      .clk        (clk),
      .enable     (sram_enable[p]),
      .write      (sram_write[p]),
      .address    (sram_address[p]),
      .write_data (sram_write_word[p][191:128]),
      .read_data  (sram_word[p][191:128])
    );
  end

  // B0
  bank_slot #(
    .EVICT_DEPTH (EVICT_DEPTH)
  ) u_slot (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .sweep_active        (sweep_active),
    .sweep_address       (sweep_address),
    .init_done           (init_done),
    .cfg_enable          (cfg_enable_pin),
    .arrival_valid       (arrival_valid),
    .arrival_data        (arrival_data),
    .fill_valid          (fill_head_valid),
    .fill_data           (fill_head_data),
    .flush_valid         (flush_valid),
    .flush_line          (flush_line),
    .take                (slot_take),
    .arrival_take        (arrival_take),
    .fill_take           (fill_take),
    .flush_take          (flush_take),
    .event_pop           (evt_valid & evt_ready_pin),
    .event_none          (event_none),
    .evict_pop           (evict_valid & evict_ready_pin),
    .evict_none          (evict_none),
    .hold                (hold),
    .b2_valid            (b2_valid),
    .b2_line             (b2_line),
    .b3_valid            (b3_valid),
    .b3_line             (b3_line),
    .b1_valid            (b1_valid),
    .b1_fill             (b1_fill),
    .b1_flush            (b1_flush),
    .b1_line             (b1_line),
    .b1_payload          (b1_payload),
    .b1_holder_b2        (b1_holder_b2),
    .b1_holder_b3        (b1_holder_b3),
    .buffer_slot_address (buffer_slot_address),
    .buffer_slot_match   (buffer_slot_match),
    .buffer_full         (buffer_full),
    .buffer_write_new    (buffer_write_new),
    .buffer_head_valid   (buffer_head_valid),
    .buffer_head_address (buffer_head_address),
    .buffer_head_word    (buffer_head_word),
    .buffer_drain        (buffer_drain),
    .sram_enable         (sram_enable),
    .sram_write          (sram_write),
    .sram_address        (sram_address),
    .sram_write_word     (sram_write_word)
  );

  // B1/B2
  bank_lookup u_lookup (
    .clk                   (clk),
    .reset                 (reset),
    .scan_en               (scan_en),
    .b1_valid              (b1_valid),
    .b1_fill               (b1_fill),
    .b1_flush              (b1_flush),
    .b1_line               (b1_line),
    .b1_payload            (b1_payload),
    .b1_holder_b2          (b1_holder_b2),
    .b1_holder_b3          (b1_holder_b3),
    .hold                  (hold),
    .sram_word             (sram_word),
    .buffer_lookup_match   (buffer_lookup_match),
    .buffer_lookup_word    (buffer_lookup_word),
    .b3_forward_valid      (b3_forward_valid),
    .b3_forward_tag        (b3_forward_tag),
    .b3_forward_base       (b3_forward_base),
    .b3_forward_length     (b3_forward_length),
    .b3_forward_count      (b3_forward_count),
    .b3_forward_nack       (b3_forward_nack),
    .b3_forward_window     (b3_forward_window),
    .b2_valid              (b2_valid),
    .b2_fill               (b2_fill),
    .b2_flush              (b2_flush),
    .b2_line               (b2_line),
    .b2_payload            (b2_payload),
    .b2_state_valid        (b2_state_valid),
    .b2_tag                (b2_tag),
    .b2_base               (b2_base),
    .b2_length             (b2_length),
    .b2_count              (b2_count),
    .b2_nack               (b2_nack),
    .b2_window             (b2_window),
    .b2_miss               (b2_miss),
    .b2_duplicate          (b2_duplicate),
    .b2_beyond             (b2_beyond),
    .b2_fresh              (b2_fresh),
    .b2_fill_duplicate     (b2_fill_duplicate),
    .b2_evict              (b2_evict),
    .b2_replace            (b2_replace),
    .b2_merged             (b2_merged)
  );

  // B3
  bank_advance u_advance (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .b2_valid          (b2_valid),
    .b2_fill           (b2_fill),
    .b2_flush          (b2_flush),
    .b2_line           (b2_line),
    .b2_payload        (b2_payload),
    .b2_state_valid    (b2_state_valid),
    .b2_tag            (b2_tag),
    .b2_base           (b2_base),
    .b2_length         (b2_length),
    .b2_count          (b2_count),
    .b2_nack           (b2_nack),
    .b2_window         (b2_window),
    .b2_miss           (b2_miss),
    .b2_duplicate      (b2_duplicate),
    .b2_beyond         (b2_beyond),
    .b2_fresh          (b2_fresh),
    .b2_fill_duplicate (b2_fill_duplicate),
    .b2_evict          (b2_evict),
    .b2_replace        (b2_replace),
    .b2_merged         (b2_merged),
    .b3_valid          (b3_valid),
    .b3_fill           (b3_fill),
    .b3_flush          (b3_flush),
    .b3_line           (b3_line),
    .b3_payload        (b3_payload),
    .b3_state_valid    (b3_state_valid),
    .b3_tag            (b3_tag),
    .b3_base           (b3_base),
    .b3_length         (b3_length),
    .b3_count          (b3_count),
    .b3_nack           (b3_nack),
    .b3_window         (b3_window),
    .b3_miss           (b3_miss),
    .b3_duplicate      (b3_duplicate),
    .b3_beyond         (b3_beyond),
    .b3_fresh          (b3_fresh),
    .b3_fill_duplicate (b3_fill_duplicate),
    .b3_evict          (b3_evict),
    .b3_replace        (b3_replace),
    .b3_prior_base     (b3_prior_base),
    .b3_forward_valid  (b3_forward_valid),
    .b3_forward_tag    (b3_forward_tag),
    .b3_forward_base   (b3_forward_base),
    .b3_forward_length (b3_forward_length),
    .b3_forward_count  (b3_forward_count),
    .b3_forward_nack   (b3_forward_nack),
    .b3_forward_window (b3_forward_window)
  );

  // B4
  logic b4_arrival;
  logic b4_ack;
  logic b4_nack;
  logic b4_miss;
  logic b4_duplicate;
  logic b4_beyond;
  logic b4_fill;
  logic b4_evict;
  logic b4_fill_error;

  bank_nack_scan u_nack_scan (
    .clk               (clk),
    .reset             (reset),
    .cfg_nack_k        (cfg_nack_k_pin),
    .b3_valid          (b3_valid),
    .b3_fill           (b3_fill),
    .b3_flush          (b3_flush),
    .b3_line           (b3_line),
    .b3_payload        (b3_payload),
    .b3_state_valid    (b3_state_valid),
    .b3_tag            (b3_tag),
    .b3_base           (b3_base),
    .b3_length         (b3_length),
    .b3_count          (b3_count),
    .b3_nack           (b3_nack),
    .b3_window         (b3_window),
    .b3_miss           (b3_miss),
    .b3_duplicate      (b3_duplicate),
    .b3_beyond         (b3_beyond),
    .b3_fresh          (b3_fresh),
    .b3_fill_duplicate (b3_fill_duplicate),
    .b3_evict          (b3_evict),
    .b3_replace        (b3_replace),
    .b3_prior_base     (b3_prior_base),
    .event_push        (event_push),
    .event_word        (event_word),
    .event_none        (event_none),
    .evict_push        (evict_push),
    .evict_word        (evict_word),
    .evict_none        (evict_none),
    .write_valid       (write_valid),
    .write_pair        (write_pair),
    .write_address     (write_address),
    .write_word        (write_word),
    .stat_arrival      (b4_arrival),
    .stat_ack          (b4_ack),
    .stat_nack         (b4_nack),
    .stat_miss         (b4_miss),
    .stat_duplicate    (b4_duplicate),
    .stat_beyond       (b4_beyond),
    .stat_fill         (b4_fill),
    .stat_evict        (b4_evict),
    .stat_fill_error   (b4_fill_error),
    .flush_last        (flush_last)
  );

  // Event and eviction queues
  bank_output_queue #(
    .WIDTH (96),
    .DEPTH (8)
  ) u_event_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (event_push),
    .push_data (event_word),
    .ready     (evt_ready_pin),
    .out_valid (evt_valid),
    .out_data  (evt_data)
  );

  bank_output_queue #(
    .WIDTH (192),
    .DEPTH (EVICT_DEPTH)
  ) u_evict_queue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (evict_push),
    .push_data (evict_word),
    .ready     (evict_ready_pin),
    .out_valid (evict_valid),
    .out_data  (evict_data)
  );

  // Credits and counted occurrences
  always_ff @(posedge clk) begin
    if (reset) begin
      arr_credit <= 1'b0;
      fill_credit <= 1'b0;
      stat_arrival <= 1'b0;
      stat_ack <= 1'b0;
      stat_nack <= 1'b0;
      stat_miss <= 1'b0;
      stat_duplicate <= 1'b0;
      stat_beyond <= 1'b0;
      stat_fill <= 1'b0;
      stat_evict <= 1'b0;
      stat_fill_error <= 1'b0;
    end else begin
      arr_credit <= arrival_take;
      fill_credit <= fill_take;
      stat_arrival <= b4_arrival;
      stat_ack <= b4_ack;
      stat_nack <= b4_nack;
      stat_miss <= b4_miss;
      stat_duplicate <= b4_duplicate;
      stat_beyond <= b4_beyond;
      stat_fill <= b4_fill;
      stat_evict <= b4_evict;
      stat_fill_error <= b4_fill_error;
    end
  end

  // Scan chains are stitched into the netlist, and test_mode only acts on
  // the top's reset synchronizers
  assign scan_out = 4'd0;

  logic unused_test;
  assign unused_test = test_mode ^ (^scan_in);

endmodule
