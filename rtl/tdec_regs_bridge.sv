// ============================================================
// tdec_regs_bridge.sv  Register port handshake on reg_clk
// ============================================================

module tdec_regs_bridge (
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [15:0] reg_addr,
  input  logic [7:0]  reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  output logic        request,
  output logic        command_write,
  output logic        command_hit,
  output logic [2:0]  command_index,
  output logic [7:0]  command_data,
  input  logic        acknowledge,
  input  logic [31:0] response_data
);

  logic acknowledge_sync;
  logic start;
  logic ack_held;

  tdec_sync u_acknowledge_sync (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  // ============================================================
  // Handshake
  // ============================================================

  // The internal request is dropped as soon as the acknowledge returns, so
  // the core performs every access once, whatever the requester does next.
  // A new access waits until the core has also dropped its acknowledge.
  assign start = reg_req & ~request & ~ack_held & ~acknowledge_sync;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request   <= 1'b0;
      ack_held  <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (start) begin
        request <= 1'b1;
      end else if (acknowledge_sync) begin
        request <= 1'b0;
      end
      if (request && acknowledge_sync) begin
        ack_held  <= 1'b1;
        reg_rdata <= response_data;
      end else if (!reg_req) begin
        ack_held <= 1'b0;
      end
    end
  end

  assign reg_ack = ack_held & reg_rst_n;

  // ============================================================
  // Command hold
  // ============================================================

  // Held from the start of an access until the next one, which begins only
  // after the core has taken this one.
  always_ff @(posedge reg_clk) begin
    if (start) begin
      command_write <= reg_we;
      command_hit   <= (reg_addr[15:5] == 11'd0) & (reg_addr[1:0] == 2'd0);
      command_index <= reg_addr[4:2];
      command_data  <= reg_wdata;
    end
  end

endmodule
