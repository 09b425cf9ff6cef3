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

  logic [31:0] blocks_in;
  logic [31:0] blocks_out;
  logic [31:0] raw_blocks;
  logic [31:0] short_blocks;
  logic [31:0] cut_blocks;
  logic [31:0] bytes_out;
  logic [5:0]  status;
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
      status <= {output_open, input_open, part_busy};
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      blocks_in <= '0;
      short_blocks <= '0;
      cut_blocks <= '0;
      blocks_out <= '0;
      raw_blocks <= '0;
      bytes_out <= '0;
    end else begin
      if (block_in)
        blocks_in <= blocks_in + 32'd1;
      if (block_short)
        short_blocks <= short_blocks + 32'd1;
      if (block_cut)
        cut_blocks <= cut_blocks + 32'd1;
      if (block_out)
        blocks_out <= blocks_out + 32'd1;
      if (block_out && block_out_raw)
        raw_blocks <= raw_blocks + 32'd1;
      if (beat_out)
        bytes_out <= bytes_out + 32'(beat_bytes);
    end
  end

  // READ
  always_comb begin
    case (access_addr[15:2])
      14'h0000: access_rdata = IdValue;
      14'h0001: access_rdata = {28'd0, depth};
      14'h0002: access_rdata = {26'd0, status};
      14'h0003: access_rdata = blocks_in;
      14'h0004: access_rdata = blocks_out;
      14'h0005: access_rdata = raw_blocks;
      14'h0006: access_rdata = short_blocks;
      14'h0007: access_rdata = cut_blocks;
      14'h0008: access_rdata = bytes_out;
      default:  access_rdata = '0;
    endcase
  end

endmodule
