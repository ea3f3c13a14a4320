// ============================================================
// tdec_engine.sv  Turbo decoder engine partition
// ============================================================

module tdec_engine (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  input  logic         ld_valid,
  input  logic         ld_desc,
  input  logic         ld_last,
  input  logic         ld_err,
  input  logic [119:0] ld_data,

  output logic         hd_req,
  input  logic         hd_grant,
  input  logic         hd_credit,
  output logic         hd_valid,
  output logic [63:0]  hd_data,
  output logic [7:0]   hd_keep,
  output logic         hd_last,
  output logic [15:0]  hd_user,

  output logic         ctl_busy,
  input  logic         ctl_stat_clear,
  output logic [15:0]  ctl_iter_max
);

  // ============================================================
  // Reset pipeline
  // ============================================================

  logic [1:0] reset_pipe;
  logic       rst_n;

  always_ff @(posedge core_clk) begin
    reset_pipe <= {reset_pipe[0], core_rst_n};
  end

  // Test mode bypasses the pipeline, so the tester controls the reset.
  assign rst_n = test_mode ? core_rst_n : reset_pipe[1];

  // ============================================================
  // Input pin registers
  // ============================================================

  logic         ld_valid_q;
  logic         ld_desc_q;
  logic         ld_last_q;
  logic         ld_err_q;
  logic [119:0] ld_data_q;
  logic         hd_grant_q;
  logic         hd_credit_q;
  logic         stat_clear_q;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ld_valid_q   <= 1'b0;
      hd_grant_q   <= 1'b0;
      hd_credit_q  <= 1'b0;
      stat_clear_q <= 1'b0;
    end else begin
      ld_valid_q   <= ld_valid;
      hd_grant_q   <= hd_grant;
      hd_credit_q  <= hd_credit;
      stat_clear_q <= ctl_stat_clear;
    end
  end

  always_ff @(posedge core_clk) begin
    ld_desc_q <= ld_desc;
    ld_last_q <= ld_last;
    ld_err_q  <= ld_err;
    ld_data_q <= ld_data;
  end

  // ============================================================
  // Idle condition
  // ============================================================

  // Every unit clocks from core_clk, and synthesis gates its registers by
  // their enables, one gate deep. The SISOs, the QPP generator and the
  // extrinsic store load nothing while the engine is idle, so active is
  // folded into their enables, and their checks fail on a load while idle.
  // The control, channel buffer and read-out registers load while idle and
  // keep their own enables.
  logic ctrl_busy;
  logic active;

  assign active = ctrl_busy;

  // ============================================================
  // Block control
  // ============================================================

  logic         load_write;
  logic [9:0]   load_beat;
  logic [12:0]  block_bits;
  logic [7:0]   window_count;
  logic [5:0]   last_length;
  logic [8:0]   qpp_f1;
  logic [9:0]   qpp_f2;
  logic [14:0]  tag;
  logic [59:0]  tail_values;
  logic         stall;
  logic         block_start;
  logic         step;
  logic [12:0]  step_count;
  logic         read_active;
  logic         iter_start;
  logic         first_iter;
  logic         last_iter;
  logic         frame_start;
  logic         frame_error;
  logic         frame_done;
  logic [15:0]  iter_max;

  tdec_engine_ctrl u_ctrl (
    .clk          (core_clk),
    .rst_n        (rst_n),
    .ld_valid     (ld_valid_q),
    .ld_desc      (ld_desc_q),
    .ld_last      (ld_last_q),
    .ld_err       (ld_err_q),
    .ld_data      (ld_data_q[59:0]),
    .load_write   (load_write),
    .load_beat    (load_beat),
    .block_bits   (block_bits),
    .window_count (window_count),
    .last_length  (last_length),
    .qpp_f1       (qpp_f1),
    .qpp_f2       (qpp_f2),
    .tag          (tag),
    .tail_values  (tail_values),
    .stall        (stall),
    .block_start  (block_start),
    .step         (step),
    .step_count   (step_count),
    .read_active  (read_active),
    .iter_start   (iter_start),
    .first_iter   (first_iter),
    .last_iter    (last_iter),
    .frame_start  (frame_start),
    .frame_error  (frame_error),
    .frame_done   (frame_done),
    .busy         (ctrl_busy),
    .stat_clear   (stat_clear_q),
    .iter_max     (iter_max)
  );

  // ============================================================
  // Tail pairs
  // ============================================================

  // Tail beat triple n holds d0, d1 and d2 of position K + n. Each SISO
  // takes its three pairs with tail step K in bits 4:0.
  logic [4:0] tail_d0 [0:3];
  logic [4:0] tail_d1 [0:3];
  logic [4:0] tail_d2 [0:3];

  for (genvar position = 0; position < 4; position++) begin : g_tail
    assign tail_d0[position] = tail_values[15*position +: 5];
    assign tail_d1[position] = tail_values[15*position + 5 +: 5];
    assign tail_d2[position] = tail_values[15*position + 10 +: 5];
  end

  logic [14:0] siso1_tail_sys;
  logic [14:0] siso1_tail_par;
  logic [14:0] siso2_tail_sys;
  logic [14:0] siso2_tail_par;

  assign siso1_tail_sys = {tail_d1[1], tail_d2[0], tail_d0[0]};
  assign siso1_tail_par = {tail_d2[1], tail_d0[1], tail_d1[0]};
  assign siso2_tail_sys = {tail_d1[3], tail_d2[2], tail_d0[2]};
  assign siso2_tail_par = {tail_d2[3], tail_d0[3], tail_d1[2]};

  // ============================================================
  // Channel buffers
  // ============================================================

  logic         ch_valid;
  logic [4:0]   ch_sys;
  logic [4:0]   ch_par1;
  logic [4:0]   ch_par2;
  logic         hd_write;
  logic [6:0]   hd_write_word;
  logic [63:0]  hd_write_data;
  logic         hd_write_accept;
  logic         ro_read;
  logic [6:0]   ro_read_word;
  logic         ro_valid;
  logic [63:0]  ro_data;

  tdec_chanbuf u_chanbuf (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .load_write      (load_write),
    .load_beat       (load_beat),
    .load_data       (ld_data_q),
    .block_bits      (block_bits),
    .step            (step),
    .step_count      (step_count),
    .read_active     (read_active),
    .ch_valid        (ch_valid),
    .ch_sys          (ch_sys),
    .ch_par1         (ch_par1),
    .ch_par2         (ch_par2),
    .hd_write        (hd_write),
    .hd_write_word   (hd_write_word),
    .hd_write_data   (hd_write_data),
    .hd_write_accept (hd_write_accept),
    .ro_read         (ro_read),
    .ro_read_word    (ro_read_word),
    .ro_valid        (ro_valid),
    .ro_data         (ro_data)
  );

  // ============================================================
  // Extrinsic store load words
  // ============================================================

  // Beat b initializes words 2b and 2b + 1 with W1 = Ls and E2 = 0.
  logic         ld_wr_valid;
  logic [10:0]  ld_wr_word;
  logic [127:0] ld_wr_data;

  assign ld_wr_valid = load_write;
  assign ld_wr_word  = {load_beat, 1'b0};

  for (genvar index = 0; index < 8; index++) begin : g_load_word
    assign ld_wr_data[16*index +: 8]     = {{3{ld_data_q[15*index + 4]}}, ld_data_q[15*index +: 5]};
    assign ld_wr_data[16*index + 8 +: 8] = 8'd0;
  end

  // ============================================================
  // QPP address generator
  // ============================================================

  logic [12:0]  pi;
  logic [12:0]  pi_delayed;

  tdec_qpp u_qpp (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .active     (active),
    .k          (block_bits),
    .f1         (qpp_f1),
    .f2         (qpp_f2),
    .restart    (iter_start),
    .step       (step),
    .pi         (pi),
    .pi_delayed (pi_delayed)
  );

  // ============================================================
  // Extrinsic store reads
  // ============================================================

  logic         rd1_valid;
  logic [10:0]  rd1_word;
  logic         rd2_valid;
  logic [12:0]  rd2_index;

  assign rd1_valid = read_active & (step_count[1:0] == 2'd0);
  assign rd1_word  = step_count[12:2];
  assign rd2_valid = read_active;
  assign rd2_index = pi;

  // ============================================================
  // SISOs
  // ============================================================

  logic [31:0]  rd1_data;
  logic [7:0]   rd2_data;
  logic         wr1_valid;
  logic [10:0]  wr1_word;
  logic [31:0]  wr1_data;
  logic         wr2_valid;
  logic [12:0]  wr2_index;
  logic [7:0]   wr2_data;
  logic         siso1_hd_valid;
  logic [10:0]  siso1_hd_word;
  logic [3:0]   siso1_hd_bits;

  tdec_siso #(
    .SISO_ID (1)
  ) u_siso1 (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .active     (active),
    .step       (step),
    .step_count (step_count),
    .block_k    (block_bits),
    .block_w    (window_count),
    .block_l    (last_length),
    .first_iter (first_iter),
    .last_iter  (last_iter),
    .tail_sys   (siso1_tail_sys),
    .tail_par   (siso1_tail_par),
    .ch_valid   (ch_valid),
    .ch_sys     (ch_sys),
    .ch_par1    (ch_par1),
    .ch_par2    (ch_par2),
    .rd1_data   (rd1_data),
    .rd2_data   (rd2_data),
    .pi_delayed (pi_delayed),
    .wr1_valid  (wr1_valid),
    .wr1_word   (wr1_word),
    .wr1_data   (wr1_data),
    .hd_valid   (siso1_hd_valid),
    .hd_word    (siso1_hd_word),
    .hd_bits    (siso1_hd_bits),
    .wr2_valid  (),
    .wr2_index  (),
    .wr2_data   ()
  );

  tdec_siso #(
    .SISO_ID (2)
  ) u_siso2 (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .active     (active),
    .step       (step),
    .step_count (step_count),
    .block_k    (block_bits),
    .block_w    (window_count),
    .block_l    (last_length),
    .first_iter (first_iter),
    .last_iter  (last_iter),
    .tail_sys   (siso2_tail_sys),
    .tail_par   (siso2_tail_par),
    .ch_valid   (ch_valid),
    .ch_sys     (ch_sys),
    .ch_par1    (ch_par1),
    .ch_par2    (ch_par2),
    .rd1_data   (rd1_data),
    .rd2_data   (rd2_data),
    .pi_delayed (pi_delayed),
    .wr1_valid  (),
    .wr1_word   (),
    .wr1_data   (),
    .hd_valid   (),
    .hd_word    (),
    .hd_bits    (),
    .wr2_valid  (wr2_valid),
    .wr2_index  (wr2_index),
    .wr2_data   (wr2_data)
  );

  // ============================================================
  // Extrinsic store
  // ============================================================

  tdec_extstore u_extstore (
    .clk         (core_clk),
    .rst_n       (rst_n),
    .active      (active),
    .clear       (block_start),
    .step        (step),
    .rd2_valid   (rd2_valid),
    .rd2_index   (rd2_index),
    .rd2_data    (rd2_data),
    .rd1_valid   (rd1_valid),
    .rd1_word    (rd1_word),
    .rd1_data    (rd1_data),
    .wr1_valid   (wr1_valid),
    .wr1_word    (wr1_word),
    .wr1_data    (wr1_data),
    .wr2_valid   (wr2_valid),
    .wr2_index   (wr2_index),
    .wr2_data    (wr2_data),
    .ld_wr_valid (ld_wr_valid),
    .ld_wr_word  (ld_wr_word),
    .ld_wr_data  (ld_wr_data),
    .stall       (stall)
  );

  // ============================================================
  // Hard decisions and read-out
  // ============================================================

  logic         frame_req;
  logic         frame_valid;
  logic [63:0]  frame_data;
  logic [7:0]   frame_keep;
  logic         frame_last;
  logic [15:0]  frame_user;

  tdec_hd_out u_hd_out (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .block_bits      (block_bits),
    .tag             (tag),
    .step            (step),
    .hd_valid        (siso1_hd_valid),
    .hd_word         (siso1_hd_word),
    .hd_bits         (siso1_hd_bits),
    .hd_write        (hd_write),
    .hd_write_word   (hd_write_word),
    .hd_write_data   (hd_write_data),
    .hd_write_accept (hd_write_accept),
    .frame_start     (frame_start),
    .frame_error     (frame_error),
    .frame_done      (frame_done),
    .ro_read         (ro_read),
    .ro_read_word    (ro_read_word),
    .ro_valid        (ro_valid),
    .ro_data         (ro_data),
    .frame_req       (frame_req),
    .frame_grant     (hd_grant_q),
    .frame_credit    (hd_credit_q),
    .frame_valid     (frame_valid),
    .frame_data      (frame_data),
    .frame_keep      (frame_keep),
    .frame_last      (frame_last),
    .frame_user      (frame_user)
  );

  // ============================================================
  // Output pin registers
  // ============================================================

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      hd_req   <= 1'b0;
      hd_valid <= 1'b0;
      ctl_busy <= 1'b0;
    end else begin
      hd_req   <= frame_req;
      hd_valid <= frame_valid;
      ctl_busy <= ctrl_busy;
    end
  end

  always_ff @(posedge core_clk) begin
    hd_data      <= frame_data;
    hd_keep      <= frame_keep;
    hd_last      <= frame_last;
    hd_user      <= frame_user;
    ctl_iter_max <= iter_max;
  end

  // ============================================================
  // Scan
  // ============================================================

  // Chains are stitched in the flow, which drives these ports.
  assign scan_out = 12'd0;

endmodule
