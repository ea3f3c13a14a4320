// ============================================================
// scan_shift_tb.sv  Scan flush of every chain, gate level
// ============================================================

`timescale 1ns/1ps

module scan_shift_tb;

  // chains.svh is written from the chain trace: CHAINS, LONGEST, and the
  // length (16 bits) and parity of each chain in LENGTHS and INVERTS.
  `include "chains.svh"

  // ============================================================
  // Schedule
  // ============================================================

  localparam real PERIOD = 10.0;
  localparam int  MARGIN = 160;
  localparam int  CYCLES = LONGEST + MARGIN;

  // ============================================================
  // Ports and design
  // ============================================================

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  always #(PERIOD / 2.0) clock = ~clock;

  // Resets are held inactive and test_mode passes them straight through,
  // so no synchronizer is involved.
`ifdef SCAN_CLUSTER
  tdec_cluster dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .reg_clk    (clock),
    .reg_rst_n  (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  tdec_engine dut (
    .core_clk   (clock),
    .core_rst_n (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // ============================================================
  // Patterns
  // ============================================================

  // Each chain gets its own maximal-length 31-bit LFSR sequence, so an
  // output one cycle early or late, or inverted, disagrees in about half
  // of the compared bits.
  bit pattern [CHAINS][CYCLES];

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [30:0] state;
      state = 31'h1234567 + 31'(chain) * 31'h9e3779b;
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = state[0];
        state = {state[29:0], state[30] ^ state[27]};
      end
    end
  end

  // ============================================================
  // Shift and compare
  // ============================================================

  // A bit applied before edge k leaves the chain's last flop after edge
  // k + LENGTH - 1, and is sampled 1 ns after that edge.
  int compared   [CHAINS];
  int mismatches [CHAINS];
  int first_bad  [CHAINS];
  int failed;
  string polarity;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      first_bad[chain] = -1;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      @(posedge clock);
      #1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        int source;
        source = cycle - int'(LENGTHS[16*chain +: 16]) + 1;
        if (source >= 0) begin
          compared[chain]++;
          if (scan_out[chain] !== (pattern[chain][source] ^ INVERTS[chain])) begin
            mismatches[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = cycle;
          end
        end
      end
      @(negedge clock);
    end

    // ============================================================
    // Verdict
    // ============================================================

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      polarity = INVERTS[chain] ? "inverting" : "non-inverting";
      if (mismatches[chain] != 0 || compared[chain] < MARGIN) begin
        failed++;
        $display("FAIL scan_shift chain %0d: length %0d, %s, %0d of %0d bits wrong, first at cycle %0d",
                 chain, LENGTHS[16*chain +: 16], polarity,
                 mismatches[chain], compared[chain], first_bad[chain]);
      end else begin
        $display("ok   scan_shift chain %0d: length %0d, %s, %0d bits",
                 chain, LENGTHS[16*chain +: 16], polarity,
                 compared[chain]);
      end
    end
    if (failed != 0) begin
      $display("FAIL scan_shift: %0d of %0d chains wrong after %0d cycles", failed, CHAINS, CYCLES);
    end else begin
      $display("PASS scan_shift: %0d chains flushed in %0d cycles, longest %0d flops",
               CHAINS, CYCLES, LONGEST);
    end
    $finish;
  end

endmodule
