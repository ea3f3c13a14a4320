// ============================================================
// tdec_collect.sv  Frame grants, output FIFO and output stream
// ============================================================

module tdec_collect #(
  parameter int NUM_ENGINES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,
  input  logic                   scan_en,

  input  logic [NUM_ENGINES-1:0] hd_req,
  output logic [NUM_ENGINES-1:0] hd_grant,
  output logic [NUM_ENGINES-1:0] hd_credit,

  input  logic                   frame_valid,
  input  logic [63:0]            frame_data,
  input  logic [7:0]             frame_keep,
  input  logic                   frame_last,
  input  logic [15:0]            frame_user,

  output logic [63:0]            m_axis_hd_tdata,
  output logic                   m_axis_hd_tvalid,
  input  logic                   m_axis_hd_tready,
  output logic                   m_axis_hd_tlast,
  output logic [7:0]             m_axis_hd_tkeep,
  output logic [15:0]            m_axis_hd_tuser,

  output logic                   frame_sent,
  output logic                   error_sent,
  output logic                   output_empty
);

  // The credit round trip to the farthest pair is 11 cycles, including the
  // engine's input and output pin registers, and one more word waits at the
  // head. Sixteen entries keep a frame streaming with three cycles to spare.
  localparam int FIFO_DEPTH = 16;

  // ============================================================
  // Completion order
  // ============================================================

  logic [NUM_ENGINES-1:0] request_seen;
  logic [NUM_ENGINES-1:0] request_rise;
  logic [NUM_ENGINES-1:0] waiting;
  logic [NUM_ENGINES-1:0] ahead [NUM_ENGINES];
  logic [NUM_ENGINES-1:0] winner;
  logic [NUM_ENGINES-1:0] source;
  logic                   frame_active;
  logic                   frame_done;
  logic                   grant_now;

  assign request_rise = hd_req & ~request_seen;

  // ahead[b][a] is 1 when the request of engine a rose before that of
  // engine b. Requests that rise in one cycle are ordered by engine number.
  for (genvar a = 0; a < NUM_ENGINES; a++) begin : g_row
    assign ahead[a][a] = 1'b0;

    for (genvar b = a + 1; b < NUM_ENGINES; b++) begin : g_pair
      logic a_first;

      always_ff @(posedge clk) begin
        if (request_rise[b]) begin
          a_first <= 1'b1;
        end else if (request_rise[a]) begin
          a_first <= 1'b0;
        end
      end

      assign ahead[b][a] = a_first;
      assign ahead[a][b] = ~a_first;
    end
  end

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_winner
    assign winner[e] = waiting[e] & ~|(waiting & ahead[e]);
  end

  // ============================================================
  // Grants
  // ============================================================

  assign grant_now  = ~frame_active & (|waiting);
  assign frame_done = frame_valid & frame_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= '0;
      waiting      <= '0;
      hd_grant     <= '0;
      frame_active <= 1'b0;
    end else begin
      request_seen <= hd_req;
      waiting      <= (waiting | request_rise) & ~(grant_now ? winner : '0);
      hd_grant     <= grant_now ? winner : '0;
      if (grant_now) begin
        frame_active <= 1'b1;
      end else if (frame_done) begin
        frame_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant_now) begin
      source <= winner;
    end
  end

  // ============================================================
  // Credits
  // ============================================================

  logic [4:0] fifo_count;
  logic [4:0] outstanding;
  logic       credit_issue;

  // Credits still in flight when the last word arrives are dropped by the
  // engine, so the outstanding count is cleared with it.
  assign credit_issue = frame_active & ~frame_done &
                        ((6'(fifo_count) + 6'(outstanding)) < 6'(FIFO_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hd_credit   <= '0;
      outstanding <= '0;
    end else begin
      hd_credit <= credit_issue ? source : '0;
      if (frame_done) begin
        outstanding <= '0;
      end else begin
        outstanding <= outstanding + 5'(credit_issue) - 5'(frame_valid);
      end
    end
  end

  // ============================================================
  // Output FIFO
  // ============================================================

  logic        fifo_valid;
  logic        fifo_pop;
  logic [88:0] fifo_word;

  tdec_fifo #(
    .WIDTH (89),
    .DEPTH (FIFO_DEPTH)
  ) u_output_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push_valid (frame_valid),
    .push_ready (),
    .push_data  ({frame_last, frame_user, frame_keep, frame_data}),
    .pop_valid  (fifo_valid),
    .pop_ready  (fifo_pop),
    .pop_data   (fifo_word),
    .count      (fifo_count)
  );

  // ============================================================
  // Output register
  // ============================================================

  logic output_valid;
  logic output_enable;
  logic output_clk;

  assign fifo_pop      = ~output_valid | m_axis_hd_tready;
  assign output_enable = fifo_pop | ~rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid    <= 1'b0;
      m_axis_hd_tlast <= 1'b0;
    end else if (fifo_pop) begin
      output_valid    <= fifo_valid;
      m_axis_hd_tlast <= fifo_valid & fifo_word[88];
    end
  end

  // The word register is clock-gated, so tready drives one gate enable
  // rather than a select on every bit.
  tdec_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_enable),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    m_axis_hd_tuser <= fifo_word[87:72];
    m_axis_hd_tkeep <= fifo_word[71:64];
    m_axis_hd_tdata <= fifo_word[63:0];
  end

  assign m_axis_hd_tvalid = output_valid & port_rst_n;

  // ============================================================
  // Frame events
  // ============================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_sent <= 1'b0;
      error_sent <= 1'b0;
    end else begin
      frame_sent <= output_valid & m_axis_hd_tready & m_axis_hd_tlast;
      error_sent <= output_valid & m_axis_hd_tready & m_axis_hd_tlast & m_axis_hd_tuser[15];
    end
  end

  assign output_empty = ~fifo_valid & ~output_valid;

endmodule
