// Core-domain registers and the core end of the AHB-Lite request handshake.
// An access is made at the rising edge of the synchronized request, only once
// the core is out of reset and the banks have swept their lines, and the
// acknowledge then follows the request in a four-phase handshake. The address,
// data and direction come from the fabric side's holding registers, which are
// stable from launch until the acknowledge has been seen.
module top_registers (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic [11:2] request_address,
  input  logic        request_write,
  input  logic [8:0]  request_data,
  output logic        acknowledge,
  output logic [31:0] read_data,
  output logic        core_ready,
  input  logic [7:0]  bank_init_done,
  input  logic [7:0]  bank_flush_busy,
  input  logic [7:0]  stat_arrival,
  input  logic [7:0]  stat_ack,
  input  logic [7:0]  stat_nack,
  input  logic [7:0]  stat_miss,
  input  logic [7:0]  stat_duplicate,
  input  logic [7:0]  stat_beyond,
  input  logic [7:0]  stat_fill,
  input  logic [7:0]  stat_evict,
  input  logic [7:0]  stat_fill_error,
  input  logic        credit_overrun,
  output logic        cfg_enable,
  output logic [3:0]  cfg_nack_k,
  output logic        cmd_flush
);

  localparam logic [31:0] ID_VALUE = 32'h5ACC_0001;

  // Bank status, registered in the spine
  logic [7:0] init_done;
  logic [7:0] flush_busy;
  logic [7:0] fill_error;
  logic       overrun;
  logic       all_init_done;
  logic       any_flush_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_done <= '0;
      flush_busy <= '0;
      fill_error <= '0;
      overrun <= 1'b0;
      core_ready <= 1'b0;
    end else begin
      init_done <= bank_init_done;
      flush_busy <= bank_flush_busy;
      fill_error <= stat_fill_error;
      overrun <= credit_overrun;
      core_ready <= all_init_done;
    end
  end

  assign all_init_done = &init_done;
  assign any_flush_busy = |flush_busy;

  // Counters
  logic [7:0][7:0]  stat_pulse;
  logic [7:0][7:0]  stat_seen;
  logic [7:0][31:0] counter;

  assign stat_pulse = {stat_evict, stat_fill, stat_beyond, stat_duplicate,
                       stat_miss, stat_nack, stat_ack, stat_arrival};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_seen <= '0;
    end else begin
      stat_seen <= stat_pulse;
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_counter
    top_stat_counter u_counter (
      .clk   (clk),
      .rst_n (rst_n),
      .pulse (stat_seen[j]),
      .count (counter[j])
    );
  end

  // Request edge and acknowledge
  logic request_sync;
  logic request_seen;
  logic access;

  sack_sync u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  assign access = request_sync & !request_seen & core_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_seen <= request_sync;
      acknowledge <= request_sync & (acknowledge | access);
    end
  end

  // Register file
  logic       write;
  logic       flush_pending;
  logic       status_flush_busy;
  logic       flush_start;
  logic [8:0] error;
  logic [8:0] error_clear;

  assign write = access & request_write;
  assign status_flush_busy = any_flush_busy | flush_pending;
  assign flush_start = write && request_address == 10'h003 && request_data[0] && !status_flush_busy;
  assign error_clear = write && request_address == 10'h004 ? request_data[8:0] : 9'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_enable <= 1'b1;
      cfg_nack_k <= 4'd0;
    end else if (write && request_address == 10'h001) begin
      cfg_enable <= request_data[0];
      cfg_nack_k <= request_data[7:4];
    end
  end

  // We hold FLUSH_BUSY from the write until the banks report busy, because
  // their flush_busy reaches us a few cycles after cmd_flush.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_flush <= 1'b0;
      flush_pending <= 1'b0;
    end else begin
      cmd_flush <= flush_start;
      flush_pending <= flush_start | (flush_pending & !any_flush_busy);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= (error & ~error_clear) | {overrun, fill_error};
    end
  end

  // Read data
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (request_address)
      10'h000: read_value = ID_VALUE;
      10'h001: read_value = {24'd0, cfg_nack_k, 3'd0, cfg_enable};
      10'h002: read_value = {30'd0, status_flush_busy, all_init_done};
      10'h004: read_value = {23'd0, error};
      10'h008: read_value = counter[0];
      10'h009: read_value = counter[1];
      10'h00A: read_value = counter[2];
      10'h00B: read_value = counter[3];
      10'h00C: read_value = counter[4];
      10'h00D: read_value = counter[5];
      10'h00E: read_value = counter[6];
      10'h00F: read_value = counter[7];
      default: read_value = '0;
    endcase
  end

  // The read word has no reset: it is loaded only at an access and read by
  // the fabric side only under the handshake, so a core reset that meets a
  // read leaves the word that the access loaded.
  always_ff @(posedge clk) begin
    if (access && !request_write) begin
      read_data <= read_value;
    end
  end

endmodule
