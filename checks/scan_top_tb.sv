`timescale 1ps/1ps
module scan_top_tb;

  parameter int MAX_LENGTH = 4096;

  // Both clocks shift on the same edges, which is safe because no chain mixes them.
  logic clk_shift = 1'b0;
  logic [20:0] scan_in;
  logic [20:0] scan_out;

  always #5000 clk_shift = ~clk_shift;

  lzhc_top dut (
    .clk_core   (clk_shift),
    .clk_reg    (clk_shift),
    .rst_core_n (1'b1),
    .rst_reg_n  (1'b1),
    .in_valid   (1'b0),
    .in_ready   (),
    .in_data    (128'd0),
    .in_last    (1'b0),
    .out_valid  (),
    .out_ready  (1'b1),
    .out_data   (),
    .out_first  (),
    .out_last   (),
    .out_bytes  (),
    .out_raw    (),
    .reg_req    (1'b0),
    .reg_ack    (),
    .reg_write  (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .reg_rdata  (),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  scan_shift_check #(.CHAINS(21), .MAX_LENGTH(MAX_LENGTH), .LEVEL("lzhc_top")) check (
    .clk      (clk_shift),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
