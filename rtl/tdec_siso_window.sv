// ============================================================
// tdec_siso_window.sv  Backward-pass index of a nominal step
// ============================================================

module tdec_siso_window (
  input  logic [12:0] nominal,
  input  logic [7:0]  block_w,
  input  logic [5:0]  block_l,
  output logic        valid,
  output logic [12:0] index,
  output logic [7:0]  window,
  output logic        first,
  output logic        last,
  output logic        last_window
);

  // Window w runs its backward pass at the nominal steps 32 (w + 1) to
  // 32 (w + 1) + len_w - 1, in descending order of index.
  logic [7:0] group;
  logic [4:0] position;
  logic [4:0] last_position;
  logic [4:0] offset;

  assign group    = nominal[12:5];
  assign position = nominal[4:0];

  assign last_window   = (group == block_w);
  assign last_position = last_window ? 5'(block_l - 6'd1) : 5'd31;

  assign valid = (group != 8'd0) && (group < block_w || (last_window && position <= last_position));

  assign window = group - 8'd1;
  assign offset = last_position - position;
  assign index  = {window, offset};
  assign first  = (position == 5'd0);
  assign last   = (position == last_position);

endmodule
