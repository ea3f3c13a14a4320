// ============================================================
// tdec_spine_pipe.sv  Load and frame bus stages along the spine
// ============================================================

module tdec_spine_pipe #(
  parameter int NUM_ENGINES = 8
) (
  input  logic                          clk,
  input  logic                          core_rst_sync_n,
  output logic                          top_rst_n,

  input  logic [NUM_ENGINES-1:0]        ld_valid,
  input  logic                          ld_desc,
  input  logic                          ld_last,
  input  logic                          ld_err,
  input  logic [119:0]                  ld_data,
  input  logic                          stat_clear,
  output logic [NUM_ENGINES-1:0]        engine_active,
  output logic [15:0]                   iter_max,
  output logic                          west_frame_sent,
  output logic                          west_error_sent,
  output logic                          west_output_empty,

  output logic [NUM_ENGINES-1:0]        hd_req,
  input  logic [NUM_ENGINES-1:0]        hd_grant,
  input  logic [NUM_ENGINES-1:0]        hd_credit,
  output logic                          frame_valid,
  output logic [63:0]                   frame_data,
  output logic [7:0]                    frame_keep,
  output logic                          frame_last,
  output logic [15:0]                   frame_user,
  input  logic                          frame_sent,
  input  logic                          error_sent,
  input  logic                          output_empty,

  output logic [NUM_ENGINES-1:0]        engine_rst_n,
  output logic [NUM_ENGINES-1:0]        engine_ld_valid,
  output logic [NUM_ENGINES-1:0]        engine_ld_desc,
  output logic [NUM_ENGINES-1:0]        engine_ld_last,
  output logic [NUM_ENGINES-1:0]        engine_ld_err,
  output logic [NUM_ENGINES-1:0][119:0] engine_ld_data,
  input  logic [NUM_ENGINES-1:0]        engine_hd_req,
  output logic [NUM_ENGINES-1:0]        engine_hd_grant,
  output logic [NUM_ENGINES-1:0]        engine_hd_credit,
  input  logic [NUM_ENGINES-1:0]        engine_hd_valid,
  input  logic [NUM_ENGINES-1:0][63:0]  engine_hd_data,
  input  logic [NUM_ENGINES-1:0][7:0]   engine_hd_keep,
  input  logic [NUM_ENGINES-1:0]        engine_hd_last,
  input  logic [NUM_ENGINES-1:0][15:0]  engine_hd_user,
  input  logic [NUM_ENGINES-1:0]        engine_ctl_busy,
  output logic [NUM_ENGINES-1:0]        engine_ctl_stat_clear,
  input  logic [NUM_ENGINES-1:0][15:0]  engine_ctl_iter_max
);

  // Pair p holds slot 2p in the north row and slot 2p + 1 in the south
  // row. Loads enter at the west end and frames leave at the east end.
  localparam int NUM_PAIRS = 4;
  localparam int NUM_SLOTS = 2 * NUM_PAIRS;

  // ============================================================
  // Top logic reset release
  // ============================================================

  // The top logic stays in reset for 16 cycles after the synchronized
  // reset ends. Every engine has then been reset, even by a short pulse,
  // and its cleared outputs have come back along the spine, so no stale
  // request or busy flag reaches the dispatcher, collector or registers.
  logic [4:0] settle_count;

  always_ff @(posedge clk) begin
    if (!core_rst_sync_n) begin
      settle_count <= '0;
    end else if (!settle_count[4]) begin
      settle_count <= settle_count + 5'd1;
    end
  end

  assign top_rst_n = core_rst_sync_n & settle_count[4];

  // ============================================================
  // Engine slots
  // ============================================================

  logic [NUM_SLOTS-1:0]       slot_hd_valid;
  logic [NUM_SLOTS-1:0][88:0] slot_word;
  logic [NUM_SLOTS-1:0]       slot_busy;
  logic [NUM_SLOTS-1:0][15:0] slot_iter_max;

  for (genvar slot = 0; slot < NUM_SLOTS; slot++) begin : g_slot
    if (slot < NUM_ENGINES) begin : g_present
      assign slot_hd_valid[slot] = engine_hd_valid[slot];
      assign slot_word[slot]     = {89{engine_hd_valid[slot]}} & {engine_hd_last[slot], engine_hd_user[slot],
                                                                  engine_hd_keep[slot], engine_hd_data[slot]};
      assign slot_busy[slot]     = engine_ctl_busy[slot];
      assign slot_iter_max[slot] = engine_ctl_iter_max[slot];
    end else begin : g_empty
      assign slot_hd_valid[slot] = 1'b0;
      assign slot_word[slot]     = '0;
      assign slot_busy[slot]     = 1'b0;
      assign slot_iter_max[slot] = '0;
    end
  end

  // ============================================================
  // Load lane, eastward
  // ============================================================

  logic [NUM_PAIRS-1:0]                  load_reset_n;
  logic [NUM_PAIRS-1:0][NUM_ENGINES-1:0] load_valid;
  logic [NUM_PAIRS-1:0]                  load_desc;
  logic [NUM_PAIRS-1:0]                  load_last;
  logic [NUM_PAIRS-1:0]                  load_err;
  logic [NUM_PAIRS-1:0][119:0]           load_data;
  logic [NUM_PAIRS-1:0]                  load_clear;

  // The engine reset travels with the load beats, so an engine leaves reset
  // no later than the first beat the dispatcher can send it.
  always_ff @(posedge clk) begin
    load_reset_n[0] <= core_rst_sync_n;
    load_valid[0]   <= ld_valid;
    load_desc[0]    <= ld_desc;
    load_last[0]    <= ld_last;
    load_err[0]     <= ld_err;
    load_data[0]    <= ld_data;
    load_clear[0]   <= stat_clear;
    for (int pair = 1; pair < NUM_PAIRS; pair++) begin
      load_reset_n[pair] <= load_reset_n[pair-1];
      load_valid[pair]   <= load_valid[pair-1];
      load_desc[pair]    <= load_desc[pair-1];
      load_last[pair]    <= load_last[pair-1];
      load_err[pair]     <= load_err[pair-1];
      load_data[pair]    <= load_data[pair-1];
      load_clear[pair]   <= load_clear[pair-1];
    end
  end

  // ============================================================
  // Frame lane, eastward
  // ============================================================

  // Only the granted engine sends, and every slot word is zero without its
  // valid, so the words of a pair are merged by OR.
  logic [NUM_PAIRS-1:0]       frame_stage_valid;
  logic [NUM_PAIRS-1:0][88:0] frame_stage_word;

  always_ff @(posedge clk) begin
    frame_stage_valid[0] <= slot_hd_valid[0] | slot_hd_valid[1];
    frame_stage_word[0]  <= slot_word[0] | slot_word[1];
    for (int pair = 1; pair < NUM_PAIRS; pair++) begin
      frame_stage_valid[pair] <= frame_stage_valid[pair-1] | slot_hd_valid[2*pair] | slot_hd_valid[2*pair+1];
      frame_stage_word[pair]  <= frame_stage_word[pair-1] | slot_word[2*pair] | slot_word[2*pair+1];
    end
  end

  assign frame_valid = frame_stage_valid[NUM_PAIRS-1];
  assign frame_last  = frame_stage_word[NUM_PAIRS-1][88];
  assign frame_user  = frame_stage_word[NUM_PAIRS-1][87:72];
  assign frame_keep  = frame_stage_word[NUM_PAIRS-1][71:64];
  assign frame_data  = frame_stage_word[NUM_PAIRS-1][63:0];

  // Frame requests pass the same number of registers from every slot, so
  // the collector sees them rise in the order the engines finished.
  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_request
    logic [NUM_PAIRS-1:0] request_line;

    always_ff @(posedge clk) begin
      request_line <= {request_line[NUM_PAIRS-2:0], engine_hd_req[e]};
    end

    assign hd_req[e] = request_line[NUM_PAIRS-1];
  end

  // ============================================================
  // Return lane, westward
  // ============================================================

  logic [NUM_PAIRS-1:0][NUM_ENGINES-1:0] return_grant;
  logic [NUM_PAIRS-1:0][NUM_ENGINES-1:0] return_credit;
  logic [NUM_PAIRS-1:0][NUM_SLOTS-1:0]   return_busy;
  logic [NUM_PAIRS-1:0][15:0]            return_iter_max;
  logic [NUM_PAIRS-1:0]                  return_frame_sent;
  logic [NUM_PAIRS-1:0]                  return_error_sent;
  logic [NUM_PAIRS-1:0]                  return_output_empty;

  function automatic logic [15:0] larger(input logic [15:0] first, input logic [15:0] second);
    return (first > second) ? first : second;
  endfunction

  // Each pair adds its busy flags and folds its iteration maxima into
  // the running maximum.
  always_ff @(posedge clk) begin
    return_grant[NUM_PAIRS-1]        <= hd_grant;
    return_credit[NUM_PAIRS-1]       <= hd_credit;
    return_busy[NUM_PAIRS-1]         <= slot_busy & (NUM_SLOTS'(3) << (2 * (NUM_PAIRS - 1)));
    return_iter_max[NUM_PAIRS-1]     <= larger(slot_iter_max[NUM_SLOTS-2], slot_iter_max[NUM_SLOTS-1]);
    return_frame_sent[NUM_PAIRS-1]   <= frame_sent;
    return_error_sent[NUM_PAIRS-1]   <= error_sent;
    return_output_empty[NUM_PAIRS-1] <= output_empty;
    for (int pair = NUM_PAIRS - 2; pair >= 0; pair--) begin
      return_grant[pair]        <= return_grant[pair+1];
      return_credit[pair]       <= return_credit[pair+1];
      return_busy[pair]         <= return_busy[pair+1] | (slot_busy & (NUM_SLOTS'(3) << (2 * pair)));
      return_iter_max[pair]     <= larger(return_iter_max[pair+1],
                                          larger(slot_iter_max[2*pair], slot_iter_max[2*pair+1]));
      return_frame_sent[pair]   <= return_frame_sent[pair+1];
      return_error_sent[pair]   <= return_error_sent[pair+1];
      return_output_empty[pair] <= return_output_empty[pair+1];
    end
  end

  assign engine_active     = return_busy[0][NUM_ENGINES-1:0];
  assign iter_max          = return_iter_max[0];
  assign west_frame_sent   = return_frame_sent[0];
  assign west_error_sent   = return_error_sent[0];
  assign west_output_empty = return_output_empty[0];

  // ============================================================
  // Engine pins
  // ============================================================

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    assign engine_rst_n[e]          = load_reset_n[e/2];
    assign engine_ld_valid[e]       = load_valid[e/2][e];
    assign engine_ld_desc[e]        = load_desc[e/2];
    assign engine_ld_last[e]        = load_last[e/2];
    assign engine_ld_err[e]         = load_err[e/2];
    assign engine_ld_data[e]        = load_data[e/2];
    assign engine_ctl_stat_clear[e] = load_clear[e/2];
    assign engine_hd_grant[e]       = return_grant[e/2][e];
    assign engine_hd_credit[e]      = return_credit[e/2][e];
  end

endmodule
