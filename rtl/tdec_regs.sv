// ============================================================
// tdec_regs.sv  Register block and register port crossing
// ============================================================

module tdec_regs #(
  parameter int NUM_ENGINES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   sync_rst_n,

  input  logic                   reg_clk,
  input  logic                   reg_rst_n,
  input  logic                   reg_req,
  input  logic                   reg_we,
  input  logic [15:0]            reg_addr,
  input  logic [7:0]             reg_wdata,
  output logic                   reg_ack,
  output logic [31:0]            reg_rdata,

  input  logic [NUM_ENGINES-1:0] engine_busy,
  input  logic                   descriptor_empty,
  input  logic                   output_empty,
  input  logic                   frame_sent,
  input  logic                   error_sent,
  input  logic [15:0]            iter_max,

  output logic [NUM_ENGINES-1:0] engine_enable,
  output logic                   stat_clear
);

  localparam logic [31:0] ID_VALUE      = 32'h5444_4543;
  localparam logic [7:0]  WINDOW_LENGTH = 8'd32;
  localparam int          PRESENT       = (1 << NUM_ENGINES) - 1;

  localparam logic [2:0]  INDEX_ID       = 3'd0;
  localparam logic [2:0]  INDEX_CONFIG   = 3'd1;
  localparam logic [2:0]  INDEX_CONTROL  = 3'd2;
  localparam logic [2:0]  INDEX_STATUS   = 3'd3;
  localparam logic [2:0]  INDEX_FRAMES   = 3'd4;
  localparam logic [2:0]  INDEX_ERRORS   = 3'd5;
  localparam logic [2:0]  INDEX_CLEAR    = 3'd6;
  localparam logic [2:0]  INDEX_ITER_MAX = 3'd7;

  // ============================================================
  // Register port side
  // ============================================================

  logic        request;
  logic        command_write;
  logic        command_hit;
  logic [2:0]  command_index;
  logic [7:0]  command_data;
  logic        acknowledge;
  logic [31:0] response_data;

  tdec_regs_bridge u_bridge (
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .request       (request),
    .command_write (command_write),
    .command_hit   (command_hit),
    .command_index (command_index),
    .command_data  (command_data),
    .acknowledge   (acknowledge),
    .response_data (response_data)
  );

  // ============================================================
  // Core side handshake
  // ============================================================

  logic       request_sync;
  logic       access_start;
  logic       access;
  logic       access_write;
  logic       access_hit;
  logic [2:0] access_index;
  logic [7:0] access_data;

  // The synchronizer is cleared by the synchronized core reset itself and
  // not by rst_n, which also waits for the settle counter, because logic
  // between its stages would break the crossing. A request that is
  // synchronized while rst_n still holds the access logic stays high until
  // it is acknowledged, so it is served once rst_n is released.
  tdec_sync u_request_sync (
    .clk   (clk),
    .rst_n (sync_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  assign access_start = request_sync & ~access & ~acknowledge;

  // A core reset clears the acknowledge, so an access that was cut short
  // is performed again once the reset ends.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access      <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      access <= access_start;
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // Command capture
  always_ff @(posedge clk) begin
    if (access_start) begin
      access_write <= command_write;
      access_hit   <= command_hit;
      access_index <= command_index;
      access_data  <= command_data;
    end
  end

  // ============================================================
  // Registers
  // ============================================================

  logic        write_strobe;
  logic        control_write;
  logic        clear_write;
  logic [31:0] frames;
  logic [31:0] errors;

  assign write_strobe  = access & access_write & access_hit;
  assign control_write = write_strobe & (access_index == INDEX_CONTROL);
  assign clear_write   = write_strobe & (access_index == INDEX_CLEAR);

  // A clear in the cycle of a frame event leaves the count at 1.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_enable <= NUM_ENGINES'(PRESENT);
      frames        <= '0;
      errors        <= '0;
      stat_clear    <= 1'b0;
    end else begin
      if (control_write) begin
        engine_enable <= access_data[NUM_ENGINES-1:0];
      end
      frames     <= (clear_write & access_data[0]) ? 32'(frame_sent) : frames + 32'(frame_sent);
      errors     <= (clear_write & access_data[1]) ? 32'(error_sent) : errors + 32'(error_sent);
      stat_clear <= clear_write & access_data[2];
    end
  end

  // ============================================================
  // Read data
  // ============================================================

  logic [31:0] read_word;

  always_comb begin
    case (access_index)
      INDEX_ID:       read_word = ID_VALUE;
      INDEX_CONFIG:   read_word = {16'd0, WINDOW_LENGTH, 4'd0, 4'(NUM_ENGINES)};
      INDEX_CONTROL:  read_word = 32'(engine_enable);
      INDEX_STATUS:   read_word = {22'd0, output_empty, descriptor_empty, 8'(engine_busy)};
      INDEX_FRAMES:   read_word = frames;
      INDEX_ERRORS:   read_word = errors;
      INDEX_ITER_MAX: read_word = {16'd0, iter_max};
      default:        read_word = 32'd0;
    endcase
  end

  // Snapshot in the access cycle, held until the next access
  always_ff @(posedge clk) begin
    if (access) begin
      response_data <= (access_write | ~access_hit) ? 32'd0 : read_word;
    end
  end

endmodule
