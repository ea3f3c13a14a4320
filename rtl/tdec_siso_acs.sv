// ============================================================
// tdec_siso_acs.sv  Eight-state modulo add-compare-select
// ============================================================

module tdec_siso_acs #(
  parameter bit BACKWARD = 1'b0
) (
  input  logic [7:0][9:0] metric,
  input  logic [3:0][9:0] branch,
  input  logic [3:0][9:0] difference,
  output logic [7:0][9:0] metric_next
);

  // Branch metrics are indexed by the code 2u + p. The two transitions into
  // (or out of) a state carry complementary codes c and 3 - c, so the compare
  // takes the precomputed difference[c] = branch[c] - branch[3 - c] and runs
  // in parallel with the two sums.
  for (genvar state = 0; state < 8; state++) begin : g_state
    localparam int B2 = (state >> 2) & 1;
    localparam int B1 = (state >> 1) & 1;
    localparam int B0 = state & 1;

    // Forward: predecessors (s1, s2, 0) and (s1, s2, 1) of state (a, s1, s2)
    // Backward: successors of state (s1, s2, s3) for input 0 and input 1
    localparam int FIRST  = BACKWARD ? (((B1 ^ B0) << 2) | (B2 << 1) | B1)
                                     : ((state << 1) & 7);
    localparam int SECOND = BACKWARD ? (((B1 ^ B0 ^ 1) << 2) | (B2 << 1) | B1)
                                     : (((state << 1) & 7) | 1);
    localparam int CODE   = BACKWARD ? (B2 ^ B1)
                                     : (((B2 ^ B0) << 1) | (B2 ^ B1));

    logic [9:0] sum_first;
    logic [9:0] sum_second;
    logic [9:0] compare;

    assign sum_first  = metric[FIRST] + branch[CODE];
    assign sum_second = metric[SECOND] + branch[3 - CODE];
    assign compare    = metric[FIRST] - metric[SECOND] + difference[CODE];

    assign metric_next[state] = compare[9] ? sum_second : sum_first;
  end

endmodule
