// The AHB-Lite slave launches each supported access to the core at the end of
// its first data-phase cycle, or later once the previous request's acknowledge
// has fallen, and ends the data phase when the acknowledge rises. The address,
// data and direction are loaded into holding registers only at launch and have
// no reset, so a request cut short by a fabric reset still completes in the
// core with its own values. An unsupported access, or one that meets a core in
// reset or sweeping, gets the two-cycle ERROR response. The slave enters its
// own reset two to three hclk edges after hresetn falls, but the request level
// into the core is gated by hresetn itself, so nothing that the slave samples
// from the fall on (an address phase, or write data that a master in reset
// drives) starts or shapes an access in the core.
module top_ahb_slave (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        hresetn,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // NONSEQ and SEQ are taken alike, and no register has a bit above 8
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        core_request,
  output logic [11:2] request_address,
  output logic        request_write,
  output logic [8:0]  request_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data,
  input  logic        core_ready
);

  // Four cycles with the acknowledge low cover the slowest acknowledge that a
  // request cut short by our own reset can still raise in the core.
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  typedef enum logic [2:0] {
    IDLE,
    FIRST,
    DEFER,
    WAIT,
    DONE,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state;
  state_t state_next;
  logic   request;

  // Synchronizers
  logic acknowledge_sync;
  logic core_ready_sync;

  sack_sync u_acknowledge_sync (
    .clk      (hclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  sack_sync u_core_ready_sync (
    .clk      (hclk),
    .data_in  (core_ready),
    .data_out (core_ready_sync)
  );

  // Settling after reset
  logic [2:0] settle_count;
  logic       settled;

  assign settled = settle_count == SETTLE_CYCLES;

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= acknowledge_sync ? 3'd0 : settle_count + 3'd1;
    end
  end

  // Address phase
  logic        accept;
  logic        supported;
  logic [11:2] phase_address;
  logic        phase_write;

  assign accept = ahb_hsel & ahb_htrans[1] & ahb_hready & ahb_hreadyout;
  assign supported = ahb_hsize == 3'b010 && ahb_haddr[1:0] == 2'b00;

  always_ff @(posedge hclk) begin
    if (accept) begin
      phase_address <= ahb_haddr[11:2];
      phase_write <= ahb_hwrite;
    end
  end

  // Write data from the first data-phase cycle
  logic [8:0] phase_data;

  always_ff @(posedge hclk) begin
    if (state == FIRST) begin
      phase_data <= ahb_hwdata[8:0];
    end
  end

  // Launch and response
  logic can_launch;
  logic launch;

  assign can_launch = settled & !acknowledge_sync;
  assign launch = (state == FIRST || state == DEFER) && can_launch && core_ready_sync;

  always_comb begin
    state_next = state;
    case (state)
      FIRST, DEFER: begin
        if (!can_launch) begin
          state_next = DEFER;
        end else if (core_ready_sync) begin
          state_next = WAIT;
        end else begin
          state_next = ERROR_FIRST;
        end
      end
      WAIT: begin
        if (acknowledge_sync) begin
          state_next = DONE;
        end else if (!core_ready_sync) begin
          state_next = ERROR_FIRST;
        end
      end
      ERROR_FIRST: begin
        state_next = ERROR_LAST;
      end
      default: begin
        if (!accept) begin
          state_next = IDLE;
        end else if (supported) begin
          state_next = FIRST;
        end else begin
          state_next = ERROR_FIRST;
        end
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state <= IDLE;
      request <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else begin
      state <= state_next;
      request <= launch || (request && state_next == WAIT);
      ahb_hreadyout <= state_next == IDLE || state_next == DONE || state_next == ERROR_LAST;
      ahb_hresp <= state_next == ERROR_FIRST || state_next == ERROR_LAST;
    end
  end

  // A request that the fall of hresetn cuts short may still have reached the
  // core's synchronizer, and then completes there with its own values.
  assign core_request = request & hresetn;

  always_ff @(posedge hclk) begin
    if (launch) begin
      request_address <= phase_address;
      request_write <= phase_write;
      request_data <= state == FIRST ? ahb_hwdata[8:0] : phase_data;
    end
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if (state == WAIT && acknowledge_sync) begin
      ahb_hrdata <= read_data;
    end
  end

endmodule
