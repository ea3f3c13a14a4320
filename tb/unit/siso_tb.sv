// ============================================================
// siso_tb.sv  SISO unit testbench against model vectors
// ============================================================

module siso_tb;

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  // ------------------------------------------------------------
  // Shared step interface
  // ------------------------------------------------------------
  logic        step;
  logic [12:0] step_count;
  logic [12:0] block_k;
  logic [7:0]  block_w;
  logic [5:0]  block_l;
  logic        first_iter;
  logic        last_iter;
  logic [14:0] tail_sys   [1:2];
  logic [14:0] tail_par   [1:2];
  logic        ch_valid;
  logic [4:0]  ch_sys;
  logic [4:0]  ch_par1;
  logic [4:0]  ch_par2;
  logic [31:0] rd1_data;
  logic [7:0]  rd2_data;
  logic [12:0] pi_delayed;

  logic        wr1_valid;
  logic [10:0] wr1_word;
  logic [31:0] wr1_data;
  logic        hd_valid;
  logic [10:0] hd_word;
  logic [3:0]  hd_bits;
  logic        wr2_valid;
  logic [12:0] wr2_index;
  logic [7:0]  wr2_data;

  // Outputs of the other instance's kind, which must stay at zero
  logic        idle1_wr2_valid;
  logic        idle2_wr1_valid;
  logic        idle2_hd_valid;

  tdec_siso #(.SISO_ID(1)) u_siso1 (
    .clk, .rst_n, .active (1'b1), .step, .step_count, .block_k, .block_w, .block_l, .first_iter, .last_iter,
    .tail_sys (tail_sys[1]), .tail_par (tail_par[1]),
    .ch_valid, .ch_sys, .ch_par1, .ch_par2, .rd1_data, .rd2_data, .pi_delayed,
    .wr1_valid, .wr1_word, .wr1_data, .hd_valid, .hd_word, .hd_bits,
    .wr2_valid (idle1_wr2_valid), .wr2_index (), .wr2_data ()
  );

  tdec_siso #(.SISO_ID(2)) u_siso2 (
    .clk, .rst_n, .active (1'b1), .step, .step_count, .block_k, .block_w, .block_l, .first_iter, .last_iter,
    .tail_sys (tail_sys[2]), .tail_par (tail_par[2]),
    .ch_valid, .ch_sys, .ch_par1, .ch_par2, .rd1_data, .rd2_data, .pi_delayed,
    .wr1_valid (idle2_wr1_valid), .wr1_word (), .wr1_data (), .hd_valid (idle2_hd_valid),
    .hd_word (), .hd_bits (),
    .wr2_valid, .wr2_index, .wr2_data
  );

  // ------------------------------------------------------------
  // Vectors
  // ------------------------------------------------------------
  int vector_file;
  int stall_percent;
  int seed;

  int ls     [6144];
  int lp1    [6144];
  int lp2    [6144];
  int pi     [6144];
  int e2     [6144];
  int w1     [6144];
  int expect_fields [6300][11];

  int errors;
  int checked_word;
  int checked_field;
  int checked_hard;
  int stall_cycles;

  function automatic int read_int();
    int value;
    int count;
    count = $fscanf(vector_file, "%d", value);
    if (count != 1) begin
      $fatal(1, "siso_tb: vector file ends early");
    end
    return value;
  endfunction

  task automatic drive_garbage();
    ch_valid   = 1'($urandom);
    ch_sys     = 5'($urandom);
    ch_par1    = 5'($urandom);
    ch_par2    = 5'($urandom);
    rd1_data   = $urandom;
    rd2_data   = 8'($urandom);
    pi_delayed = 13'($urandom);
    step_count = 13'($urandom);
  endtask

  // Block and iteration inputs change at the start of a cycle after the
  // last step that uses them, as the engine's registers do.
  logic        staged;
  int          staged_size;
  int          staged_windows;
  int          staged_last_length;
  logic        staged_first;
  logic        staged_last;
  int          staged_tail [12];

  task automatic apply_staged();
    if (staged) begin
      block_k    = 13'(staged_size);
      block_w    = 8'(staged_windows);
      block_l    = 6'(staged_last_length);
      first_iter = staged_first;
      last_iter  = staged_last;
      for (int pair = 0; pair < 3; pair++) begin
        tail_sys[1][5*pair +: 5] = 5'(staged_tail[2*pair]);
        tail_par[1][5*pair +: 5] = 5'(staged_tail[2*pair+1]);
        tail_sys[2][5*pair +: 5] = 5'(staged_tail[6+2*pair]);
        tail_par[2][5*pair +: 5] = 5'(staged_tail[6+2*pair+1]);
      end
      staged = 1'b0;
    end
  endtask

  task automatic stall_cycle();
    @(negedge clk);
    apply_staged();
    step = 1'b0;
    drive_garbage();
    stall_cycles++;
  endtask

  task automatic check(input string name, input int got, input int want, input int t, input int iteration);
    if (got != want) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH %s iteration %0d step %0d: got %0d, expected %0d", name, iteration, t, got, want);
      end
    end
  endtask

  task automatic run_step(input int t, input int size, input int iteration, input bit last);
    int index;
    while ($urandom_range(99) < stall_percent) begin
      stall_cycle();
    end
    @(negedge clk);
    apply_staged();
    step       = 1'b1;
    step_count = 13'(t);
    drive_garbage();
    step_count = 13'(t);
    index      = t - 6;
    ch_valid   = (index >= 0 && index < size);
    if (ch_valid) begin
      ch_sys     = 5'(ls[index]);
      ch_par1    = 5'(lp1[index]);
      ch_par2    = 5'(lp2[index]);
      rd2_data   = 8'(w1[index]);
      pi_delayed = 13'(pi[index]);
      if (index % 4 == 0) begin
        rd1_data = {8'(e2[index+3]), 8'(e2[index+2]), 8'(e2[index+1]), 8'(e2[index])};
      end
    end

    // Outputs of step t
    check("wr1_valid", wr1_valid, expect_fields[t][0], t, iteration);
    if (expect_fields[t][0] != 0 && wr1_valid) begin
      check("wr1_word", wr1_word, expect_fields[t][1], t, iteration);
      for (int lane = 0; lane < 4; lane++) begin
        check("wr1_data", $signed(wr1_data[8*lane +: 8]), expect_fields[t][2+lane], t, iteration);
      end
      checked_word++;
    end
    check("hd_valid", hd_valid, last ? expect_fields[t][6] : 0, t, iteration);
    if (last && hd_valid && expect_fields[t][6] != 0) begin
      check("hd_word", hd_word, expect_fields[t][1], t, iteration);
      check("hd_bits", hd_bits, expect_fields[t][7], t, iteration);
      checked_hard++;
    end
    check("wr2_valid", wr2_valid, expect_fields[t][8], t, iteration);
    if (expect_fields[t][8] != 0 && wr2_valid) begin
      check("wr2_index", wr2_index, expect_fields[t][9], t, iteration);
      check("wr2_data", $signed(wr2_data), expect_fields[t][10], t, iteration);
      checked_field++;
    end
    check("idle outputs", {idle1_wr2_valid, idle2_wr1_valid, idle2_hd_valid}, 0, t, iteration);
  endtask

  // ------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------
  initial begin
    string path;
    int    blocks;
    int    size;
    int    iterations;
    int    steps;

    if (!$value$plusargs("vectors=%s", path)) path = "siso_vectors.txt";
    if (!$value$plusargs("stall=%d", stall_percent)) stall_percent = 20;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    vector_file = $fopen(path, "r");
    if (vector_file == 0) begin
      $fatal(1, "siso_tb: cannot open %s", path);
    end

    rst_n  = 1'b0;
    step   = 1'b0;
    staged = 1'b0;
    drive_garbage();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    blocks = read_int();
    for (int block = 0; block < blocks; block++) begin
      size               = read_int();
      staged_size        = size;
      staged_windows     = read_int();
      staged_last_length = read_int();
      iterations         = read_int();
      steps              = read_int();
      for (int value = 0; value < 12; value++) begin
        staged_tail[value] = read_int();
      end
      for (int index = 0; index < size; index++) begin
        ls[index]  = read_int();
        lp1[index] = read_int();
        lp2[index] = read_int();
        pi[index]  = read_int();
      end

      for (int iteration = 0; iteration < iterations; iteration++) begin
        for (int index = 0; index < size; index++) begin
          e2[index] = read_int();
          w1[index] = read_int();
        end
        for (int t = 0; t < steps; t++) begin
          for (int field = 0; field < 11; field++) begin
            expect_fields[t][field] = read_int();
          end
        end

        // Gap cycles between iterations and blocks
        staged_first = (iteration == 0);
        staged_last  = (iteration == iterations - 1);
        staged       = 1'b1;
        repeat ($urandom_range(3)) stall_cycle();
        for (int t = 0; t < steps; t++) begin
          run_step(t, size, iteration, staged_last);
        end
      end
      $display("block K=%0d, %0d iterations done", size, iterations);
      repeat ($urandom_range(20)) stall_cycle();
    end

    $display("checked %0d words, %0d fields, %0d hard-decision words, %0d stall cycles",
             checked_word, checked_field, checked_hard, stall_cycles);
    if (errors != 0) begin
      $fatal(1, "FAIL: %0d mismatches", errors);
    end
    $display("PASS");
    $finish;
  end

endmodule
