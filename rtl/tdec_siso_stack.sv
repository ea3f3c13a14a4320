// ============================================================
// tdec_siso_stack.sv  Forward-pass stack of one SISO
// ============================================================

module tdec_siso_stack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         wen,
  input  logic [5:0]   waddr,
  input  logic [127:0] wdata,
  input  logic         ren,
  input  logic [5:0]   raddr,
  output logic [127:0] rdata
);

  // ------------------------------------------------------------
  // Register files, one 128-bit entry
  // ------------------------------------------------------------
  tdec_rf64x64 u_low (
    .clk   (clk),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata[63:0]),
    .wen   (wen),
    .waddr (waddr),
    .wdata (wdata[63:0]),
    .wmask ({64{1'b1}})
  );

  tdec_rf64x64 u_high (
    .clk   (clk),
    .ren   (ren),
    .raddr (raddr),
    .rdata (rdata[127:64]),
    .wen   (wen),
    .waddr (waddr),
    .wdata (wdata[127:64]),
    .wmask ({64{1'b1}})
  );

  // ------------------------------------------------------------
  // Slot ownership check
  // ------------------------------------------------------------
`ifndef SYNTHESIS
  // Nothing is checked before the first reset of a random-start simulation.
  logic [63:0] unread;
  logic        reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      unread     <= '0;
      reset_seen <= 1'b1;
    end else if (reset_seen) begin
      assert (!(wen && unread[waddr] && !(ren && raddr == waddr)))
        else $error("tdec_siso_stack: slot %0d written before its backward read", waddr);
      assert (!(ren && !unread[raddr]))
        else $error("tdec_siso_stack: slot %0d read without a forward write", raddr);
      unread <= (unread & ~(ren ? 64'd1 << raddr : 64'd0)) | (wen ? 64'd1 << waddr : 64'd0);
    end
  end
`endif

endmodule
