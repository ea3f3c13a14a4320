// ============================================================
// tdec_tb.sv  Self-checking testbench of the TDEC cluster
// ============================================================

`timescale 1ns/1ps

module tdec_tb;

  // ============================================================
  // Sizes, addresses and limits
  // ============================================================

  localparam int MaxBlocks      = 64;
  localparam int MaxBeats       = 16384;
  localparam int MaxWords       = 2048;
  localparam int MaxEntries     = 1024;
  localparam int MaxFrameWords  = 96;
  localparam int ResetCycles    = 32;
  localparam int RegResetCycles = 29;
  localparam int CoreReadyEdges = 3;
  localparam int CoreCloseEdges = 4;
  localparam int RegCloseEdges  = 3;
  localparam int AccessCycles   = 200;
  localparam int QuietCycles    = 64;

  // Inputs change this fraction of a period after their clock edge, and ports are judged at
  // the falling edge. No input or sample then races a clock edge in a zero-delay netlist.
  localparam real DriveFraction  = 0.2;
  localparam real RegDriveDelay  = 1.0;

  localparam logic [15:0] AddrId      = 16'h0000;
  localparam logic [15:0] AddrConfig  = 16'h0004;
  localparam logic [15:0] AddrControl = 16'h0008;
  localparam logic [15:0] AddrStatus  = 16'h000C;
  localparam logic [15:0] AddrFrames  = 16'h0010;
  localparam logic [15:0] AddrErrors  = 16'h0014;
  localparam logic [15:0] AddrClear   = 16'h0018;
  localparam logic [15:0] AddrIterMax = 16'h001C;

  localparam logic [31:0] IdValue     = 32'h5444_4543;
  localparam logic [31:0] StatusIdle  = 32'h0000_0300;

  localparam int  IterationLimit  = 6800;
  localparam int  IoLimit         = 2000;
  localparam int  ThroughputFloor = 1000;
  localparam real SignoffPeriod   = 1.111;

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
  logic         m_axis_hd_tready   = 1'b0;
  logic         m_axis_hd_tlast;
  logic [7:0]   m_axis_hd_tkeep;
  logic [15:0]  m_axis_hd_tuser;

  logic         reg_req            = 1'b0;
  logic         reg_we             = 1'b0;
  logic [15:0]  reg_addr           = '0;
  logic [31:0]  reg_wdata          = '0;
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
    .m_axis_hd_tready   (m_axis_hd_tready),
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
    .scan_in            (138'd0),
    .scan_out           (scan_out)
  );

  // ============================================================
  // Run settings and verdict
  // ============================================================

  string       test_name    = "short";
  string       case_name    = "";
  string       append_name  = "";
  bit          gaps         = 1'b0;
  bit          backpressure = 1'b0;
  bit          resume       = 1'b0;
  int unsigned seed         = 1;
  real         period_ns    = 1.111;
  bit          finished     = 1'b0;
  longint      cycle        = 0;
  longint      watchdog     = 0;
  string       step_name    = "reset";

  function automatic void fail(string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s", reason);
      $finish;
    end
  endfunction

  function automatic void begin_step(string name);
    step_name = name;
    $display("tdec_tb: cycle %0d, %s", cycle, name);
  endfunction

  task automatic pass();
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH PASS");
      $finish;
    end
  endtask

  // ============================================================
  // Clocks
  // ============================================================

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.37;
    forever #2.5 reg_clk = ~reg_clk;
  end

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
    if (watchdog > 0 && cycle > watchdog) begin
      fail($sformatf("watchdog: test %s stuck at cycle %0d in step '%s'", test_name, cycle, step_name));
    end
  end

  // ============================================================
  // Random streams
  // ============================================================

  localparam int StreamDescriptor = 0;
  localparam int StreamCodeblock  = 1;
  localparam int StreamSink       = 2;
  localparam int StreamData       = 3;

  int unsigned random_state [4];

  function automatic int unsigned random_next(int stream);
    int unsigned value;
    value = random_state[stream];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state[stream] = value;
    return value;
  endfunction

  function automatic logic [127:0] random_beat();
    return {random_next(StreamData), random_next(StreamData),
            random_next(StreamData), random_next(StreamData)};
  endfunction

  // ============================================================
  // Specification rules
  // ============================================================

  function automatic int steps_per_iteration(int size);
    int windows;
    windows = (size + 31) / 32;
    return 32 * windows + (size - 32 * (windows - 1)) + 20;
  endfunction

  function automatic bit descriptor_valid(int size, int iterations, int f1, int f2);
    return size % 8 == 0 && size >= 40 && size <= 6144 && iterations != 0 && f1 < size && f2 < size;
  endfunction

  function automatic logic [31:0] descriptor_word0(int size, int iterations);
    return {15'd0, 4'(iterations), 13'(size)};
  endfunction

  function automatic logic [31:0] descriptor_word1(int f1, int f2);
    return {13'd0, 10'(f2), 9'(f1)};
  endfunction

  // ============================================================
  // Case vectors
  // ============================================================

  int           block_count = 0;
  int           own_blocks  = 0;
  logic [14:0]  block_case_tag   [MaxBlocks];
  int           block_size       [MaxBlocks];
  int           block_iterations [MaxBlocks];
  int           block_f1         [MaxBlocks];
  int           block_f2         [MaxBlocks];
  int           block_beats      [MaxBlocks];
  int           block_words      [MaxBlocks];
  int           block_beat_base  [MaxBlocks];
  int           block_word_base  [MaxBlocks];
  bit           block_error      [MaxBlocks];

  logic [31:0]  case_descriptor  [0:2*MaxBlocks-1];
  logic [127:0] case_beat        [0:MaxBeats-1];
  logic [95:0]  case_word        [0:MaxWords-1];

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  // A second case is appended behind the blocks of the first.
  task automatic load_case(string name);
    string       stem;
    string       line;
    int          handle;
    int          header;
    int          tag, size, iterations, f1, f2, beats, words;
    int          first_block;
    int          beat_base;
    int          word_base;
    int          beat_total;
    int          word_total;
    bit          valid;
    logic [31:0] word0;
    logic [31:0] word1;
    logic [95:0] first_word;

    stem = {"tests/cases/", name};
    if (!file_exists({stem, ".info"}) || !file_exists({stem, ".desc.memh"})
        || !file_exists({stem, ".beats.memh"}) || !file_exists({stem, ".frames.memh"})) begin
      fail({"missing vectors of case ", name, " in tests/cases"});
      return;
    end

    // Block list
    first_block = block_count;
    beat_base   = first_block == 0 ? 0 : block_beat_base[first_block - 1] + block_beats[first_block - 1];
    word_base   = first_block == 0 ? 0 : block_word_base[first_block - 1] + block_words[first_block - 1];
    handle      = $fopen({stem, ".info"}, "r");
    header      = -1;
    beat_total  = beat_base;
    word_total  = word_base;
    while ($fgets(line, handle) > 0) begin
      if (header < 0) begin
        if ($sscanf(line, "%d", header) != 1) begin
          header = -1;
        end
        continue;
      end
      if ($sscanf(line, "%d %d %d %d %d %d %d", tag, size, iterations, f1, f2, beats, words) != 7) begin
        continue;
      end
      if (block_count == MaxBlocks) begin
        fail({"case ", name, " has more blocks than the testbench holds"});
        return;
      end
      block_case_tag[block_count]   = 15'(tag);
      block_size[block_count]       = size;
      block_iterations[block_count] = iterations;
      block_f1[block_count]         = f1;
      block_f2[block_count]         = f2;
      block_beats[block_count]      = beats;
      block_words[block_count]      = words;
      block_beat_base[block_count]  = beat_total;
      block_word_base[block_count]  = word_total;
      beat_total += beats;
      word_total += words;
      block_count++;
    end
    $fclose(handle);
    if (block_count == first_block || block_count - first_block != header) begin
      fail({"block list of case ", name, " does not match its count"});
      return;
    end
    if (beat_total > MaxBeats || word_total > MaxWords) begin
      fail({"case ", name, " is larger than the testbench holds"});
      return;
    end

    $readmemh({stem, ".desc.memh"}, case_descriptor, 2 * first_block);
    $readmemh({stem, ".beats.memh"}, case_beat, beat_base);
    $readmemh({stem, ".frames.memh"}, case_word, word_base);

    // Agreement with the descriptor and frame formats
    for (int block = first_block; block < block_count; block++) begin
      word0      = case_descriptor[2 * block];
      word1      = case_descriptor[2 * block + 1];
      first_word = case_word[block_word_base[block]];
      block_error[block] = first_word[87];
      valid = descriptor_valid(block_size[block], block_iterations[block], int'(word1[8:0]), int'(word1[18:9]))
              && block_beats[block] == block_size[block] / 8 + 1;
      if (int'(word0[12:0]) != block_size[block] || int'(word0[16:13]) != block_iterations[block]
          || word0[31:17] != block_case_tag[block] || int'(word1[8:0]) != block_f1[block]
          || int'(word1[18:9]) != block_f2[block] || block_beats[block] < 1 || block_words[block] < 1
          || block_words[block] > MaxFrameWords) begin
        fail($sformatf("case %s block %0d: descriptor disagrees with the block list", name, block));
        return;
      end
      if (valid && (block_error[block] || block_words[block] != (block_size[block] + 63) / 64)) begin
        fail($sformatf("case %s block %0d: valid block without a frame of ceil(K/64) words", name, block));
        return;
      end
      if (!valid && (!block_error[block] || block_words[block] != 1)) begin
        fail($sformatf("case %s block %0d: malformed block without an error frame", name, block));
        return;
      end
    end
  endtask

  // ============================================================
  // Expected frames
  // ============================================================

  // Every queued block gets a tag of its own, and frames are matched by tag alone.
  typedef enum int {Pending, Received, Lost} entry_state_t;

  int           entry_count     = 0;
  int           pending_count   = 0;
  int           received_count  = 0;
  int           frames_counted  = 0;
  int           errors_counted  = 0;
  int           tag_salt        = 0;
  int           entry_block      [MaxEntries];
  logic [14:0]  entry_tag        [MaxEntries];
  entry_state_t entry_state      [MaxEntries];
  longint       entry_first_beat [MaxEntries];
  int           entry_beats_taken [MaxEntries];
  bit           entry_desc_taken [MaxEntries];
  longint       entry_tail       [MaxEntries];
  longint       entry_first_word [MaxEntries];
  longint       entry_last_word  [MaxEntries];
  int           rank_entry       [MaxEntries];
  longint       rank_cycle       [MaxEntries];
  realtime      rank_time        [MaxEntries];

  function automatic int new_entry(int block);
    int entry;
    if (entry_count == MaxEntries) begin
      fail("more blocks queued than the testbench holds");
      return 0;
    end
    entry = entry_count;
    entry_count++;
    entry_block[entry]      = block;
    entry_tag[entry]        = 15'(entry * 32'h2E9B + tag_salt);
    entry_state[entry]      = Pending;
    entry_first_beat[entry] = -1;
    entry_beats_taken[entry] = 0;
    entry_desc_taken[entry]  = 1'b0;
    entry_tail[entry]       = -1;
    entry_first_word[entry] = -1;
    entry_last_word[entry]  = -1;
    pending_count++;
    return entry;
  endfunction

  // ============================================================
  // Stream sources
  // ============================================================

  typedef struct packed {
    logic [15:0]  entry;
    logic         first;
    logic         last;
    logic [127:0] data;
  } codeblock_beat_t;

  typedef struct packed {
    logic [15:0] entry;
    logic        last;
    logic [31:0] data;
  } descriptor_beat_t;

  codeblock_beat_t  codeblock_queue  [$];
  descriptor_beat_t descriptor_queue [$];

  bit     descriptor_offered = 1'b0;
  bit     descriptor_taken   = 1'b0;
  bit     descriptor_restart = 1'b0;
  int     descriptor_gap     = 0;
  bit     codeblock_offered  = 1'b0;
  bit     codeblock_taken    = 1'b0;
  bit     codeblock_restart  = 1'b0;
  int     codeblock_gap      = 0;

  function automatic void queue_block(int block, bit scramble = 1'b0);
    int           entry;
    int           last;
    logic [31:0]  word0;
    logic [31:0]  word1;
    logic [127:0] data;

    entry = new_entry(block);
    word0 = case_descriptor[2 * block];
    word1 = case_descriptor[2 * block + 1];
    word0[31:17] = entry_tag[entry];
    if (scramble) begin
      word1[31:19] = 13'(random_next(StreamData));
    end
    descriptor_queue.push_back('{entry: 16'(entry), last: 1'b0, data: word0});
    descriptor_queue.push_back('{entry: 16'(entry), last: 1'b1, data: word1});

    last = block_beats[block] - 1;
    for (int beat = 0; beat <= last; beat++) begin
      data = case_beat[block_beat_base[block] + beat];

      // Reserved bits and unused tail triples are ignored by the cluster.
      if (scramble) begin
        data[127:120] = 8'(random_next(StreamData));
        if (beat == last) begin
          data[127:60] = 68'(random_beat());
        end
      end
      codeblock_queue.push_back('{entry: 16'(entry), first: beat == 0, last: beat == last, data: data});
    end
  endfunction

  function automatic void queue_case(int copies = 1);
    for (int copy = 0; copy < copies; copy++) begin
      for (int block = 0; block < own_blocks; block++) begin
        queue_block(block);
      end
    end
  endfunction

  function automatic void queue_malformed(logic [31:0] word0, logic [31:0] word1, int descriptor_beats,
                                          int codeblock_beats);
    int          entry;
    logic [31:0] data;

    entry = new_entry(-1);
    word0[31:17] = entry_tag[entry];
    for (int beat = 0; beat < descriptor_beats; beat++) begin
      data = beat == 0 ? word0 : beat == 1 ? word1 : random_next(StreamData);
      descriptor_queue.push_back('{entry: 16'(entry), last: beat == descriptor_beats - 1, data: data});
    end
    for (int beat = 0; beat < codeblock_beats; beat++) begin
      codeblock_queue.push_back('{entry: 16'(entry), first: beat == 0, last: beat == codeblock_beats - 1,
                                  data: random_beat()});
    end
  endfunction

  // Gaps come as single idle cycles and as occasional bursts.
  function automatic bit offer_now(int stream, inout int gap);
    int unsigned value;
    if (!gaps) begin
      return 1'b1;
    end
    if (gap > 0) begin
      gap--;
      return 1'b0;
    end
    value = random_next(stream);
    if (value[5:0] == 6'd0) begin
      gap = 8 + int'(value[10:6]);
      return 1'b0;
    end
    return value[12:11] != 2'b00;
  endfunction

  // Descriptor source
  always @(posedge core_clk) begin
    // After a core reset the source drops the rest of every aborted block and goes on with
    // the first descriptor that the cluster has not taken.
    if (descriptor_restart) begin
      if (descriptor_queue.size() > 0 && entry_state[int'(descriptor_queue[0].entry)] == Lost) begin
        descriptor_offered = 1'b0;
      end
      descriptor_queue   = descriptor_queue.find(beat) with (entry_state[int'(beat.entry)] != Lost);
      descriptor_taken   = 1'b0;
      descriptor_restart = 1'b0;
    end
    if (descriptor_taken) begin
      void'(descriptor_queue.pop_front());
      descriptor_offered = 1'b0;
      descriptor_taken   = 1'b0;
    end
    if (!descriptor_offered && descriptor_queue.size() > 0 && core_rst_n
        && offer_now(StreamDescriptor, descriptor_gap)) begin
      descriptor_offered = 1'b1;
    end
    #(period_ns * DriveFraction);
    s_axis_desc_tvalid = descriptor_offered;
    if (descriptor_offered) begin
      s_axis_desc_tdata = descriptor_queue[0].data;
      s_axis_desc_tlast = descriptor_queue[0].last;
    end
  end

  // Codeblock source
  always @(posedge core_clk) begin
    if (codeblock_restart) begin
      if (codeblock_queue.size() > 0 && entry_state[int'(codeblock_queue[0].entry)] == Lost) begin
        codeblock_offered = 1'b0;
      end
      codeblock_queue   = codeblock_queue.find(beat) with (entry_state[int'(beat.entry)] != Lost);
      codeblock_taken   = 1'b0;
      codeblock_restart = 1'b0;
    end
    if (codeblock_taken) begin
      void'(codeblock_queue.pop_front());
      codeblock_offered = 1'b0;
      codeblock_taken   = 1'b0;
    end
    if (!codeblock_offered && codeblock_queue.size() > 0 && core_rst_n
        && offer_now(StreamCodeblock, codeblock_gap)) begin
      codeblock_offered = 1'b1;
    end
    #(period_ns * DriveFraction);
    s_axis_cb_tvalid = codeblock_offered;
    if (codeblock_offered) begin
      s_axis_cb_tdata = codeblock_queue[0].data;
      s_axis_cb_tlast = codeblock_queue[0].last;
    end
  end

  // ============================================================
  // Output sink
  // ============================================================

  bit          sink_hold       = 1'b0;
  bit          hold_after_word = 1'b0;
  int          sink_stall      = 0;

  logic [63:0] frame_data [MaxFrameWords];
  logic [7:0]  frame_keep [MaxFrameWords];
  logic        frame_last [MaxFrameWords];
  logic [15:0] frame_user        = '0;
  int          frame_length      = 0;
  longint      frame_first_cycle = 0;

  always @(posedge core_clk) begin
    int unsigned value;
    bit          ready;
    if (sink_hold) begin
      ready = 1'b0;
    end else if (!backpressure) begin
      ready = 1'b1;
    end else if (sink_stall > 0) begin
      sink_stall--;
      ready = 1'b0;
    end else begin
      value = random_next(StreamSink);
      if (value[6:0] == 7'd0) begin
        sink_stall = 16 + int'(value[11:7]);
      end
      ready = value[14:12] > 3'd2;
    end
    #(period_ns * DriveFraction);
    m_axis_hd_tready = ready;
  end

  // A frame that finished before another block's earliest possible finish must leave first.
  function automatic void check_order(int entry);
    int     block;
    int     other_block;
    longint earliest;
    longint latest;

    block = entry_block[entry];
    if (block < 0 || block_error[block] || entry_tail[entry] < 0) begin
      return;
    end
    earliest = entry_tail[entry] + longint'(block_iterations[block]) * steps_per_iteration(block_size[block]);
    for (int other = 0; other < entry_count; other++) begin
      other_block = entry_block[other];
      if (other == entry || entry_state[other] != Pending || other_block < 0 || block_error[other_block]
          || entry_tail[other] < 0) begin
        continue;
      end
      latest = entry_tail[other] + 256
               + longint'(block_iterations[other_block]) * (2 * steps_per_iteration(block_size[other_block]) + 64);
      if (latest < earliest) begin
        fail($sformatf("frame order: tag %h (K=%0d) left before tag %h (K=%0d), which finished earlier",
                       entry_tag[entry], block_size[block], entry_tag[other], block_size[other_block]));
        return;
      end
    end
  endfunction

  function automatic void close_frame();
    int          entry;
    int          block;
    int          differing;
    logic [95:0] expected;
    string       detail;

    entry = -1;
    for (int candidate = 0; candidate < entry_count; candidate++) begin
      if (entry_state[candidate] == Pending && entry_tag[candidate] == frame_user[14:0]) begin
        entry = candidate;
      end
    end
    if (entry < 0) begin
      fail($sformatf("frame of %0d words with tuser %h matches no block in flight", frame_length, frame_user));
      return;
    end

    block = entry_block[entry];
    if (block < 0) begin
      if (frame_length != 1 || frame_data[0] !== 64'd0 || frame_keep[0] !== 8'd0 || frame_user[15] !== 1'b1) begin
        fail($sformatf("error frame of tag %h: %0d words, tdata %h, tkeep %h, tuser %h", frame_user[14:0],
                       frame_length, frame_data[0], frame_keep[0], frame_user));
        return;
      end
    end else begin
      if (frame_length != block_words[block] || frame_user[15] !== block_error[block]) begin
        fail($sformatf("frame of tag %h (case block %0d, K=%0d): %0d words with tuser %h, expected %0d words",
                       frame_user[14:0], block, block_size[block], frame_length, frame_user, block_words[block]));
        return;
      end
      for (int word = 0; word < frame_length; word++) begin
        expected  = case_word[block_word_base[block] + word];
        differing = $countones(frame_data[word] ^ expected[63:0]);
        if (frame_data[word] !== expected[63:0] || frame_keep[word] !== expected[71:64]
            || frame_last[word] !== expected[88]) begin
          // A concatenated format string reads as a number in Verilator, so the text is built in two parts.
          detail = $sformatf("expected %h %h %b (%0d bits differ)", expected[63:0], expected[71:64], expected[88],
                             differing);
          fail($sformatf("frame of tag %h (case block %0d, K=%0d) word %0d: tdata %h tkeep %h tlast %b, %s",
                         frame_user[14:0], block, block_size[block], word, frame_data[word], frame_keep[word],
                         frame_last[word], detail));
          return;
        end
      end
    end

    // With the output always ready, a frame held open while its block decodes shows here.
    if (!backpressure && block >= 0
        && cycle - frame_first_cycle + 1 > longint'(IoLimit) - longint'(block_beats[block])) begin
      fail($sformatf("frame of tag %h (K=%0d) took %0d cycles to read out, beyond the load and read-out budget",
                     frame_user[14:0], block_size[block], cycle - frame_first_cycle + 1));
      return;
    end
    check_order(entry);
    entry_state[entry]             = Received;
    entry_first_word[entry]        = frame_first_cycle;
    entry_last_word[entry]         = cycle;
    rank_entry[received_count]     = entry;
    rank_cycle[received_count]     = cycle;
    rank_time[received_count]      = $realtime;
    received_count++;
    pending_count--;
    frames_counted++;
    if (frame_user[15]) begin
      errors_counted++;
    end
  endfunction

  function automatic void receive_word();
    if (frame_length == 0) begin
      frame_user        = m_axis_hd_tuser;
      frame_first_cycle = cycle;
    end else if (m_axis_hd_tuser !== frame_user) begin
      fail($sformatf("m_axis_hd_tuser changed from %h to %h within a frame", frame_user, m_axis_hd_tuser));
      return;
    end
    if (frame_length == MaxFrameWords) begin
      fail($sformatf("frame of tuser %h is longer than any block", frame_user));
      return;
    end
    frame_data[frame_length] = m_axis_hd_tdata;
    frame_keep[frame_length] = m_axis_hd_tkeep;
    frame_last[frame_length] = m_axis_hd_tlast;
    frame_length++;
    if (hold_after_word && !m_axis_hd_tlast) begin
      sink_hold       = 1'b1;
      hold_after_word = 1'b0;
    end
    if (m_axis_hd_tlast) begin
      close_frame();
      frame_length = 0;
    end
  endfunction

  // ============================================================
  // Core-side monitor
  // ============================================================

  bit          core_checks      = 1'b0;
  bit          core_reset_seen  = 1'b0;
  longint      reopen_deadline  = 0;
  bit          reopen_offered   = 1'b0;
  longint      reopen_cycle     = 0;
  int          reopen_taken     = 0;
  bit          output_held      = 1'b0;
  logic [88:0] output_held_word = '0;
  int          core_reset_edges = 0;

  always @(negedge core_rst_n) begin
    core_reset_seen = 1'b1;
  end

  // Rising edges since core_rst_n fell
  always @(posedge core_clk) begin
    core_reset_edges = core_rst_n ? 0 : core_reset_edges + 1;
  end

  // ============================================================
  // Port timing
  // ============================================================

  // Every output that a neighbour samples must change only at an edge of its own clock, also
  // when a reset is asserted between edges. An output gated by an asynchronous reset changes
  // at the reset edge, inside the neighbour's setup window.
  realtime core_edge_time = 0.0;
  realtime reg_edge_time  = 0.0;

  always @(posedge core_clk) begin
    core_edge_time = $realtime;
  end

  always @(posedge reg_clk) begin
    reg_edge_time = $realtime;
  end

  always @(s_axis_cb_tready, s_axis_desc_tready, m_axis_hd_tvalid, m_axis_hd_tlast, m_axis_hd_tkeep,
           m_axis_hd_tuser, m_axis_hd_tdata) begin
    if ($realtime != core_edge_time && $realtime > 0.0) begin
      fail($sformatf("a core_clk port output changed at %0.3f ns, not at a core_clk edge (last edge %0.3f ns)",
                     $realtime, core_edge_time));
    end
  end

  always @(reg_ack, reg_rdata) begin
    if ($realtime != reg_edge_time && $realtime > 0.0) begin
      fail($sformatf("reg_ack or reg_rdata changed at %0.3f ns, not at a reg_clk edge (last edge %0.3f ns)",
                     $realtime, reg_edge_time));
    end
  end

  always @(negedge core_clk) begin
    codeblock_beat_t head;
    if (core_checks && !finished) begin

      // Unknown and reset values
      if ($isunknown({s_axis_cb_tready, s_axis_desc_tready, m_axis_hd_tvalid})) begin
        fail("unknown value on s_axis_cb_tready, s_axis_desc_tready or m_axis_hd_tvalid");
      end
      if (!core_rst_n && core_reset_edges >= CoreReadyEdges && (s_axis_cb_tready || s_axis_desc_tready)) begin
        fail($sformatf("a ready output is high %0d core_clk edges after core_rst_n fell", core_reset_edges));
      end
      if (!core_rst_n && core_reset_edges >= CoreCloseEdges && m_axis_hd_tvalid) begin
        fail($sformatf("m_axis_hd_tvalid is high %0d core_clk edges after core_rst_n fell", core_reset_edges));
      end
      if (m_axis_hd_tvalid && $isunknown({m_axis_hd_tlast, m_axis_hd_tuser, m_axis_hd_tkeep, m_axis_hd_tdata})) begin
        fail("unknown value on m_axis_hd while m_axis_hd_tvalid is high");
      end

      // Output held until accepted
      if (output_held && !core_reset_seen) begin
        if (!m_axis_hd_tvalid) begin
          fail("m_axis_hd_tvalid fell before m_axis_hd_tready accepted the word");
        end else if ({m_axis_hd_tlast, m_axis_hd_tuser, m_axis_hd_tkeep, m_axis_hd_tdata} !== output_held_word) begin
          fail("m_axis_hd word changed while stalled");
        end
      end
      output_held      = m_axis_hd_tvalid && !m_axis_hd_tready;
      output_held_word = {m_axis_hd_tlast, m_axis_hd_tuser, m_axis_hd_tkeep, m_axis_hd_tdata};
      core_reset_seen  = !core_rst_n;

      // Descriptor port open again within 20 cycles of the reset's rise. A descriptor offered
      // from the first cycle after the rise is counted when the port takes it in its first
      // open cycle.
      if (reopen_deadline > 0 && core_rst_n) begin
        if (cycle > reopen_cycle) begin
          reopen_offered = reopen_offered && s_axis_desc_tvalid;
        end
        if (s_axis_desc_tready) begin
          reopen_deadline = 0;
          if (reopen_offered) begin
            reopen_taken++;
          end
        end else if (cycle > reopen_deadline) begin
          fail("s_axis_desc_tready is still low 20 cycles after core_rst_n rose");
        end
      end

      // Transfers at the coming edge
      descriptor_taken = s_axis_desc_tvalid && s_axis_desc_tready === 1'b1;
      codeblock_taken  = s_axis_cb_tvalid && s_axis_cb_tready === 1'b1;
      if (descriptor_taken && descriptor_queue.size() > 0) begin
        entry_desc_taken[int'(descriptor_queue[0].entry)] = 1'b1;
      end
      if (codeblock_taken && codeblock_queue.size() > 0) begin
        head = codeblock_queue[0];
        entry_beats_taken[int'(head.entry)]++;
        if (head.first) begin
          entry_first_beat[int'(head.entry)] = cycle;
        end
        if (head.last) begin
          entry_tail[int'(head.entry)] = cycle;
        end
      end
      if (m_axis_hd_tvalid === 1'b1 && m_axis_hd_tready) begin
        receive_word();
      end
    end
  end

  // ============================================================
  // Register master and monitor
  // ============================================================

  bit          reg_checks     = 1'b0;
  bit          reg_reset_seen = 1'b0;
  int          reg_reset_edges = 0;
  logic        previous_ack   = 1'b0;
  logic [31:0] previous_rdata = '0;
  int          frames_at_request;
  int          access_count = 0;
  int          frames_at_ack;
  int          received_at_request;
  realtime     ack_time;

  always @(negedge reg_rst_n) begin
    reg_reset_seen = 1'b1;
  end

  always @(posedge reg_clk) begin
    reg_reset_edges = reg_rst_n ? 0 : reg_reset_edges + 1;
  end

  // The counters may trail the port by a few cycles. The lower bound of a snapshot is
  // therefore the frame count four core cycles before the request.
  int frames_delayed [4] = '{0, 0, 0, 0};

  always @(posedge core_clk) begin
    frames_delayed <= '{frames_counted, frames_delayed[0], frames_delayed[1], frames_delayed[2]};
  end

  // Four-phase order, judged at the moment the acknowledge moves
  always @(posedge reg_ack) begin
    if (reg_checks && !finished && reg_req !== 1'b1) begin
      fail("reg_ack rose without reg_req");
    end
  end

  always @(negedge reg_ack) begin
    if (reg_checks && !finished && reg_rst_n && reg_req === 1'b1) begin
      fail("reg_ack fell before reg_req was lowered");
    end
  end

  always @(negedge reg_clk) begin
    if (reg_checks && !finished) begin
      if ($isunknown(reg_ack) || (reg_ack && $isunknown(reg_rdata))) begin
        fail("unknown value on reg_ack or reg_rdata");
      end
      if (!reg_rst_n && reg_reset_edges >= RegCloseEdges && reg_ack) begin
        fail($sformatf("reg_ack is high %0d reg_clk edges after reg_rst_n fell", reg_reset_edges));
      end
      if (reg_ack && previous_ack && reg_rdata !== previous_rdata && !reg_reset_seen) begin
        fail("reg_rdata changed while reg_ack was high");
      end
      previous_ack   = reg_ack;
      previous_rdata = reg_rdata;
      reg_reset_seen = !reg_rst_n;
    end
  end

  task automatic raise_request(bit write, logic [15:0] address, logic [31:0] data);
    @(posedge reg_clk);
    #RegDriveDelay;
    reg_we              = write;
    reg_addr            = address;
    reg_wdata           = data;
    reg_req             = 1'b1;
    frames_at_request   = frames_delayed[3] < frames_counted ? frames_delayed[3] : frames_counted;
    received_at_request = received_count;
  endtask

  task automatic lower_request();
    @(posedge reg_clk);
    #RegDriveDelay;
    reg_req = 1'b0;
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] result);
    int waited;

    access_count++;
    raise_request(write, address, data);

    // Time spent in either reset does not count against the access.
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_ack === 1'b1 || finished) begin
        break;
      end
      if (core_rst_n && reg_rst_n) begin
        waited++;
      end
      if (waited > AccessCycles) begin
        fail($sformatf("no reg_ack for the %s of address %h", write ? "write" : "read", address));
        return;
      end
    end
    result        = reg_rdata;
    frames_at_ack = frames_counted;
    ack_time      = $realtime;
    if (write && result !== 32'd0) begin
      fail($sformatf("reg_rdata is %h for a write, not 0", result));
    end

    lower_request();
    waited = 0;
    forever begin
      @(negedge reg_clk);
      if (reg_ack === 1'b0 || finished) begin
        break;
      end
      waited++;
      if (waited > AccessCycles) begin
        fail($sformatf("reg_ack stays high after reg_req fell, address %h", address));
        return;
      end
    end
  endtask

  task automatic reg_write(logic [15:0] address, logic [31:0] data);
    logic [31:0] result;
    reg_access(1'b1, address, data, result);
  endtask

  task automatic reg_read(logic [15:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic reg_expect(logic [15:0] address, logic [31:0] expected, string name);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) begin
      fail($sformatf("%s (address %h) reads %h, expected %h", name, address, value, expected));
    end
  endtask

  // ============================================================
  // Resets
  // ============================================================

  int         engine_count     = 8;
  logic [7:0] engine_mask      = 8'hFF;
  logic [7:0] control_expected = 8'hFF;

  // Every block of which the cluster has taken a beat is aborted, and the sources go on with
  // the first block it has not taken. With +resume they continue the interrupted block instead,
  // which must fail.
  function automatic void abort_accepted();
    pending_count = 0;
    for (int entry = 0; entry < entry_count; entry++) begin
      if (entry_state[entry] == Pending && (entry_desc_taken[entry] || entry_beats_taken[entry] > 0)) begin
        entry_state[entry] = Lost;
      end
      if (entry_state[entry] == Pending) begin
        pending_count++;
      end
    end
    frame_length       = 0;
    sink_hold          = 1'b0;
    hold_after_word    = 1'b0;
    output_held        = 1'b0;
    descriptor_restart = !resume;
    codeblock_restart  = !resume;
    frames_counted     = 0;
    errors_counted     = 0;
    control_expected   = engine_mask;
  endfunction

  // The reset falls just after a rising edge, as a neighbour's own logic would see it. The
  // ports go on until they close at a clock edge, and the blocks of the beats they took are
  // aborted with the rest.
  task automatic core_reset_assert();
    @(posedge core_clk);
    #(period_ns * 0.05);
    core_rst_n = 1'b0;
    repeat (CoreCloseEdges) @(posedge core_clk);
    #(period_ns * 0.05);
    if (s_axis_cb_tready !== 1'b0 || s_axis_desc_tready !== 1'b0 || m_axis_hd_tvalid !== 1'b0) begin
      fail($sformatf("s_axis_cb_tready, s_axis_desc_tready or m_axis_hd_tvalid is high %0d edges after core_rst_n fell",
                     CoreCloseEdges));
    end
    abort_accepted();
    core_checks = 1'b1;
    repeat (2) @(posedge core_clk);
  endtask

  task automatic core_reset_release();
    @(posedge core_clk);
    #(period_ns * 0.3);
    core_rst_n      = 1'b1;
    reopen_deadline = cycle + 21;
    reopen_offered  = 1'b1;
    reopen_cycle    = cycle;
  endtask

  task automatic reg_reset_assert();
    @(posedge reg_clk);
    #0.1;
    reg_rst_n = 1'b0;
    repeat (RegCloseEdges) @(posedge reg_clk);
    #0.1;
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack is high %0d edges after reg_rst_n fell", RegCloseEdges));
    end
    reg_checks = 1'b1;
  endtask

  task automatic reg_reset_release();
    @(posedge reg_clk);
    #1.0;
    reg_rst_n = 1'b1;
  endtask

  // ============================================================
  // Run helpers
  // ============================================================

  function automatic longint entry_cost(int entry);
    int block;
    block = entry_block[entry];
    if (block < 0) begin
      return 200;
    end
    return longint'(block_beats[block]) + longint'(block_words[block]) + 300
           + longint'(block_iterations[block]) * (2 * steps_per_iteration(block_size[block]) + 64);
  endfunction

  // Bound on the cycles until every pending frame is out, from the work queued
  function automatic longint pending_bound();
    longint total;
    longint longest;
    longint cost;
    int     engines;

    total   = 0;
    longest = 0;
    for (int entry = 0; entry < entry_count; entry++) begin
      if (entry_state[entry] == Pending) begin
        cost    = entry_cost(entry);
        total  += cost;
        longest = cost > longest ? cost : longest;
      end
    end
    engines = $countones(control_expected) > 0 ? $countones(control_expected) : 1;
    total   = total / longint'(engines) + longest + 4000;
    return gaps || backpressure ? 3 * total : total;
  endfunction

  task automatic wait_frames(string step);
    longint start;
    longint bound;
    start = cycle;
    bound = pending_bound();
    while (pending_count > 0 && !finished) begin
      @(posedge core_clk);
      if (cycle - start > bound) begin
        fail($sformatf("%s: %0d frames missing after %0d cycles", step, pending_count, bound));
        return;
      end
    end

    // Counters and status trail the port by a few cycles.
    wait_cycles(8);
  endtask

  task automatic wait_cycles(int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  task automatic wait_received(int count);
    while (received_count < count && !finished) begin
      @(posedge core_clk);
    end
  endtask

  task automatic check_quiet();
    repeat (QuietCycles) begin
      @(negedge core_clk);
      if (m_axis_hd_tvalid) begin
        fail("m_axis_hd_tvalid is high after every expected frame was received");
        return;
      end
    end
  endtask

  task automatic check_idle_registers();
    reg_expect(AddrFrames, frames_counted, "FRAMES");
    reg_expect(AddrErrors, errors_counted, "ERRORS");
    reg_expect(AddrStatus, StatusIdle, "STATUS");
    reg_expect(AddrControl, 32'(control_expected), "CONTROL");
  endtask

  // The ITER_MAX clear reaches the engines a few cycles after the write.
  task automatic clear_registers(logic [2:0] fields);
    reg_write(AddrClear, 32'(fields));
    wait_cycles(32);
  endtask

  task automatic set_control(logic [7:0] enable);
    reg_write(AddrControl, 32'(enable));
    control_expected = enable & engine_mask;
  endtask

  task automatic check_busy_within(logic [7:0] allowed, output logic [31:0] status);
    reg_read(AddrStatus, status);
    if ((status[7:0] & ~allowed) != 8'd0) begin
      fail($sformatf("STATUS engine_busy %h outside the enabled engines %h", status[7:0], allowed));
    end
  endtask

  // ============================================================
  // Workload
  // ============================================================

  // Sixteen 6,144-bit blocks keep every engine busy for two rounds. The throughput window runs
  // from the first frame out to the frame one engine round later (ranks 0 and engine_count).
  // It excludes the initial loads, and engine_count blocks finish inside it.
  task automatic run_workload();
    logic [31:0] value;
    int          window_bits;
    longint      window_cycles;
    int          load_cycles;
    int          read_cycles;
    int          io_cycles;
    int          iteration_cycles;
    int          throughput;
    int          measured;
    int          block;

    if (block_count <= engine_count) begin
      fail("workload case has too few blocks for a steady-state window");
      return;
    end
    queue_case();

    begin_step("every engine busy in steady state");
    wait_received(1);
    wait_cycles(200);
    reg_read(AddrStatus, value);
    if (value[7:0] != engine_mask) begin
      fail($sformatf("STATUS engine_busy %h in steady state, expected %h", value[7:0], engine_mask));
    end
    wait_frames("workload");
    check_quiet();

    begin_step("figures");
    window_cycles = rank_cycle[engine_count] - rank_cycle[0];
    window_bits   = 0;
    for (int rank = 1; rank <= engine_count; rank++) begin
      window_bits += block_size[entry_block[rank_entry[rank]]];
    end
    throughput = int'($floor(real'(window_bits) * 1000.0 / (real'(window_cycles) * SignoffPeriod)));

    load_cycles = 0;
    read_cycles = 0;
    measured    = 0;
    for (int entry = 0; entry < entry_count; entry++) begin
      block = entry_block[entry];
      if (block_size[block] != 6144) begin
        continue;
      end
      measured++;
      if (entry < engine_count && entry_tail[entry] - entry_first_beat[entry] + 1 > longint'(load_cycles)) begin
        load_cycles = int'(entry_tail[entry] - entry_first_beat[entry] + 1);
      end
      if (entry_last_word[entry] - entry_first_word[entry] + 1 > longint'(read_cycles)) begin
        read_cycles = int'(entry_last_word[entry] - entry_first_word[entry] + 1);
      end
    end
    if (measured == 0) begin
      fail("workload case has no 6,144-bit block");
      return;
    end
    io_cycles = load_cycles + read_cycles;

    reg_read(AddrIterMax, value);
    iteration_cycles = int'(value[15:0]);

    $display("FIGURE iteration_cycles %0d", iteration_cycles);
    $display("FIGURE io_cycles %0d", io_cycles);
    $display("FIGURE throughput_mbps %0d", throughput);
    $display("FIGURE window_start_ns %0d", int'(rank_time[0]));
    $display("FIGURE window_end_ns %0d", int'(rank_time[engine_count]));
    $display("workload: window %0d cycles, %0d bits, load %0d, read-out %0d cycles",
             window_cycles, window_bits, load_cycles, read_cycles);

    if (value[31:16] != 16'd0 || iteration_cycles < steps_per_iteration(6144) - 1) begin
      fail($sformatf("ITER_MAX reads %h, below one iteration of %0d steps", value, steps_per_iteration(6144)));
    end else if (throughput < ThroughputFloor) begin
      fail($sformatf("throughput %0d Mb/s is below %0d Mb/s", throughput, ThroughputFloor));
    end else if (iteration_cycles > IterationLimit) begin
      fail($sformatf("iteration of %0d cycles exceeds %0d", iteration_cycles, IterationLimit));
    end else if (io_cycles > IoLimit) begin
      fail($sformatf("load and read-out of %0d cycles exceed %0d", io_cycles, IoLimit));
    end
    check_idle_registers();
  endtask

  // ============================================================
  // Vector runs
  // ============================================================

  // The blocks were queued during the initial reset and are offered in the first cycle after it.
  task automatic run_stream();
    wait_frames(test_name);
    if (!gaps && reopen_taken == 0) begin
      fail("the first descriptor, offered from the first cycle after reset, was not taken in the port's first open cycle");
    end
    check_quiet();
    check_idle_registers();
  endtask

  // Only the target engine is enabled until the block's last beat has been taken.
  task automatic steer_block(int block, int engine);
    int     entry;
    longint start;

    set_control(8'(1 << engine));
    entry = entry_count;
    queue_block(block);
    start = cycle;
    while (entry_tail[entry] < 0 && !finished) begin
      @(posedge core_clk);
      if (cycle - start > longint'(AccessCycles) * 10 + longint'(block_beats[block]) * 4) begin
        fail($sformatf("case block %0d was not taken for engine %0d", block, engine));
        return;
      end
    end
  endtask

  // In round r engine e decodes block (r + e) mod N of the run's own case. Every engine decodes
  // every block, and each copy of a block follows a different predecessor on its engine. Each
  // block of an appended case is then steered to every engine, which decode it side by side.
  task automatic run_rotation();
    for (int round = 0; round < own_blocks; round++) begin
      begin_step($sformatf("round %0d of %0d", round + 1, own_blocks));
      for (int engine = 0; engine < engine_count; engine++) begin
        steer_block((round + engine) % own_blocks, engine);
      end
      wait_frames(test_name);
    end
    for (int block = own_blocks; block < block_count; block++) begin
      begin_step($sformatf("appended block %0d of %0d (K=%0d) on every engine", block - own_blocks + 1,
                           block_count - own_blocks, block_size[block]));
      for (int engine = 0; engine < engine_count; engine++) begin
        steer_block(block, engine);
      end
      wait_frames(test_name);
    end
    set_control(engine_mask);
    check_quiet();
    check_idle_registers();
  endtask

  // ============================================================
  // Malformed blocks
  // ============================================================

  // Good blocks between the malformed ones run on the same engine, with their reserved bits
  // and unused tail triples randomized.
  function automatic void queue_error_set(inout int good);
    queue_malformed(descriptor_word0(40, 1), descriptor_word1(3, 10), 1, 6);
    queue_block(good++ % block_count, 1'b1);
    queue_malformed(descriptor_word0(40, 1), descriptor_word1(3, 10), 3, 6);
    queue_block(good++ % block_count, 1'b1);
    queue_malformed(descriptor_word0(48, 2), descriptor_word1(7, 12), 4, 2);

    // Field ranges
    queue_malformed(descriptor_word0(44, 1), descriptor_word1(3, 10), 2, 7);
    queue_block(good++ % block_count, 1'b1);
    queue_malformed(descriptor_word0(32, 1), descriptor_word1(3, 10), 2, 5);
    queue_malformed(descriptor_word0(0, 1), descriptor_word1(0, 0), 2, 1);
    queue_malformed(descriptor_word0(6152, 2), descriptor_word1(263, 480), 2, 4);
    queue_block(good++ % block_count, 1'b1);
    queue_malformed(descriptor_word0(8184, 15), descriptor_word1(263, 480), 2, 3);
    queue_malformed(descriptor_word0(40, 0), descriptor_word1(3, 10), 2, 6);
    queue_block(good++ % block_count, 1'b1);
    queue_malformed(descriptor_word0(40, 2), descriptor_word1(40, 10), 2, 6);
    queue_malformed(descriptor_word0(64, 2), descriptor_word1(511, 16), 2, 9);
    queue_malformed(descriptor_word0(40, 2), descriptor_word1(3, 40), 2, 6);
    queue_malformed(descriptor_word0(48, 2), descriptor_word1(7, 1023), 2, 7);
    queue_block(good++ % block_count, 1'b1);

    // Codeblock length against K
    queue_malformed(descriptor_word0(48, 2), descriptor_word1(7, 12), 2, 3);
    queue_block(good++ % block_count, 1'b1);
    queue_malformed(descriptor_word0(40, 1), descriptor_word1(3, 10), 2, 1);
    queue_block(good++ % block_count, 1'b1);
    queue_malformed(descriptor_word0(104, 1), descriptor_word1(7, 26), 2, 13);
    queue_block(good++ % block_count, 1'b1);
    queue_malformed(descriptor_word0(104, 1), descriptor_word1(7, 26), 2, 15);
    queue_block(good++ % block_count, 1'b1);
    queue_malformed(descriptor_word0(40, 2), descriptor_word1(3, 10), 2, 9);
    queue_block(good++ % block_count, 1'b1);
  endfunction

  task automatic run_errors();
    int good;

    good = 0;
    for (int engine = 0; engine < engine_count; engine++) begin
      begin_step($sformatf("malformed blocks on engine %0d", engine));
      set_control(8'(1 << engine));
      queue_error_set(good);
      wait_frames("errors");
    end

    begin_step("malformed blocks on every engine");
    set_control(engine_mask);
    queue_error_set(good);
    wait_frames("errors");
    check_quiet();
    check_idle_registers();
  endtask

  // ============================================================
  // Register map
  // ============================================================

  task automatic run_regs();
    logic [31:0] value;
    logic [31:0] status;
    logic [15:0] unmapped [12];
    logic [7:0]  busy;
    int          received_before;
    int          polls;
    int          iteration_floor;
    int          clear_early;
    int          clear_late;
    int          longest;
    bit          seen;

    unmapped = '{16'h0020, 16'h0024, 16'h003C, 16'h0100, 16'h1000, 16'h8000,
                 16'h8008, 16'hFFFC, 16'h0001, 16'h0009, 16'h000E, 16'h001F};

    begin_step("reset values");
    reg_expect(AddrId, IdValue, "ID");
    reg_expect(AddrConfig, {16'd0, 8'd32, 4'd0, 4'(engine_count)}, "CONFIG");
    reg_expect(AddrControl, 32'(engine_mask), "CONTROL");
    reg_expect(AddrStatus, StatusIdle, "STATUS");
    reg_expect(AddrFrames, 0, "FRAMES");
    reg_expect(AddrErrors, 0, "ERRORS");
    reg_expect(AddrIterMax, 0, "ITER_MAX");
    foreach (unmapped[index]) begin
      reg_expect(unmapped[index], 0, "unmapped address");
    end

    begin_step("writes to read-only and unmapped addresses");
    reg_write(AddrId, 32'd0);
    reg_write(AddrConfig, 32'd0);
    reg_write(AddrStatus, 32'hFFFF_FFFF);
    reg_write(AddrFrames, 32'hFFFF_FFFF);
    reg_write(AddrErrors, 32'hFFFF_FFFF);
    reg_write(AddrIterMax, 32'hFFFF_FFFF);
    foreach (unmapped[index]) begin
      reg_write(unmapped[index], 32'd0);
    end
    reg_expect(AddrId, IdValue, "ID");
    reg_expect(AddrConfig, {16'd0, 8'd32, 4'd0, 4'(engine_count)}, "CONFIG");
    reg_expect(AddrControl, 32'(engine_mask), "CONTROL");
    reg_expect(AddrStatus, StatusIdle, "STATUS");
    reg_expect(AddrFrames, 0, "FRAMES");
    reg_expect(AddrErrors, 0, "ERRORS");
    reg_expect(AddrIterMax, 0, "ITER_MAX");
    reg_expect(16'h8008, 0, "unmapped address");

    begin_step("CONTROL read and write");
    reg_write(AddrControl, 32'hFFFF_FF5A);
    reg_expect(AddrControl, 32'h5A & 32'(engine_mask), "CONTROL");
    reg_write(AddrControl, 32'h0000_00A5);
    reg_expect(AddrControl, 32'hA5 & 32'(engine_mask), "CONTROL");

    begin_step("dispatch held with every engine disabled");
    set_control(8'h00);
    received_before = received_count;
    queue_block(0);
    queue_block(1);
    wait_cycles(1000);
    check_busy_within(8'h00, status);
    if (received_count != received_before) begin
      fail("a block was decoded with every engine disabled");
    end

    begin_step("one engine enabled");
    set_control(8'h04);
    seen  = 1'b0;
    polls = 0;
    while (pending_count > 0 && !finished) begin
      check_busy_within(8'h04, status);
      seen |= status[2];
      if (++polls > 400) begin
        fail("blocks did not complete on the one enabled engine");
      end
    end
    if (!seen) begin
      fail("STATUS never showed engine 2 busy");
    end

    begin_step("accesses during traffic on every engine");
    set_control(engine_mask);
    queue_case();
    polls = 0;
    while (pending_count > 0 && !finished) begin
      reg_expect(AddrId, IdValue, "ID");
      reg_read(AddrFrames, value);
      if (value < frames_at_request || value > frames_at_ack) begin
        fail($sformatf("FRAMES reads %0d while %0d to %0d frames were out", value, frames_at_request, frames_at_ack));
      end
      check_busy_within(engine_mask, status);
      if (++polls > 2000) begin
        fail("traffic did not complete during register accesses");
      end
    end
    wait_frames("regs");

    begin_step("disabling engines in mid-traffic stops no block in progress");
    queue_case(2);
    polls = 0;
    do begin
      reg_read(AddrStatus, status);
      polls++;
    end while (status[7:0] == 8'd0 && polls < 100);
    busy   = status[7:0];
    received_before = received_at_request;
    set_control(8'h00);
    wait_cycles(3000);
    check_busy_within(8'h00, status);
    if (received_count - received_before < $countones(busy)) begin
      fail($sformatf("%0d frames after disabling engines with engine_busy %h", received_count - received_before, busy));
    end
    if (pending_count == 0) begin
      fail("every block completed although every engine was disabled");
    end
    set_control(engine_mask);
    wait_frames("regs");

    begin_step("error frames and counters");
    queue_malformed(descriptor_word0(40, 0), descriptor_word1(3, 10), 2, 6);
    queue_malformed(descriptor_word0(36, 1), descriptor_word1(3, 10), 2, 6);
    wait_frames("regs");
    reg_expect(AddrFrames, frames_counted, "FRAMES");
    reg_expect(AddrErrors, 2, "ERRORS");

    begin_step("iteration maximum");
    iteration_floor = 0;
    for (int block = 0; block < block_count; block++) begin
      if (!block_error[block] && steps_per_iteration(block_size[block]) - 1 > iteration_floor) begin
        iteration_floor = steps_per_iteration(block_size[block]) - 1;
      end
    end
    reg_read(AddrIterMax, value);
    if (value > IterationLimit || value < iteration_floor) begin
      fail($sformatf("ITER_MAX reads %0d, expected %0d to %0d", value, iteration_floor, IterationLimit));
    end

    begin_step("CLEAR of each register alone");
    reg_write(AddrClear, 32'h1);
    frames_counted = 0;
    reg_expect(AddrFrames, 0, "FRAMES after CLEAR");
    reg_expect(AddrErrors, 2, "ERRORS after CLEAR of FRAMES");
    reg_read(AddrIterMax, status);
    if (status !== value) begin
      fail("ITER_MAX changed with CLEAR of FRAMES");
    end
    reg_write(AddrClear, 32'h2);
    errors_counted = 0;
    reg_expect(AddrErrors, 0, "ERRORS after CLEAR");
    reg_read(AddrIterMax, status);
    if (status !== value) begin
      fail("ITER_MAX changed with CLEAR of ERRORS");
    end
    clear_registers(3'h4);
    reg_expect(AddrIterMax, 0, "ITER_MAX after CLEAR");

    begin_step("ITER_MAX of each engine");
    longest = 0;
    for (int block = 1; block < block_count; block++) begin
      if (!block_error[block] && steps_per_iteration(block_size[block]) > steps_per_iteration(block_size[longest])) begin
        longest = block;
      end
    end
    for (int engine = 0; engine < engine_count; engine++) begin
      clear_registers(3'h4);
      reg_expect(AddrIterMax, 0, "ITER_MAX after CLEAR");
      set_control(8'(1 << engine));
      queue_block(longest);
      wait_frames("regs");
      reg_read(AddrIterMax, status);
      if (status > IterationLimit || status < steps_per_iteration(block_size[longest]) - 1) begin
        fail($sformatf("ITER_MAX reads %0d after one block of K=%0d on engine %0d", status, block_size[longest], engine));
      end
    end
    set_control(engine_mask);

    begin_step("CLEAR in mid-traffic");
    received_before = received_count;
    queue_case();
    wait_received(received_before + 4);
    reg_write(AddrClear, 32'h7);
    clear_early = frames_at_request;
    clear_late  = frames_at_ack;
    wait_frames("regs");
    reg_read(AddrFrames, value);
    if (value < frames_counted - clear_late || value > frames_counted - clear_early) begin
      fail($sformatf("FRAMES reads %0d after CLEAR in traffic, expected %0d to %0d", value,
                     frames_counted - clear_late, frames_counted - clear_early));
    end
    reg_write(AddrClear, 32'h3);
    frames_counted = 0;
    errors_counted = 0;

    check_quiet();
    check_idle_registers();
  endtask

  // ============================================================
  // Core reset alone
  // ============================================================

  // Waits for a beat accepted in mid-block. The source then still offers the next beat when
  // the reset falls.
  task automatic wait_mid_block();
    do begin
      @(negedge core_clk);
    end while (!finished && !(s_axis_cb_tvalid && s_axis_cb_tready && codeblock_queue.size() > 1
                              && !codeblock_queue[0].last));
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    logic [31:0] status;
    realtime     release_time;
    realtime     access_time;
    logic [7:0]  enable;
    int          first;

    begin_step("reset during a load, with an access started in reset and descriptors waiting at the release");
    set_control(8'h3C);
    queue_case(2);
    wait_received(3);
    wait_mid_block();
    core_reset_assert();
    fork
      begin
        reg_read(AddrControl, value);
        access_time = ack_time;
      end
      begin
        wait_cycles(ResetCycles);
        queue_case();
        core_reset_release();
        release_time = $realtime;
      end
    join
    if (access_time < release_time) begin
      fail("a register access started in core reset completed before the reset ended");
    end
    if (value !== 32'(engine_mask)) begin
      fail($sformatf("CONTROL reads %h after core reset, expected %h", value, engine_mask));
    end
    wait_frames("reset_core after the first reset");
    if (!gaps && reopen_taken == 0) begin
      fail("no descriptor offered from the first cycle after the core reset was taken in the port's first open cycle");
    end

    begin_step("reset while a frame is sent, with a write in progress");
    hold_after_word = 1'b1;
    queue_case();
    while (!sink_hold && !finished) begin
      @(posedge core_clk);
    end
    wait_cycles(4);
    enable = 8'h0F & engine_mask;
    fork
      reg_write(AddrControl, 32'(enable));
      begin
        @(posedge reg_clk);
        #0.1;
        core_reset_assert();
        queue_case();
        wait_cycles(ResetCycles);
        core_reset_release();
        release_time = $realtime;
      end
    join
    if (ack_time < release_time) begin
      fail("a register write in progress at core reset completed before the reset ended");
    end
    control_expected = enable;
    reg_expect(AddrControl, 32'(enable), "CONTROL after a write across core reset");
    while (pending_count > 0 && !finished) begin
      check_busy_within(enable, status);
    end
    wait_frames("reset_core after the second reset");

    begin_step("reset with some engines busy and others idle");
    queue_block(block_count - 1);
    queue_block(block_count - 2);
    while (entry_tail[entry_count - 1] < 0 && !finished) begin
      @(posedge core_clk);
    end
    wait_cycles(20);
    core_reset_assert();
    wait_cycles(ResetCycles);
    core_reset_release();
    reg_expect(AddrIterMax, 0, "ITER_MAX after core reset");
    reg_expect(AddrStatus, StatusIdle, "STATUS after core reset");
    reg_expect(AddrFrames, 0, "FRAMES after core reset");
    reg_expect(AddrControl, 32'(engine_mask), "CONTROL after core reset");

    // The appended case starts with a 6,144-bit block, which is cut after 300 of its 769 beats
    // while the later blocks wait at the sources. Blocks of one length follow it, so a source
    // that resumed the cut block would shift every later block onto the next descriptor.
    if (block_count > own_blocks) begin
      begin_step("reset after 300 beats of a long block, with later blocks queued");
      first = entry_count;
      for (int block = own_blocks; block < block_count; block++) begin
        queue_block(block);
      end
      while (entry_beats_taken[first] < 300 && !finished) begin
        @(negedge core_clk);
      end
      core_reset_assert();
      $display("tdec_tb: %0d of %0d queued blocks aborted, %0d beats of the long block taken", entry_count - first
               - pending_count, entry_count - first, entry_beats_taken[first]);
      if (pending_count == 0) begin
        fail("no queued block was left to follow the reset");
      end
      wait_cycles(ResetCycles);
      core_reset_release();
      wait_frames("reset_core after a reset in a long block");
    end

    begin_step("traffic after the resets");
    queue_case();
    wait_frames("reset_core after the third reset");
    check_quiet();
    check_idle_registers();

    // Every engine has decoded a block and is idle when the reset falls, so the reset finds
    // each engine's units holding the state of a finished block rather than that of a reset.
    begin_step("reset with every engine idle after a block, then a block on every engine");
    for (int engine = 0; engine < engine_count; engine++) begin
      steer_block(engine % own_blocks, engine);
    end
    wait_frames("reset_core before a reset of idle engines");
    core_reset_assert();
    wait_cycles(ResetCycles);
    core_reset_release();
    reg_expect(AddrStatus, StatusIdle, "STATUS after a reset of idle engines");
    for (int engine = 0; engine < engine_count; engine++) begin
      steer_block((engine + 1) % own_blocks, engine);
    end
    set_control(engine_mask);
    wait_frames("reset_core after a reset of idle engines");
    check_quiet();
    check_idle_registers();
  endtask

  // ============================================================
  // Register reset alone
  // ============================================================

  task automatic run_reset_reg();
    logic [31:0] value;
    logic [31:0] status;
    logic [7:0]  enable;

    enable = 8'hF0 & engine_mask;
    set_control(enable);
    queue_case(2);
    wait_received(2);

    begin_step("reset before the acknowledge");
    raise_request(1'b0, AddrId, 32'd0);
    @(posedge reg_clk);
    reg_reset_assert();
    lower_request();
    repeat (RegResetCycles) @(posedge reg_clk);
    reg_reset_release();
    reg_expect(AddrControl, 32'(enable), "CONTROL after register reset");

    begin_step("reset while the acknowledge is high");
    raise_request(1'b0, AddrStatus, 32'd0);
    do begin
      @(negedge reg_clk);
    end while (reg_ack !== 1'b1 && !finished);
    reg_reset_assert();
    lower_request();
    repeat (RegResetCycles) @(posedge reg_clk);
    reg_reset_release();
    reg_expect(AddrId, IdValue, "ID after register reset");

    begin_step("reset in the middle of a write");
    raise_request(1'b1, AddrControl, 32'(8'h0F & engine_mask));
    repeat (3) @(posedge reg_clk);
    reg_reset_assert();
    lower_request();
    repeat (RegResetCycles) @(posedge reg_clk);
    reg_reset_release();
    reg_read(AddrControl, value);
    if (value !== 32'(enable) && value !== 32'(8'h0F & engine_mask)) begin
      fail($sformatf("CONTROL reads %h after a write cut by register reset", value));
    end
    control_expected = value[7:0];

    // The last access before this reset is a CLEAR, with none in flight, and the access count
    // is odd. A crossing whose request side alone returned to its reset state could take
    // that for a new request and repeat the CLEAR, losing the frames counted since.
    begin_step("reset after an odd number of accesses, the last a CLEAR");
    queue_case();
    if (access_count % 2 == 1) begin
      reg_expect(AddrId, IdValue, "ID");
    end
    reg_write(AddrClear, 32'h1);
    frames_counted = 0;
    wait_received(received_count + 2);
    reg_reset_assert();
    repeat (RegResetCycles) @(posedge reg_clk);
    reg_reset_release();
    repeat (40) @(posedge reg_clk);
    reg_read(AddrFrames, value);
    if (value < frames_at_request) begin
      fail($sformatf("FRAMES reads %0d after a register reset, below the %0d frames sent since the CLEAR",
                     value, frames_at_request));
    end

    begin_step("decoding goes on");
    while (pending_count > 0 && !finished) begin
      check_busy_within(enable | (8'h0F & engine_mask), status);
    end
    wait_frames("reset_reg");
    set_control(engine_mask);
    check_quiet();
    check_idle_registers();
  endtask

  // ============================================================
  // Main sequence
  // ============================================================

  initial begin : main
    logic [31:0] value;
    bit          streamed;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("append=%s", append_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    gaps         = $test$plusargs("gaps");
    backpressure = $test$plusargs("backpressure");
    resume       = $test$plusargs("resume");
    for (int stream = 0; stream < 4; stream++) begin
      random_state[stream] = seed * 32'h9E37_79B9 + stream * 32'h7F4A_7C15 + 32'h1234_5679;
      void'(random_next(stream));
    end
    tag_salt = int'(random_next(StreamData) & 32'h7FFF);

    if (case_name == "") begin
      case (test_name)
        "workload", "mixed", "maxiter", "minimal", "repeat": case_name = test_name;
        default:                                             case_name = "short";
      endcase
    end
    load_case(case_name);
    own_blocks = block_count;
    if (append_name != "") begin
      load_case(append_name);
    end
    streamed = test_name == "short" || test_name == "mixed" || test_name == "minimal";

    // Both resets, with the first blocks queued before the core reset ends
    #0.2;
    core_rst_n = 1'b0;
    reg_rst_n  = 1'b0;
    repeat (CoreCloseEdges) @(posedge core_clk);
    #(period_ns * 0.05);
    core_checks = 1'b1;
    if (s_axis_cb_tready !== 1'b0 || s_axis_desc_tready !== 1'b0 || m_axis_hd_tvalid !== 1'b0) begin
      fail("a ready or valid output is not low after the core reset's closing edges");
    end
    wait (reg_reset_edges >= RegCloseEdges);
    #0.1;
    reg_checks = 1'b1;
    if (reg_ack !== 1'b0) begin
      fail("reg_ack is not low after the register reset's closing edges");
    end
    if (streamed) begin
      queue_case();
    end
    watchdog = 4 * pending_bound() + 200000;
    wait_cycles(ResetCycles);
    reg_reset_release();
    core_reset_release();

    // Engine count
    reg_read(AddrConfig, value);
    engine_count = int'(value[3:0]);
    if (engine_count < 6 || engine_count > 8) begin
      fail($sformatf("CONFIG reads %h, with no engine count from 6 to 8", value));
    end
    engine_mask      = 8'((1 << engine_count) - 1);
    control_expected = engine_mask;

    case (test_name)
      "workload":                  run_workload();
      "short", "mixed", "minimal": run_stream();
      "maxiter", "repeat":         run_rotation();
      "errors":                    run_errors();
      "regs":                      run_regs();
      "reset_core":                run_reset_core();
      "reset_reg":                 run_reset_reg();
      default:                     fail({"unknown test ", test_name});
    endcase
    pass();
  end

endmodule
