// ============================================================
// tdec_siso_branch.sv  One-sided branch metrics and differences
// ============================================================

module tdec_siso_branch (
  input  logic signed [8:0] a_priori,
  input  logic signed [4:0] parity,
  output logic [3:0][9:0]   branch,
  output logic [3:0][9:0]   difference
);

  logic signed [9:0] a_value;
  logic signed [9:0] p_value;
  logic signed [9:0] sum;

  assign a_value = 10'(a_priori);
  assign p_value = 10'(parity);
  assign sum     = a_value + p_value;

  // Metrics by code 2u + p
  assign branch[0] = sum;
  assign branch[1] = a_value;
  assign branch[2] = p_value;
  assign branch[3] = '0;

  // Metric of code c minus metric of code 3 - c
  assign difference[0] = sum;
  assign difference[1] = a_value - p_value;
  assign difference[2] = p_value - a_value;
  assign difference[3] = -sum;

endmodule
