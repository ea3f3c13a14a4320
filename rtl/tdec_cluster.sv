// ============================================================
// tdec_cluster.sv  Turbo decoder cluster top level
// ============================================================

module tdec_cluster #(
  parameter int NUM_ENGINES = 8
) (
  input  logic                          core_clk,
  input  logic                          core_rst_n,
  input  logic                          reg_clk,
  input  logic                          reg_rst_n,

  input  logic [127:0]                  s_axis_cb_tdata,
  input  logic                          s_axis_cb_tvalid,
  output logic                          s_axis_cb_tready,
  input  logic                          s_axis_cb_tlast,

  input  logic [31:0]                   s_axis_desc_tdata,
  input  logic                          s_axis_desc_tvalid,
  output logic                          s_axis_desc_tready,
  input  logic                          s_axis_desc_tlast,

  output logic [63:0]                   m_axis_hd_tdata,
  output logic                          m_axis_hd_tvalid,
  input  logic                          m_axis_hd_tready,
  output logic                          m_axis_hd_tlast,
  output logic [7:0]                    m_axis_hd_tkeep,
  output logic [15:0]                   m_axis_hd_tuser,

  input  logic                          reg_req,
  input  logic                          reg_we,
  input  logic [15:0]                   reg_addr,
  input  logic [31:0]                   reg_wdata,
  output logic                          reg_ack,
  output logic [31:0]                   reg_rdata,

  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [16*NUM_ENGINES+10-1:0]  scan_in,
  output logic [16*NUM_ENGINES+10-1:0]  scan_out
);

  if (NUM_ENGINES < 6 || NUM_ENGINES > 8) begin : g_engine_count_check
    $error("tdec_cluster: NUM_ENGINES must be 6, 7 or 8");
  end

  // ============================================================
  // Resets
  // ============================================================

  logic       core_rst_sync_n;
  logic       output_rst_sync_n;
  logic       reg_rst_sync_n;
  logic [1:0] logic_reset_delay;
  logic       logic_rst_n;
  logic       top_rst_n;

  tdec_reset_sync u_core_reset_sync (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_sync_n)
  );

  // The output port gets a synchronizer of its own at the east edge, because
  // one synchronizer cannot reach both edges of the die within an output
  // budget. It has a third stage, since synthesis merges the first two with
  // the core synchronizer and the last stage must stand at the port.
  tdec_reset_sync #(
    .STAGES (3)
  ) u_output_reset_sync (
    .clk       (core_clk),
    .arst_n    (core_rst_n),
    .test_mode (test_mode),
    .rst_n     (output_rst_sync_n)
  );

  tdec_reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .arst_n    (reg_rst_n),
    .test_mode (test_mode),
    .rst_n     (reg_rst_sync_n)
  );

  // The ports close first, and the logic behind them is reset two cycles
  // later. The east synchronizer can resolve one cycle after the west one,
  // so one cycle of delay would not cover the output port. Release is not
  // delayed, because the ports reopen only once the logic is out of reset.
  always_ff @(posedge core_clk) begin
    logic_reset_delay <= {logic_reset_delay[0], core_rst_sync_n};
  end

  assign logic_rst_n = test_mode ? core_rst_n : core_rst_sync_n | logic_reset_delay[1];

  // ============================================================
  // Dispatcher
  // ============================================================

  logic [NUM_ENGINES-1:0] engine_enable;
  logic [NUM_ENGINES-1:0] engine_active;
  logic [NUM_ENGINES-1:0] engine_busy;
  logic                   descriptor_empty;
  logic [NUM_ENGINES-1:0] ld_valid;
  logic                   ld_desc;
  logic                   ld_last;
  logic                   ld_err;
  logic [119:0]           ld_data;

  // Bits 127 to 120 of a codeblock beat are ignored and not carried.
  tdec_dispatch #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_dispatch (
    .clk                (core_clk),
    .rst_n              (top_rst_n),
    .port_rst_n         (core_rst_sync_n),
    .scan_en            (scan_en),
    .s_axis_cb_tdata    (s_axis_cb_tdata[119:0]),
    .s_axis_cb_tvalid   (s_axis_cb_tvalid),
    .s_axis_cb_tready   (s_axis_cb_tready),
    .s_axis_cb_tlast    (s_axis_cb_tlast),
    .s_axis_desc_tdata  (s_axis_desc_tdata),
    .s_axis_desc_tvalid (s_axis_desc_tvalid),
    .s_axis_desc_tready (s_axis_desc_tready),
    .s_axis_desc_tlast  (s_axis_desc_tlast),
    .engine_enable      (engine_enable),
    .engine_active      (engine_active),
    .engine_busy        (engine_busy),
    .descriptor_empty   (descriptor_empty),
    .ld_valid           (ld_valid),
    .ld_desc            (ld_desc),
    .ld_last            (ld_last),
    .ld_err             (ld_err),
    .ld_data            (ld_data)
  );

  // ============================================================
  // Registers
  // ============================================================

  logic        stat_clear;
  logic [15:0] iter_max;
  logic        west_frame_sent;
  logic        west_error_sent;
  logic        west_output_empty;

  tdec_regs #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_regs (
    .clk              (core_clk),
    .rst_n            (top_rst_n),
    .sync_rst_n       (core_rst_sync_n),
    .reg_clk          (reg_clk),
    .reg_rst_n        (reg_rst_sync_n),
    .reg_req          (reg_req),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata[7:0]),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .engine_busy      (engine_busy),
    .descriptor_empty (descriptor_empty),
    .output_empty     (west_output_empty),
    .frame_sent       (west_frame_sent),
    .error_sent       (west_error_sent),
    .iter_max         (iter_max),
    .engine_enable    (engine_enable),
    .stat_clear       (stat_clear)
  );

  // ============================================================
  // Collector
  // ============================================================

  logic [NUM_ENGINES-1:0] hd_req;
  logic [NUM_ENGINES-1:0] hd_grant;
  logic [NUM_ENGINES-1:0] hd_credit;
  logic                   frame_valid;
  logic [63:0]            frame_data;
  logic [7:0]             frame_keep;
  logic                   frame_last;
  logic [15:0]            frame_user;
  logic                   frame_sent;
  logic                   error_sent;
  logic                   output_empty;

  tdec_collect #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_collect (
    .clk              (core_clk),
    .rst_n            (top_rst_n),
    .port_rst_n       (output_rst_sync_n),
    .scan_en          (scan_en),
    .hd_req           (hd_req),
    .hd_grant         (hd_grant),
    .hd_credit        (hd_credit),
    .frame_valid      (frame_valid),
    .frame_data       (frame_data),
    .frame_keep       (frame_keep),
    .frame_last       (frame_last),
    .frame_user       (frame_user),
    .m_axis_hd_tdata  (m_axis_hd_tdata),
    .m_axis_hd_tvalid (m_axis_hd_tvalid),
    .m_axis_hd_tready (m_axis_hd_tready),
    .m_axis_hd_tlast  (m_axis_hd_tlast),
    .m_axis_hd_tkeep  (m_axis_hd_tkeep),
    .m_axis_hd_tuser  (m_axis_hd_tuser),
    .frame_sent       (frame_sent),
    .error_sent       (error_sent),
    .output_empty     (output_empty)
  );

  // ============================================================
  // Spine pipeline
  // ============================================================

  logic [NUM_ENGINES-1:0]        engine_rst_n;
  logic [NUM_ENGINES-1:0]        engine_ld_valid;
  logic [NUM_ENGINES-1:0]        engine_ld_desc;
  logic [NUM_ENGINES-1:0]        engine_ld_last;
  logic [NUM_ENGINES-1:0]        engine_ld_err;
  logic [NUM_ENGINES-1:0][119:0] engine_ld_data;
  logic [NUM_ENGINES-1:0]        engine_hd_req;
  logic [NUM_ENGINES-1:0]        engine_hd_grant;
  logic [NUM_ENGINES-1:0]        engine_hd_credit;
  logic [NUM_ENGINES-1:0]        engine_hd_valid;
  logic [NUM_ENGINES-1:0][63:0]  engine_hd_data;
  logic [NUM_ENGINES-1:0][7:0]   engine_hd_keep;
  logic [NUM_ENGINES-1:0]        engine_hd_last;
  logic [NUM_ENGINES-1:0][15:0]  engine_hd_user;
  logic [NUM_ENGINES-1:0]        engine_ctl_busy;
  logic [NUM_ENGINES-1:0]        engine_ctl_stat_clear;
  logic [NUM_ENGINES-1:0][15:0]  engine_ctl_iter_max;

  tdec_spine_pipe #(
    .NUM_ENGINES (NUM_ENGINES)
  ) u_spine_pipe (
    .clk                   (core_clk),
    .core_rst_sync_n       (logic_rst_n),
    .top_rst_n             (top_rst_n),
    .ld_valid              (ld_valid),
    .ld_desc               (ld_desc),
    .ld_last               (ld_last),
    .ld_err                (ld_err),
    .ld_data               (ld_data),
    .stat_clear            (stat_clear),
    .engine_active         (engine_active),
    .iter_max              (iter_max),
    .west_frame_sent       (west_frame_sent),
    .west_error_sent       (west_error_sent),
    .west_output_empty     (west_output_empty),
    .hd_req                (hd_req),
    .hd_grant              (hd_grant),
    .hd_credit             (hd_credit),
    .frame_valid           (frame_valid),
    .frame_data            (frame_data),
    .frame_keep            (frame_keep),
    .frame_last            (frame_last),
    .frame_user            (frame_user),
    .frame_sent            (frame_sent),
    .error_sent            (error_sent),
    .output_empty          (output_empty),
    .engine_rst_n          (engine_rst_n),
    .engine_ld_valid       (engine_ld_valid),
    .engine_ld_desc        (engine_ld_desc),
    .engine_ld_last        (engine_ld_last),
    .engine_ld_err         (engine_ld_err),
    .engine_ld_data        (engine_ld_data),
    .engine_hd_req         (engine_hd_req),
    .engine_hd_grant       (engine_hd_grant),
    .engine_hd_credit      (engine_hd_credit),
    .engine_hd_valid       (engine_hd_valid),
    .engine_hd_data        (engine_hd_data),
    .engine_hd_keep        (engine_hd_keep),
    .engine_hd_last        (engine_hd_last),
    .engine_hd_user        (engine_hd_user),
    .engine_ctl_busy       (engine_ctl_busy),
    .engine_ctl_stat_clear (engine_ctl_stat_clear),
    .engine_ctl_iter_max   (engine_ctl_iter_max)
  );

  // ============================================================
  // Engines
  // ============================================================

  // Slots 0 to 5 always hold an engine. Slots 6 and 7 sit in generate
  // blocks, which add the block name to their hierarchical path.

  tdec_engine u_engine_0 (
    .core_clk       (core_clk),
    .core_rst_n     (engine_rst_n[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[15:0]),
    .scan_out       (scan_out[15:0]),
    .ld_valid       (engine_ld_valid[0]),
    .ld_desc        (engine_ld_desc[0]),
    .ld_last        (engine_ld_last[0]),
    .ld_err         (engine_ld_err[0]),
    .ld_data        (engine_ld_data[0]),
    .hd_req         (engine_hd_req[0]),
    .hd_grant       (engine_hd_grant[0]),
    .hd_credit      (engine_hd_credit[0]),
    .hd_valid       (engine_hd_valid[0]),
    .hd_data        (engine_hd_data[0]),
    .hd_keep        (engine_hd_keep[0]),
    .hd_last        (engine_hd_last[0]),
    .hd_user        (engine_hd_user[0]),
    .ctl_busy       (engine_ctl_busy[0]),
    .ctl_stat_clear (engine_ctl_stat_clear[0]),
    .ctl_iter_max   (engine_ctl_iter_max[0])
  );

  tdec_engine u_engine_1 (
    .core_clk       (core_clk),
    .core_rst_n     (engine_rst_n[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[31:16]),
    .scan_out       (scan_out[31:16]),
    .ld_valid       (engine_ld_valid[1]),
    .ld_desc        (engine_ld_desc[1]),
    .ld_last        (engine_ld_last[1]),
    .ld_err         (engine_ld_err[1]),
    .ld_data        (engine_ld_data[1]),
    .hd_req         (engine_hd_req[1]),
    .hd_grant       (engine_hd_grant[1]),
    .hd_credit      (engine_hd_credit[1]),
    .hd_valid       (engine_hd_valid[1]),
    .hd_data        (engine_hd_data[1]),
    .hd_keep        (engine_hd_keep[1]),
    .hd_last        (engine_hd_last[1]),
    .hd_user        (engine_hd_user[1]),
    .ctl_busy       (engine_ctl_busy[1]),
    .ctl_stat_clear (engine_ctl_stat_clear[1]),
    .ctl_iter_max   (engine_ctl_iter_max[1])
  );

  tdec_engine u_engine_2 (
    .core_clk       (core_clk),
    .core_rst_n     (engine_rst_n[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[47:32]),
    .scan_out       (scan_out[47:32]),
    .ld_valid       (engine_ld_valid[2]),
    .ld_desc        (engine_ld_desc[2]),
    .ld_last        (engine_ld_last[2]),
    .ld_err         (engine_ld_err[2]),
    .ld_data        (engine_ld_data[2]),
    .hd_req         (engine_hd_req[2]),
    .hd_grant       (engine_hd_grant[2]),
    .hd_credit      (engine_hd_credit[2]),
    .hd_valid       (engine_hd_valid[2]),
    .hd_data        (engine_hd_data[2]),
    .hd_keep        (engine_hd_keep[2]),
    .hd_last        (engine_hd_last[2]),
    .hd_user        (engine_hd_user[2]),
    .ctl_busy       (engine_ctl_busy[2]),
    .ctl_stat_clear (engine_ctl_stat_clear[2]),
    .ctl_iter_max   (engine_ctl_iter_max[2])
  );

  tdec_engine u_engine_3 (
    .core_clk       (core_clk),
    .core_rst_n     (engine_rst_n[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[63:48]),
    .scan_out       (scan_out[63:48]),
    .ld_valid       (engine_ld_valid[3]),
    .ld_desc        (engine_ld_desc[3]),
    .ld_last        (engine_ld_last[3]),
    .ld_err         (engine_ld_err[3]),
    .ld_data        (engine_ld_data[3]),
    .hd_req         (engine_hd_req[3]),
    .hd_grant       (engine_hd_grant[3]),
    .hd_credit      (engine_hd_credit[3]),
    .hd_valid       (engine_hd_valid[3]),
    .hd_data        (engine_hd_data[3]),
    .hd_keep        (engine_hd_keep[3]),
    .hd_last        (engine_hd_last[3]),
    .hd_user        (engine_hd_user[3]),
    .ctl_busy       (engine_ctl_busy[3]),
    .ctl_stat_clear (engine_ctl_stat_clear[3]),
    .ctl_iter_max   (engine_ctl_iter_max[3])
  );

  tdec_engine u_engine_4 (
    .core_clk       (core_clk),
    .core_rst_n     (engine_rst_n[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[79:64]),
    .scan_out       (scan_out[79:64]),
    .ld_valid       (engine_ld_valid[4]),
    .ld_desc        (engine_ld_desc[4]),
    .ld_last        (engine_ld_last[4]),
    .ld_err         (engine_ld_err[4]),
    .ld_data        (engine_ld_data[4]),
    .hd_req         (engine_hd_req[4]),
    .hd_grant       (engine_hd_grant[4]),
    .hd_credit      (engine_hd_credit[4]),
    .hd_valid       (engine_hd_valid[4]),
    .hd_data        (engine_hd_data[4]),
    .hd_keep        (engine_hd_keep[4]),
    .hd_last        (engine_hd_last[4]),
    .hd_user        (engine_hd_user[4]),
    .ctl_busy       (engine_ctl_busy[4]),
    .ctl_stat_clear (engine_ctl_stat_clear[4]),
    .ctl_iter_max   (engine_ctl_iter_max[4])
  );

  tdec_engine u_engine_5 (
    .core_clk       (core_clk),
    .core_rst_n     (engine_rst_n[5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[95:80]),
    .scan_out       (scan_out[95:80]),
    .ld_valid       (engine_ld_valid[5]),
    .ld_desc        (engine_ld_desc[5]),
    .ld_last        (engine_ld_last[5]),
    .ld_err         (engine_ld_err[5]),
    .ld_data        (engine_ld_data[5]),
    .hd_req         (engine_hd_req[5]),
    .hd_grant       (engine_hd_grant[5]),
    .hd_credit      (engine_hd_credit[5]),
    .hd_valid       (engine_hd_valid[5]),
    .hd_data        (engine_hd_data[5]),
    .hd_keep        (engine_hd_keep[5]),
    .hd_last        (engine_hd_last[5]),
    .hd_user        (engine_hd_user[5]),
    .ctl_busy       (engine_ctl_busy[5]),
    .ctl_stat_clear (engine_ctl_stat_clear[5]),
    .ctl_iter_max   (engine_ctl_iter_max[5])
  );

  if (NUM_ENGINES > 6) begin : g_engine_6
    tdec_engine u_engine_6 (
      .core_clk       (core_clk),
      .core_rst_n     (engine_rst_n[6]),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .scan_in        (scan_in[111:96]),
      .scan_out       (scan_out[111:96]),
      .ld_valid       (engine_ld_valid[6]),
      .ld_desc        (engine_ld_desc[6]),
      .ld_last        (engine_ld_last[6]),
      .ld_err         (engine_ld_err[6]),
      .ld_data        (engine_ld_data[6]),
      .hd_req         (engine_hd_req[6]),
      .hd_grant       (engine_hd_grant[6]),
      .hd_credit      (engine_hd_credit[6]),
      .hd_valid       (engine_hd_valid[6]),
      .hd_data        (engine_hd_data[6]),
      .hd_keep        (engine_hd_keep[6]),
      .hd_last        (engine_hd_last[6]),
      .hd_user        (engine_hd_user[6]),
      .ctl_busy       (engine_ctl_busy[6]),
      .ctl_stat_clear (engine_ctl_stat_clear[6]),
      .ctl_iter_max   (engine_ctl_iter_max[6])
    );
  end

  if (NUM_ENGINES > 7) begin : g_engine_7
    tdec_engine u_engine_7 (
      .core_clk       (core_clk),
      .core_rst_n     (engine_rst_n[7]),
      .test_mode      (test_mode),
      .scan_en        (scan_en),
      .scan_in        (scan_in[127:112]),
      .scan_out       (scan_out[127:112]),
      .ld_valid       (engine_ld_valid[7]),
      .ld_desc        (engine_ld_desc[7]),
      .ld_last        (engine_ld_last[7]),
      .ld_err         (engine_ld_err[7]),
      .ld_data        (engine_ld_data[7]),
      .hd_req         (engine_hd_req[7]),
      .hd_grant       (engine_hd_grant[7]),
      .hd_credit      (engine_hd_credit[7]),
      .hd_valid       (engine_hd_valid[7]),
      .hd_data        (engine_hd_data[7]),
      .hd_keep        (engine_hd_keep[7]),
      .hd_last        (engine_hd_last[7]),
      .hd_user        (engine_hd_user[7]),
      .ctl_busy       (engine_ctl_busy[7]),
      .ctl_stat_clear (engine_ctl_stat_clear[7]),
      .ctl_iter_max   (engine_ctl_iter_max[7])
    );
  end

  // ============================================================
  // Scan
  // ============================================================

  // The top's own chains are stitched in the flow, which drives these bits.
  assign scan_out[16*NUM_ENGINES+9:16*NUM_ENGINES] = '0;

endmodule
