diff --git a/rtl/lzhc_regs.sv b/rtl/lzhc_regs.sv
index 2860d99..44c440d 100644
--- a/rtl/lzhc_regs.sv
+++ b/rtl/lzhc_regs.sv
@@ -10,6 +10,8 @@ module lzhc_regs (
   input  logic [3:0]  part_busy,
   input  logic        input_open,
   input  logic        output_open,
+  input  logic        out_valid,
+  input  logic        out_ready,
   input  logic        block_in,
   input  logic        block_short,
   input  logic        block_cut,
@@ -30,7 +32,7 @@ module lzhc_regs (
   localparam int RawBlocks = 4;
   localparam int BytesOut = 5;
 
-  logic [5:0]  status;
+  logic [6:0]  status;
   logic        depth_write;
 
   // DEPTH
@@ -54,7 +56,7 @@ module lzhc_regs (
     if (!rst_n)
       status <= '0;
     else
-      status <= {output_open, input_open, part_busy};
+      status <= {out_valid && !out_ready, output_open, input_open, part_busy};
   end
 
   // COUNTERS
@@ -99,7 +101,7 @@ module lzhc_regs (
     case (access_addr[15:2])
       14'h0000: access_rdata = IdValue;
       14'h0001: access_rdata = {28'd0, depth};
-      14'h0002: access_rdata = {26'd0, status};
+      14'h0002: access_rdata = {25'd0, status};
       14'h0003: access_rdata = {count_high[BlocksIn], count_low[BlocksIn]};
       14'h0004: access_rdata = {count_high[BlocksOut], count_low[BlocksOut]};
       14'h0005: access_rdata = {count_high[RawBlocks], count_low[RawBlocks]};
diff --git a/rtl/lzhc_top.sv b/rtl/lzhc_top.sv
index c4cf0a6..2ff3788 100644
--- a/rtl/lzhc_top.sv
+++ b/rtl/lzhc_top.sv
@@ -94,6 +94,8 @@ module lzhc_top (
     .part_busy     (part_busy),
     .input_open    (input_open),
     .output_open   (output_open),
+    .out_valid     (out_valid),
+    .out_ready     (out_ready),
     .block_in      (block_in),
     .block_short   (block_short),
     .block_cut     (block_cut),
