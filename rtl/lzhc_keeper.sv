// Best match of one context's search: longest, and the nearest of equal lengths.
module lzhc_keeper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        cand_valid,
  input  logic [11:0] cand_base,
  input  logic [4:0]  cand_matched,
  input  logic [11:0] cand_length,
  input  logic [11:0] cand_offset,
  input  logic [12:0] cand_end,
  input  logic [3:0]  cand_over,
  output logic        best_found,
  output logic [11:0] next_length,
  output logic [11:0] next_offset,
  output logic [12:0] next_end,
  output logic [3:0]  next_over
);

  // A candidate's length is its base plus the bytes of its last step. The
  // comparison is made on those bytes against the best length less the base,
  // so it does not wait for the sum.
  logic [11:0] best_length;
  logic [11:0] best_offset;
  logic [12:0] best_end;
  logic [3:0]  best_over;
  logic [12:0] headroom;
  logic        longer;
  logic        level;
  logic        better;

  assign headroom = {1'b0, best_length} - {1'b0, cand_base};
  assign longer = headroom[12] || (headroom[11:5] == 7'd0 && cand_matched > headroom[4:0]);
  assign level = !headroom[12] && headroom[11:5] == 7'd0 && cand_matched == headroom[4:0];
  assign better = longer || (level && cand_offset < best_offset);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_length <= 12'd0;
      best_offset <= 12'd0;
      best_found <= 1'b0;
    end else if (clear) begin
      best_length <= 12'd0;
      best_offset <= 12'd0;
      best_found <= 1'b0;
    end else if (cand_valid && better) begin
      best_length <= cand_length;
      best_offset <= cand_offset;
      best_found <= 1'b1;
    end
  end

  // END AND SLOT LIMITS
  always_ff @(posedge clk) begin
    if (cand_valid && better) begin
      best_end <= cand_end;
      best_over <= cand_over;
    end
  end

  // The match as it stands after this cycle, for a search finishing now.
  assign next_length = cand_valid && better ? cand_length : best_length;
  assign next_offset = cand_valid && better ? cand_offset : best_offset;
  assign next_end = cand_valid && better ? cand_end : best_end;
  assign next_over = cand_valid && better ? cand_over : best_over;

endmodule
