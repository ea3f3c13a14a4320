// ============================================================
// tdec_engine_ctrl.sv  Block state, step counter and iteration control
// ============================================================

module tdec_engine_ctrl (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         ld_valid,
  input  logic         ld_desc,
  input  logic         ld_last,
  input  logic         ld_err,
  input  logic [59:0]  ld_data,

  output logic         block_start,
  output logic         load_write,
  output logic [9:0]   load_beat,

  output logic [12:0]  block_bits,
  output logic [7:0]   window_count,
  output logic [5:0]   last_length,
  output logic [8:0]   qpp_f1,
  output logic [9:0]   qpp_f2,
  output logic [14:0]  tag,
  output logic [59:0]  tail_values,

  input  logic         stall,
  output logic         step,
  output logic [12:0]  step_count,
  output logic         read_active,
  output logic         iter_start,
  output logic         first_iter,
  output logic         last_iter,

  output logic         frame_start,
  output logic         frame_error,
  input  logic         frame_done,

  output logic         busy,
  input  logic         stat_clear,
  output logic [15:0]  iter_max
);

  // ============================================================
  // Block state
  // ============================================================

  typedef enum logic [2:0] {
    IDLE,
    LOAD,
    SETUP,
    DECODE,
    READOUT
  } state_t;

  state_t      state;
  logic [3:0]  iterations;
  logic [3:0]  iter_left;
  logic [2:0]  setup_count;
  logic        run;
  logic        last_step;
  logic [12:0] iter_steps;
  logic [12:0] last_step_minus_one;
  logic [12:0] last_index;
  logic        iter_end;
  logic        desc_beat;
  logic        tail_beat;

  assign desc_beat   = ld_valid & ld_desc;
  assign tail_beat   = ld_valid & ~ld_desc & ld_last;

  assign block_start = (state == IDLE) & desc_beat;
  assign load_write  = (state == LOAD) & ld_valid & ~ld_desc & ~ld_last;
  assign iter_end    = step & last_step;
  assign busy        = (state != IDLE) | desc_beat;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state       <= IDLE;
      setup_count <= '0;
      frame_start <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      frame_start <= 1'b0;
      case (state)
        IDLE: begin
          if (desc_beat) begin
            frame_error <= ld_err;
            if (ld_last) begin
              state       <= READOUT;
              frame_start <= 1'b1;
            end else begin
              state <= LOAD;
            end
          end
        end

        LOAD: begin
          if (tail_beat) begin
            if (ld_err) begin
              state       <= READOUT;
              frame_start <= 1'b1;
              frame_error <= 1'b1;
            end else begin
              state       <= SETUP;
              setup_count <= '0;
            end
          end
        end

        // Settle the last load writes before the first step read
        SETUP: begin
          setup_count <= setup_count + 3'd1;
          if (setup_count == 3'd3) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (iter_end && last_iter) begin
            state       <= READOUT;
            frame_start <= 1'b1;
          end
        end

        READOUT: begin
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
  // Descriptor and tail beat
  // ============================================================

  always_ff @(posedge clk) begin
    if (state == IDLE && desc_beat) begin
      block_bits <= ld_data[12:0];
      iterations <= ld_data[16:13];
      tag        <= ld_data[31:17];
      qpp_f1     <= ld_data[40:32];
      qpp_f2     <= ld_data[50:41];
    end
  end

  always_ff @(posedge clk) begin
    if (state == LOAD && tail_beat) begin
      tail_values <= ld_data[59:0];
    end
  end

  // The chain below settles in three cycles, well within the shortest
  // load of six beats.
  always_ff @(posedge clk) begin
    if (state == LOAD) begin
      window_count        <= 8'((block_bits + 13'd31) >> 5);
      last_length         <= (block_bits[4:0] == 5'd0) ? 6'd32 : {1'b0, block_bits[4:0]};
      iter_steps          <= {window_count, 5'd0} + 13'(last_length) + 13'd20;
      last_step_minus_one <= iter_steps - 13'd2;
      last_index          <= block_bits - 13'd1;
    end
  end

  // ============================================================
  // Load beat counter
  // ============================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_beat <= '0;
    end else if (state == IDLE) begin
      load_beat <= '0;
    end else if (load_write) begin
      load_beat <= load_beat + 10'd1;
    end
  end

  // ============================================================
  // Iterations
  // ============================================================

  // iter_start is a one-cycle pulse without a step, so the next iteration
  // begins one cycle after the last step of the previous one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iter_start <= 1'b0;
      run        <= 1'b0;
      step       <= 1'b0;
      first_iter <= 1'b0;
      last_iter  <= 1'b0;
      iter_left  <= '0;
    end else begin
      iter_start <= (state == SETUP && setup_count == 3'd3) | (iter_end & ~last_iter);

      if (iter_start) begin
        run <= 1'b1;
      end else if (iter_end) begin
        run <= 1'b0;
      end

      // stall is a register of the extrinsic store, so a stall in one
      // cycle removes the step of the next.
      step <= ((run & ~iter_end) | iter_start) & ~stall;

      if (state == SETUP) begin
        first_iter <= 1'b1;
        last_iter  <= (iterations == 4'd1);
        iter_left  <= iterations - 4'd1;
      end else if (iter_end) begin
        first_iter <= 1'b0;
        last_iter  <= (iter_left == 4'd1);
        iter_left  <= iter_left - 4'd1;
      end
    end
  end

  // ============================================================
  // Step counter
  // ============================================================

  // read_active marks the steps 0 to K - 1, which issue the reads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_count  <= '0;
      last_step   <= 1'b0;
      read_active <= 1'b0;
    end else if (iter_start) begin
      step_count  <= '0;
      last_step   <= 1'b0;
      read_active <= 1'b1;
    end else if (step) begin
      if (last_step) begin
        step_count  <= '0;
        last_step   <= 1'b0;
        read_active <= 1'b0;
      end else begin
        step_count  <= step_count + 13'd1;
        last_step   <= (step_count == last_step_minus_one);
        read_active <= read_active & (step_count != last_index);
      end
    end
  end

  // ============================================================
  // Iteration length
  // ============================================================

  logic [15:0] iter_cycles;
  logic [15:0] iter_length;

  assign iter_length = (iter_cycles == 16'hFFFF) ? iter_cycles : iter_cycles + 16'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iter_cycles <= '0;
    end else if (step && step_count == 13'd0) begin
      iter_cycles <= 16'd1;
    end else if (run) begin
      iter_cycles <= iter_length;
    end
  end

  // A clear that meets the end of an iteration keeps that iteration's length
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iter_max <= '0;
    end else if (iter_end && (stat_clear || iter_length > iter_max)) begin
      iter_max <= iter_length;
    end else if (stat_clear) begin
      iter_max <= '0;
    end
  end

endmodule
