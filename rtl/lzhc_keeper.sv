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
  output logic        best_found,
  output logic [3:0]  best_over
);

  // Extra length bytes after the token: 0 below 19, else 1 + (L - 19) div
  // 255. The division is taken as (v + 1 + (v >> 8)) >> 8, exact below 65,280.
  function automatic logic [4:0] extra_bytes(input logic [11:0] length);
    logic [11:0] over;
    logic [11:0] quotient;
    over = length - 12'd19;
    quotient = (over + 12'd1 + (over >> 8)) >> 8;
    extra_bytes = length < 12'd19 ? 5'd0 : 5'd1 + quotient[4:0];
  endfunction

  localparam logic [11:0] LAST_START = 12'd4084;

  logic [11:0]      position;
  logic [3:0][11:0] over_length;  // lengths that end past the last start of slot j
  logic             better;

  assign better = cand_length > best_length || (cand_length == best_length && cand_offset < best_offset);

  always_ff @(posedge clk) begin
    if (clear) begin
      position <= clear_position;
      for (int j = 0; j < 4; j++) begin
        over_length[j] <= LAST_START - 12'(j) - clear_position;
      end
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

  // The end and cost of the best match are ready for the resolver, and
  // whether it ends past the last match start of each slot.
  always_ff @(posedge clk) begin
    if (cand_valid && better) begin
      best_end <= {1'b0, position} + {1'b0, cand_length};
      best_extra <= extra_bytes(cand_length);
      for (int j = 0; j < 4; j++) begin
        best_over[j] <= cand_length > over_length[j];
      end
    end
  end

endmodule
