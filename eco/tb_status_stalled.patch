diff --git a/tb/lzhc_top_tb.sv b/tb/lzhc_top_tb.sv
index 2164280..e28eab0 100644
--- a/tb/lzhc_top_tb.sv
+++ b/tb/lzhc_top_tb.sv
@@ -409,6 +409,23 @@ module lzhc_top_tb;
   logic prev_ready = 1'b0;
   logic [135:0] prev_beat = '0;
 
+  // stalled output as STATUS bit 6 samples it
+  localparam int STALL_LOG = 256;
+
+  bit stalled = 1'b0;              // out_valid high and out_ready low, taken every core cycle
+  bit stalled_log[STALL_LOG];      // by core cycle
+  longint reg_edge_log[STALL_LOG]; // clk_reg edges seen by each core edge
+  longint reg_edges = 0;
+  longint reset_seen_cycle = 0;    // last cycle with the core reset pending or active
+  int stall_clear_reads = 0;
+  int stall_set_reads = 0;
+  bit stall_reads_wanted = 1'b0;
+
+  // The count is a flop, so a core edge at the same instant as a clk_reg edge sees the old count, as the
+  // bridge's synchronizer sees the old request.
+  always @(posedge clk_reg)
+    reg_edges <= reg_edges + 1;
+
   function automatic logic [135:0] expected_beat(input frame_t frame, input int k);
     if (frame.block >= 0 && !frame.raw_only)
       return case_out[case_blocks[frame.block].out_first + k];
@@ -649,6 +666,11 @@ module lzhc_top_tb;
     if (out_valid === 1'b1 && out_ready && !core_quiet && !startup)
       take_output();
 
+    // stalled output
+    stalled = !core_quiet && !startup && out_valid === 1'b1 && out_ready === 1'b0;
+    stalled_log[cycle % STALL_LOG] = stalled;
+    reg_edge_log[cycle % STALL_LOG] = reg_edges;
+
     // core reset pin
     // The ports may still take a beat on the first and second edges after the sampling edge,
     // and must be closed from the edge after that.
@@ -674,6 +696,8 @@ module lzhc_top_tb;
       end
     end
     reg_ack_blocked = (core_quiet || closing > 0) && quiet_age * period_ns > REG_ACK_BLOCKED_NS;
+    if (!rst_core_n || core_quiet || closing > 0)
+      reset_seen_cycle = cycle;
 
     // input source
     if (send_pos < send_q.size() && send_pos < stop_at && random_below(100) >= gap_percent) begin
@@ -770,13 +794,18 @@ module lzhc_top_tb;
   // Drives one access from a clk_reg edge and returns at the edge where reg_ack is seen low.
   task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata);
+    longint request_cycle;
+
     reg_write <= write;
     reg_addr <= addr;
     reg_wdata <= wdata;
     reg_req <= 1'b1;
     request_snapshot = snapshot();
