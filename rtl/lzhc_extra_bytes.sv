// Extra length bytes that follow the token for a match of the given length.
module lzhc_extra_bytes (
  input  logic [11:0] length,
  output logic [4:0]  extra
);

  // 0 below 19, else 1 + (L - 19) div 255. The division is taken as
  // (v + 1 + (v >> 8)) >> 8, which is exact below 65,280.
  logic [11:0] over;
  logic [11:0] quotient;

  assign over = length - 12'd19;
  assign quotient = (over + 12'd1 + (over >> 8)) >> 8;
  assign extra = length < 12'd19 ? 5'd0 : 5'd1 + quotient[4:0];

endmodule
