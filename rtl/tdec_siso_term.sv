// ============================================================
// tdec_siso_term.sv  Termination metrics from the tail steps
// ============================================================

module tdec_siso_term (
  input  logic            clk,
  input  logic            enable,
  input  logic [12:0]     step_count,
  input  logic [14:0]     tail_sys,
  input  logic [14:0]     tail_par,
  output logic [7:0][9:0] term_metric
);

  // Tail steps K + 2, K + 1 and K run at iteration steps 0, 1 and 2.
  logic            active;
  logic [1:0]      tail_step;
  logic [9:0]      a_value;
  logic [9:0]      p_value;
  logic [3:0][9:0] following;

  assign active    = (step_count[12:2] == 11'd0) && (step_count[1:0] != 2'd3);
  assign tail_step = 2'd2 - step_count[1:0];
  assign a_value   = 10'(signed'(tail_sys[5*tail_step +: 5]));
  assign p_value   = 10'(signed'(tail_par[5*tail_step +: 5]));

  // Successor metrics, beta_(K+3) at the first tail step
  for (genvar state = 0; state < 4; state++) begin : g_following
    assign following[state] = (step_count[1:0] != 2'd0) ? term_metric[state]
                            : (state == 0)              ? 10'd0
                            :                             10'h380;
  end

  for (genvar state = 0; state < 8; state++) begin : g_state
    localparam int B2 = (state >> 2) & 1;
    localparam int B1 = (state >> 1) & 1;
    localparam int B0 = state & 1;

    // Termination input c = s2 xor s3 keeps a = 0, so the successor is state / 2.
    localparam int INPUT  = B1 ^ B0;
    localparam int PARITY = B2 ^ B0;

    logic [9:0] branch;

    assign branch = ((INPUT != 0) ? 10'd0 : a_value) + ((PARITY != 0) ? 10'd0 : p_value);

    always_ff @(posedge clk) begin
      if (enable && active) begin
        term_metric[state] <= following[state >> 1] + branch;
      end
    end
  end

endmodule
