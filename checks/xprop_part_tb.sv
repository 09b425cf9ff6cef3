`timescale 1ps/1ps
module xprop_part_tb;

  localparam int HALF_PERIOD = 588;
  localparam int RESET_CYCLES = 64;
  localparam int CHECK_CYCLES = 300;

  logic clk_core = 1'b0;
  logic rst_core_n = 1'b0;

  logic start_ready;
  logic seq_valid;
  logic seq_end;
  logic busy;
  logic [12:0] seq_lit_len;
  logic [11:0] seq_match_len;
  logic [11:0] seq_offset;
  logic [3:0] scan_out;

  always #HALF_PERIOD clk_core = ~clk_core;

  lzhc_part dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .cfg_depth     (4'd8),
    .start_valid   (1'b0),
    .start_ready   (start_ready),
    .start_block   (4'd0),
    .load_valid    (1'b0),
    .load_data     (128'd0),
    .abandon_valid (1'b0),
    .abandon_block (4'd0),
    .seq_valid     (seq_valid),
    .seq_ready     (1'b1),
    .seq_lit_len   (seq_lit_len),
    .seq_match_len (seq_match_len),
    .seq_offset    (seq_offset),
    .seq_end       (seq_end),
    .busy          (busy),
    .scan_en       (1'b0),
    .scan_in       (4'd0),
    .scan_out      (scan_out)
  );

  string names [4] = '{"start_ready", "seq_valid", "seq_end", "busy"};
  int unknown [4] = '{0, 0, 0, 0};
  int samples = 0;

  task automatic sample(string phase, int cycle);
    logic control [4];
    control = '{start_ready, seq_valid, seq_end, busy};
    samples++;
    foreach (control[i]) begin
      if ($isunknown(control[i])) begin
        if (unknown[i] == 0) begin
          $display("%s first unknown %s, cycle %0d", names[i], phase, cycle);
        end
        unknown[i]++;
      end
    end
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge clk_core);

    // The port register takes the reset, so the last reset cycles are checked too.
    for (int cycle = 0; cycle < 4; cycle++) begin
      @(negedge clk_core);
      sample("in reset", cycle);
    end
    @(negedge clk_core);
    rst_core_n = 1'b1;
    for (int cycle = 0; cycle < CHECK_CYCLES; cycle++) begin
      @(negedge clk_core);
      sample("after reset", cycle);
    end

    begin
      automatic string listing = "";
      foreach (unknown[i]) begin
        if (unknown[i] > 0) begin
          listing = {listing, listing == "" ? " " : ", ", $sformatf("%s in %0d of %0d samples", names[i], unknown[i], samples)};
        end
      end
      if (listing == "") begin
        $display("PASS lzhc_part control outputs known in all %0d samples from reset", samples);
      end else begin
        $display("FAIL lzhc_part control outputs unknown:%s", listing);
        $error("unknown control outputs");
      end
    end
    $finish;
  end

endmodule
