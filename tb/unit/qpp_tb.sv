// ============================================================
// qpp_tb.sv  QPP address generator against the closed form
// ============================================================

module qpp_tb;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        active = 1'b1;
  logic        restart = 1'b0;
  logic        step = 1'b0;
  logic [12:0] k = '0;
  logic [8:0]  f1 = '0;
  logic [9:0]  f2 = '0;
  logic [12:0] pi;
  logic [12:0] pi_delayed;

  tdec_qpp dut (.*);

  always #5 clk = ~clk;

  int      errors = 0;
  longint  block;
  longint  c1;
  longint  c2;
  longint  expected;

  // Any K, f1 and f2 below K, with random gaps between steps
  initial begin
    for (int trial = 0; trial < 300; trial++) begin
      block = 8 * $urandom_range(5, 768);
      c1    = $urandom_range(0, (block < 512 ? block : 512) - 1);
      c2    = $urandom_range(0, (block < 1024 ? block : 1024) - 1);
      @(negedge clk);
      k     = 13'(block);
      f1    = 9'(c1);
      f2    = 10'(c2);
      rst_n = 1'b1;
      repeat (4) @(negedge clk);
      restart = 1'b1;
      @(negedge clk);
      restart = 1'b0;

      for (longint j = 0; j < block + 10; j++) begin
        while ($urandom_range(0, 3) == 0) @(negedge clk);
        expected = (c1 * j + c2 * j * j) % block;
        if (pi !== 13'(expected)) begin
          errors++;
          if (errors < 10) $display("K %0d step %0d: pi %0d, expected %0d", block, j, pi, expected);
        end
        if (j >= 6) begin
          expected = (c1 * (j - 6) + c2 * (j - 6) * (j - 6)) % block;
          if (pi_delayed !== 13'(expected)) begin
            errors++;
            if (errors < 10) $display("K %0d step %0d: pi_delayed %0d, expected %0d", block, j, pi_delayed, expected);
          end
        end
        step = 1'b1;
        @(negedge clk);
        step = 1'b0;
      end
    end
    $display("qpp_tb: %0d errors", errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
