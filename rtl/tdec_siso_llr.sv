// ============================================================
// tdec_siso_llr.sv  Max-log a-posteriori extrinsic pipeline
// ============================================================

module tdec_siso_llr (
  input  logic                clk,
  input  logic                enable,
  input  logic [7:0][9:0]     alpha,
  input  logic signed [4:0]   parity,
  input  logic [7:0][9:0]     beta,
  output logic signed [12:0]  extrinsic
);

  // alpha and parity arrive one step ahead of beta. The a-priori value A is
  // common to every transition with input 0 and cancels in Lapp - A, so the
  // path sums carry only the parity term.

  // ------------------------------------------------------------
  // Metrics referred to state 0
  // ------------------------------------------------------------
  logic [7:0][9:0]    alpha_relative;
  logic [7:0][9:0]    alpha_delayed;
  logic signed [10:0] alpha_parity [8];
  logic [7:0][9:0]    beta_relative;
  logic signed [4:0]  parity_relative;

  // The parity term is added to alpha a step early to keep the path sums
  // at two operands ahead of the first compare.
  always_ff @(posedge clk) begin
    if (enable) begin
      for (int state = 0; state < 8; state++) begin
        alpha_relative[state] <= alpha[state] - alpha[0];
        beta_relative[state]  <= beta[state] - beta[0];
        alpha_parity[state]   <= 11'(signed'(alpha_relative[state])) + 11'(parity_relative);
      end
      alpha_delayed   <= alpha_relative;
      parity_relative <= parity;
    end
  end

  // ------------------------------------------------------------
  // Path sums and first maximum level
  // ------------------------------------------------------------
  logic signed [11:0] path      [2][8];
  logic signed [11:0] level_one [2][4];
  logic signed [11:0] level_two [2][2];

  for (genvar bit_value = 0; bit_value < 2; bit_value++) begin : g_input
    for (genvar state = 0; state < 8; state++) begin : g_path
      localparam int B2        = (state >> 2) & 1;
      localparam int B1        = (state >> 1) & 1;
      localparam int B0        = state & 1;
      localparam int SUCCESSOR = ((B1 ^ B0 ^ bit_value) << 2) | (B2 << 1) | B1;
      localparam int PARITY    = B2 ^ B1 ^ bit_value;

      logic signed [11:0] forward_term;

      assign forward_term = (PARITY != 0) ? 12'(signed'(alpha_delayed[state])) : 12'(alpha_parity[state]);
      assign path[bit_value][state] = forward_term + 12'(signed'(beta_relative[SUCCESSOR]));
    end

    always_ff @(posedge clk) begin
      if (enable) begin
        for (int pair = 0; pair < 4; pair++) begin
          level_one[bit_value][pair] <= (path[bit_value][2*pair] > path[bit_value][2*pair+1])
                                      ? path[bit_value][2*pair] : path[bit_value][2*pair+1];
        end
        for (int pair = 0; pair < 2; pair++) begin
          level_two[bit_value][pair] <= (level_one[bit_value][2*pair] > level_one[bit_value][2*pair+1])
                                      ? level_one[bit_value][2*pair] : level_one[bit_value][2*pair+1];
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Extrinsic
  // ------------------------------------------------------------
  logic signed [11:0] maximum_zero;
  logic signed [11:0] maximum_one;

  assign maximum_zero = (level_two[0][0] > level_two[0][1]) ? level_two[0][0] : level_two[0][1];
  assign maximum_one  = (level_two[1][0] > level_two[1][1]) ? level_two[1][0] : level_two[1][1];

  always_ff @(posedge clk) begin
    if (enable) begin
      extrinsic <= 13'(maximum_zero) - 13'(maximum_one);
    end
  end

endmodule
