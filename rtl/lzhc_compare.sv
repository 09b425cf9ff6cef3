// Window compare of one context: pair reads for its candidates and their match lengths.
module lzhc_compare (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         search_start,
  input  logic [11:0]  search_position,
  input  logic         search_stop,
  input  logic         cand_valid,
  input  logic [11:0]  cand_position,
  input  logic         walk_done,
  output logic         win_req_valid,
  output logic [8:0]   win_req_word,
  output logic [7:0]   win_req_tag,
  input  logic         win_grant,
  input  logic         win_pair_valid,
  input  logic [7:0]   win_pair_tag,
  input  logic         win_pair_odd,
  input  logic [127:0] win_pair_raw,
  output logic         result_valid,
  output logic [11:0]  result_length,
  output logic [11:0]  result_offset,
  output logic         search_done
);

  localparam logic [11:0] LENGTH_END = 12'd4091;

  typedef enum logic [1:0] {
    EMPTY,
    READY,
    BUSY,
    FINAL
  } entry_state_t;

  typedef enum logic [1:0] {
    HOME,
    POSITION,
    CANDIDATE
  } read_kind_t;

  // SEARCH STATE
  logic        active;
  logic [1:0]  generation;
  logic [11:0] position;
  logic [11:0] limit;
  logic        restart;

  assign restart = search_start || search_stop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      generation <= 2'd0;
    end else if (restart) begin
      active <= search_start;
      generation <= generation + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (search_start) begin
      position <= search_position;
      limit <= LENGTH_END - search_position;
    end
  end

  // CANDIDATE ENTRIES
  entry_state_t [7:0]   entry_state;
  logic [7:0][11:0]     entry_cand;
  logic [7:0][11:0]     entry_length;
  logic [2:0]           entry_next;

  // REQUEST SELECTION
  // The home pair goes first, then the candidate half of a split extension,
  // then the lowest entry that is ready.
  logic        home_requested;
  logic        half_pending;
  logic [2:0]  half_entry;
  logic        ready_found;
  logic [2:0]  ready_entry;
  logic        next_valid;
  logic [8:0]  next_word;
  read_kind_t  next_kind;
  logic [2:0]  next_entry;
  logic        request_load;
  logic        done_state;

  always_comb begin
    ready_found = 1'b0;
    ready_entry = 3'd0;
    for (int e = 7; e >= 0; e--) begin
      if (entry_state[e] == READY) begin
        ready_found = 1'b1;
        ready_entry = 3'(e);
      end
    end
  end

  // A new candidate goes straight to the request register when nothing else
  // is waiting.
  logic bypass;

  assign bypass = cand_valid && home_requested && !half_pending && !ready_found;

  always_comb begin
    next_valid = 1'b1;
    next_kind = HOME;
    next_entry = ready_entry;
    next_word = position[11:3];
    if (!home_requested) begin
      next_kind = HOME;
    end else if (half_pending) begin
      next_kind = CANDIDATE;
      next_entry = half_entry;
      next_word = 9'((entry_cand[half_entry] + entry_length[half_entry]) >> 3);
    end else if (ready_found && entry_length[ready_entry] == 12'd0) begin
      next_kind = CANDIDATE;
      next_word = entry_cand[ready_entry][11:3];
    end else if (ready_found) begin
      next_kind = POSITION;
      next_word = 9'((position + entry_length[ready_entry]) >> 3);
    end else if (bypass) begin
      next_kind = CANDIDATE;
      next_entry = entry_next;
      next_word = cand_position[11:3];
    end else begin
      next_valid = 1'b0;
    end
  end

  assign request_load = active && !restart && !done_state && (!win_req_valid || win_grant);

  // The home pair is requested in the cycle of the start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_req_valid <= 1'b0;
    end else if (search_start) begin
      win_req_valid <= 1'b1;
    end else if (search_stop || done_state) begin
      win_req_valid <= 1'b0;
    end else if (request_load) begin
      win_req_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (search_start) begin
      win_req_word <= search_position[11:3];
      win_req_tag <= {generation + 2'd1, HOME, 3'd0, 1'b0};
    end else if (request_load && next_valid) begin
      win_req_word <= next_word;
      win_req_tag <= {generation, next_kind, next_entry, 1'b0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      home_requested <= 1'b0;
      half_pending <= 1'b0;
    end else if (restart) begin
      home_requested <= search_start;
      half_pending <= 1'b0;
    end else if (request_load && next_valid) begin
      home_requested <= 1'b1;
      half_pending <= home_requested && !half_pending && next_kind == POSITION;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load && next_valid && next_kind == POSITION) begin
      half_entry <= next_entry;
    end
  end

  // PAIR RETURNS
  logic         pair_mine;
  read_kind_t   pair_kind;
  logic [2:0]   pair_entry;
  logic [127:0] pair_aligned;
  logic [127:0] home_pair;
  logic [127:0] position_pair;

  assign pair_mine = win_pair_valid && active && win_pair_tag[7:6] == generation;
  assign pair_kind = read_kind_t'(win_pair_tag[5:4]);
  assign pair_entry = win_pair_tag[3:1];
  assign pair_aligned = win_pair_odd ? {win_pair_raw[63:0], win_pair_raw[127:64]} : win_pair_raw;

  always_ff @(posedge clk) begin
    if (pair_mine && pair_kind == HOME) begin
      home_pair <= pair_aligned;
    end
    if (pair_mine && pair_kind == POSITION) begin
      position_pair <= pair_aligned;
    end
  end

  // BYTE COMPARE STAGE
  logic [11:0]  cmp_cand;
  logic [11:0]  cmp_length;
  logic [2:0]   cand_shift;
  logic [2:0]   position_shift;
  logic [3:0]   cand_rotate;
  logic [127:0] cand_bytes;
  logic [127:0] position_bytes;
  logic [15:0]  byte_equal;
  logic [4:0]   available;
  logic [11:0]  room;
  logic         cmp_fire;

  assign cmp_fire = pair_mine && pair_kind == CANDIDATE;
  assign cmp_cand = entry_cand[pair_entry];
  assign cmp_length = entry_length[pair_entry];
  assign cand_shift = cmp_cand[2:0] + cmp_length[2:0];
  assign position_shift = position[2:0] + cmp_length[2:0];
  assign cand_rotate = {win_pair_odd, 3'b000} + {1'b0, cand_shift};
  assign cand_bytes = {win_pair_raw, win_pair_raw} >> {cand_rotate, 3'b000};
  assign position_bytes = (cmp_length == 12'd0 ? home_pair : position_pair) >> {position_shift, 3'b000};
  assign available = 5'd16 - 5'(cand_shift > position_shift ? cand_shift : position_shift);
  assign room = limit - cmp_length;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      byte_equal[j] = cand_bytes[j*8 +: 8] == position_bytes[j*8 +: 8];
    end
  end

  logic        count_valid;
  logic [2:0]  count_entry;
  logic [15:0] count_equal;
  logic [4:0]  count_limit;
  logic        count_more;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= cmp_fire && !restart;
    end
  end

  always_ff @(posedge clk) begin
    if (cmp_fire) begin
      count_entry <= pair_entry;
      count_equal <= byte_equal;
      count_limit <= room < 12'(available) ? room[4:0] : available;
      count_more <= room > 12'(available);
    end
  end

  // COUNT STAGE
  // Every compared byte matched and the limit lies further on: the entry
  // goes back to ready with its new length. Otherwise its length is final.
  logic [4:0]  leading;
  logic [4:0]  matched;
  logic        extend;
  logic [11:0] new_length;

  always_comb begin
    leading = 5'd16;
    for (int j = 15; j >= 0; j--) begin
      if (!count_equal[j]) begin
        leading = 5'(j);
      end
    end
  end

  assign matched = leading < count_limit ? leading : count_limit;
  assign extend = leading >= count_limit && count_more;
  assign new_length = entry_length[count_entry] + 12'(matched);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= count_valid && !restart && !extend && new_length >= 12'd4;
    end
  end

  always_ff @(posedge clk) begin
    if (count_valid) begin
      result_length <= new_length;
      result_offset <= position - entry_cand[count_entry];
    end
  end

  // ENTRY UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_state <= '{default: EMPTY};
      entry_next <= 3'd0;
    end else if (restart) begin
      entry_state <= '{default: EMPTY};
      entry_next <= 3'd0;
    end else begin
      if (cand_valid) begin
        entry_state[entry_next] <= READY;
        entry_next <= entry_next + 3'd1;
      end
      if (request_load && next_valid && next_kind != HOME && !half_pending) begin
        entry_state[next_entry] <= BUSY;
      end
      if (count_valid) begin
        entry_state[count_entry] <= extend ? READY : FINAL;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cand_valid) begin
      entry_cand[entry_next] <= cand_position;
      entry_length[entry_next] <= 12'd0;
    end
    if (count_valid) begin
      entry_length[count_entry] <= new_length;
    end
  end

  // SEARCH DONE
  // Done rises with the keeper's last update, so the best match is final
  // when the resolver sees it.
  logic entries_open;

  always_comb begin
    entries_open = 1'b0;
    for (int e = 0; e < 8; e++) begin
      if (entry_state[e] == READY || entry_state[e] == BUSY) begin
        entries_open = 1'b1;
      end
    end
  end

  assign done_state = search_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_done <= 1'b0;
    end else if (restart) begin
      search_done <= 1'b0;
    end else begin
      search_done <= active && walk_done && !cand_valid && !entries_open && !count_valid;
    end
  end

endmodule
