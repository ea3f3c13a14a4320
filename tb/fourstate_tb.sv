// ============================================================
// fourstate_tb.sv  Four-state reset check of the cluster
// ============================================================

`timescale 1ns/1ps

module fourstate_tb #(
  parameter int NUM_ENGINES = 8
);

  // ============================================================
  // Schedule
  // ============================================================

  localparam real CORE_PERIOD   = 1.111;
  localparam real REG_PERIOD    = 5.0;
  localparam int  LEAD_CYCLES   = 4;
  localparam int  RESET_CYCLES  = 32;
  localparam int  RUN_CYCLES    = 100;
  localparam int  REPORT_LIMIT  = 10;
  localparam int  CORE_CLOSE    = 4;
  localparam int  REG_CLOSE     = 3;
  localparam int  LOGIC_RESET   = 6;

  // Resets move a quarter period after a core edge, and outputs are judged
  // at falling edges, so no sample races a clock edge in zero-delay code.
  localparam real DRIVE_DELAY   = CORE_PERIOD / 4.0;
  localparam real ASSERT_SAMPLE = 0.1;
  localparam int  SCAN_BITS     = 16 * NUM_ENGINES + 10;

  // ============================================================
  // Ports and design
  // ============================================================

  logic         core_clk   = 1'b0;
  logic         reg_clk    = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         reg_rst_n  = 1'b1;

  logic         s_axis_cb_tready;
  logic         s_axis_desc_tready;
  logic [63:0]  m_axis_hd_tdata;
  logic         m_axis_hd_tvalid;
  logic         m_axis_hd_tlast;
  logic [7:0]   m_axis_hd_tkeep;
  logic [15:0]  m_axis_hd_tuser;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [SCAN_BITS-1:0] scan_out;

  tdec_cluster #(
    .NUM_ENGINES        (NUM_ENGINES)
  ) dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .s_axis_cb_tdata    (128'd0),
    .s_axis_cb_tvalid   (1'b0),
    .s_axis_cb_tready   (s_axis_cb_tready),
    .s_axis_cb_tlast    (1'b0),
    .s_axis_desc_tdata  (32'd0),
    .s_axis_desc_tvalid (1'b0),
    .s_axis_desc_tready (s_axis_desc_tready),
    .s_axis_desc_tlast  (1'b0),
    .m_axis_hd_tdata    (m_axis_hd_tdata),
    .m_axis_hd_tvalid   (m_axis_hd_tvalid),
    .m_axis_hd_tready   (1'b0),
    .m_axis_hd_tlast    (m_axis_hd_tlast),
    .m_axis_hd_tkeep    (m_axis_hd_tkeep),
    .m_axis_hd_tuser    (m_axis_hd_tuser),
    .reg_req            (1'b0),
    .reg_we             (1'b0),
    .reg_addr           (16'd0),
    .reg_wdata          (32'd0),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            ({SCAN_BITS{1'b0}}),
    .scan_out           (scan_out)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;

  // ============================================================
  // Judgement
  // ============================================================

  // The flags follow the schedule, not the pins, so a reset that never
  // reaches the design still opens the checks at its scheduled time.
  // Port readiness and reg_ack are gated by synchronizers that take the
  // assertion at clock edges, so they are judged from the fourth core_clk
  // and the third reg_clk rising edge after the assertion. m_axis_hd_tlast
  // comes from the logic behind the port, which is reset two edges after
  // the port closes, so it is judged from the sixth edge.
  bit     in_reset     = 1'b0;
  bit     core_judged  = 1'b0;
  bit     tlast_judged = 1'b0;
  bit     reg_judged   = 1'b0;
  int     failures     = 0;
  int     core_samples = 0;
  int     reg_samples  = 0;
  longint core_cycle   = 0;

  function automatic void report(string name, string problem);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("fourstate_tb: %0.3f ns, core cycle %0d, %s %s", $realtime, core_cycle, name, problem);
    end
  endfunction

  function automatic void judge(string name, logic value, bit low_in_reset);
    if ($isunknown(value)) begin
      report(name, $sformatf("is %b", value));
    end else if (low_in_reset && in_reset && value) begin
      report(name, "is high during reset");
    end
  endfunction

  function automatic void judge_core();
    if (core_judged) begin
      core_samples++;
      judge("s_axis_cb_tready", s_axis_cb_tready, 1'b1);
      judge("s_axis_desc_tready", s_axis_desc_tready, 1'b1);
      judge("m_axis_hd_tvalid", m_axis_hd_tvalid, 1'b1);
      if (m_axis_hd_tvalid === 1'b1) begin
        if ($isunknown(m_axis_hd_tkeep)) begin
          report("m_axis_hd_tkeep", $sformatf("is %b with tvalid", m_axis_hd_tkeep));
        end
        if ($isunknown(m_axis_hd_tuser)) begin
          report("m_axis_hd_tuser", $sformatf("is %b with tvalid", m_axis_hd_tuser));
        end
      end
    end
    if (tlast_judged) begin
      judge("m_axis_hd_tlast", m_axis_hd_tlast, 1'b0);
    end
  endfunction

  function automatic void judge_reg();
    if (reg_judged) begin
      reg_samples++;
      judge("reg_ack", reg_ack, 1'b1);
    end
  endfunction

  always @(posedge core_clk) begin
    core_cycle++;
  end

  always @(negedge core_clk) begin
    judge_core();
  end

  always @(negedge reg_clk) begin
    judge_reg();
  end

  // ============================================================
  // Reset sequence
  // ============================================================

  initial begin
    repeat (LEAD_CYCLES) @(posedge core_clk);
    #(DRIVE_DELAY);
`ifndef FOURSTATE_SKIP_CORE_RESET
    core_rst_n = 1'b0;
`endif
    reg_rst_n   = 1'b0;
    in_reset    = 1'b1;
    $display("fourstate_tb: %0.3f ns, resets asserted", $realtime);

    fork
      begin
        repeat (REG_CLOSE) @(posedge reg_clk);
        #(ASSERT_SAMPLE);
        reg_judged = 1'b1;
        judge_reg();
      end
    join_none

    repeat (CORE_CLOSE) @(posedge core_clk);
    #(ASSERT_SAMPLE);
    core_judged = 1'b1;
    judge_core();

    repeat (LOGIC_RESET - CORE_CLOSE) @(posedge core_clk);
    tlast_judged = 1'b1;

    repeat (RESET_CYCLES - LOGIC_RESET) @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    in_reset   = 1'b0;
    $display("fourstate_tb: %0.3f ns, resets released", $realtime);

    repeat (RUN_CYCLES) @(posedge core_clk);
    @(negedge core_clk);
    #(DRIVE_DELAY);

    if (failures == 0) begin
      $display("PASS fourstate: %0d engines, control outputs known in %0d core and %0d register samples from reset on",
               NUM_ENGINES, core_samples, reg_samples);
      $finish;
    end
    $display("FAIL fourstate: %0d engines, %0d unknown or wrong control output samples in %0d core and %0d register samples",
             NUM_ENGINES, failures, core_samples, reg_samples);
    $fatal(1, "fourstate_tb: check failed");
  end

endmodule
