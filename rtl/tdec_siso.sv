// ============================================================
// tdec_siso.sv  Radix-2 max-log SISO decoder
// ============================================================

module tdec_siso #(
  parameter int SISO_ID = 1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        active,

  // Step and block
  input  logic        step,
  input  logic [12:0] step_count,
  input  logic [12:0] block_k,
  input  logic [7:0]  block_w,
  input  logic [5:0]  block_l,
  input  logic        first_iter,
  input  logic        last_iter,
  input  logic [14:0] tail_sys,
  input  logic [14:0] tail_par,

  // Branch inputs, step j + 6
  input  logic        ch_valid,
  input  logic [4:0]  ch_sys,
  input  logic [4:0]  ch_par1,
  input  logic [4:0]  ch_par2,
  input  logic [31:0] rd1_data,
  input  logic [7:0]  rd2_data,
  input  logic [12:0] pi_delayed,

  // SISO1 writes and hard decisions
  output logic        wr1_valid,
  output logic [10:0] wr1_word,
  output logic [31:0] wr1_data,
  output logic        hd_valid,
  output logic [10:0] hd_word,
  output logic [3:0]  hd_bits,

  // SISO2 writes
  output logic        wr2_valid,
  output logic [12:0] wr2_index,
  output logic [7:0]  wr2_data
);

  localparam logic [79:0] ALPHA_START = {{7{10'h380}}, 10'h000};

  // Branch input fields of a stack entry
  // SISO1: Ls [4:0], Lp1 [9:5], E2 [17:10]
  // SISO2: W1 [7:0], Lp2 [12:8], pi(j) [25:13]
  function automatic logic signed [8:0] field_a_priori(input logic [25:0] fields);
    if (SISO_ID == 1) begin
      return 9'(signed'(fields[4:0])) + 9'(signed'(fields[17:10]));
    end
    return 9'(signed'(fields[7:0]));
  endfunction

  function automatic logic signed [4:0] field_parity(input logic [25:0] fields);
    return (SISO_ID == 1) ? fields[9:5] : fields[12:8];
  endfunction

  // ============================================================
  // Clock gate enable
  // ============================================================

  // Every register of the SISO loads on a step, and the engine's idle
  // condition is folded into that enable. Reset holds the gate open, so
  // the synchronous resets see clock edges.
  logic step_open;

  assign step_open = ~rst_n | (active & step);

  // ============================================================
  // Forward path
  // ============================================================

  // ------------------------------------------------------------
  // Inputs, step j + 6
  // ------------------------------------------------------------
  logic [12:0] forward_index;
  logic        forward_valid;
  logic        word_start;

  assign forward_index = step_count - 13'd6;
  assign forward_valid = (forward_index < block_k);
  assign word_start    = (forward_index[1:0] == 2'd0);

  logic        input_valid;
  logic        input_first;
  logic [5:0]  input_slot;
  logic [25:0] input_fields;

  always_ff @(posedge clk) begin
    if (step_open) begin
      if (!rst_n) begin
        input_valid <= 1'b0;
      end else begin
        input_valid <= forward_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_open) begin
      input_first <= forward_valid && (forward_index == 13'd0);
      input_slot  <= forward_index[5:0];
    end
  end

  if (SISO_ID == 1) begin : g_input_siso1
    // E2 arrives as one word of four indices at the first of them.
    logic [4:0]  sys;
    logic [4:0]  parity;
    logic [7:0]  extrinsic;
    logic [23:0] extrinsic_hold;

    always_ff @(posedge clk) begin
      if (step_open) begin
        sys    <= ch_sys;
        parity <= ch_par1;
        if (word_start) begin
          extrinsic      <= rd1_data[7:0];
          extrinsic_hold <= rd1_data[31:8];
        end else begin
          extrinsic      <= extrinsic_hold[7:0];
          extrinsic_hold <= {8'd0, extrinsic_hold[23:8]};
        end
      end
    end

    assign input_fields = {8'd0, extrinsic, parity, sys};
  end else begin : g_input_siso2
    always_ff @(posedge clk) begin
      if (step_open) begin
        input_fields <= {pi_delayed, ch_par2, rd2_data};
      end
    end
  end

  // ------------------------------------------------------------
  // Branch metrics and forward recursion, step j + 8
  // ------------------------------------------------------------
  logic [3:0][9:0] input_branch;
  logic [3:0][9:0] input_difference;

  tdec_siso_branch u_forward_branch (
    .a_priori   (field_a_priori(input_fields)),
    .parity     (field_parity(input_fields)),
    .branch     (input_branch),
    .difference (input_difference)
  );

  logic            forward_write;
  logic [5:0]      forward_slot;
  logic [25:0]     forward_fields;
  logic [3:0][9:0] forward_branch;
  logic [3:0][9:0] forward_difference;
  logic [7:0][9:0] alpha;
  logic [7:0][9:0] alpha_next;

  always_ff @(posedge clk) begin
    if (step_open) begin
      if (!rst_n) begin
        forward_write <= 1'b0;
      end else begin
        forward_write <= input_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_open) begin
      forward_slot       <= input_slot;
      forward_fields     <= input_fields;
      forward_branch     <= input_branch;
      forward_difference <= input_difference;
      alpha              <= input_first ? ALPHA_START : alpha_next;
    end
  end

  tdec_siso_acs #(
    .BACKWARD (1'b0)
  ) u_forward_acs (
    .metric      (alpha),
    .branch      (forward_branch),
    .difference  (forward_difference),
    .metric_next (alpha_next)
  );

  // ============================================================
  // Forward-pass stack
  // ============================================================
  // Slot j mod 64 is written at step j + 8 and read back at step
  // t_w(j) - 12. The read of slot 32w comes one step before the forward
  // write of index 32w + 64 that reuses it, so neither side may move.
  logic         read_valid;
  logic [5:0]   read_slot;
  logic [127:0] stack_data;

  tdec_siso_stack u_stack (
    .clk   (clk),
    .rst_n (rst_n),
    .wen   (step & forward_write),
    .waddr (forward_slot),
    .wdata ({22'd0, forward_fields, alpha}),
    .ren   (step & read_valid),
    .raddr (read_slot),
    .rdata (stack_data)
  );

  // ============================================================
  // Backward path
  // ============================================================

  // ------------------------------------------------------------
  // Window sequence, step t_w(k) - 13
  // ------------------------------------------------------------
  logic        next_valid;
  logic [12:0] next_index;
  logic [7:0]  next_window;
  logic        next_first;
  logic        next_last;
  logic        next_last_window;

  tdec_siso_window u_read_window (
    .nominal     (step_count - 13'd7),
    .block_w     (block_w),
    .block_l     (block_l),
    .valid       (next_valid),
    .index       (next_index),
    .window      (next_window),
    .first       (next_first),
    .last        (next_last),
    .last_window (next_last_window)
  );

  // ------------------------------------------------------------
  // Control pipeline, steps t_w(k) - 12 to t_w(k) - 9
  // ------------------------------------------------------------
  // Stage 0 issues the stack read, stage 2 loads the start metrics of a
  // window and stage 3 runs the backward step.
  logic [3:0]      stage_valid;
  logic [2:0]      stage_first;
  logic [3:0]      stage_last;
  logic [2:0]      stage_last_window;
  logic [3:0][7:0] stage_window;

  always_ff @(posedge clk) begin
    if (step_open) begin
      if (!rst_n) begin
        stage_valid <= '0;
      end else begin
        stage_valid <= {stage_valid[2:0], next_valid};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_open) begin
      stage_first       <= {stage_first[1:0], next_first};
      stage_last        <= {stage_last[2:0], next_last};
      stage_last_window <= {stage_last_window[1:0], next_last_window};
      stage_window      <= {stage_window[2:0], next_window};
      read_slot         <= next_index[5:0];
    end
  end

  assign read_valid = stage_valid[0];

  // ------------------------------------------------------------
  // Stack entry and branch metrics, step t_w(k) - 10
  // ------------------------------------------------------------
  logic [7:0][9:0] entry_alpha;
  logic [25:0]     entry_fields;

  always_ff @(posedge clk) begin
    if (step_open) begin
      entry_alpha  <= stack_data[79:0];
      entry_fields <= stack_data[105:80];
    end
  end

  logic [3:0][9:0] entry_branch;
  logic [3:0][9:0] entry_difference;

  tdec_siso_branch u_backward_branch (
    .a_priori   (field_a_priori(entry_fields)),
    .parity     (field_parity(entry_fields)),
    .branch     (entry_branch),
    .difference (entry_difference)
  );

  // ------------------------------------------------------------
  // Window start metrics
  // ------------------------------------------------------------
  logic [7:0][9:0] seed_metric;
  logic [7:0][9:0] term_metric;
  logic [7:0][9:0] start_metric;
  logic            load_start;

  tdec_siso_term u_term (
    .clk         (clk),
    .enable      (step_open),
    .step_count  (step_count),
    .tail_sys    (tail_sys),
    .tail_par    (tail_par),
    .term_metric (term_metric)
  );

  assign start_metric = stage_last_window[2] ? term_metric : seed_metric;
  assign load_start   = stage_valid[2] & stage_first[2];

  // ------------------------------------------------------------
  // Backward recursion, step t_w(k) - 9
  // ------------------------------------------------------------
  logic [3:0][9:0] backward_branch;
  logic [3:0][9:0] backward_difference;
  logic [7:0][9:0] beta;
  logic [7:0][9:0] beta_next;

  always_ff @(posedge clk) begin
    if (step_open) begin
      backward_branch     <= entry_branch;
      backward_difference <= entry_difference;
      beta                <= load_start ? start_metric : beta_next;
    end
  end

  tdec_siso_acs #(
    .BACKWARD (1'b1)
  ) u_backward_acs (
    .metric      (beta),
    .branch      (backward_branch),
    .difference  (backward_difference),
    .metric_next (beta_next)
  );

  // ------------------------------------------------------------
  // Seeds
  // ------------------------------------------------------------
  logic window_end;

  assign window_end = stage_valid[3] & stage_last[3] & (stage_window[3] != 8'd0);

  tdec_siso_seed u_seed (
    .clk          (clk),
    .rst_n        (rst_n),
    .active       (active),
    .step         (step),
    .first_iter   (first_iter),
    .read_request (next_valid & next_first & ~next_last_window & ~first_iter),
    .read_window  (next_window),
    .end_valid    (window_end),
    .end_window   (stage_window[3] - 8'd1),
    .end_metric   (beta_next),
    .seed_metric  (seed_metric)
  );

  // ============================================================
  // A-posteriori value and extrinsic
  // ============================================================
  logic signed [12:0] extrinsic;

  tdec_siso_llr u_llr (
    .clk       (clk),
    .enable    (step_open),
    .alpha     (entry_alpha),
    .parity    (field_parity(entry_fields)),
    .beta      (beta),
    .extrinsic (extrinsic)
  );

  // ------------------------------------------------------------
  // A-priori delay, steps t_w(k) - 9 to t_w(k) - 5
  // ------------------------------------------------------------
  logic signed [8:0] a_priori_delay [5];

  always_ff @(posedge clk) begin
    if (step_open) begin
      a_priori_delay[0] <= field_a_priori(entry_fields);
      for (int stage = 1; stage < 5; stage++) begin
        a_priori_delay[stage] <= a_priori_delay[stage-1];
      end
    end
  end

  // ------------------------------------------------------------
  // Scaling and hard decision, step t_w(k) - 5
  // ------------------------------------------------------------
  logic signed [14:0] scaled_sum;
  logic signed [11:0] scaled;
  logic signed [13:0] a_posteriori;
  logic               hard;

  assign scaled_sum   = 15'sd3 * 15'(extrinsic) + 15'sd2;
  assign a_posteriori = 14'(extrinsic) + 14'(a_priori_delay[4]);

  always_ff @(posedge clk) begin
    if (step_open) begin
      scaled <= 12'(scaled_sum >>> 2);
      hard   <= a_posteriori[13];
    end
  end

  // ------------------------------------------------------------
  // Written value, step t_w(k) - 4
  // ------------------------------------------------------------
  logic signed [12:0] written;
  logic [7:0]         value;

  if (SISO_ID == 1) begin : g_written_siso1
    logic [4:0] sys_delay [6];

    always_ff @(posedge clk) begin
      if (step_open) begin
        sys_delay[0] <= entry_fields[4:0];
        for (int stage = 1; stage < 6; stage++) begin
          sys_delay[stage] <= sys_delay[stage-1];
        end
      end
    end

    assign written = 13'(scaled) + 13'(signed'(sys_delay[5]));
  end else begin : g_written_siso2
    assign written = 13'(scaled);
  end

  always_ff @(posedge clk) begin
    if (step_open) begin
      if (written > 13'sd127) begin
        value <= 8'sd127;
      end else if (written < -13'sd127) begin
        value <= -8'sd127;
      end else begin
        value <= written[7:0];
      end
    end
  end

  // ------------------------------------------------------------
  // Write delay, steps t_w(k) - 3 to t_w(k) - 1
  // ------------------------------------------------------------
  logic [1:0][7:0] value_delay;
  logic [2:0]      hard_delay;

  always_ff @(posedge clk) begin
    if (step_open) begin
      value_delay <= {value_delay[0], value};
      hard_delay  <= {hard_delay[1:0], hard};
    end
  end

  // ============================================================
  // Write requests, step t_w(k)
  // ============================================================
  logic        out_valid;
  logic [12:0] out_index;

  tdec_siso_window u_write_window (
    .nominal     (step_count - 13'd19),
    .block_w     (block_w),
    .block_l     (block_l),
    .valid       (out_valid),
    .index       (out_index),
    .window      (),
    .first       (),
    .last        (),
    .last_window ()
  );

  if (SISO_ID == 1) begin : g_write_siso1
    // Indices 4m + 3 down to 4m arrive on consecutive steps, so the word
    // and its hard decisions are shifted in and issued with index 4m.
    always_ff @(posedge clk) begin
      if (step_open) begin
        if (!rst_n) begin
          wr1_valid <= 1'b0;
          hd_valid  <= 1'b0;
        end else begin
          wr1_valid <= out_valid & (out_index[1:0] == 2'd0);
          hd_valid  <= out_valid & (out_index[1:0] == 2'd0) & last_iter;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (step_open) begin
        wr1_word <= out_index[12:2];
        wr1_data <= {wr1_data[23:0], value_delay[1]};
        hd_bits  <= {hd_bits[2:0], hard_delay[2]};
      end
    end

    assign hd_word   = wr1_word;
    assign wr2_valid = 1'b0;
    assign wr2_index = '0;
    assign wr2_data  = '0;
  end else begin : g_write_siso2
    always_ff @(posedge clk) begin
      if (step_open) begin
        if (!rst_n) begin
          wr2_valid <= 1'b0;
        end else begin
          wr2_valid <= out_valid;
        end
      end
    end

    logic [12:0] index_delay [9];

    always_ff @(posedge clk) begin
      if (step_open) begin
        index_delay[0] <= entry_fields[25:13];
        for (int stage = 1; stage < 9; stage++) begin
          index_delay[stage] <= index_delay[stage-1];
        end
        wr2_index <= index_delay[8];
        wr2_data  <= value_delay[1];
      end
    end

    assign wr1_valid = 1'b0;
    assign wr1_word  = '0;
    assign wr1_data  = '0;
    assign hd_valid  = 1'b0;
    assign hd_word   = '0;
    assign hd_bits   = '0;
  end

  // ============================================================
  // Interface checks
  // ============================================================
`ifndef SYNTHESIS
  // A random-start simulation holds arbitrary state until the first reset,
  // so nothing is checked before rst_n has been seen low.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n && step) begin
      assert (ch_valid == forward_valid)
        else $error("tdec_siso: ch_valid disagrees with step %0d", step_count);
    end
  end

  // A step while the engine is idle would be lost in the gate enable
  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (active || !step)
        else $error("tdec_siso: step while the engine is idle");
    end
  end
`endif

endmodule
