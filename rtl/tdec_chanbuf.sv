// ============================================================
// tdec_chanbuf.sv  Channel buffers and hard-decision store
// ============================================================

module tdec_chanbuf (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         load_write,
  input  logic [9:0]   load_beat,
  input  logic [119:0] load_data,

  input  logic [12:0]  block_bits,
  input  logic         step,
  input  logic [12:0]  step_count,
  input  logic         read_active,
  output logic         ch_valid,
  output logic [4:0]   ch_sys,
  output logic [4:0]   ch_par1,
  output logic [4:0]   ch_par2,

  input  logic         hd_write,
  input  logic [6:0]   hd_write_word,
  input  logic [63:0]  hd_write_data,
  output logic         hd_write_accept,

  input  logic         ro_read,
  input  logic [6:0]   ro_read_word,
  output logic         ro_valid,
  output logic [63:0]  ro_data
);

  // ============================================================
  // Request selection
  // ============================================================

  // Load writes, step reads and read-out reads never overlap, but a
  // hard-decision write can meet a step read. The step read wins and
  // the write waits in hd_write, which is held until accepted.
  logic step_read;

  assign step_read       = step & read_active & (step_count[2:0] == 3'd0);
  assign hd_write_accept = hd_write & ~load_write & ~step_read;

  logic [2:0]   ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [1:0]   read_bank;
  logic [1:0]   ro_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce  <= '0;
      ram_we  <= 1'b0;
      ro_pipe <= '0;
    end else begin
      ram_ce  <= '0;
      ram_we  <= 1'b0;
      ro_pipe <= {ro_pipe[0], 1'b0};
      if (load_write) begin
        ram_ce[load_beat[9:8]] <= 1'b1;
        ram_we                 <= 1'b1;
      end else if (step_read) begin
        ram_ce[step_count[12:11]] <= 1'b1;
      end else if (hd_write) begin
        ram_ce[0] <= 1'b1;
        ram_we    <= 1'b1;
      end else if (ro_read) begin
        ram_ce[0]  <= 1'b1;
        ro_pipe[0] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_write) begin
      ram_addr  <= load_beat[7:0];
      ram_wdata <= {8'd0, load_data};
    end else if (step_read) begin
      ram_addr  <= step_count[10:3];
      read_bank <= step_count[12:11];
    end else if (hd_write) begin
      ram_addr  <= {1'b0, hd_write_word};
      ram_wdata <= {64'd0, hd_write_data};
    end else if (ro_read) begin
      ram_addr <= {1'b0, ro_read_word};
    end
  end

  assign ro_valid = ro_pipe[1];

  // ============================================================
  // Channel buffers
  // ============================================================

  logic [127:0] ram_rdata [0:2];

  for (genvar bank = 0; bank < 3; bank++) begin : g_bank
    tdec_ram256x128 u_ram (
      .clk   (clk),
      .ce    (ram_ce[bank]),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (ram_wdata),
      .rdata (ram_rdata[bank])
    );
  end

  assign ro_data = ram_rdata[0][63:0];

  // ============================================================
  // Step pipeline
  // ============================================================

  // Word n is read at step 8n, captured at step 8n + 4 and gives the
  // triple of index j to the SISOs at step j + 6.
  logic [119:0] word;
  logic [2:0]   triple_select;
  logic [14:0]  triple;

  always_ff @(posedge clk) begin
    if (step && step_count[2:0] == 3'd4) begin
      word <= ram_rdata[read_bank][119:0];
    end
  end

  assign triple_select = step_count[2:0] + 3'd3;
  assign triple        = word[15*triple_select +: 15];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ch_valid <= 1'b0;
    end else if (step) begin
      ch_valid <= (step_count >= 13'd5) & (step_count < block_bits + 13'd5);
    end
  end

  always_ff @(posedge clk) begin
    if (step) begin
      ch_sys  <= triple[4:0];
      ch_par1 <= triple[9:5];
      ch_par2 <= triple[14:10];
    end
  end

endmodule
