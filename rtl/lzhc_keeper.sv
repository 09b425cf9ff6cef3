// Best match of one context's search: longest, and the nearest of equal lengths.
module lzhc_keeper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        cand_valid,
  input  logic [11:0] cand_length,
  input  logic [11:0] cand_offset,
  output logic [11:0] best_length,
  output logic [11:0] best_offset
);

  logic better;

  assign better = cand_length > best_length || (cand_length == best_length && cand_offset < best_offset);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      best_length <= 12'd0;
      best_offset <= 12'd0;
    end else if (clear) begin
      best_length <= 12'd0;
      best_offset <= 12'd0;
    end else if (cand_valid && better) begin
      best_length <= cand_length;
      best_offset <= cand_offset;
    end
  end

endmodule
