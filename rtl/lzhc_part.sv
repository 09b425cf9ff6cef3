// LZHC partition: parses one 4 KiB block into LZ4 sequences with a hash-chain search.
module lzhc_part #(
  parameter int CONTEXTS = 3
) (
  input  logic         clk_core,
  input  logic         rst_core_n,
  input  logic [3:0]   cfg_depth,
  input  logic         start_valid,
  output logic         start_ready,
  input  logic [3:0]   start_block,
  input  logic         load_valid,
  input  logic [127:0] load_data,
  input  logic         abandon_valid,
  input  logic [3:0]   abandon_block,
  output logic         seq_valid,
  input  logic         seq_ready,
  output logic [12:0]  seq_lit_len,
  output logic [11:0]  seq_match_len,
  output logic [11:0]  seq_offset,
  output logic         seq_end,
  output logic         busy,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // Chains are stitched in the layout.
  assign scan_out = 4'd0;

  // RESET REGISTER
  logic rst_n;

  always_ff @(posedge clk_core) begin
    rst_n <= rst_core_n;
  end

  // INPUT PORT REGISTERS
  logic         start_valid_port;
  logic         start_ready_port;  // start_ready as the pins showed it with start_valid_port
  logic         start_fire;
  logic [3:0]   start_block_port;
  logic [3:0]   depth_port;
  logic         load_valid_port;
  logic [127:0] load_data_port;
  logic         abandon_port;
  logic [3:0]   abandon_block_port;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      start_valid_port <= 1'b0;
      start_ready_port <= 1'b0;
      load_valid_port <= 1'b0;
      abandon_port <= 1'b0;
    end else begin
      start_valid_port <= start_valid;
      start_ready_port <= start_ready;
      load_valid_port <= load_valid;
      abandon_port <= abandon_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    start_block_port <= start_block;
    depth_port <= cfg_depth;
    load_data_port <= load_data;
    abandon_block_port <= abandon_block;
  end

  // A start is taken in the cycle where start_valid meets start_ready at the pins.
  assign start_fire = start_valid_port && start_ready_port;

  // BLOCK CONTROL
  logic       idle;
  logic       free_next;
  logic [3:0] block_number;
  logic [3:0] depth;
  logic [8:0] loaded_beats;
  logic [9:0] pair_limit;
  logic       end_sent;
  logic       abandon_hit;

  assign end_sent = seq_valid && seq_ready && seq_end;
  assign abandon_hit = abandon_port && !idle && abandon_block_port == block_number;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else if (start_fire) begin
      idle <= 1'b0;
    end else if (end_sent) begin
      idle <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (start_fire) begin
      block_number <= start_block_port;
      depth <= depth_port > 4'd8 ? 4'd8 : depth_port;
    end
  end

  // OUTPUT PORT REGISTERS
  // The status ports follow a start or an end marker at the pins in the next
  // cycle, so start_valid and seq_ready steer them as they steer the
  // sequence port below.
  assign free_next = (idle || end_sent) && !start_fire && !(start_valid && start_ready);

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      start_ready <= 1'b0;
      busy <= 1'b0;
    end else begin
      start_ready <= free_next;
      busy <= !free_next;
    end
  end

  // WINDOW
  // Port 0 is the insert, port 1 the position buffer and the rest the contexts.
  localparam int PORTS = CONTEXTS + 2;

  logic [PORTS-1:0]                  win_req_valid;
  logic [PORTS-1:0][8:0]             win_req_word;
  logic [PORTS-1:0]                  win_grant;
  logic [PORTS-1:0]                  win_read_valid;
  logic [PORTS-1:0]                  win_pair_valid;
  logic                              win_pair_odd;
  logic [127:0]                      win_pair_raw;
  logic                              win_bank_odd;
  logic [127:0]                      win_bank_raw;
  logic [CONTEXTS-1:0][CONTEXTS-1:0] context_older;

  lzhc_window #(
    .PORTS    (PORTS),
    .CONTEXTS (CONTEXTS)
  ) u_window (
    .clk           (clk_core),
    .rst_n         (rst_n),
    .block_start   (start_fire),
    .load_valid    (load_valid_port && !idle),
    .load_data     (load_data_port),
    .loaded_beats  (loaded_beats),
    .pair_limit    (pair_limit),
    .req_valid     (win_req_valid),
    .req_word      (win_req_word),
    .context_older (context_older),
    .grant         (win_grant),
    .read_valid    (win_read_valid),
    .pair_valid    (win_pair_valid),
    .pair_odd      (win_pair_odd),
    .pair_raw      (win_pair_raw),
    .bank_odd      (win_bank_odd),
    .bank_raw      (win_bank_raw)
  );

  // INSERT
  logic        word_valid;
  logic [9:0]  word_index;
  logic [63:0] word_data;
  logic        word_taken;

  lzhc_insert u_insert (
    .clk            (clk_core),
    .rst_n          (rst_n),
    .block_start    (start_fire),
    .stop           (abandon_hit || start_fire),
    .win_req_valid  (win_req_valid[0]),
    .win_req_word   (win_req_word[0]),
    .win_pair_limit (pair_limit),
    .win_grant      (win_grant[0]),
    .win_pair_valid (win_pair_valid[0]),
    .win_pair_odd   (win_pair_odd),
    .win_pair_raw   (win_pair_raw),
    .word_valid     (word_valid),
    .word_index     (word_index),
    .word_data      (word_data),
    .word_taken     (word_taken)
  );

  // CHAIN WALKER
  logic [CONTEXTS-1:0]       search_start;
  logic [CONTEXTS-1:0][11:0] search_position;
  logic [CONTEXTS-1:0]       search_stop;
  logic [CONTEXTS-1:0]       compare_room;
  logic [CONTEXTS-1:0]       cand_valid;
  logic [CONTEXTS-1:0][11:0] cand_position;
  logic [CONTEXTS-1:0][1:0]  cand_check;
  logic [CONTEXTS-1:0]       walk_done;

  lzhc_walker #(
    .CONTEXTS (CONTEXTS)
  ) u_walker (
    .clk             (clk_core),
    .rst_n           (rst_n),
    .block_start     (start_fire),
    .depth           (depth),
    .word_valid      (word_valid),
    .word_index      (word_index),
    .word_data       (word_data),
    .word_taken      (word_taken),
    .search_start    (search_start),
    .search_position (search_position),
    .search_stop     (search_stop),
    .compare_room    (compare_room),
    .cand_valid      (cand_valid),
    .cand_position   (cand_position),
    .cand_check      (cand_check),
    .walk_done       (walk_done)
  );

  // SEARCH ORDER
  // The oldest search, the one at the lowest position, goes first at the window.
  always_ff @(posedge clk_core) begin
    for (int k = 0; k < CONTEXTS; k++) begin
      for (int j = 0; j < CONTEXTS; j++) begin
        context_older[k][j] <= search_position[k] < search_position[j];
      end
    end
  end

  // COMPARES AND KEEPERS
  logic [255:0]              buffer_bytes;
  logic [11:0]               buffer_base;
  logic [CONTEXTS-1:0]       result_valid;
  logic [CONTEXTS-1:0][11:0] result_base;
  logic [CONTEXTS-1:0][4:0]  result_matched;
  logic [CONTEXTS-1:0][11:0] result_length;
  logic [CONTEXTS-1:0][11:0] result_offset;
  logic [CONTEXTS-1:0][12:0] result_end;
  logic [CONTEXTS-1:0][3:0]  result_over;
  logic [CONTEXTS-1:0]       search_finish;
  logic [CONTEXTS-1:0]       search_found;
  logic [CONTEXTS-1:0][11:0] best_length;
  logic [CONTEXTS-1:0][11:0] best_offset;
  logic [CONTEXTS-1:0][12:0] best_end;
  logic [CONTEXTS-1:0]       best_found;
  logic [CONTEXTS-1:0][3:0]  best_over;

  for (genvar k = 0; k < CONTEXTS; k++) begin : g_context
    lzhc_compare u_compare (
      .clk             (clk_core),
      .rst_n           (rst_n),
      .search_start    (search_start[k]),
      .search_position (search_position[k]),
      .search_stop     (search_stop[k]),
      .buffer_bytes    (buffer_bytes),
      .buffer_base     (buffer_base),
      .cand_valid      (cand_valid[k]),
      .cand_position   (cand_position[k]),
      .cand_check      (cand_check[k]),
      .walk_done       (walk_done[k]),
      .room            (compare_room[k]),
      .win_req_valid   (win_req_valid[k+2]),
      .win_req_word    (win_req_word[k+2]),
      .win_pair_limit  (pair_limit),
      .win_grant       (win_grant[k+2]),
      .win_pair_valid  (win_pair_valid[k+2]),
      .win_pair_raw    (win_pair_raw),
      .result_valid    (result_valid[k]),
      .result_base     (result_base[k]),
      .result_matched  (result_matched[k]),
      .result_length   (result_length[k]),
      .result_offset   (result_offset[k]),
      .result_end      (result_end[k]),
      .result_over     (result_over[k]),
      .search_finish   (search_finish[k])
    );

    lzhc_keeper u_keeper (
      .clk          (clk_core),
      .rst_n        (rst_n),
      .clear        (search_start[k]),
      .cand_valid   (result_valid[k]),
      .cand_base    (result_base[k]),
      .cand_matched (result_matched[k]),
      .cand_length  (result_length[k]),
      .cand_offset  (result_offset[k]),
      .cand_end     (result_end[k]),
      .cand_over    (result_over[k]),
      .best_found   (best_found[k]),
      .next_length  (best_length[k]),
      .next_offset  (best_offset[k]),
      .next_end     (best_end[k]),
      .next_over    (best_over[k])
    );

    // A search has found a match if its last length counts.
    assign search_found[k] = best_found[k] || result_valid[k];
  end

  // RESOLVER
  logic        seq_available;
  logic [12:0] seq_head_lit_len;
  logic [11:0] seq_head_match_len;
  logic [11:0] seq_head_offset;
  logic        seq_head_end;
  logic        seq_pop;

  lzhc_resolver #(
    .CONTEXTS (CONTEXTS)
  ) u_resolver (
    .clk                (clk_core),
    .rst_n              (rst_n),
    .block_start        (start_fire),
    .abandon            (abandon_hit),
    .load_done          (loaded_beats[8]),
    .search_start       (search_start),
    .search_position    (search_position),
    .search_stop        (search_stop),
    .search_finish      (search_finish),
    .search_found       (search_found),
    .best_length        (best_length),
    .best_offset        (best_offset),
    .best_end           (best_end),
    .best_over          (best_over),
    .win_req_valid      (win_req_valid[1]),
    .win_req_word       (win_req_word[1]),
    .win_pair_limit     (pair_limit),
    .win_grant          (win_grant[1]),
    .win_bank_odd       (win_bank_odd),
    .win_bank_raw       (win_bank_raw),
    .buffer_bytes       (buffer_bytes),
    .buffer_base        (buffer_base),
    .seq_available      (seq_available),
    .seq_head_lit_len   (seq_head_lit_len),
    .seq_head_match_len (seq_head_match_len),
    .seq_head_offset    (seq_head_offset),
    .seq_head_end       (seq_head_end),
    .seq_pop            (seq_pop)
  );

  // SEQUENCE PORT REGISTER
  // seq_ready steers the port register and its spare, because a sequence
  // moves in the cycle where seq_valid and seq_ready are both high at the
  // pins. The FIFO is popped from registered state alone, into whichever of
  // the two is free.
  logic        spare_valid;
  logic [37:0] spare;
  logic [37:0] head;
  logic        port_keep;

  assign head = {seq_head_lit_len, seq_head_match_len, seq_head_offset, seq_head_end};
  assign seq_pop = seq_available && !spare_valid;
  assign port_keep = seq_valid && !seq_ready;

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      seq_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      seq_valid <= port_keep || spare_valid || seq_pop;
      spare_valid <= port_keep && (spare_valid || seq_pop);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!rst_n) begin
      {seq_lit_len, seq_match_len, seq_offset, seq_end} <= '0;
    end else if (!port_keep && spare_valid) begin
      {seq_lit_len, seq_match_len, seq_offset, seq_end} <= spare;
    end else if (!port_keep && seq_pop) begin
      {seq_lit_len, seq_match_len, seq_offset, seq_end} <= head;
    end
  end

  always_ff @(posedge clk_core) begin
    if (seq_pop) begin
      spare <= head;
    end
  end

endmodule
