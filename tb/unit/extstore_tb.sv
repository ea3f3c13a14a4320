// ============================================================
// extstore_tb.sv  Extrinsic store against the ordering rule
// ============================================================

module extstore_tb;

  localparam int WORDS = 1536;
  localparam int STEPS = 200000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         active = 1'b1;
  logic         clear = 1'b0;
  logic         step = 1'b0;
  logic         rd2_valid = 1'b0;
  logic [12:0]  rd2_index = '0;
  logic [7:0]   rd2_data;
  logic         rd1_valid = 1'b0;
  logic [10:0]  rd1_word = '0;
  logic [31:0]  rd1_data;
  logic         wr1_valid = 1'b0;
  logic [10:0]  wr1_word = '0;
  logic [31:0]  wr1_data = '0;
  logic         wr2_valid = 1'b0;
  logic [12:0]  wr2_index = '0;
  logic [7:0]   wr2_data = '0;
  logic         ld_wr_valid = 1'b0;
  logic [10:0]  ld_wr_word = '0;
  logic [127:0] ld_wr_data = '0;
  logic         stall;

  tdec_extstore dut (.*);

  always #5 clk = ~clk;

  // ============================================================
  // Reference of the ordering rule
  // ============================================================

  logic [7:0]  w1 [4*WORDS];
  logic [7:0]  e2 [4*WORDS];
  logic [7:0]  expect2 [int];
  logic [31:0] expect1 [int];
  int          errors;
  int          checks;
  int          steps;
  int          cycles;
  int          stalls;
  int          recent [$];

  // Indices near recent writes and in few banks make hazards common
  function automatic int pick_word();
    int choice;
    choice = $urandom_range(0, 9);
    if (choice < 4 && recent.size() > 0) begin
      return recent[$urandom_range(0, recent.size() - 1)];
    end else if (choice < 6) begin
      return 12 * $urandom_range(0, 127) + $urandom_range(0, 1);
    end
    return $urandom_range(0, WORDS - 1);
  endfunction

  function automatic void remember(int word);
    recent.push_back(word);
    if (recent.size() > 6) begin
      void'(recent.pop_front());
    end
  endfunction

  // ============================================================
  // Controller model
  // ============================================================

  // The step register follows stall with one cycle of delay, as the
  // controller drives it, and drops at random to make bubbles.
  logic run = 1'b0;

  always_ff @(posedge clk) begin
    step <= run & ~stall & (decoder_traffic || $urandom_range(0, 15) != 0);
  end

  int stall_run = 0;

  always_ff @(posedge clk) begin
    if (run) begin
      cycles <= cycles + 1;
      if (stall) begin
        stalls <= stalls + 1;
      end
    end
    stall_run <= stall ? stall_run + 1 : 0;
    if (stall_run > 64) begin
      $display("FAIL stall does not end after %0d steps", steps);
      $finish;
    end
  end

  // With +decoder the traffic follows the decoder schedule: a SISO2 read
  // and write every step at random indices, and a SISO1 read and write of
  // consecutive words every fourth step.
  bit decoder_traffic = 1'b0;

  task automatic drive_step();
    int word;
    int lane;
    logic [7:0] byte_value;
    logic [31:0] word_value;

    // Outputs for the read of step t - 6
    if (expect2.exists(steps - 6)) begin
      checks++;
      if (rd2_data !== expect2[steps - 6]) begin
        errors++;
        if (errors < 10) $display("step %0d: rd2_data %h, expected %h", steps, rd2_data, expect2[steps - 6]);
      end
      expect2.delete(steps - 6);
    end
    if (expect1.exists(steps - 6)) begin
      checks++;
      if (rd1_data !== expect1[steps - 6]) begin
        errors++;
        if (errors < 10) $display("step %0d: rd1_data %h, expected %h", steps, rd1_data, expect1[steps - 6]);
      end
      expect1.delete(steps - 6);
    end

    // Requests of step t, SISO1 write first
    wr1_valid = decoder_traffic ? (steps % 4 == 0) : ($urandom_range(0, 3) == 0);
    if (wr1_valid) begin
      word = decoder_traffic ? (steps / 4 + WORDS / 2) % WORDS : pick_word();
      wr1_word = 11'(word);
      wr1_data = $urandom();
    end

    wr2_valid = decoder_traffic | ($urandom_range(0, 3) != 0);
    if (wr2_valid) begin
      wr2_index = decoder_traffic ? 13'($urandom_range(0, 4 * WORDS - 1))
                                  : 13'(4 * pick_word() + $urandom_range(0, 3));
      wr2_data = 8'($urandom());
    end

    rd2_valid = decoder_traffic | ($urandom_range(0, 7) != 0);
    if (rd2_valid) begin
      rd2_index = decoder_traffic ? 13'($urandom_range(0, 4 * WORDS - 1))
                                  : 13'(4 * pick_word() + $urandom_range(0, 3));
      lane = rd2_index[1:0];
      if (wr1_valid && wr1_word == rd2_index[12:2]) begin
        byte_value = wr1_data[8*lane +: 8];
      end else begin
        byte_value = w1[rd2_index];
      end
      expect2[steps] = byte_value;
    end

    rd1_valid = decoder_traffic ? (steps % 4 == 0) : ($urandom_range(0, 2) == 0);
    if (rd1_valid) begin
      rd1_word = decoder_traffic ? 11'((steps / 4) % WORDS) : 11'(pick_word());
      for (int i = 0; i < 4; i++) begin
        word_value[8*i +: 8] = e2[4*rd1_word + i];
      end
      expect1[steps] = word_value;
    end

    if (wr1_valid) begin
      for (int i = 0; i < 4; i++) begin
        w1[4*wr1_word + i] = wr1_data[8*i +: 8];
      end
      remember(wr1_word);
    end
    if (wr2_valid) begin
      e2[wr2_index] = wr2_data;
      remember(wr2_index[12:2]);
    end
    steps++;
  endtask

  // ============================================================
  // Sequence
  // ============================================================

  initial begin
    decoder_traffic = $test$plusargs("decoder");
    errors = 0;
    checks = 0;
    steps  = 0;
    cycles = 0;
    stalls = 0;

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;

    // Load two words a cycle
    for (int beat = 0; beat < WORDS / 2; beat++) begin
      ld_wr_valid = 1'b1;
      ld_wr_word  = 11'(2 * beat);
      for (int i = 0; i < 8; i++) begin
        logic [7:0] value1;
        logic [7:0] value2;
        value1 = 8'($urandom());
        value2 = 8'($urandom());
        w1[8*beat + i] = value1;
        e2[8*beat + i] = value2;
        ld_wr_data[16*i +: 16] = {value2, value1};
      end
      @(negedge clk);
      if ($urandom_range(0, 3) == 0) begin
        ld_wr_valid = 1'b0;
        @(negedge clk);
      end
    end
    ld_wr_valid = 1'b0;
    repeat (4) @(negedge clk);

    run = 1'b1;
    while (steps < STEPS) begin
      @(negedge clk);
      if (step) begin
        drive_step();
      end else begin
        rd2_valid = 1'bx;
        rd1_valid = 1'bx;
        wr1_valid = 1'bx;
        wr2_valid = 1'bx;
      end
    end
    run = 1'b0;
    repeat (10) @(negedge clk);

    $display("extstore_tb: %0d steps, %0d checks, %0d stall cycles in %0d cycles, %0d errors",
             steps, checks, stalls, cycles, errors);
    if (errors == 0 && checks > 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
