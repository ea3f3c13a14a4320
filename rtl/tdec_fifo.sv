// ============================================================
// tdec_fifo.sv  Synchronous FIFO with clock-gated entries
// ============================================================

module tdec_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 4
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  input  logic                    push_valid,
  output logic                    push_ready,
  input  logic [WIDTH-1:0]        push_data,

  output logic                    pop_valid,
  input  logic                    pop_ready,
  output logic [WIDTH-1:0]        pop_data,

  output logic [$clog2(DEPTH):0]  count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  if (DEPTH < 2 || DEPTH != 2 ** POINTER_BITS) begin : g_depth_check
    $error("tdec_fifo: DEPTH must be a power of two of at least 2");
  end

  // ============================================================
  // Pointers and flags
  // ============================================================

  logic                    push;
  logic                    pop;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [DEPTH-1:0]        read_select;
  logic [POINTER_BITS:0]   count_next;
  logic                    push_ready_next;
  logic                    pop_valid_next;

  assign push = push_valid & push_ready;
  assign pop  = pop_ready & pop_valid;

  // Push and pop only select among values prepared from the current count,
  // because both arrive late from the ports.
  always_comb begin
    case ({push, pop})
      2'b10: begin
        count_next      = count + 1'b1;
        push_ready_next = count != (POINTER_BITS + 1)'(DEPTH - 1);
        pop_valid_next  = 1'b1;
      end
      2'b01: begin
        count_next      = count - 1'b1;
        push_ready_next = 1'b1;
        pop_valid_next  = count != (POINTER_BITS + 1)'(1);
      end
      default: begin
        count_next      = count;
        push_ready_next = count != (POINTER_BITS + 1)'(DEPTH);
        pop_valid_next  = count != '0;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_select   <= DEPTH'(1);
      count         <= '0;
      push_ready    <= 1'b0;
      pop_valid     <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      count      <= count_next;
      push_ready <= push_ready_next;
      pop_valid  <= pop_valid_next;
    end
  end

  // ============================================================
  // Storage
  // ============================================================

  logic [DEPTH-1:0][WIDTH-1:0] entries;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             entry_enable;
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    assign entry_enable = (push & (write_pointer == POINTER_BITS'(entry))) | ~rst_n;

    tdec_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= push_data;
    end

    assign entries[entry] = word;
  end

  // The read pointer is one-hot, so the head word is an AND-OR of the
  // entries and reaches the reader's register in few levels.
  always_comb begin
    pop_data = '0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      pop_data = pop_data | (entries[entry] & {WIDTH{read_select[entry]}});
    end
  end

endmodule
