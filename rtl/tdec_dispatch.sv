// ============================================================
// tdec_dispatch.sv  Descriptor checks, engine choice, load stream
// ============================================================

module tdec_dispatch #(
  parameter int NUM_ENGINES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   port_rst_n,
  input  logic                   scan_en,

  input  logic [119:0]           s_axis_cb_tdata,
  input  logic                   s_axis_cb_tvalid,
  output logic                   s_axis_cb_tready,
  input  logic                   s_axis_cb_tlast,

  input  logic [31:0]            s_axis_desc_tdata,
  input  logic                   s_axis_desc_tvalid,
  output logic                   s_axis_desc_tready,
  input  logic                   s_axis_desc_tlast,

  input  logic [NUM_ENGINES-1:0] engine_enable,
  input  logic [NUM_ENGINES-1:0] engine_active,
  output logic [NUM_ENGINES-1:0] engine_busy,
  output logic                   descriptor_empty,

  output logic [NUM_ENGINES-1:0] ld_valid,
  output logic                   ld_desc,
  output logic                   ld_last,
  output logic                   ld_err,
  output logic [119:0]           ld_data
);

  // ============================================================
  // Codeblock skid buffer
  // ============================================================

  logic         codeblock_ready;
  logic         beat_valid;
  logic         beat_pop;
  logic [120:0] beat;
  logic         beat_last;

  tdec_fifo #(
    .WIDTH (121),
    .DEPTH (2)
  ) u_beat_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push_valid (s_axis_cb_tvalid),
    .push_ready (codeblock_ready),
    .push_data  ({s_axis_cb_tlast, s_axis_cb_tdata}),
    .pop_valid  (beat_valid),
    .pop_ready  (beat_pop),
    .pop_data   (beat),
    .count      ()
  );

  assign s_axis_cb_tready = codeblock_ready & port_rst_n;
  assign beat_last        = beat[120];

  // ============================================================
  // Descriptor FIFO
  // ============================================================

  logic        descriptor_ready;
  logic        word_valid;
  logic        word_pop;
  logic [32:0] word;
  logic        word_last;

  tdec_fifo #(
    .WIDTH (33),
    .DEPTH (4)
  ) u_descriptor_fifo (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push_valid (s_axis_desc_tvalid),
    .push_ready (descriptor_ready),
    .push_data  ({s_axis_desc_tlast, s_axis_desc_tdata}),
    .pop_valid  (word_valid),
    .pop_ready  (word_pop),
    .pop_data   (word),
    .count      ()
  );

  assign s_axis_desc_tready = descriptor_ready & port_rst_n;
  assign word_last          = word[32];

  // ============================================================
  // Descriptor assembly and checks
  // ============================================================

  typedef enum logic [1:0] {
    DESC_FIRST,
    DESC_SECOND,
    DESC_EXCESS
  } assemble_state_t;

  assemble_state_t assemble_state;
  logic            pending_valid;
  logic            pending_error;
  logic [31:0]     first_beat;
  logic [18:0]     second_beat;
  logic            first_ok;
  logic            descriptor_send;

  logic [12:0]     word_size;
  logic            size_ok;
  logic            iterations_ok;
  logic            coefficients_ok;

  assign word_pop = word_valid & ~pending_valid;

  // Beat 0 fields
  assign word_size     = word[12:0];
  assign size_ok       = (word_size[2:0] == 3'd0) & (word_size >= 13'd40) & (word_size <= 13'd6144);
  assign iterations_ok = word[16:13] != 4'd0;

  // Beat 1 fields against K of beat 0
  assign coefficients_ok = (13'(word[8:0]) < first_beat[12:0]) & (13'(word[18:9]) < first_beat[12:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assemble_state <= DESC_FIRST;
      pending_valid  <= 1'b0;
      pending_error  <= 1'b0;
    end else begin
      if (descriptor_send) begin
        pending_valid <= 1'b0;
      end
      if (word_pop) begin
        case (assemble_state)
          DESC_FIRST: begin
            if (word_last) begin
              pending_valid <= 1'b1;
              pending_error <= 1'b1;
            end else begin
              assemble_state <= DESC_SECOND;
            end
          end

          DESC_SECOND: begin
            if (word_last) begin
              pending_valid  <= 1'b1;
              pending_error  <= ~(first_ok & coefficients_ok);
              assemble_state <= DESC_FIRST;
            end else begin
              assemble_state <= DESC_EXCESS;
            end
          end

          default: begin
            if (word_last) begin
              pending_valid  <= 1'b1;
              pending_error  <= 1'b1;
              assemble_state <= DESC_FIRST;
            end
          end
        endcase
      end
    end
  end

  // A descriptor of one beat is sent with beat 1 as zero.
  always_ff @(posedge clk) begin
    if (word_pop && assemble_state == DESC_FIRST) begin
      first_beat  <= word[31:0];
      first_ok    <= size_ok & iterations_ok;
      second_beat <= '0;
    end
    if (word_pop && assemble_state == DESC_SECOND) begin
      second_beat <= word[18:0];
    end
  end

  assign descriptor_empty = ~word_valid & ~pending_valid & (assemble_state == DESC_FIRST);

  // ============================================================
  // Engine choice
  // ============================================================

  logic [NUM_ENGINES-1:0] engine_claimed;
  logic [NUM_ENGINES-1:0] engine_idle;
  logic [NUM_ENGINES-1:0] engine_choice;
  logic [NUM_ENGINES-1:0] target;

  // An engine is claimed from the cycle its descriptor is sent until its
  // own busy flag has come back along the spine.
  assign engine_busy = engine_claimed | engine_active;
  assign engine_idle = engine_enable & ~engine_busy;

  // Lowest-numbered idle engine
  assign engine_choice = engine_idle & (~engine_idle + 1'b1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_claimed <= '0;
    end else if (descriptor_send) begin
      engine_claimed <= (engine_claimed & ~engine_active) | engine_choice;
    end else begin
      engine_claimed <= engine_claimed & ~engine_active;
    end
  end

  always_ff @(posedge clk) begin
    if (descriptor_send) begin
      target <= engine_choice;
    end
  end

  // ============================================================
  // Load sequence
  // ============================================================

  typedef enum logic [1:0] {
    LOAD_IDLE,
    LOAD_STREAM,
    LOAD_DISCARD
  } load_state_t;

  load_state_t load_state;
  logic [9:0]  beats_left;
  logic        tail_expected;
  logic        stream_beat;

  assign descriptor_send = (load_state == LOAD_IDLE) & pending_valid & (|engine_idle);
  assign beat_pop        = beat_valid & (load_state != LOAD_IDLE);
  assign stream_beat     = beat_pop & (load_state == LOAD_STREAM);
  assign tail_expected   = beats_left == 10'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_state <= LOAD_IDLE;
    end else begin
      case (load_state)
        LOAD_IDLE: begin
          if (descriptor_send && pending_error) begin
            load_state <= LOAD_DISCARD;
          end else if (descriptor_send) begin
            load_state <= LOAD_STREAM;
          end
        end

        LOAD_STREAM: begin
          if (beat_pop) begin
            if (beat_last) begin
              load_state <= LOAD_IDLE;
            end else if (tail_expected) begin
              load_state <= LOAD_DISCARD;
            end
          end
        end

        default: begin
          if (beat_pop && beat_last) begin
            load_state <= LOAD_IDLE;
          end
        end
      endcase
    end
  end

  // K / 8 data beats and the tail beat
  always_ff @(posedge clk) begin
    if (descriptor_send) begin
      beats_left <= first_beat[12:3] + 10'd1;
    end else if (stream_beat) begin
      beats_left <= beats_left - 10'd1;
    end
  end

  // ============================================================
  // Load bus
  // ============================================================

  // A beat that ends the block at the wrong count carries ld_err, and the
  // rest of the codeblock up to tlast is discarded.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid <= '0;
      ld_desc  <= 1'b0;
      ld_last  <= 1'b0;
      ld_err   <= 1'b0;
    end else begin
      ld_valid <= descriptor_send ? engine_choice : (stream_beat ? target : '0);
      ld_desc  <= descriptor_send;
      ld_last  <= descriptor_send ? pending_error : stream_beat & (beat_last | tail_expected);
      ld_err   <= descriptor_send ? pending_error : stream_beat & (beat_last ^ tail_expected);
    end
  end

  // The data select follows the sequencer state alone, so the wide select
  // does not wait for the engine choice. ld_valid qualifies the word.
  always_ff @(posedge clk) begin
    ld_data <= (load_state == LOAD_IDLE) ? 120'({second_beat, first_beat}) : beat[119:0];
  end

endmodule
