// ============================================================
// tdec_qpp.sv  QPP interleaver address generator
// ============================================================

module tdec_qpp (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active,

  input  logic [12:0] k,
  input  logic [8:0]  f1,
  input  logic [9:0]  f2,

  input  logic        restart,
  input  logic        step,

  output logic [12:0] pi,
  output logic [12:0] pi_delayed
);

  // ============================================================
  // Clock gate enables
  // ============================================================

  // The engine's idle condition is folded into every enable, and reset
  // holds the gates open.
  logic open;
  logic step_open;
  logic advance_open;

  assign open         = ~rst_n | active;
  assign step_open    = ~rst_n | (active & step);
  assign advance_open = ~rst_n | (active & (restart | step));

  // ============================================================
  // Block constants
  // ============================================================

  // The constants are recomputed every cycle in three register stages from
  // the block parameters, which are stable long before the first restart.
  logic [13:0] k_ext;
  logic [13:0] sum_f;
  logic [13:0] twice_f2;
  logic [13:0] sum_f_wrap;
  logic [13:0] twice_f2_wrap;
  logic [13:0] d_start;
  logic [13:0] increment;
  logic [13:0] d_start_less_k;
  logic [13:0] increment_less_k;

  assign k_ext         = {1'b0, k};
  assign sum_f_wrap    = sum_f - k_ext;
  assign twice_f2_wrap = twice_f2 - k_ext;

  always_ff @(posedge clk) begin
    if (open) begin
      sum_f    <= 14'(f1) + 14'(f2);
      twice_f2 <= {3'b000, f2, 1'b0};

      d_start   <= sum_f_wrap[13]    ? sum_f    : sum_f_wrap;
      increment <= twice_f2_wrap[13] ? twice_f2 : twice_f2_wrap;

      d_start_less_k   <= d_start - k_ext;
      increment_less_k <= increment - k_ext;
    end
  end

  // ============================================================
  // Incremental pi(j) and d(j)
  // ============================================================

  // d_less_k tracks d - K beside d, so that every mod-K sum below is two
  // adders in parallel and a select on the sign of the wrapped sum.
  logic [12:0] pi_q;
  logic [13:0] d_q;
  logic [13:0] d_less_k;

  logic [12:0] pi_sum;
  logic [13:0] pi_wrap;
  logic [13:0] d_sum;
  logic [13:0] d_wrap;
  logic [13:0] d_wrap_less_k;

  assign pi_sum        = pi_q + d_q[12:0];
  assign pi_wrap       = {1'b0, pi_q} + d_less_k;
  assign d_sum         = d_q + increment;
  assign d_wrap        = d_q + increment_less_k;
  assign d_wrap_less_k = d_less_k + increment_less_k;

  always_ff @(posedge clk) begin
    if (advance_open) begin
      if (!rst_n) begin
        pi_q     <= '0;
        d_q      <= '0;
        d_less_k <= '0;
      end else if (restart) begin
        pi_q     <= '0;
        d_q      <= d_start;
        d_less_k <= d_start_less_k;
      end else begin
        pi_q <= pi_wrap[13] ? pi_sum : pi_wrap[12:0];
        if (d_wrap[13]) begin
          d_q      <= d_sum;
          d_less_k <= d_wrap;
        end else begin
          d_q      <= d_wrap;
          d_less_k <= d_wrap_less_k;
        end
      end
    end
  end

  assign pi = pi_q;

  // ============================================================
  // Delay to step j + 6
  // ============================================================

  logic [6:1][12:0] pi_history;

  always_ff @(posedge clk) begin
    if (step_open) begin
      if (!rst_n) begin
        for (int i = 1; i <= 6; i++) begin
          pi_history[i] <= '0;
        end
      end else begin
        pi_history[1] <= pi_q;
        for (int i = 2; i <= 6; i++) begin
          pi_history[i] <= pi_history[i-1];
        end
      end
    end
  end

  assign pi_delayed = pi_history[6];

  // ============================================================
  // Checks
  // ============================================================

`ifndef SYNTHESIS
  // Nothing is checked before the first reset of at least four cycles in a
  // random-start simulation. A one-cycle reset from a random start does not
  // settle the constants, and the cluster's gate-level runs saw one.
  logic             reset_seen;
  logic [1:0]       reset_cycles;
  logic [2:0][31:0] params_loaded;

  initial begin
    reset_seen   = 1'b0;
    reset_cycles = 2'd0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 2'd0;
    end else if (reset_cycles != 2'd3) begin
      reset_cycles <= reset_cycles + 2'd1;
    end else begin
      reset_seen <= 1'b1;
    end
  end

  // The block constants settle three loads after the block parameters
  // change. While the engine is idle they must be settled already, so the
  // parameters seen at the last three loads must equal the present ones.
  always @(posedge clk) begin
    if (open) begin
      params_loaded <= {params_loaded[1:0], {k, f1, f2}};
    end
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n && !active) begin
      assert (!restart && !step)
        else $error("tdec_qpp: restart or step while the engine is idle");
      assert (params_loaded === {3{{k, f1, f2}}})
        else $error("tdec_qpp: block parameters changed while the engine is idle");
    end
  end
`endif

endmodule
