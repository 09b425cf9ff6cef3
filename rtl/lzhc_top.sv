// LZHC match selector: four partitions behind input staging, sequence formatting and in-order output.
module lzhc_top (
  input  logic         clk_core,
  input  logic         clk_reg,
  input  logic         rst_core_n,
  input  logic         rst_reg_n,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_last,
  output logic         out_valid,
  input  logic         out_ready,
  output logic [127:0] out_data,
  output logic         out_first,
  output logic         out_last,
  output logic [4:0]   out_bytes,
  output logic         out_raw,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  input  logic         scan_en,
  input  logic [20:0]  scan_in,
  output logic [20:0]  scan_out
);

  // RESETS
  logic core_root_n;
  logic core_rst_n;
  logic core_hold;
  logic reg_rst_n;
  logic core_hold_reg;

  lzhc_reset u_reset (
    .clk_core      (clk_core),
    .clk_reg       (clk_reg),
    .rst_core_n    (rst_core_n),
    .rst_reg_n     (rst_reg_n),
    .core_root_n   (core_root_n),
    .core_rst_n    (core_rst_n),
    .core_hold     (core_hold),
    .reg_rst_n     (reg_rst_n),
    .core_hold_reg (core_hold_reg)
  );

  // REGISTER PORT
  logic        access;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;
  logic [3:0]  depth;
  logic [3:0]  part_busy;
  logic        input_open;
  logic        output_open;
  logic        block_in;
  logic        block_short;
  logic        block_cut;
  logic        beat_out;
  logic [4:0]  beat_out_bytes;
  logic        block_out;
  logic        block_out_raw;

  lzhc_reg_bridge u_reg_bridge (
    .clk_reg       (clk_reg),
    .reg_rst_n     (reg_rst_n),
    .core_hold_reg (core_hold_reg),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .clk_core      (clk_core),
    .core_rst_n    (core_rst_n),
    .core_hold     (core_hold),
    .access        (access),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata)
  );

  lzhc_regs u_regs (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .access        (access),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata),
    .part_busy     (part_busy),
    .input_open    (input_open),
    .output_open   (output_open),
    .out_valid     (out_valid),
    .out_ready     (out_ready),
    .block_in      (block_in),
    .block_short   (block_short),
    .block_cut     (block_cut),
    .beat_out      (beat_out),
    .beat_bytes    (beat_out_bytes),
    .block_out     (block_out),
    .block_out_raw (block_out_raw),
    .depth         (depth)
  );

  // DISPATCH
  logic [4:0]   in_number;
  logic [4:0]   out_number;
  logic         write_valid;
  logic [1:0]   write_part;
  logic [7:0]   write_addr;
  logic [255:0] write_data;
  logic         open_valid;
  logic [3:0]   open_block;
  logic         close_valid;
  logic [3:0]   close_block;
  logic         close_short;
  logic [8:0]   close_beats;
  logic         close_cut;
  logic         format_slot_free;
  logic [3:0]   format_slot_block;
  logic         drain_slot_free;
  logic [3:0]   drain_slot_block;

  lzhc_dispatch u_dispatch (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .hold              (core_hold),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_data           (in_data),
    .in_last           (in_last),
    .out_number        (out_number),
    .free_format       (format_slot_free),
    .free_format_block (format_slot_block),
    .free_drain        (drain_slot_free),
    .free_drain_block  (drain_slot_block),
    .write_valid       (write_valid),
    .write_part        (write_part),
    .write_addr        (write_addr),
    .write_data        (write_data),
    .open_valid        (open_valid),
    .open_block        (open_block),
    .close_valid       (close_valid),
    .close_block       (close_block),
    .close_short       (close_short),
    .close_beats       (close_beats),
    .close_cut         (close_cut),
    .in_number         (in_number),
    .input_open        (input_open)
  );

  assign block_in = close_valid;
  assign block_short = close_valid && close_short;
  assign block_cut = close_valid && close_cut;

  // STAGING AND PARTITION COMMANDS
  logic [3:0]        launch_valid;
  logic [3:0][3:0]   launch_block;
  logic              abandon_request;
  logic [3:0]        abandon_request_block;
  logic              format_read;
  logic [1:0]        format_read_part;
  logic [7:0]        format_read_addr;
  logic              format_grant;
  logic              format_data_valid;
  logic [255:0]      format_data;
  logic              stage_read;
  logic [1:0]        stage_read_part;
  logic [7:0]        stage_read_addr;
  logic              stage_grant;
  logic              stage_data_valid;
  logic [255:0]      stage_data;
  logic [3:0][3:0]   part_depth;
  logic [3:0]        part_start_valid;
  logic [3:0]        part_start_ready;
  logic [3:0][3:0]   part_start_block;
  logic [3:0]        part_load_valid;
  logic [3:0][127:0] part_load_data;
  logic [3:0]        part_abandon_valid;
  logic [3:0][3:0]   part_abandon_block;

  lzhc_staging u_staging (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .depth                 (depth),
    .write_valid           (write_valid),
    .write_part            (write_part),
    .write_addr            (write_addr),
    .write_data            (write_data),
    .close_valid           (close_valid),
    .close_block           (close_block),
    .close_short           (close_short),
    .abandon_request       (abandon_request),
    .abandon_request_block (abandon_request_block),
    .launch_valid          (launch_valid),
    .launch_block          (launch_block),
    .format_read           (format_read),
    .format_read_part      (format_read_part),
    .format_read_addr      (format_read_addr),
    .format_grant          (format_grant),
    .format_data_valid     (format_data_valid),
    .format_data           (format_data),
    .drain_read            (stage_read),
    .drain_read_part       (stage_read_part),
    .drain_read_addr       (stage_read_addr),
    .drain_grant           (stage_grant),
    .drain_data_valid      (stage_data_valid),
    .drain_data            (stage_data),
    .part_depth            (part_depth),
    .part_start_valid      (part_start_valid),
    .part_start_ready      (part_start_ready),
    .part_start_block      (part_start_block),
    .part_load_valid       (part_load_valid),
    .part_load_data        (part_load_data),
    .part_abandon_valid    (part_abandon_valid),
    .part_abandon_block    (part_abandon_block)
  );

  // PARTITIONS AND SEQUENCE FIFOS
  logic [3:0]        part_rst_n;
  logic [3:0]        seq_valid;
  logic [3:0]        seq_ready;
  logic [3:0][12:0]  seq_lit_len;
  logic [3:0][11:0]  seq_match_len;
  logic [3:0][11:0]  seq_offset;
  logic [3:0]        seq_end;
  logic [3:0]        seq_busy;
  logic [3:0]        head_valid;
  logic [3:0][12:0]  head_lit_len;
  logic [3:0][11:0]  head_match_len;
  logic [3:0][11:0]  head_offset;
  logic [3:0]        head_end;
  logic [3:0][4:0]   head_lit_extra;
  logic [3:0][4:0]   head_match_extra;
  logic [3:0][13:0]  head_size;
  logic [3:0][13:0]  head_padded;
  logic [3:0]        head_pop;

  // One register stage at each partition pin, as inside the partition, so both levels leave reset together.
  always_ff @(posedge clk_core) begin
    part_rst_n <= {4{core_root_n}};
  end

  lzhc_part u_part0 (
    .clk_core      (clk_core),
    .rst_core_n    (part_rst_n[0]),
    .cfg_depth     (part_depth[0]),
    .start_valid   (part_start_valid[0]),
    .start_ready   (part_start_ready[0]),
    .start_block   (part_start_block[0]),
    .load_valid    (part_load_valid[0]),
    .load_data     (part_load_data[0]),
    .abandon_valid (part_abandon_valid[0]),
    .abandon_block (part_abandon_block[0]),
    .seq_valid     (seq_valid[0]),
    .seq_ready     (seq_ready[0]),
    .seq_lit_len   (seq_lit_len[0]),
    .seq_match_len (seq_match_len[0]),
    .seq_offset    (seq_offset[0]),
    .seq_end       (seq_end[0]),
    .busy          (seq_busy[0]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[3:0]),
    .scan_out      (scan_out[3:0])
  );

  lzhc_part u_part1 (
    .clk_core      (clk_core),
    .rst_core_n    (part_rst_n[1]),
    .cfg_depth     (part_depth[1]),
    .start_valid   (part_start_valid[1]),
    .start_ready   (part_start_ready[1]),
    .start_block   (part_start_block[1]),
    .load_valid    (part_load_valid[1]),
    .load_data     (part_load_data[1]),
    .abandon_valid (part_abandon_valid[1]),
    .abandon_block (part_abandon_block[1]),
    .seq_valid     (seq_valid[1]),
    .seq_ready     (seq_ready[1]),
    .seq_lit_len   (seq_lit_len[1]),
    .seq_match_len (seq_match_len[1]),
    .seq_offset    (seq_offset[1]),
    .seq_end       (seq_end[1]),
    .busy          (seq_busy[1]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[7:4]),
    .scan_out      (scan_out[7:4])
  );

  lzhc_part u_part2 (
    .clk_core      (clk_core),
    .rst_core_n    (part_rst_n[2]),
    .cfg_depth     (part_depth[2]),
    .start_valid   (part_start_valid[2]),
    .start_ready   (part_start_ready[2]),
    .start_block   (part_start_block[2]),
    .load_valid    (part_load_valid[2]),
    .load_data     (part_load_data[2]),
    .abandon_valid (part_abandon_valid[2]),
    .abandon_block (part_abandon_block[2]),
    .seq_valid     (seq_valid[2]),
    .seq_ready     (seq_ready[2]),
    .seq_lit_len   (seq_lit_len[2]),
    .seq_match_len (seq_match_len[2]),
    .seq_offset    (seq_offset[2]),
    .seq_end       (seq_end[2]),
    .busy          (seq_busy[2]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[11:8]),
    .scan_out      (scan_out[11:8])
  );

  lzhc_part u_part3 (
    .clk_core      (clk_core),
    .rst_core_n    (part_rst_n[3]),
    .cfg_depth     (part_depth[3]),
    .start_valid   (part_start_valid[3]),
    .start_ready   (part_start_ready[3]),
    .start_block   (part_start_block[3]),
    .load_valid    (part_load_valid[3]),
    .load_data     (part_load_data[3]),
    .abandon_valid (part_abandon_valid[3]),
    .abandon_block (part_abandon_block[3]),
    .seq_valid     (seq_valid[3]),
    .seq_ready     (seq_ready[3]),
    .seq_lit_len   (seq_lit_len[3]),
    .seq_match_len (seq_match_len[3]),
    .seq_offset    (seq_offset[3]),
    .seq_end       (seq_end[3]),
    .busy          (seq_busy[3]),
    .scan_en       (scan_en),
    .scan_in       (scan_in[15:12]),
    .scan_out      (scan_out[15:12])
  );

  // The top's own chains are stitched in the layout.
  assign scan_out[20:16] = '0;

  for (genvar part = 0; part < 4; part++) begin : g_fifo
    lzhc_seq_fifo u_seq_fifo (
      .clk              (clk_core),
      .rst_n            (core_rst_n),
      .seq_valid        (seq_valid[part]),
      .seq_ready        (seq_ready[part]),
      .seq_lit_len      (seq_lit_len[part]),
      .seq_match_len    (seq_match_len[part]),
      .seq_offset       (seq_offset[part]),
      .seq_end          (seq_end[part]),
      .part_busy        (seq_busy[part]),
      .busy             (part_busy[part]),
      .pop              (head_pop[part]),
      .head_valid       (head_valid[part]),
      .head_lit_len     (head_lit_len[part]),
      .head_match_len   (head_match_len[part]),
      .head_offset      (head_offset[part]),
      .head_end         (head_end[part]),
      .head_lit_extra   (head_lit_extra[part]),
      .head_match_extra (head_match_extra[part]),
      .head_size        (head_size[part]),
      .head_padded      (head_padded[part])
    );
  end

  // FORMATTER
  logic [3:0]        active;
  logic [3:0][3:0]   active_block;
  logic [3:0][11:0]  limit;
  logic [3:0]        settled;
  logic              begin_valid;
  logic [1:0]        begin_part;
  logic              page_request;
  logic [1:0]        page_part;
  logic              page_grant;
  logic              page_deny;
  logic              pages_changed;
  logic              beat_valid;
  logic [1:0]        beat_part;
  logic [127:0]      beat_data;
  logic              raw_ready;
  logic              raw_valid;
  logic [3:0]        raw_block;
  logic              finish_valid;
  logic [1:0]        finish_part;
  logic [3:0]        finish_block;
  logic [8:0]        finish_beats;
  logic [4:0]        finish_last_bytes;

  lzhc_formatter u_formatter (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .out_number        (out_number),
    .launch_valid      (launch_valid),
    .launch_block      (launch_block),
    .head_valid        (head_valid),
    .head_lit_len      (head_lit_len),
    .head_match_len    (head_match_len),
    .head_offset       (head_offset),
    .head_end          (head_end),
    .head_lit_extra    (head_lit_extra),
    .head_match_extra  (head_match_extra),
    .head_size         (head_size),
    .head_padded       (head_padded),
    .pop               (head_pop),
    .read_request      (format_read),
    .read_part         (format_read_part),
    .read_addr         (format_read_addr),
    .read_grant        (format_grant),
    .read_data_valid   (format_data_valid),
    .read_data         (format_data),
    .active            (active),
    .active_block      (active_block),
    .limit             (limit),
    .settled           (settled),
    .begin_valid       (begin_valid),
    .begin_part        (begin_part),
    .page_request      (page_request),
    .page_part         (page_part),
    .page_grant        (page_grant),
    .page_deny         (page_deny),
    .pages_changed     (pages_changed),
    .beat_valid        (beat_valid),
    .beat_part         (beat_part),
    .beat_data         (beat_data),
    .raw_ready         (raw_ready),
    .raw_valid         (raw_valid),
    .raw_block         (raw_block),
    .finish_valid      (finish_valid),
    .finish_part       (finish_part),
    .finish_block      (finish_block),
    .finish_beats      (finish_beats),
    .finish_last_bytes (finish_last_bytes)
  );

  assign abandon_request = raw_valid;
  assign abandon_request_block = raw_block;
  assign format_slot_free = finish_valid;
  assign format_slot_block = finish_block;

  // OUTPUT BUFFER
  logic [3:0][8:0] written_beats;
  logic            buffer_read;
  logic [4:0]      buffer_read_page;
  logic [3:0]      buffer_read_index;
  logic            buffer_grant;
  logic            buffer_data_valid;
  logic [127:0]    buffer_data;
  logic [4:0]      lookup_page;
  logic [4:0]      lookup_next;
  logic [3:0]      lookup_block;
  logic [4:0]      lookup_head;
  logic            page_free;
  logic [4:0]      page_free_page;
  logic [3:0]      page_free_block;

  lzhc_outbuf u_outbuf (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .out_number      (out_number),
    .open_valid      (open_valid),
    .open_block      (open_block),
    .close_valid     (close_valid),
    .close_block     (close_block),
    .close_short     (close_short),
    .active          (active),
    .active_block    (active_block),
    .limit           (limit),
    .begin_valid     (begin_valid),
    .begin_part      (begin_part),
    .page_request    (page_request),
    .page_part       (page_part),
    .page_grant      (page_grant),
    .page_deny       (page_deny),
    .pages_changed   (pages_changed),
    .beat_valid      (beat_valid),
    .beat_part       (beat_part),
    .beat_data       (beat_data),
    .raw_valid       (raw_valid),
    .raw_block       (raw_block),
    .raw_ready       (raw_ready),
    .finish_valid    (finish_valid),
    .finish_part     (finish_part),
    .written_beats   (written_beats),
    .read_request    (buffer_read),
    .read_page       (buffer_read_page),
    .read_index      (buffer_read_index),
    .read_grant      (buffer_grant),
    .read_data_valid (buffer_data_valid),
    .read_data       (buffer_data),
    .lookup_page     (lookup_page),
    .lookup_next     (lookup_next),
    .lookup_block    (lookup_block),
    .lookup_head     (lookup_head),
    .free_valid      (page_free),
    .free_page       (page_free_page),
    .free_block      (page_free_block)
  );

  // DRAIN
  lzhc_drain u_drain (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .hold              (core_hold),
    .out_valid         (out_valid),
    .out_ready         (out_ready),
    .out_data          (out_data),
    .out_first         (out_first),
    .out_last          (out_last),
    .out_bytes         (out_bytes),
    .out_raw           (out_raw),
    .in_number         (in_number),
    .out_number        (out_number),
    .close_valid       (close_valid),
    .close_block       (close_block),
    .close_short       (close_short),
    .close_beats       (close_beats),
    .raw_valid         (raw_valid),
    .raw_block         (raw_block),
    .finish_valid      (finish_valid),
    .finish_block      (finish_block),
    .finish_beats      (finish_beats),
    .finish_last_bytes (finish_last_bytes),
    .active            (active),
    .active_block      (active_block),
    .settled           (settled),
    .written_beats     (written_beats),
    .stage_read        (stage_read),
    .stage_read_part   (stage_read_part),
    .stage_read_addr   (stage_read_addr),
    .stage_grant       (stage_grant),
    .stage_data_valid  (stage_data_valid),
    .stage_data        (stage_data),
    .buffer_read       (buffer_read),
    .buffer_read_page  (buffer_read_page),
    .buffer_read_index (buffer_read_index),
    .buffer_grant      (buffer_grant),
    .buffer_data_valid (buffer_data_valid),
    .buffer_data       (buffer_data),
    .lookup_page       (lookup_page),
    .lookup_next       (lookup_next),
    .lookup_block      (lookup_block),
    .lookup_head       (lookup_head),
    .page_free         (page_free),
    .page_free_page    (page_free_page),
    .page_free_block   (page_free_block),
    .slot_free         (drain_slot_free),
    .slot_free_block   (drain_slot_block),
    .beat_out          (beat_out),
    .beat_out_bytes    (beat_out_bytes),
    .block_out         (block_out),
    .block_out_raw     (block_out_raw),
    .output_open       (output_open)
  );

endmodule
