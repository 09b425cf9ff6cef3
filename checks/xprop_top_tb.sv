`timescale 1ps/1ps
module xprop_top_tb;

  localparam int CORE_HALF_PERIOD = 588;
  localparam int REG_HALF_PERIOD = 5000;
  localparam int RESET_CYCLES = 160;
  localparam int CHECK_CYCLES = 800;

  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;

  logic in_ready;
  logic out_valid;
  logic [127:0] out_data;
  logic out_first;
  logic out_last;
  logic [4:0] out_bytes;
  logic out_raw;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic [20:0] scan_out;

  always #CORE_HALF_PERIOD clk_core = ~clk_core;
  always #REG_HALF_PERIOD clk_reg = ~clk_reg;

  lzhc_top dut (
    .clk_core   (clk_core),
    .clk_reg    (clk_reg),
    .rst_core_n (rst_core_n),
    .rst_reg_n  (rst_reg_n),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .in_data    (128'd0),
    .in_last    (1'b0),
    .out_valid  (out_valid),
    .out_ready  (1'b1),
    .out_data   (out_data),
    .out_first  (out_first),
    .out_last   (out_last),
    .out_bytes  (out_bytes),
    .out_raw    (out_raw),
    .reg_req    (1'b0),
    .reg_ack    (reg_ack),
    .reg_write  (1'b0),
    .reg_addr   (16'd0),
    .reg_wdata  (32'd0),
    .reg_rdata  (reg_rdata),
    .scan_en    (1'b0),
    .scan_in    (21'd0),
    .scan_out   (scan_out)
  );

  string names [7] = '{"in_ready", "out_valid", "out_first", "out_last", "out_bytes", "out_raw", "reg_ack"};
  int unknown [7] = '{0, 0, 0, 0, 0, 0, 0};
  int samples [7] = '{0, 0, 0, 0, 0, 0, 0};
  bit checking = 0;

  task automatic tally(int index, bit is_unknown);
    samples[index]++;
    if (is_unknown) begin
      if (unknown[index] == 0) begin
        $display("%s first unknown at %0t ps", names[index], $time);
      end
      unknown[index]++;
    end
  endtask

  // CORE SIDE
  always @(negedge clk_core) begin
    if (checking) begin
      tally(0, $isunknown(in_ready));
      tally(1, $isunknown(out_valid));
      tally(2, $isunknown(out_first));
      tally(3, $isunknown(out_last));
      tally(4, $isunknown(out_bytes));
      tally(5, $isunknown(out_raw));
    end
  end

  // REGISTER SIDE
  always @(negedge clk_reg) begin
    if (checking) begin
      tally(6, $isunknown(reg_ack));
    end
  end

  initial begin
    // Both pins are released together, and the last cycles of the core reset are checked too.
    repeat (RESET_CYCLES - 8) @(posedge clk_core);
    checking = 1;
    repeat (8) @(posedge clk_core);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_reg_n = 1'b1;
    repeat (CHECK_CYCLES) @(posedge clk_core);

    begin
      automatic string listing = "";
      foreach (unknown[i]) begin
        if (unknown[i] > 0) begin
          listing = {listing, listing == "" ? " " : ", ", $sformatf("%s in %0d of %0d samples", names[i], unknown[i], samples[i])};
        end
      end
      if (listing == "") begin
        $display("PASS lzhc_top control outputs known in all samples from reset, %0d core and %0d register cycles",
                 samples[0], samples[6]);
      end else begin
        $display("FAIL lzhc_top control outputs unknown:%s", listing);
        $error("unknown control outputs");
      end
    end
    $finish;
  end

endmodule