+    request_cycle = cycle;
     do @(posedge clk_reg); while (reg_ack !== 1'b1);
     rdata = reg_rdata;
+    if (!write && addr[15:2] == STATUS[15:2])
+      check_status(rdata, reg_edges - 3, request_cycle);
     ack_snapshot = snapshot();
     ack_cycle = cycle;
     reg_req <= 1'b0;
@@ -786,6 +815,49 @@ module lzhc_top_tb;
     do @(posedge clk_reg); while (reg_ack !== 1'b0);
   endtask
 
+  // A read of STATUS returns what the register loaded on the third clk_core edge that sees the bridge's
+  // request (two synchronizer edges, then the edge that issues the access), and the reply is taken on the
+  // edge after that. The acknowledge returns over two synchronizer edges and one for reg_ack, which the
+  // bench sees an edge later, so the request rose four clk_reg edges before the one on which reg_ack is
+  // seen high, whatever held it on the register side. This holds only if no core reset was pending or
+  // active during the read, because the core side otherwise waits for its end.
+  function automatic bit stalled_after(input longint request_edge);
+    longint first;
+
+    first = cycle;
+    while (first > cycle - STALL_LOG + 3 && reg_edge_log[(first - 1) % STALL_LOG] >= request_edge)
+      first--;
+    return stalled_log[(first + 2) % STALL_LOG];
+  endfunction
+
+  task automatic check_status(input logic [31:0] value, input longint request_edge, input longint request_cycle);
+    bit want;
+
+    if (reset_seen_cycle >= request_cycle) begin
+      fail("bench: STATUS read across a core reset, whose sampling cycle is not known");
+      return;
+    end
+    want = stalled_after(request_edge);
+    if (value[31:7] !== '0)
+      fail($sformatf("STATUS reads 0x%08x, with bits 31:7 not zero", value));
+    if (value[6] !== want)
+      fail($sformatf("STATUS bit 6 reads %b, and the ports showed %s in the cycle that it samples", value[6],
+                     want ? "a stalled output" : "no stall"));
+    else if (want)
+      stall_set_reads++;
+    else
+      stall_clear_reads++;
+  endtask
+
+  // Bit 6 where the run fixes it, besides the check of every read against the ports.
+  task automatic expect_stall_bit(input bit want, input string where);
+    logic [31:0] status;
+
+    reg_access(1'b0, STATUS, '0, status);
+    if (status[6] !== want)
+      fail($sformatf("STATUS bit 6 reads %b %s", status[6], where));
+  endtask
+
   task automatic reg_write_value(input logic [15:0] addr, input logic [31:0] wdata);
     logic [31:0] unused;
 
@@ -873,6 +945,7 @@ module lzhc_top_tb;
     join
     wait_core_up();
     @(posedge clk_reg);
+    expect_stall_bit(1'b0, "in the first access after the power-on reset");
   endtask
 
   // Once every queued beat is in, STATUS must show all four partitions idle within the limit.
@@ -909,7 +982,7 @@ module lzhc_top_tb;
     input_open = frame_beats != 0;
     output_open = col_open && !col_cut;
     reg_access(1'b0, STATUS, '0, status);
-    if (status[31:6] !== '0 || status[5] !== output_open || status[4] !== input_open)
+    if (status[31:7] !== '0 || status[5] !== output_open || status[4] !== input_open)
       fail($sformatf("STATUS reads 0x%02x %s, with the input block %s and the output block %s", status, where,
                      input_open ? "open" : "closed", output_open ? "open" : "closed"));
   endtask
@@ -951,6 +1024,7 @@ module lzhc_top_tb;
 
   task automatic counter_reader();
     logic [15:0] order[6] = '{BLOCKS_IN, BLOCKS_OUT, RAW_BLOCKS, BYTES_OUT, SHORT_BLOCKS, CUT_BLOCKS};
+    logic [31:0] status;
     int index = 0;
 
     reader_done = 1'b0;
@@ -958,8 +1032,10 @@ module lzhc_top_tb;
       reg_expect_counter(order[index]);
       index = (index + 1) % 6;
       reader_reads++;
-      if (index == 0)
+      if (index == 0) begin
         reg_expect(ID, ID_VALUE);
+        reg_access(1'b0, STATUS, '0, status);
+      end
     end
     reader_done = 1'b1;
   endtask
@@ -1060,8 +1136,10 @@ module lzhc_top_tb;
     power_on();
     gap_percent = 30;
     ready_mode = READY_BURSTS;
+    start_reader();
     send_set_blocks(workload_set, 8, 8);
     wait_done();
+    stop_reader();
     ready_mode = READY_ALWAYS;
     gap_percent = 0;
     wait_quiet_end();
@@ -1092,7 +1170,9 @@ module lzhc_top_tb;
     expect_open_status("with out_ready held low");
     ready_mode = READY_RANDOM;
     ready_percent = 70;
+    start_reader();
     wait_done();
+    stop_reader();
 
     // a block refused pages turns raw once it gets them, with its later sequences already waiting
     ready_mode = READY_LOW;
@@ -1140,6 +1220,7 @@ module lzhc_top_tb;
     queue_block(workload_set + 0);
     wait_partitions_idle($sformatf("with a sixth block on partition %0d that fits in the free pages", (first + 1) % 4),
                          30000);
+    expect_stall_bit(1'b1, "with the output held back behind six blocks");
     ready_mode = READY_ALWAYS;
     wait_done();
   endtask
@@ -1203,6 +1284,8 @@ module lzhc_top_tb;
 
     // rest of that block comes out raw as a short block, then whole blocks
     send_set_blocks(workload_set, 5, 4);
+    @(posedge clk_reg);
+    expect_stall_bit(1'b0, "in the first access after a core reset in mid-block");
     do @(negedge clk_core); while (!(blocks_out >= 1 && col_open && !col_raw && col_beats >= 4));
     if (raw_out != 1 || short_in != 1)
       fail($sformatf("beats 101 to 256 gave %0d raw and %0d short blocks", raw_out, short_in));
@@ -1211,6 +1294,12 @@ module lzhc_top_tb;
     pulse_core_reset(1);
     wait_core_up();
     send_set_blocks(workload_set, 9, 3);
+
+    // The ports close two edges after a one-cycle pulse is sampled, so the wait above can end first.
+    do @(negedge clk_core); while (!core_quiet);
+    wait_core_up();
+    @(posedge clk_reg);
+    expect_stall_bit(1'b0, "in the first access after a core reset with a block leaving");
     wait_quiet_end();
   endtask
 
@@ -1238,6 +1327,16 @@ module lzhc_top_tb;
     reg_expect(DEPTH, 32'd8);
     reg_expect(ID, ID_VALUE);
 
+    // STATUS in the first cycle after a one-cycle reset, with the output held back
+    ready_mode = READY_LOW;
+    do @(negedge clk_core); while (out_valid !== 1'b1);
+    @(posedge clk_reg);
+    rst_reg_n <= 1'b0;
+    @(posedge clk_reg);
+    rst_reg_n <= 1'b1;
+    expect_stall_bit(1'b1, "in the first access after a register reset, with the output held back");
+    ready_mode = READY_RANDOM;
+
     // longer reset with the request raised as it ends
     wait_core_cycles(2000);
     @(posedge clk_reg);
@@ -1441,7 +1540,7 @@ module lzhc_top_tb;
     wait_core_cycles(400);
     @(posedge clk_reg);
     reg_access(1'b0, STATUS, '0, status);
-    if (status[4:0] !== 5'h01 || status[31:6] !== '0)
+    if (status[4:0] !== 5'h01 || status[31:7] !== '0)
       fail($sformatf("STATUS reads 0x%02x with only partition 0 busy", status));
     reg_expect(BLOCKS_IN, 32'd1);
     stop_at = BLOCK_BEATS + 1;
@@ -1505,14 +1604,17 @@ module lzhc_top_tb;
         run_workload();
       end
       "incompressible": begin
+        stall_reads_wanted = 1'b1;
         cycle_limit = 150000;
         run_incompressible();
       end
       "backpressure": begin
+        stall_reads_wanted = 1'b1;
         cycle_limit = 200000;
         run_backpressure();
       end
       "pages": begin
+        stall_reads_wanted = 1'b1;
         cycle_limit = 400000;
         run_pages();
       end
@@ -1529,6 +1631,7 @@ module lzhc_top_tb;
         run_core_reset();
       end
       "reg_reset": begin
+        stall_reads_wanted = 1'b1;
         cycle_limit = 150000;
         run_reg_reset();
       end
@@ -1537,6 +1640,7 @@ module lzhc_top_tb;
         run_reset_access();
       end
       "registers": begin
+        stall_reads_wanted = 1'b1;
         cycle_limit = 200000;
         run_registers();
       end
@@ -1547,6 +1651,12 @@ module lzhc_top_tb;
       default: fail($sformatf("unknown run %s", test_name));
     endcase
 
+    $display("STATUS bit 6: %0d reads at 0, %0d at 1", stall_clear_reads, stall_set_reads);
+    if (stall_clear_reads == 0)
+      fail("no STATUS read saw bit 6 at 0");
+    if (stall_reads_wanted && stall_set_reads == 0)
+      fail("no STATUS read saw bit 6 at 1 in a run that holds the output back");
+
     if (errors == 0) begin
       $display("run %s: %0d blocks in, %0d out, %0d cycles", test_name, blocks_in, blocks_out, cycle);
       $display("BENCH PASS");
