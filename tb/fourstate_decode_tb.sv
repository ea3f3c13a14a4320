// ============================================================
// fourstate_decode_tb.sv  Four-state decode check of the cluster
// ============================================================
//
// Decodes one case of tests/cases in a four-state simulator, with the cluster
// built for NUM_ENGINES engines (6, 7 or 8), and judges every output word at
// the cluster's ports: each bit of m_axis_hd_tdata, tkeep, tuser and tlast
// must be known and equal to the expected word, and every frame must arrive.
// Every register of the map, and one address outside it, is read through the
// register port after reset and again after the last frame, and each read
// must be known in every bit and as doc/interface.rst section 6.2 gives it.
// A two-state simulator gives an undriven net the value 0, so only a
// four-state run shows a value that no driver sets.

`timescale 1ns/1ps

module fourstate_decode_tb #(
  parameter int NUM_ENGINES = 8
);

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
  localparam int  SCAN_BITS     = 16 * NUM_ENGINES + 10;

  // Limits of the specification: an iteration takes at most ITERATION_LIMIT
  // cycles, stalls included, and a block's load and read-out IO_LIMIT cycles.
  // No port may then stay still for longer than the longest block of the case
  // takes on one engine.
  localparam int  ITERATION_LIMIT = 6800;
  localparam int  IO_LIMIT        = 2000;

  // Register map (doc/interface.rst, section 6.2)
  localparam logic [15:0] ADDR_ID       = 16'h0000;
  localparam logic [15:0] ADDR_CONFIG   = 16'h0004;
  localparam logic [15:0] ADDR_CONTROL  = 16'h0008;
  localparam logic [15:0] ADDR_STATUS   = 16'h000C;
  localparam logic [15:0] ADDR_FRAMES   = 16'h0010;
  localparam logic [15:0] ADDR_ERRORS   = 16'h0014;
  localparam logic [15:0] ADDR_CLEAR    = 16'h0018;
  localparam logic [15:0] ADDR_ITER_MAX = 16'h001C;
  localparam logic [15:0] ADDR_OUTSIDE  = 16'h0020;
  localparam logic [31:0] ID_VALUE      = 32'h5444_4543;
  localparam logic [31:0] CONFIG_VALUE  = 32'h0000_2000 | NUM_ENGINES;
  localparam logic [31:0] CONTROL_VALUE = (32'd1 << NUM_ENGINES) - 1;
  localparam logic [31:0] STATUS_IDLE   = 32'h0000_0300;
  localparam int  ACK_LIMIT     = 64;

  // Inputs move a fifth of a period after a clock edge and outputs are judged
  // at falling edges, so no sample races a clock edge in zero-delay code.
  localparam real DRIVE_DELAY   = CORE_PERIOD / 5.0;
  localparam real REG_DRIVE     = REG_PERIOD / 5.0;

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
  logic         reg_req            = 1'b0;
  logic         reg_we             = 1'b0;
  logic [15:0]  reg_addr           = '0;
  logic [31:0]  reg_wdata          = '0;
  logic [SCAN_BITS-1:0] scan_out;

  tdec_cluster #(
    .NUM_ENGINES        (NUM_ENGINES)
  ) dut (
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
    .reg_req            (reg_req),
    .reg_we             (reg_we),
    .reg_addr           (reg_addr),
    .reg_wdata          (reg_wdata),
    .reg_ack            (reg_ack),
    .reg_rdata          (reg_rdata),
    .scan_en            (1'b0),
    .test_mode          (1'b0),
    .scan_in            ({SCAN_BITS{1'b0}}),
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
  int          block_size   [MAX_BLOCKS];
  int          block_iter   [MAX_BLOCKS];
  int          block_beats  [MAX_BLOCKS];
  int          block_words  [MAX_BLOCKS];
  int          block_first  [MAX_BLOCKS];
  bit          block_seen   [MAX_BLOCKS];
  logic [31:0] case_desc    [2 * MAX_BLOCKS];
  logic [127:0] case_beat   [MAX_BEATS];
  logic [95:0] case_word    [MAX_WORDS];

  int          failures = 0;
  logic [31:0] iter_max_read;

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
      block_size[block]  = size;
      block_iter[block]  = iterations;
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
  // Expected register values after the case (doc/interface.rst, 6.2)
  // ============================================================

  // Steps of one iteration of a block of K bits: T = 32 W + L + 20, with W
  // windows and a last window of L steps (doc/spec.rst, sections 1 and 4.2).
  function automatic int steps_per_iteration(int size);
    int windows;
    windows = (size + 31) / 32;
    return 32 * windows + (size - 32 * (windows - 1)) + 20;
  endfunction

  // An error frame is marked by bit 15 of tuser in its expected word.
  function automatic bit block_is_error(int block);
    return case_word[block_first[block]][87];
  endfunction

  function automatic int error_frames();
    int count;
    count = 0;
    for (int block = 0; block < block_count; block++) begin
      count += block_is_error(block);
    end
    return count;
  endfunction

  // An iteration of T steps without stalls counts T, so the longest decoded
  // block sets the floor of ITER_MAX, and the specification's iteration limit
  // its ceiling.
  function automatic int iteration_floor();
    int floor;
    floor = 0;
    for (int block = 0; block < block_count; block++) begin
      if (!block_is_error(block) && steps_per_iteration(block_size[block]) > floor) begin
        floor = steps_per_iteration(block_size[block]);
      end
    end
    return floor;
  endfunction

  // The longest time one block may hold an engine, from the specification's limits.
  function automatic int block_limit();
    int limit;
    limit = IO_LIMIT;
    for (int block = 0; block < block_count; block++) begin
      if (block_iter[block] * ITERATION_LIMIT + IO_LIMIT > limit) begin
        limit = block_iter[block] * ITERATION_LIMIT + IO_LIMIT;
      end
    end
    return limit;
  endfunction

  // ============================================================
  // Register port (doc/interface.rst, section 6.1)
  // ============================================================

  // Four-phase handshake: request inputs move a fifth of a reg_clk period
  // after a rising edge, and reg_ack and reg_rdata are sampled at falling
  // edges.
  task automatic reg_read(input logic [15:0] address, output logic [31:0] value, output bit acknowledged);
    int waited;

    @(posedge reg_clk);
    #(REG_DRIVE);
    reg_addr  = address;
    reg_we    = 1'b0;
    reg_wdata = '0;
    reg_req   = 1'b1;
    waited    = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < ACK_LIMIT);
    acknowledged = reg_ack === 1'b1;
    value        = reg_rdata;
    @(posedge reg_clk);
    #(REG_DRIVE);
    reg_req = 1'b0;
    if (!acknowledged) begin
      return;
    end
    waited = 0;
    do begin
      @(negedge reg_clk);
      waited++;
    end while (reg_ack !== 1'b0 && waited < ACK_LIMIT);
    acknowledged = reg_ack === 1'b0;
  endtask

  // Reads one register and reports a missing handshake, an unknown bit, or a
  // value outside low to high (one value when they are equal).
  task automatic reg_check(input string when, input string name, input logic [15:0] address,
                           input logic [31:0] low, input logic [31:0] high);
    logic [31:0] value;
    bit          acknowledged;

    reg_read(address, value, acknowledged);
    if (!acknowledged) begin
      report($sformatf("%s: read of %s (0x%h) gets no complete handshake in %0d reg_clk cycles, reg_ack %b",
                       when, name, address, ACK_LIMIT, reg_ack));
    end else if ($isunknown(value)) begin
      report($sformatf("%s: %s reads %h, with unknown bits", when, name, value));
    end else if (low == high && value !== low) begin
      report($sformatf("%s: %s reads %h, expected %h", when, name, value, low));
    end else if (value < low || value > high) begin
      report($sformatf("%s: %s reads %0d, expected %0d to %0d", when, name, value, low, high));
    end
    if (name == "ITER_MAX") begin
      iter_max_read = value;
    end
  endtask

  // Reads every register of the map and one address outside it. Before the
  // case every register holds its reset value. After it, FRAMES and ERRORS
  // count the case's frames and error frames, and ITER_MAX lies from the
  // longest decoded block's T up to the iteration limit.
  task automatic check_registers(input bit after_case);
    string when;
    int    frames;
    int    errors;
    int    floor;
    int    ceiling;

    when    = after_case ? "after the case" : "after reset";
    frames  = after_case ? block_count : 0;
    errors  = after_case ? error_frames() : 0;
    floor   = after_case ? iteration_floor() : 0;
    ceiling = floor == 0 ? 0 : ITERATION_LIMIT;
    reg_check(when, "ID", ADDR_ID, ID_VALUE, ID_VALUE);
    reg_check(when, "CONFIG", ADDR_CONFIG, CONFIG_VALUE, CONFIG_VALUE);
    reg_check(when, "CONTROL", ADDR_CONTROL, CONTROL_VALUE, CONTROL_VALUE);
    reg_check(when, "STATUS", ADDR_STATUS, STATUS_IDLE, STATUS_IDLE);
    reg_check(when, "FRAMES", ADDR_FRAMES, 32'(frames), 32'(frames));
    reg_check(when, "ERRORS", ADDR_ERRORS, 32'(errors), 32'(errors));
    reg_check(when, "CLEAR", ADDR_CLEAR, 32'd0, 32'd0);
    reg_check(when, "ITER_MAX", ADDR_ITER_MAX, 32'(floor), 32'(ceiling));
    reg_check(when, "address 0x0020", ADDR_OUTSIDE, 32'd0, 32'd0);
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
  int          core_cycle   = 0;
  int          last_move    = 0;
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

  always @(posedge core_clk) begin
    core_cycle++;
  end

  always @(negedge core_clk) begin
    if (judging) begin
      // A port moves when a beat or a word is transferred at the next rising edge.
      if (m_axis_hd_tvalid === 1'b1 || (s_axis_desc_tvalid && s_axis_desc_tready === 1'b1)
          || (s_axis_cb_tvalid && s_axis_cb_tready === 1'b1)) begin
        last_move = core_cycle;
      end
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
    int still_limit;
    int still;

    void'($value$plusargs("case=%s", case_name));
    read_case();
    still_limit = block_limit();
    $display("fourstate_decode_tb: case %s, %0d engines, %0d blocks, %0d beats, %0d expected words", case_name,
             NUM_ENGINES, block_count, beat_count, word_count);

    repeat (4) @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    repeat (RESET_CYCLES + 4) @(posedge core_clk);
    #(DRIVE_DELAY);
    core_rst_n = 1'b1;
    reg_rst_n  = 1'b1;
    judging    = 1'b1;

    check_registers(1'b0);

    @(posedge core_clk);
    #(DRIVE_DELAY);
    cycles    = 0;
    last_move = core_cycle;
    fork
      send_descriptors();
      send_codeblocks();
    join_none

    // The run ends when every frame has arrived, or when no port has moved for
    // longer than the case's longest block may take.
    while (frames_done < block_count && cycles < MAX_CYCLES && core_cycle - last_move <= still_limit) begin
      @(posedge core_clk);
      cycles++;
    end
    still = core_cycle - last_move;
    repeat (64) @(negedge core_clk);

    if (frames_done < block_count) begin
      report($sformatf("%0d of %0d frames arrived in %0d cycles, the last %0d of them with no port moving",
                       frames_done, block_count, cycles, still));
    end
    check_registers(1'b1);
    if (frame_length != 0) begin
      report($sformatf("%0d words arrived after the last frame", frame_length));
    end
    if (failures == 0) begin
      $display("PASS fourstate-decode: case %s, %0d engines, %0d frames of %0d words in %0d cycles, every bit known and as expected; registers read twice, ITER_MAX %0d",
               case_name, NUM_ENGINES, frames_done, words_judged, cycles, iter_max_read);
      $finish;
    end
    $display("FAIL fourstate-decode: case %s, %0d engines, %0d unknown or wrong items in %0d frames of %0d words",
             case_name, NUM_ENGINES, failures, frames_done, words_judged);
    $fatal(1, "fourstate_decode_tb: check failed");
  end

endmodule
