// ============================================================
// tdec_reset_sync.sv  Reset synchronizer for both edges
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

  // Assertion is synchronized as well as release, so every output gated
  // by this reset changes only after a clock edge and never inside a
  // neighbour's setup window.
  always_ff @(posedge clk) begin
    stage_n <= {stage_n[STAGES-2:0], arst_n};
  end

  // Test mode passes the reset pin straight through, so the tester controls the reset.
  assign rst_n = test_mode ? arst_n : stage_n[STAGES-1];

endmodule
