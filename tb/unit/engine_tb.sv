// ============================================================
// engine_tb.sv  Engine testbench on the model's vectors
// ============================================================

`timescale 1ns/1ps

module engine_tb;

  // ============================================================
  // Clock, reset and engine
  // ============================================================

  logic         core_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ld_valid = 1'b0;
  logic         ld_desc = 1'b0;
  logic         ld_last = 1'b0;
  logic         ld_err = 1'b0;
  logic [119:0] ld_data = '0;
  logic         hd_req;
  logic         hd_grant = 1'b0;
  logic         hd_credit = 1'b0;
  logic         hd_valid;
  logic [63:0]  hd_data;
  logic [7:0]   hd_keep;
  logic         hd_last;
  logic [15:0]  hd_user;
  logic         ctl_busy;
  logic         ctl_stat_clear = 1'b0;
  logic [15:0]  ctl_iter_max;
  logic [15:0]  scan_out;

  always #0.5 core_clk = ~core_clk;

  tdec_engine u_engine (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out),
    .ld_valid       (ld_valid),
    .ld_desc        (ld_desc),
    .ld_last        (ld_last),
    .ld_err         (ld_err),
    .ld_data        (ld_data),
    .hd_req         (hd_req),
    .hd_grant       (hd_grant),
    .hd_credit      (hd_credit),
    .hd_valid       (hd_valid),
    .hd_data        (hd_data),
    .hd_keep        (hd_keep),
    .hd_last        (hd_last),
    .hd_user        (hd_user),
    .ctl_busy       (ctl_busy),
    .ctl_stat_clear (ctl_stat_clear),
    .ctl_iter_max   (ctl_iter_max)
  );

  // ============================================================
  // Vectors
  // ============================================================

  localparam int MAX_BLOCKS = 64;
  localparam int MAX_BEATS  = 32768;
  localparam int MAX_WORDS  = 8192;

  logic [31:0]  desc_memory  [0:2*MAX_BLOCKS-1];
  logic [127:0] beat_memory  [0:MAX_BEATS-1];
  logic [95:0]  frame_memory [0:MAX_WORDS-1];

  int block_count;
  int block_tag        [MAX_BLOCKS];
  int block_size       [MAX_BLOCKS];
  int block_iterations [MAX_BLOCKS];
  int block_f1         [MAX_BLOCKS];
  int block_f2         [MAX_BLOCKS];
  int block_beats      [MAX_BLOCKS];
  int block_words      [MAX_BLOCKS];

  string case_name;
  string case_path;
  int    credit_mode;
  int    errors;
  int    frames_checked;

  task automatic read_case();
    int handle;
    int fields;
    handle = $fopen({case_path, ".info"}, "r");
    if (handle == 0) begin
      $fatal(1, "cannot open %s.info", case_path);
    end
    fields = $fscanf(handle, "%d", block_count);
    for (int block = 0; block < block_count; block++) begin
      fields = $fscanf(handle, "%d %d %d %d %d %d %d", block_tag[block], block_size[block],
                       block_iterations[block], block_f1[block], block_f2[block],
                       block_beats[block], block_words[block]);
      if (fields != 7) begin
        $fatal(1, "short line %0d in %s.info", block, case_path);
      end
    end
    $fclose(handle);
    $readmemh({case_path, ".desc.memh"}, desc_memory);
    $readmemh({case_path, ".beats.memh"}, beat_memory);
    $readmemh({case_path, ".frames.memh"}, frame_memory);
  endtask

  // ============================================================
  // Load stream
  // ============================================================

  // Malformed blocks are cut as the dispatcher does: an invalid descriptor
  // is sent alone, and a codeblock of the wrong length ends with ld_err at
  // its own last beat or at the tail position, whichever comes first.
  function automatic bit descriptor_valid(int block);
    return (block_size[block] % 8 == 0) && (block_size[block] >= 40) && (block_size[block] <= 6144) &&
           (block_iterations[block] != 0) && (block_f1[block] < block_size[block]) &&
           (block_f2[block] < block_size[block]);
  endfunction

  task automatic send_block(int block, int beat_base);
    int  beats_sent;
    bit  malformed;
    malformed  = !descriptor_valid(block);
    beats_sent = block_beats[block];
    if (!malformed && beats_sent != block_size[block] / 8 + 1) begin
      malformed = 1'b1;
      if (beats_sent > block_size[block] / 8 + 1) begin
        beats_sent = block_size[block] / 8 + 1;
      end
    end
    @(posedge core_clk);
    ld_valid <= 1'b1;
    ld_desc  <= 1'b1;
    ld_last  <= !descriptor_valid(block);
    ld_err   <= !descriptor_valid(block);
    ld_data  <= {56'd0, desc_memory[2*block+1], desc_memory[2*block]};
    if (descriptor_valid(block)) begin
      for (int beat = 0; beat < beats_sent; beat++) begin
        @(posedge core_clk);
        ld_desc <= 1'b0;
        ld_last <= (beat == beats_sent - 1);
        ld_err  <= malformed && (beat == beats_sent - 1);
        ld_data <= beat_memory[beat_base + beat][119:0];
      end
    end
    @(posedge core_clk);
    ld_valid <= 1'b0;
    ld_desc  <= 1'b0;
    ld_last  <= 1'b0;
    ld_err   <= 1'b0;
  endtask

  // ============================================================
  // Frame stream
  // ============================================================

  task automatic receive_frame(int block, int word_base);
    int received;
    int credits_given;
    bit give;
    int first_cycle;
    int cycle;
    cycle         = 0;
    first_cycle   = 0;
    received      = 0;
    credits_given = 0;
    while (hd_req !== 1'b1) begin
      @(posedge core_clk);
    end
    repeat ($urandom_range(3, 0)) @(posedge core_clk);
    hd_grant <= 1'b1;
    @(posedge core_clk);
    hd_grant <= 1'b0;
    while (received < block_words[block]) begin
      give = (credits_given < block_words[block] + 2) &&
             (credit_mode == 0 || $urandom_range(1, 0) == 1);
      hd_credit <= give;
      if (give) begin
        credits_given++;
      end
      @(posedge core_clk);
      cycle++;
      if (hd_valid === 1'b1) begin
        if (received == 0) begin
          first_cycle = cycle;
        end
        check_word(block, received, frame_memory[word_base + received]);
        received++;
      end
    end
    hd_credit <= 1'b0;
    frames_checked++;

    // A credit every cycle must give a word every cycle
    if (credit_mode == 0 && cycle - first_cycle != block_words[block] - 1) begin
      errors++;
      $display("GAP block %0d: %0d words in %0d cycles", block, block_words[block], cycle - first_cycle + 1);
    end
  endtask

  task automatic check_word(int block, int word, logic [95:0] expected);
    logic [95:0] actual;
    actual = {7'd0, hd_last, hd_user, hd_keep, hd_data};
    if (actual !== expected) begin
      errors++;
      if (errors <= 20) begin
        $display("MISMATCH block %0d (tag %0d, K %0d) word %0d: got data %h keep %h user %h last %b, expected data %h keep %h user %h last %b",
                 block, block_tag[block], block_size[block], word,
                 hd_data, hd_keep, hd_user, hd_last,
                 expected[63:0], expected[71:64], expected[87:72], expected[88]);
      end
    end
  endtask

  // ============================================================
  // Test sequence
  // ============================================================

  initial begin
    int beat_base;
    int word_base;
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "minimal";
    end
    if (!$value$plusargs("credit_mode=%d", credit_mode)) begin
      credit_mode = 1;
    end
    case_path = {"tests/cases/", case_name};
    read_case();
    errors         = 0;
    frames_checked = 0;

    // The first descriptor reaches the pin registers in the first cycle in
    // which they leave reset, two edges after core_rst_n rises.
    repeat (10) @(posedge core_clk);
    core_rst_n <= 1'b1;
    @(posedge core_clk);

    beat_base = 0;
    word_base = 0;
    for (int block = 0; block < block_count; block++) begin
      fork
        send_block(block, beat_base);
        receive_frame(block, word_base);
      join
      beat_base += block_beats[block];
      word_base += block_words[block];
      while (ctl_busy !== 1'b0) begin
        @(posedge core_clk);
      end
      $display("block %0d tag %0d K %0d iterations %0d done at %0t, ITER_MAX %0d",
               block, block_tag[block], block_size[block], block_iterations[block], $time, ctl_iter_max);
      repeat ($urandom_range(5, 0)) @(posedge core_clk);
    end

    // ITER_MAX clear while idle
    @(posedge core_clk);
    ctl_stat_clear <= 1'b1;
    @(posedge core_clk);
    ctl_stat_clear <= 1'b0;
    repeat (4) @(posedge core_clk);
    if (ctl_iter_max !== 16'd0) begin
      errors++;
      $display("MISMATCH ITER_MAX %0d after clear", ctl_iter_max);
    end

    if (errors == 0) begin
      $display("PASS %s: %0d frames", case_name, frames_checked);
    end else begin
      $display("FAIL %s: %0d mismatches in %0d frames", case_name, errors, frames_checked);
    end
    $finish;
  end

  initial begin
    int limit;
    if (!$value$plusargs("timeout=%d", limit)) begin
      limit = 20000000;
    end
    #(limit);
    $display("FAIL timeout after %0d ns", limit);
    $finish;
  end

endmodule
