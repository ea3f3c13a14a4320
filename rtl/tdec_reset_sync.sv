// ============================================================
// tdec_reset_sync.sv  Reset synchronizer with asynchronous assertion
// ============================================================

module tdec_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic [STAGES-1:0] stage_n;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      stage_n <= '0;
    end else begin
      stage_n <= {stage_n[STAGES-2:0], 1'b1};
    end
  end

  // Test mode passes the reset pin straight through, so the tester controls the reset.
  assign rst_n = test_mode ? arst_n : stage_n[STAGES-1];

endmodule
