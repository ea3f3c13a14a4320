// ============================================================
// fourstate_decode_tb.sv  Four-state decode check of the cluster
// ============================================================
//
// Decodes one case of tests/cases in a four-state simulator and judges every
// output word at the cluster's ports: each bit of m_axis_hd_tdata, tkeep,
// tuser and tlast must be known and equal to the expected word, and every
// frame must arrive. A two-state simulator gives an undriven net the value 0,
// so only a four-state run shows a value that no driver sets.

`timescale 1ns/1ps

module fourstate_decode_tb;

  // ============================================================
  // Schedule and sizes
  // ============================================================

  localparam real CORE_PERIOD   = 1.111;
  localparam real REG_PERIOD    = 5.0;
  localparam int  RESET_CYCLES  = 32;
  localparam int  REPORT_LIMIT  = 10;
  localparam int  MAX_BLOCKS    = 64;
  localparam int  MAX_BEATS     = 16384;
  localparam int  MAX_WORDS     = 2048;
  localparam int  MAX_CYCLES    = 400000;

  // Inputs move a fifth of a period after a core edge and outputs are judged
  // at falling edges, so no sample races a clock edge in zero-delay code.
  localparam real DRIVE_DELAY   = CORE_PERIOD / 5.0;

  // ============================================================
  // Ports and design
  // ============================================================

  logic         core_clk           = 1'b0;
  logic         reg_clk            = 1'b0;
  logic         core_rst_n         = 1'b1;
  logic         reg_rst_n          = 1'b1;

  logic [127:0] s_axis_cb_tdata    = '0;
  logic         s_axis_cb_tvalid   = 1'b0;
  logic         s_axis_cb_tlast    = 1'b0;
  logic         s_axis_cb_tready;
  logic [31:0]  s_axis_desc_tdata  = '0;
  logic         s_axis_desc_tvalid = 1'b0;
  logic         s_axis_desc_tlast  = 1'b0;
  logic         s_axis_desc_tready;

  logic [63:0]  m_axis_hd_tdata;
  logic         m_axis_hd_tvalid;
  logic         m_axis_hd_tlast;
  logic [7:0]   m_axis_hd_tkeep;
  logic [15:0]  m_axis_hd_tuser;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [137:0] scan_out;

  tdec_cluster dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .reg_clk            (reg_clk),
    .reg_rst_n          (reg_rst_n),
    .s_axis_cb_tdata    (s_axis_cb_tdata),
    .s_axis_cb_tvalid   (s_axis_cb_tvalid),
    .s_axis_cb_tready   (s_axis_cb_tready),
    .s_axis_cb_tlast    (s_axis_cb_tlast),
    .s_axis_desc_tdata  (s_axis_desc_tdata),
    .s_axis_desc_tvalid (s_axis_desc_tvalid),
    .s_axis_desc_tready (s_axis_desc_tready),
    .s_axis_desc_tlast  (s_axis_desc_tlast),
    .m_axis_hd_tdata    (m_axis_hd_tdata),
    .m_axis_hd_tvalid   (m_axis_hd_tvalid),
    .m_axis_hd_tready   (1'b1),
    .m_axis_hd_tlast    (m_axis_hd_tlast),
    .m_axis_hd_tkeep    (m_axis_hd_tkeep),
    .m_axis_hd_tuser    (m_axis_hd_tuser),
    .reg_req            (1'b0),
    .reg_we             (1'b0),
    .reg_addr           (16'd0),
    .reg_wdata          (32'd0),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            (138'd0),
    .scan_out           (scan_out)
  );

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;

  // ============================================================
  // Case files (tests/cases/README.rst)
  // ============================================================

  string       case_name = "short";
  int          block_count;
  int          beat_count;
  int          word_count;
  int          block_tag    [MAX_BLOCKS];
  int          block_beats  [MAX_BLOCKS];
  int          block_words  [MAX_BLOCKS];
  int          block_first  [MAX_BLOCKS];
  bit          block_seen   [MAX_BLOCKS];
  logic [31:0] case_desc    [2 * MAX_BLOCKS];
  logic [127:0] case_beat   [MAX_BEATS];
  logic [95:0] case_word    [MAX_WORDS];

  int          failures = 0;

  function automatic void report(string problem);
    failures++;
    if (failures <= REPORT_LIMIT) begin
      $display("fourstate_decode_tb: %0.3f ns, %s", $realtime, problem);
    end
  endfunction

  task automatic read_case();
    int    file;
    int    fields;
    int    tag, size, iterations, f1, f2, beats, words;
    string stem;

    stem = {"tests/cases/", case_name};
    file = $fopen({stem, ".info"}, "r");
    if (file == 0) begin
      $display("FAIL fourstate-decode: cannot open %s.info", stem);
      $fatal(1, "fourstate_decode_tb: no case");
    end
    fields = $fscanf(file, "%d", block_count);
    if (fields != 1 || block_count < 1 || block_count > MAX_BLOCKS) begin
      $display("FAIL fourstate-decode: unreadable block count in %s.info", stem);
      $fatal(1, "fourstate_decode_tb: bad case");
    end
    beat_count = 0;
    word_count = 0;
    for (int block = 0; block < block_count; block++) begin
      fields = $fscanf(file, "%d %d %d %d %d %d %d", tag, size, iterations, f1, f2, beats, words);
      if (fields != 7 || beats < 1 || words < 1 || beat_count + beats > MAX_BEATS
          || word_count + words > MAX_WORDS) begin
        $display("FAIL fourstate-decode: unreadable line %0d of %s.info", block + 2, stem);
        $fatal(1, "fourstate_decode_tb: bad case");
      end
      block_tag[block]   = tag;
      block_beats[block] = beats;
      block_words[block] = words;
      block_first[block] = word_count;
      block_seen[block]  = 1'b0;
      beat_count        += beats;
      word_count        += words;
    end
    $fclose(file);

    // Entries the files do not fill stay X, so a short file is seen below.
    $readmemh({stem, ".desc.memh"}, case_desc, 0, 2 * block_count - 1);
    $readmemh({stem, ".beats.memh"}, case_beat, 0, beat_count - 1);
    $readmemh({stem, ".frames.memh"}, case_word, 0, word_count - 1);
    if ($isunknown(case_desc[2 * block_count - 1]) || $isunknown(case_beat[beat_count - 1])
        || $isunknown(case_word[word_count - 1])) begin
      $display("FAIL fourstate-decode: %s memh files are shorter than %s.info says", stem, stem);
      $fatal(1, "fourstate_decode_tb: bad case");
    end
  endtask

  // ============================================================
  // Sources
  // ============================================================

  // A beat is transferred at a rising edge with tvalid and tready high. The
  // ready level is sampled at the falling edge before it.
  logic desc_ready_seen = 1'b0;
  logic cb_ready_seen   = 1'b0;

  always @(negedge core_clk) begin
    desc_ready_seen = s_axis_desc_tready;
    cb_ready_seen   = s_axis_cb_tready;
  end

  task automatic send_descriptors();
    for (int index = 0; index < 2 * block_count; index++) begin
      s_axis_desc_tdata  = case_desc[index];
      s_axis_desc_tlast  = index[0];
      s_axis_desc_tvalid = 1'b1;
      do begin
        @(posedge core_clk);
      end while (desc_ready_seen !== 1'b1);
      #(DRIVE_DELAY);
    end
    s_axis_desc_tvalid = 1'b0;
    s_axis_desc_tlast  = 1'b0;
  endtask

  task automatic send_codeblocks();
    int beat;
    beat = 0;
    for (int block = 0; block < block_count; block++) begin
      for (int index = 0; index < block_beats[block]; index++) begin
        s_axis_cb_tdata  = case_beat[beat];
        s_axis_cb_tlast  = index == block_beats[block] - 1;
        s_axis_cb_tvalid = 1'b1;
        do begin
          @(posedge core_clk);
        end while (cb_ready_seen !== 1'b1);
        #(DRIVE_DELAY);
        beat++;
      end
    end
    s_axis_cb_tvalid = 1'b0;
    s_axis_cb_tlast  = 1'b0;
  endtask

  // ============================================================
  // Sink and judgement
  // ============================================================

  // m_axis_hd_tready is held high, so every word seen with tvalid high at a
  // falling edge is transferred at the next rising edge.
  bit          judging      = 1'b0;
  int          frames_done  = 0;
  int          words_judged = 0;
  int          frame_length = 0;
  logic [95:0] frame_word   [MAX_WORDS];

  function automatic int block_of_tag(logic [14:0] tag);
    for (int block = 0; block < block_count; block++) begin
      if (block_tag[block] == int'(tag)) begin
        return block;
      end
    end
    return -1;
  endfunction

  function automatic void judge_frame();
    int          block;
    logic [95:0] expected;
    logic [95:0] seen;

    block = block_of_tag(frame_word[0][86:72]);
    if ($isunknown(frame_word[0][87:72])) begin
      report($sformatf("frame %0d has tuser %b", frames_done, frame_word[0][87:72]));
    end else if (block < 0) begin
      report($sformatf("frame %0d has tag %0d, which no block of the case holds", frames_done,
                       frame_word[0][86:72]));
    end else if (block_seen[block]) begin
      report($sformatf("frame %0d repeats tag %0d", frames_done, block_tag[block]));
    end else begin
      block_seen[block] = 1'b1;
      if (frame_length != block_words[block]) begin
        report($sformatf("frame of tag %0d has %0d words, expected %0d", block_tag[block], frame_length,
                         block_words[block]));
      end
      for (int word = 0; word < frame_length && word < block_words[block]; word++) begin
        expected = case_word[block_first[block] + word];
        seen     = frame_word[word];
        if ($isunknown(seen)) begin
          report($sformatf("tag %0d word %0d has unknown bits: tdata %h tkeep %b tuser %h tlast %b",
                           block_tag[block], word, seen[63:0], seen[71:64], seen[87:72], seen[88]));
        end else if (seen !== expected) begin
          report($sformatf("tag %0d word %0d is tdata %h tkeep %h tuser %h tlast %b, expected %h %h %h %b",
                           block_tag[block], word, seen[63:0], seen[71:64], seen[87:72], seen[88],
                           expected[63:0], expected[71:64], expected[87:72], expected[88]));
        end
      end
    end
    frames_done++;
    frame_length = 0;
  endfunction

  always @(negedge core_clk) begin
    if (judging) begin
      // Each output is judged alone: Icarus Verilog 13 returns 1 from $isunknown of a
      // concatenation of nets even when every bit is known.
      if ($isunknown(s_axis_cb_tready) || $isunknown(s_axis_desc_tready) || $isunknown(m_axis_hd_tvalid)) begin
        report($sformatf("control output unknown: s_axis_cb_tready %b s_axis_desc_tready %b m_axis_hd_tvalid %b",
                         s_axis_cb_tready, s_axis_desc_tready, m_axis_hd_tvalid));
      end
      if (m_axis_hd_tvalid === 1'b1) begin
        words_judged++;
        if (frame_length < MAX_WORDS) begin
          frame_word[frame_length] = {7'd0, m_axis_hd_tlast, m_axis_hd_tuser, m_axis_hd_tkeep, m_axis_hd_tdata};
          frame_length++;
        end
        if (m_axis_hd_tlast !== 1'b0) begin
          judge_frame();
        end
      end
    end
  end

  // ============================================================
  // Run
  // ============================================================

  initial begin
    int cycles;

    void'($value$plusargs("case=%s", case_name));
    read_case();
    $display("fourstate_decode_tb: case %s, %0d blocks, %0d beats, %0d expected words", case_name, block_count,
             beat_count, word_count);

    repeat (4) @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    repeat (RESET_CYCLES + 4) @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    judging    = 1'b1;

    fork
      send_descriptors();
      send_codeblocks();
    join_none

    cycles = 0;
    while (frames_done < block_count && cycles < MAX_CYCLES) begin
      @(posedge core_clk);
      cycles++;
    end
    repeat (64) @(negedge core_clk);

    if (frames_done < block_count) begin
      report($sformatf("%0d of %0d frames arrived in %0d cycles", frames_done, block_count, cycles));
    end
    if (frame_length != 0) begin
      report($sformatf("%0d words arrived after the last frame", frame_length));
    end
    if (failures == 0) begin
      $display("PASS fourstate-decode: case %s, %0d frames of %0d words, every bit known and as expected, in %0d cycles",
               case_name, frames_done, words_judged, cycles);
      $finish;
    end
    $display("FAIL fourstate-decode: case %s, %0d unknown or wrong items in %0d frames of %0d words", case_name,
             failures, frames_done, words_judged);
    $fatal(1, "fourstate_decode_tb: check failed");
  end

endmodule
