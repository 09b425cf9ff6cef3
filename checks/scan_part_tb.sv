`timescale 1ps/1ps
module scan_part_tb;

  parameter int MAX_LENGTH = 4096;

  logic clk_core = 1'b0;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  always #5000 clk_core = ~clk_core;

  lzhc_part dut (
    .clk_core      (clk_core),
    .rst_core_n    (1'b1),
    .cfg_depth     (4'd8),
    .start_valid   (1'b0),
    .start_ready   (),
    .start_block   (4'd0),
    .load_valid    (1'b0),
    .load_data     (128'd0),
    .abandon_valid (1'b0),
    .abandon_block (4'd0),
    .seq_valid     (),
    .seq_ready     (1'b1),
    .seq_lit_len   (),
    .seq_match_len (),
    .seq_offset    (),
    .seq_end       (),
    .busy          (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  scan_shift_check #(.CHAINS(4), .MAX_LENGTH(MAX_LENGTH), .LEVEL("lzhc_part")) check (
    .clk      (clk_core),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
