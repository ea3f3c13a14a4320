// ============================================================
// tdec_extstore.sv  Extrinsic store with bank queues and read return
// ============================================================

module tdec_extstore (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         active,
  input  logic         clear,
  input  logic         step,

  input  logic         rd2_valid,
  input  logic [12:0]  rd2_index,
  output logic [7:0]   rd2_data,

  input  logic         rd1_valid,
  input  logic [10:0]  rd1_word,
  output logic [31:0]  rd1_data,

  input  logic         wr1_valid,
  input  logic [10:0]  wr1_word,
  input  logic [31:0]  wr1_data,

  input  logic         wr2_valid,
  input  logic [12:0]  wr2_index,
  input  logic [7:0]   wr2_data,

  input  logic         ld_wr_valid,
  input  logic [10:0]  ld_wr_word,
  input  logic [127:0] ld_wr_data,

  output logic         stall
);

  localparam int BANKS = 12;

  // ============================================================
  // Word placement
  // ============================================================

  // Word n lies in bank n mod 12 at address n div 12. With q = n div 4 the
  // bank is 4 (q mod 3) + n mod 4 and the address is q div 3.
  typedef struct packed {
    logic [3:0] number;
    logic [6:0] addr;
  } place_t;

  function automatic place_t place(input logic [10:0] word);
    logic [8:0] quad;
    logic [3:0] digit_sum;
    logic [1:0] third;
    place_t     result;
    quad          = word[10:2];
    digit_sum     = 4'(quad[1:0]) + 4'(quad[3:2]) + 4'(quad[5:4]) + 4'(quad[7:6]) + 4'(quad[8]);
    third         = 2'(digit_sum % 4'd3);
    result.number = {third, word[1:0]};
    result.addr   = 7'(quad / 9'd3);
    return result;
  endfunction

  // ============================================================
  // Clock gate enables
  // ============================================================

  // The engine's idle condition is folded into every enable, and reset
  // holds the gates open. Registers without an enable of their own take
  // open.
  logic open;
  logic step_open;
  logic issue_open;
  logic load_open;

  assign open       = ~rst_n | active;
  assign step_open  = ~rst_n | (active & step);
  assign issue_open = ~rst_n | (active & (clear | step));
  assign load_open  = ~rst_n | (active & ld_wr_valid);

  // ============================================================
  // Input register
  // ============================================================

  typedef struct packed {
    logic        rd2_valid;
    logic [12:0] rd2_index;
    logic        rd1_valid;
    logic [10:0] rd1_word;
    logic        wr1_valid;
    logic [10:0] wr1_word;
    logic [31:0] wr1_data;
    logic        wr2_valid;
    logic [12:0] wr2_index;
    logic [7:0]  wr2_data;
    logic [1:0]  tag;
  } request_t;

  logic       issue_valid;
  logic [1:0] issue_tag;
  request_t   issue;

  always_ff @(posedge clk) begin
    if (issue_open) begin
      if (!rst_n || clear) begin
        issue_valid <= 1'b0;
        issue_tag   <= '0;
      end else begin
        issue_valid <= 1'b1;
        issue_tag   <= issue_tag + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_open) begin
      issue.rd2_valid <= rd2_valid;
      issue.rd2_index <= rd2_index;
      issue.rd1_valid <= rd1_valid;
      issue.rd1_word  <= rd1_word;
      issue.wr1_valid <= wr1_valid;
      issue.wr1_word  <= wr1_word;
      issue.wr1_data  <= wr1_data;
      issue.wr2_valid <= wr2_valid;
      issue.wr2_index <= wr2_index;
      issue.wr2_data  <= wr2_data;
      issue.tag       <= issue_tag;
    end
  end

  // ============================================================
  // Decode register
  // ============================================================

  typedef struct packed {
    logic             rd2_valid;
    logic [BANKS-1:0] rd2_bank;
    logic [6:0]       rd2_addr;
    logic [3:0]       rd2_lane;
    logic             rd2_forward;
    logic             rd1_valid;
    logic [BANKS-1:0] rd1_bank;
    logic [6:0]       rd1_addr;
    logic             read_same_bank;
    logic             wr1_valid;
    logic [BANKS-1:0] wr1_bank;
    logic [6:0]       wr1_addr;
    logic [31:0]      wr1_data;
    logic             wr2_valid;
    logic [BANKS-1:0] wr2_bank;
    logic [6:0]       wr2_addr;
    logic [3:0]       wr2_lane;
    logic [7:0]       wr2_data;
    logic             write_same_bank;
    logic [1:0]       tag;
  } bundle_t;

  place_t  rd2_place;
  place_t  rd1_place;
  place_t  wr1_place;
  place_t  wr2_place;
  bundle_t decoded;
  logic    decoded_valid;
  bundle_t decode;

  assign rd2_place = place(issue.rd2_index[12:2]);
  assign rd1_place = place(issue.rd1_word);
  assign wr1_place = place(issue.wr1_word);
  assign wr2_place = place(issue.wr2_index[12:2]);

  // The SISO1 write of a step is forwarded to the SISO2 read of that step
  always_comb begin
    decode.rd2_valid       = issue.rd2_valid;
    decode.rd2_bank        = BANKS'(1) << rd2_place.number;
    decode.rd2_addr        = rd2_place.addr;
    decode.rd2_lane        = 4'(1) << issue.rd2_index[1:0];
    decode.rd2_forward     = issue.wr1_valid & (issue.rd2_index[12:2] == issue.wr1_word);
    decode.rd1_valid       = issue.rd1_valid;
    decode.rd1_bank        = BANKS'(1) << rd1_place.number;
    decode.rd1_addr        = rd1_place.addr;
    decode.read_same_bank  = issue.rd2_valid & issue.rd1_valid & (rd2_place.number == rd1_place.number);
    decode.wr1_valid       = issue.wr1_valid;
    decode.wr1_bank        = BANKS'(1) << wr1_place.number;
    decode.wr1_addr        = wr1_place.addr;
    decode.wr1_data        = issue.wr1_data;
    decode.wr2_valid       = issue.wr2_valid;
    decode.wr2_bank        = BANKS'(1) << wr2_place.number;
    decode.wr2_addr        = wr2_place.addr;
    decode.wr2_lane        = 4'(1) << issue.wr2_index[1:0];
    decode.wr2_data        = issue.wr2_data;
    decode.write_same_bank = issue.wr1_valid & issue.wr2_valid & (wr1_place.number == wr2_place.number);
    decode.tag             = issue.tag;
  end

  always_ff @(posedge clk) begin
    if (issue_open) begin
      if (!rst_n || clear) begin
        decoded_valid <= 1'b0;
      end else begin
        decoded_valid <= issue_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (step_open) begin
      decoded <= decode;
    end
  end

  // ============================================================
  // Write queues
  // ============================================================

  // A queued write is held while the bundle that wrote it is in service,
  // so the SISO1 read of that bundle never sees its SISO2 write.
  typedef struct packed {
    logic        held;
    logic        w1;
    logic [6:0]  addr;
    logic [3:0]  lane;
    logic [31:0] data;
  } entry_t;

  entry_t           entry0 [BANKS];
  entry_t           entry1 [BANKS];
  logic [BANKS-1:0] entry0_valid;
  logic [BANKS-1:0] entry1_valid;
  logic [BANKS-1:0] entry0_held;
  logic [BANKS-1:0] entry1_held;
  logic [BANKS-1:0] entry0_w1;
  logic [BANKS-1:0] entry1_w1;
  logic [6:0]       entry0_addr [BANKS];
  logic [6:0]       entry1_addr [BANKS];
  logic [3:0]       entry0_lane [BANKS];
  logic [31:0]      entry0_data [BANKS];
  logic [BANKS-1:0] drain;
  logic [BANKS-1:0] room_one;
  logic [BANKS-1:0] room_two;

  // Icarus Verilog fails on a field select of an element picked by a
  // variable or generate index, so the fields are read from a copy of the
  // whole element, and entries are written as whole elements.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      entry_t view;
      view           = entry0[b];
      entry0_held[b] = view.held;
      entry0_w1[b]   = view.w1;
      entry0_addr[b] = view.addr;
      entry0_lane[b] = view.lane;
      entry0_data[b] = view.data;
      view           = entry1[b];
      entry1_held[b] = view.held;
      entry1_w1[b]   = view.w1;
      entry1_addr[b] = view.addr;
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      drain[b]    = entry0_valid[b] & ~entry0_held[b];
      room_one[b] = ~entry1_valid[b] | drain[b];
      room_two[b] = ~entry0_valid[b] | (drain[b] & ~entry1_valid[b]);
    end
  end

  // ============================================================
  // Service of the oldest bundle
  // ============================================================

  bundle_t          pending [3];
  logic [2:0]       pending_valid;
  logic [3:0]       head_done;
  bundle_t          head;

  logic             rd2_open;
  logic             rd1_open;
  logic             wr1_open;
  logic             wr2_open;
  logic [BANKS-1:0] rd2_hit;
  logic [BANKS-1:0] rd1_hit;
  logic             rd2_hazard;
  logic             rd1_hazard;
  logic             rd2_launch;
  logic             rd1_launch;
  logic             wr1_enqueue;
  logic             wr2_enqueue;
  logic             complete;

  // Head fields under a variable select are read as plain vectors, which
  // Icarus Verilog needs inside procedural loops.
  logic [BANKS-1:0] head_wr1_bank;
  logic [BANKS-1:0] head_wr2_bank;
  logic [3:0]       head_rd2_lane;
  logic [31:0]      head_wr1_data;

  assign head     = pending[0];
  assign rd2_open = pending_valid[0] & head.rd2_valid & ~head_done[0];
  assign rd1_open = pending_valid[0] & head.rd1_valid & ~head_done[1];
  assign wr1_open = pending_valid[0] & head.wr1_valid & ~head_done[2];
  assign wr2_open = pending_valid[0] & head.wr2_valid & ~head_done[3];

  assign head_wr1_bank = head.wr1_bank;
  assign head_wr2_bank = head.wr2_bank;
  assign head_rd2_lane = head.rd2_lane;
  assign head_wr1_data = head.wr1_data;

  // Read after write: a read waits while an older write to its field is queued
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      rd2_hit[b] = (entry0_valid[b] & ~entry0_held[b] & entry0_w1[b] & (entry0_addr[b] == head.rd2_addr))
                 | (entry1_valid[b] & ~entry1_held[b] & entry1_w1[b] & (entry1_addr[b] == head.rd2_addr));
      rd1_hit[b] = (entry0_valid[b] & ~entry0_held[b] & ~entry0_w1[b] & (entry0_addr[b] == head.rd1_addr))
                 | (entry1_valid[b] & ~entry1_held[b] & ~entry1_w1[b] & (entry1_addr[b] == head.rd1_addr));
    end
  end

  assign rd2_hazard = |(rd2_hit & head.rd2_bank);
  assign rd1_hazard = |(rd1_hit & head.rd1_bank);

  // SISO2 has the read port of a bank that both reads address
  assign rd2_launch = rd2_open & ~rd2_hazard;
  assign rd1_launch = rd1_open & ~(rd2_open & head.read_same_bank) & ~rd1_hazard;

  assign wr1_enqueue = wr1_open & |(head.wr1_bank & room_one);
  assign wr2_enqueue = wr2_open & ((head.write_same_bank & wr1_enqueue) ? |(head.wr2_bank & room_two)
                                                                         : |(head.wr2_bank & room_one));

  assign complete = pending_valid[0]
                  & (~rd2_open | rd2_launch)
                  & (~rd1_open | rd1_launch)
                  & (~wr1_open | wr1_enqueue)
                  & (~wr2_open | wr2_enqueue);

  // ============================================================
  // Service queue
  // ============================================================

  logic       push;
  logic [3:0] shifted_valid;
  logic [2:0] load_new;
  logic [2:0] pending_valid_next;

  assign push = step & decoded_valid;

  always_comb begin
    shifted_valid = complete ? {2'b00, pending_valid[2:1]} : {1'b0, pending_valid};
    for (int i = 0; i < 3; i++) begin
      load_new[i] = push & ~shifted_valid[i] & ((i == 0) || shifted_valid[i-1]);
      pending_valid_next[i] = shifted_valid[i] | load_new[i];
    end
  end

  always_ff @(posedge clk) begin
    if (open) begin
      if (!rst_n || clear) begin
        pending_valid <= '0;
        head_done     <= '0;
      end else begin
        pending_valid <= pending_valid_next;
        if (complete || !pending_valid[0]) begin
          head_done <= '0;
        end else begin
          head_done <= head_done | {wr2_enqueue, wr1_enqueue, rd1_launch, rd2_launch};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open) begin
      for (int i = 0; i < 3; i++) begin
        if (load_new[i]) begin
          pending[i] <= decoded;
        end else if (complete && i < 2) begin
          pending[i] <= pending[i+1];
        end
      end
    end
  end

  // Stall while a step could leave more than two bundles waiting for service
  always_ff @(posedge clk) begin
    if (open) begin
      if (!rst_n || clear) begin
        stall <= 1'b0;
      end else begin
        stall <= pending_valid_next[2] | (pending_valid_next[1] & ~stall);
      end
    end
  end

  // ============================================================
  // Write queue update
  // ============================================================

  entry_t new_w1;
  entry_t new_e2;

  always_comb begin
    new_w1.held = ~complete;
    new_w1.w1   = 1'b1;
    new_w1.addr = head.wr1_addr;
    new_w1.lane = '0;
    new_w1.data = head.wr1_data;
    new_e2.held = ~complete;
    new_e2.w1   = 1'b0;
    new_e2.addr = head.wr2_addr;
    new_e2.lane = head.wr2_lane;
    new_e2.data = {4{head.wr2_data}};
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      logic   add_w1;
      logic   add_e2;
      logic   stay0_valid;
      logic   stay1_valid;
      entry_t stay0;
      entry_t first_new;
      entry_t next0;
      entry_t next1;
      add_w1      = wr1_enqueue & head_wr1_bank[b];
      add_e2      = wr2_enqueue & head_wr2_bank[b];
      stay0_valid = drain[b] ? entry1_valid[b] : entry0_valid[b];
      stay1_valid = ~drain[b] & entry1_valid[b];
      stay0       = drain[b] ? entry1[b] : entry0[b];
      first_new   = add_w1 ? new_w1 : new_e2;
      next0       = entry0[b];
      next1       = entry1[b];

      if (open) begin
        if (!rst_n || clear) begin
          entry0_valid[b] <= 1'b0;
          entry1_valid[b] <= 1'b0;
          next0.held      = 1'b0;
          next1.held      = 1'b0;
          entry0[b]       <= next0;
          entry1[b]       <= next1;
        end else begin
          entry0_valid[b] <= stay0_valid | add_w1 | add_e2;
          entry1_valid[b] <= stay1_valid | (stay0_valid & (add_w1 | add_e2)) | (add_w1 & add_e2);

          if (stay0_valid) begin
            next0      = stay0;
            next0.held = stay0.held & ~complete;
            entry0[b]  <= next0;
          end else if (add_w1 || add_e2) begin
            entry0[b] <= first_new;
          end

          if (stay1_valid) begin
            next1.held = next1.held & ~complete;
            entry1[b]  <= next1;
          end else if (stay0_valid && (add_w1 || add_e2)) begin
            entry1[b] <= first_new;
          end else if (add_w1 && add_e2) begin
            entry1[b] <= new_e2;
          end
        end
      end
    end
  end

  // ============================================================
  // Load writes
  // ============================================================

  // Words 2b and 2b + 1 lie in an even bank and the odd bank above it, at
  // one address. The placement is decoded ahead of the register because the
  // load port is driven from registers of the controller.
  place_t           load_place;
  logic             load_valid;
  logic [BANKS-1:0] load_bank;
  logic [6:0]       load_addr;
  logic [127:0]     load_data;

  assign load_place = place(ld_wr_word);

  always_ff @(posedge clk) begin
    if (open) begin
      if (!rst_n || clear) begin
        load_valid <= 1'b0;
      end else begin
        load_valid <= ld_wr_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_open) begin
      load_bank <= BANKS'(3) << load_place.number;
      load_addr <= load_place.addr;
      load_data <= ld_wr_data;
    end
  end

  // ============================================================
  // Banks
  // ============================================================

  logic [63:0] bank_rdata [BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic        rd2_here;
    logic        rd1_here;
    logic        load_here;
    logic [63:0] queue_wdata;
    logic [63:0] queue_wmask;

    assign rd2_here  = rd2_open & head.rd2_bank[b];
    assign rd1_here  = rd1_open & head.rd1_bank[b];
    assign load_here = load_valid & load_bank[b];

    // Both fields of lane i sit in one 16-bit half-word, W1 in the low byte
    for (genvar i = 0; i < 4; i++) begin : g_lane
      assign queue_wdata[16*i +: 16] = {2{entry0_data[b][8*i +: 8]}};
      assign queue_wmask[16*i +: 16] = {{8{~entry0_w1[b] & entry0_lane[b][i]}}, {8{entry0_w1[b]}}};
    end

    tdec_rf128x64 u_bank (
      .clk   (clk),
      .ren   (rd2_here | rd1_here),
      .raddr (rd2_here ? head.rd2_addr : head.rd1_addr),
      .rdata (bank_rdata[b]),
      .wen   (load_here | drain[b]),
      .waddr (load_here ? load_addr : entry0_addr[b]),
      .wdata (load_here ? load_data[64*(b%2) +: 64] : queue_wdata),
      .wmask (load_here ? 64'hFFFF_FFFF_FFFF_FFFF : queue_wmask)
    );
  end

  // ============================================================
  // Read return
  // ============================================================

  logic             return2_valid;
  logic [BANKS-1:0] return2_bank;
  logic [3:0]       return2_lane;
  logic             return2_forward;
  logic [7:0]       return2_byte;
  logic [1:0]       return2_tag;
  logic             return1_valid;
  logic [BANKS-1:0] return1_bank;
  logic [1:0]       return1_tag;

  always_ff @(posedge clk) begin
    if (open) begin
      if (!rst_n || clear) begin
        return2_valid <= 1'b0;
        return1_valid <= 1'b0;
      end else begin
        return2_valid <= rd2_launch;
        return1_valid <= rd1_launch;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open && rd2_launch) begin
      return2_bank    <= head.rd2_bank;
      return2_lane    <= head.rd2_lane;
      return2_forward <= head.rd2_forward;
      return2_tag     <= head.tag;
      for (int i = 0; i < 4; i++) begin
        if (head_rd2_lane[i]) begin
          return2_byte <= head_wr1_data[8*i +: 8];
        end
      end
    end
    if (open && rd1_launch) begin
      return1_bank <= head.rd1_bank;
      return1_tag  <= head.tag;
    end
  end

  logic [7:0]  rd2_pick;
  logic [7:0]  rd2_merged;
  logic [31:0] rd1_pick;

  always_comb begin
    rd2_pick = '0;
    rd1_pick = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 4; i++) begin
        rd2_pick            = rd2_pick | ({8{return2_bank[b] & return2_lane[i]}} & bank_rdata[b][16*i +: 8]);
        rd1_pick[8*i +: 8]  = rd1_pick[8*i +: 8] | ({8{return1_bank[b]}} & bank_rdata[b][16*i+8 +: 8]);
      end
    end
  end

  assign rd2_merged = return2_forward ? return2_byte : rd2_pick;

  // ============================================================
  // Return slots and outputs
  // ============================================================

  // Slot t mod 4 holds the read data of step t until step t + 6, and the
  // output registers load the slot of the next step. The stall rule leaves
  // one cycle between the slot write and that load, so no bypass is needed.
  logic [7:0]  slot2 [4];
  logic [31:0] slot1 [4];
  logic [1:0]  read_pointer;
  logic [1:0]  read_pointer_next;

  assign read_pointer_next = read_pointer + {1'b0, step};

  always_ff @(posedge clk) begin
    if (open && return2_valid) begin
      slot2[return2_tag] <= rd2_merged;
    end
    if (open && return1_valid) begin
      slot1[return1_tag] <= rd1_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (open) begin
      if (!rst_n || clear) begin
        read_pointer <= 2'd2;
        rd2_data     <= '0;
        rd1_data     <= '0;
      end else begin
        read_pointer <= read_pointer_next;
        rd2_data     <= slot2[read_pointer_next];
        rd1_data     <= slot1[read_pointer_next];
      end
    end
  end

  // ============================================================
  // Checks
  // ============================================================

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
    if (reset_seen && rst_n && !clear) begin
      assert (!(push && (&shifted_valid[2:0])))
        else $error("tdec_extstore: service queue overflow");
      assert (!(load_valid && (|(load_bank & drain))))
        else $error("tdec_extstore: load write meets a queued write");
    end
  end

  // While the engine is idle, nothing may start and nothing may be in
  // flight, since the gates hold every register. The read data and slots
  // may go stale, because the clear of the next block resets them.
  always @(posedge clk) begin
    if (reset_seen && rst_n && !active) begin
      assert (!step && !clear && !ld_wr_valid)
        else $error("tdec_extstore: step, clear or load write while the engine is idle");
      assert (!load_valid && !(|pending_valid) && !(|head_done) && !stall && !return2_valid && !return1_valid
              && !(|entry0_valid) && !(|entry1_valid))
        else $error("tdec_extstore: access in flight while the engine is idle");
    end
  end
`endif

endmodule
