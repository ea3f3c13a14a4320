// ============================================================
// tdec_hd_out.sv  Hard-decision packing and frame read-out
// ============================================================

module tdec_hd_out (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [12:0] block_bits,
  input  logic [14:0] tag,

  input  logic        step,
  input  logic        hd_valid,
  input  logic [10:0] hd_word,
  input  logic [3:0]  hd_bits,

  output logic        hd_write,
  output logic [6:0]  hd_write_word,
  output logic [63:0] hd_write_data,
  input  logic        hd_write_accept,

  input  logic        frame_start,
  input  logic        frame_error,
  output logic        frame_done,

  output logic        ro_read,
  output logic [6:0]  ro_read_word,
  input  logic        ro_valid,
  input  logic [63:0] ro_data,

  output logic        frame_req,
  input  logic        frame_grant,
  input  logic        frame_credit,
  output logic        frame_valid,
  output logic [63:0] frame_data,
  output logic [7:0]  frame_keep,
  output logic        frame_last,
  output logic [15:0] frame_user
);

  // ============================================================
  // Hard-decision packing
  // ============================================================

  logic        group_valid;
  logic [10:0] group_word;
  logic [3:0]  group_bits;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_valid <= 1'b0;
    end else begin
      group_valid <= step & hd_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (step && hd_valid) begin
      group_word <= hd_word;
      group_bits <= hd_bits;
    end
  end

  // Groups arrive window by window, each window in descending order, so
  // the last group of word m is group 16m + 8, or group 16m when the
  // block ends within window 2m.
  logic [63:0] packed_bits;
  logic [63:0] packed_next;
  logic        word_complete;
  logic [10:0] group_count;

  assign group_count   = 11'(block_bits >> 2);
  assign packed_next   = packed_bits | (64'(group_bits) << {group_word[3:0], 2'b00});
  assign word_complete = (group_word[3:0] == 4'd8) |
                         ((group_word[3:0] == 4'd0) & (group_word + 11'd8 >= group_count));

  // The packed word stays in packed_bits until the channel buffer takes
  // it, which is always before the next group arrives four steps later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packed_bits <= '0;
      hd_write    <= 1'b0;
    end else if (group_valid) begin
      packed_bits <= packed_next;
      hd_write    <= word_complete;
    end else if (hd_write_accept) begin
      packed_bits <= '0;
      hd_write    <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (group_valid && word_complete) begin
      hd_write_word <= group_word[10:4];
    end
  end

  assign hd_write_data = packed_bits;

  // ============================================================
  // Frame state
  // ============================================================

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    FETCH,
    REQUEST,
    SEND
  } state_t;

  localparam int unsigned DEPTH = 4;

  state_t      state;
  logic        error;
  logic [6:0]  word_total;
  logic [7:0]  keep_last;
  logic [6:0]  read_count;
  logic [6:0]  sent_count;
  logic [2:0]  fifo_count;
  logic [2:0]  in_flight;
  logic [7:0]  credits;
  logic        send;
  logic        last_word;

  always_ff @(posedge clk) begin
    if (frame_start) begin
      error      <= frame_error;
      word_total <= frame_error ? 7'd1 : 7'((block_bits + 13'd63) >> 6);
      keep_last  <= frame_error ? 8'h00 :
                    (block_bits[5:3] == 3'd0) ? 8'hFF : 8'((9'd1 << block_bits[5:3]) - 9'd1);
    end
  end

  assign last_word  = (sent_count == word_total - 7'd1);
  assign send       = (state == SEND) & ((credits != 8'd0) | frame_credit) & ((fifo_count != 3'd0) | error);
  assign frame_done = send & last_word;
  assign frame_req  = (state == REQUEST);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (frame_start && frame_error) begin
            state <= REQUEST;
          end else if (frame_start) begin
            state <= DRAIN;
          end
        end

        // Every hard-decision write must reach the channel buffer before
        // the read-out reads it.
        DRAIN: begin
          if (!group_valid && !hd_write) begin
            state <= FETCH;
          end
        end

        FETCH: begin
          if (in_flight == 3'd0 && (fifo_count == 3'(DEPTH) || read_count == word_total)) begin
            state <= REQUEST;
          end
        end

        REQUEST: begin
          if (frame_grant) begin
            state <= SEND;
          end
        end

        SEND: begin
          if (frame_done) begin
            state <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ============================================================
  // Credits
  // ============================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= '0;
    end else if (state != SEND) begin
      credits <= '0;
    end else begin
      credits <= credits + 8'(frame_credit) - 8'(send);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_count <= '0;
    end else if (state == IDLE) begin
      sent_count <= '0;
    end else if (send) begin
      sent_count <= sent_count + 7'd1;
    end
  end

  // ============================================================
  // Read-out prefetch
  // ============================================================

  logic        fifo_pop;
  logic [63:0] fifo_data [0:DEPTH-1];
  logic [1:0]  fifo_write_ptr;
  logic [1:0]  fifo_read_ptr;

  assign fifo_pop     = send & ~error;
  assign ro_read      = ((state == FETCH) | (state == REQUEST) | (state == SEND)) & ~error &
                        (read_count != word_total) &
                        ((3'(fifo_count + in_flight) < 3'(DEPTH)) | fifo_pop);
  assign ro_read_word = read_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count     <= '0;
      in_flight      <= '0;
      fifo_count     <= '0;
      fifo_write_ptr <= '0;
      fifo_read_ptr  <= '0;
    end else if (state == IDLE) begin
      read_count     <= '0;
      in_flight      <= '0;
      fifo_count     <= '0;
      fifo_write_ptr <= '0;
      fifo_read_ptr  <= '0;
    end else begin
      if (ro_read) begin
        read_count <= read_count + 7'd1;
      end
      in_flight  <= in_flight + 3'(ro_read) - 3'(ro_valid);
      fifo_count <= fifo_count + 3'(ro_valid) - 3'(fifo_pop);
      if (ro_valid) begin
        fifo_write_ptr <= fifo_write_ptr + 2'd1;
      end
      if (fifo_pop) begin
        fifo_read_ptr <= fifo_read_ptr + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ro_valid) begin
      fifo_data[fifo_write_ptr] <= ro_data;
    end
  end

  // ============================================================
  // Frame word
  // ============================================================

  assign frame_valid = send;
  assign frame_data  = error ? 64'd0 : fifo_data[fifo_read_ptr];
  assign frame_keep  = last_word ? keep_last : 8'hFF;
  assign frame_last  = send & last_word;
  assign frame_user  = {error, tag};

endmodule
