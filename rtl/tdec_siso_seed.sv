// ============================================================
// tdec_siso_seed.sv  Window seed normalization and seed store
// ============================================================

module tdec_siso_seed (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            active,
  input  logic            step,
  input  logic            first_iter,
  input  logic            read_request,
  input  logic [7:0]      read_window,
  input  logic            end_valid,
  input  logic [7:0]      end_window,
  input  logic [7:0][9:0] end_metric,
  output logic [7:0][9:0] seed_metric
);

  // Idle condition folded into the step enable, open in reset
  logic step_open;

  assign step_open = ~rst_n | (active & step);

  // ------------------------------------------------------------
  // Window end capture
  // ------------------------------------------------------------
  // The captured vector is held for at least eight steps (the shortest
  // window), which covers the whole normalization below.
  logic            capture_valid;
  logic [7:0]      capture_window;
  logic [7:0][9:0] capture_metric;

  always_ff @(posedge clk) begin
    if (step_open) begin
      if (!rst_n) begin
        capture_valid <= 1'b0;
      end else begin
        capture_valid <= end_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_open && end_valid) begin
      capture_window <= end_window;
      capture_metric <= end_metric;
    end
  end

  // ------------------------------------------------------------
  // Strongest state, pairwise modulo tree
  // ------------------------------------------------------------
  function automatic logic [9:0] modulo_max(input logic [9:0] low, input logic [9:0] high);
    logic [9:0] compare;
    compare = low - high;
    return compare[9] ? high : low;
  endfunction

  logic [1:0][9:0] half_max;
  logic [9:0]      vector_max;
  logic            half_valid;
  logic            max_valid;

  always_ff @(posedge clk) begin
    if (step_open) begin
      half_max[0] <= modulo_max(modulo_max(capture_metric[0], capture_metric[1]),
                                modulo_max(capture_metric[2], capture_metric[3]));
      half_max[1] <= modulo_max(modulo_max(capture_metric[4], capture_metric[5]),
                                modulo_max(capture_metric[6], capture_metric[7]));
      vector_max  <= modulo_max(half_max[0], half_max[1]);
    end
  end

  always_ff @(posedge clk) begin
    if (step_open) begin
      if (!rst_n) begin
        half_valid <= 1'b0;
        max_valid  <= 1'b0;
      end else begin
        half_valid <= capture_valid;
        max_valid  <= half_valid;
      end
    end
  end

  // ------------------------------------------------------------
  // Normalized seed
  // ------------------------------------------------------------
  logic [63:0] seed_word;

  for (genvar state = 0; state < 8; state++) begin : g_normalize
    logic [9:0] relative;

    assign relative = capture_metric[state] - vector_max;

    always_ff @(posedge clk) begin
      if (step_open) begin
        if (!relative[9]) begin
          seed_word[8*state +: 8] <= 8'd0;
        end else if (relative[9:7] != 3'b111) begin
          seed_word[8*state +: 8] <= 8'h80;
        end else begin
          seed_word[8*state +: 8] <= relative[7:0];
        end
      end
    end
  end

  // ------------------------------------------------------------
  // Seed store access
  // ------------------------------------------------------------
  // The seed read of window w + 1 comes six steps before the seed write from
  // the end of window w, so the single port never sees both in one step.
  logic        access;
  logic        access_write;
  logic [7:0]  access_window;
  logic [63:0] store_data;
  logic        read_issued;

  always_ff @(posedge clk) begin
    if (step_open) begin
      if (!rst_n) begin
        access      <= 1'b0;
        read_issued <= 1'b0;
      end else begin
        access      <= read_request | max_valid;
        read_issued <= access & ~access_write;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_open) begin
      access_write  <= max_valid;
      access_window <= max_valid ? capture_window : read_window;
    end
  end

  tdec_ram256x64 u_store (
    .clk   (clk),
    .ce    (step & access),
    .we    (access_write),
    .addr  (access_window),
    .wdata (seed_word),
    .rdata (store_data)
  );

  // ------------------------------------------------------------
  // Seed read back
  // ------------------------------------------------------------
  // The first iteration reads no seed, so its windows start from zero.
  logic [63:0] seed_read;

  always_ff @(posedge clk) begin
    if (step_open) begin
      if (first_iter) begin
        seed_read <= '0;
      end else if (read_issued) begin
        seed_read <= store_data;
      end
    end
  end

  for (genvar state = 0; state < 8; state++) begin : g_extend
    assign seed_metric[state] = {{2{seed_read[8*state+7]}}, seed_read[8*state +: 8]};
  end

`ifndef SYNTHESIS
  // Nothing is checked before the first reset of a random-start simulation.
  logic reset_seen;

  initial reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n && step) begin
      assert (!(read_request && max_valid))
        else $error("tdec_siso_seed: seed read and write in one step");
    end
  end
`endif

endmodule
