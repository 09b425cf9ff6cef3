// Best match of one context's search: longest, and the nearest of equal lengths.
module lzhc_keeper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [11:0] clear_position,
  input  logic        cand_valid,
  input  logic [11:0] cand_length,
  input  logic [11:0] cand_offset,
  output logic [11:0] best_length,
  output logic [11:0] best_offset,
  output logic [12:0] best_end,
  output logic [4:0]  best_extra,
  output logic        best_found
);

  logic [11:0] position;
  logic        better;
  logic [4:0]  cand_extra;

  assign better = cand_length > best_length || (cand_length == best_length && cand_offset < best_offset);

  lzhc_extra_bytes u_extra (
    .length (cand_length),
    .extra  (cand_extra)
  );

  always_ff @(posedge clk) begin
    if (clear) begin
      position <= clear_position;
    end
  end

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

  // The end and cost of the best match are ready for the resolver.
  always_ff @(posedge clk) begin
    if (cand_valid && better) begin
      best_end <= {1'b0, position} + {1'b0, cand_length};
      best_extra <= cand_extra;
    end
  end

endmodule
