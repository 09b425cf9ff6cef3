// Proof model of the 128x64 register file: the real read register over an array left open.
module fakeregfile_128x64 (
  input  wire        rclk,
  input  wire        wclk,
  input  wire        ren_in,
  input  wire [6:0]  raddr_in,
  output reg  [63:0] rdata_out,
  input  wire        wen_in,
  input  wire [6:0]  waddr_in,
  input  wire [63:0] wdata_in,
  input  wire [63:0] wmask_in
);

  wire [63:0] stored;

  regfile_array u_array (
    .raddr (raddr_in),
    .rdata (stored),
    .wen   (wen_in),
    .waddr (waddr_in),
    .wdata (wdata_in),
    .wmask (wmask_in)
  );

  // READ
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= stored;
    end
  end

endmodule

// The word at raddr before the edge's write. The proof turns these pins into ports of the design.
(* blackbox *)
module regfile_array (
  input  wire [6:0]  raddr,
  output wire [63:0] rdata,
  input  wire        wen,
  input  wire [6:0]  waddr,
  input  wire [63:0] wdata,
  input  wire [63:0] wmask
);
endmodule
