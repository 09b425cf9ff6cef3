// Behavioural model of the fakeram7_256x256 macro: a write replaces the word, and read data follows the edge that takes the read.
module fakeram7_256x256 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [255:0] rd_out;
  input      [7:0]   addr_in;
  input              we_in;
  input      [255:0] wd_in;
  input              clk;
  input              ce_in;

  reg [255:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in && we_in)
      mem[addr_in] <= wd_in;
    if (ce_in && !we_in)
      rd_out <= mem[addr_in];
  end

endmodule
