// ============================================================
// tdec_reset_sync.sv  Reset synchronizer with asynchronous assertion
// ============================================================

module tdec_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic meta;
  logic sync_n;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      meta   <= 1'b0;
      sync_n <= 1'b0;
    end else begin
      meta   <= 1'b1;
      sync_n <= meta;
    end
  end

  // Test mode passes the reset pin straight through, so the tester controls the reset.
  assign rst_n = test_mode ? arst_n : sync_n;

endmodule
