// Register file of the core domain: identity, search depth, status and counters.
module lzhc_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access,         // one-cycle strobe
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  input  logic [3:0]  part_busy,
  input  logic        input_open,
  input  logic        output_open,
  input  logic        out_valid,
  input  logic        out_ready,
  input  logic        block_in,
  input  logic        block_short,
  input  logic        block_cut,
  input  logic        beat_out,
  input  logic [4:0]  beat_bytes,
  input  logic        block_out,
  input  logic        block_out_raw,
  output logic [3:0]  depth
);

  localparam logic [31:0] IdValue = 32'h4C5A4843;

  localparam int Counters = 6;
  localparam int BlocksIn = 0;
  localparam int ShortBlocks = 1;
  localparam int CutBlocks = 2;
  localparam int BlocksOut = 3;
  localparam int RawBlocks = 4;
  localparam int BytesOut = 5;

  logic [6:0]  status;
  logic        depth_write;

  // DEPTH
  assign depth_write = access && access_write && access_addr[15:2] == 14'h0001;

  always_ff @(posedge clk) begin
    if (!rst_n)
      depth <= 4'd8;
    else if (depth_write) begin
      if (access_wdata[31:0] == 32'd0)
        depth <= 4'd1;
      else if (access_wdata[31:0] > 32'd8)
        depth <= 4'd8;
      else
        depth <= access_wdata[3:0];
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n)
      status <= '0;
    else
      status <= {out_valid && !out_ready, output_open, input_open, part_busy};
  end

  // COUNTERS
  // Each counter steps in two halves. The upper half takes its carry from a compare on the lower
  // half, not from its adder, so neither half waits on the other.
  logic [Counters-1:0]       step;
  logic [Counters-1:0][4:0]  amount;
  logic [Counters-1:0][15:0] count_low;
  logic [Counters-1:0][15:0] count_high;
  logic [Counters-1:0]       carry;

  assign step[BlocksIn] = block_in;
  assign step[ShortBlocks] = block_short;
  assign step[CutBlocks] = block_cut;
  assign step[BlocksOut] = block_out;
  assign step[RawBlocks] = block_out && block_out_raw;
  assign step[BytesOut] = beat_out;

  always_comb begin
    for (int k = 0; k < Counters; k++) begin
      amount[k] = k == BytesOut ? beat_bytes : 5'd1;
      carry[k] = step[k] && count_low[k][15:4] == 12'hFFF && 5'(count_low[k][3:0]) + amount[k] >= 5'd16;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_low <= '0;
      count_high <= '0;
    end else begin
      for (int k = 0; k < Counters; k++) begin
        if (step[k])
          count_low[k] <= count_low[k] + 16'(amount[k]);
        if (carry[k])
          count_high[k] <= count_high[k] + 16'd1;
      end
    end
  end

  // READ
  always_comb begin
    case (access_addr[15:2])
      14'h0000: access_rdata = IdValue;
      14'h0001: access_rdata = {28'd0, depth};
      14'h0002: access_rdata = {25'd0, status};
      14'h0003: access_rdata = {count_high[BlocksIn], count_low[BlocksIn]};
      14'h0004: access_rdata = {count_high[BlocksOut], count_low[BlocksOut]};
      14'h0005: access_rdata = {count_high[RawBlocks], count_low[RawBlocks]};
      14'h0006: access_rdata = {count_high[ShortBlocks], count_low[ShortBlocks]};
      14'h0007: access_rdata = {count_high[CutBlocks], count_low[CutBlocks]};
      14'h0008: access_rdata = {count_high[BytesOut], count_low[BytesOut]};
      default:  access_rdata = '0;
    endcase
  end

endmodule
