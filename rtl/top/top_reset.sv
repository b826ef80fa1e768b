// Reset synchronizers and staging for both clock domains
module top_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic hclk,
  input  logic hresetn,
  input  logic test_mode,
  output logic core_rst_n,
  output logic spine_rst_n,
  output logic port_rst_n,
  output logic fabric_rst_n
);

  logic core_sync_n;
  logic early_rst_n;
  logic fabric_sync_n;

  // Core domain
  sack_sync u_core_sync (
    .clk      (clk),
    .data_in  (rst_n),
    .data_out (core_sync_n)
  );

  assign early_rst_n = test_mode ? rst_n : core_sync_n;

  // The spine stays in reset one cycle longer than the banks' rst_n so that
  // it never samples a bank output from before the bank's own reset.
  always_ff @(posedge clk) begin
    core_rst_n  <= early_rst_n;
    spine_rst_n <= early_rst_n & core_rst_n;
  end

  assign port_rst_n = early_rst_n & spine_rst_n;

  // Fabric domain
  // The slave enters reset through the synchronizer, two to three hclk edges
  // after hresetn falls, but leaves it at the first hclk edge after hresetn
  // rises: AHB-Lite releases HRESETn synchronously to HCLK, and a master may
  // start a transfer in the first cycle after the release.
  sack_sync u_fabric_sync (
    .clk      (hclk),
    .data_in  (hresetn),
    .data_out (fabric_sync_n)
  );

  assign fabric_rst_n = test_mode ? hresetn : hresetn | fabric_sync_n;

endmodule
