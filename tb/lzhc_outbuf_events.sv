// This reads the buffer's and the formatter's own signals, so it runs on the RTL only and stays out
// of the sign-off bench, which also runs on netlists.
module lzhc_outbuf_events;

  longint empty_frees = 0;         // frees while the free map is empty
  longint grants_after_empty = 0;  // grants in the cycle after such a free
  longint release_grants = 0;      // grants while a raw block releases its pages
  longint raw_blocks = 0;
  longint raw_full_at_end = 0;     // raw on the end marker with 16 pages held
  bit empty_free = 1'b0;

  always @(posedge lzhc_top_tb.dut.u_outbuf.clk) begin
    if (lzhc_top_tb.dut.u_outbuf.rst_n) begin
      if (empty_free && lzhc_top_tb.dut.u_outbuf.page_grant)
        grants_after_empty++;
      empty_free = lzhc_top_tb.dut.u_outbuf.free_map == '0
                   && (lzhc_top_tb.dut.u_outbuf.free_valid || lzhc_top_tb.dut.u_outbuf.release_free);
      if (empty_free)
        empty_frees++;
      if (lzhc_top_tb.dut.u_outbuf.releasing && lzhc_top_tb.dut.u_outbuf.page_grant)
        release_grants++;

      // The formatter goes to Finish, not Start, when the raw sequence is the end marker.
      if (lzhc_top_tb.dut.u_formatter.raw_valid) begin
        raw_blocks++;
        if (lzhc_top_tb.dut.u_outbuf.held[lzhc_top_tb.dut.u_formatter.raw_block] == 5'd16
            && lzhc_top_tb.dut.u_formatter.phase != 3'd0)
          raw_full_at_end++;
      end
    end
  end

  final
    $display("buffer events: empty-map frees %0d, grants after them %0d, grants in raw releases %0d, raw blocks %0d, %0d of them on the end marker with 16 pages",
             empty_frees, grants_after_empty, release_grants, raw_blocks, raw_full_at_end);

endmodule
