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
  output logic [6:0]   win_req_tag,
  input  logic [9:0]   win_pair_limit,
  input  logic         win_grant,
  input  logic         win_read_valid,
  input  logic [6:0]   win_read_tag,
  input  logic         win_pair_next_valid,
  input  logic [6:0]   win_pair_next_tag,
  input  logic         win_pair_next_odd,
  input  logic         win_pair_odd,
  input  logic [127:0] win_pair_raw,
  output logic         result_valid,
  output logic [11:0]  result_base,
  output logic [4:0]   result_matched,
  output logic [11:0]  result_length,
  output logic [11:0]  result_offset,
  output logic [12:0]  result_end,
  output logic [3:0]   result_over,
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
  // An entry holds its candidate, the length compared so far, and the
  // addresses of the next bytes on both sides, so no request needs an adder.
  entry_state_t [7:0] entry_state;
  logic [7:0][11:0]   entry_length;
  logic [7:0][11:0]   entry_cand_at;
  logic [7:0][11:0]   entry_position_at;
  logic [7:0][11:0]   entry_offset;
  logic [7:0]         entry_fresh;  // no step compared yet
  logic [2:0]         entry_next;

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
  logic        bypass;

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

  // A new candidate goes straight to the window when nothing else is waiting
  // and the request register is empty. If the window does not take it, the
  // request register does, so its entry is busy either way.
  logic       request_valid;
  logic [8:0] request_word;
  logic [6:0] request_tag;
  logic       direct;
  logic       direct_taken;

  assign bypass = cand_valid && home_requested && !half_pending && !ready_found;
  assign direct = bypass && !request_valid && active && !restart && !search_done;
  assign direct_taken = direct && win_grant;

  // Only loaded pairs are asked for. Both words are checked side by side.
  assign win_req_valid = request_valid ? {1'b0, request_word} < win_pair_limit : direct && {1'b0, cand_position[11:3]} < win_pair_limit;
  assign win_req_word = request_valid ? request_word : cand_position[11:3];
  assign win_req_tag = request_valid ? request_tag : {generation, CANDIDATE, entry_next};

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
      next_word = entry_cand_at[half_entry][11:3];
    end else if (ready_found && entry_fresh[ready_entry]) begin
      next_kind = CANDIDATE;
      next_word = entry_cand_at[ready_entry][11:3];
    end else if (ready_found) begin
      next_kind = POSITION;
      next_word = entry_position_at[ready_entry][11:3];
    end else if (bypass && !direct_taken) begin
      next_kind = CANDIDATE;
      next_entry = entry_next;
      next_word = cand_position[11:3];
    end else begin
      next_valid = 1'b0;
    end
  end

  assign request_load = active && !restart && !search_done && (!request_valid || win_grant);

  // The home pair is requested in the cycle of the start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else if (search_start) begin
      request_valid <= 1'b1;
    end else if (search_stop || search_done) begin
      request_valid <= 1'b0;
    end else if (request_load) begin
      request_valid <= next_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (search_start) begin
      request_word <= search_position[11:3];
      request_tag <= {generation + 2'd1, HOME, 3'd0};
    end else if (request_load && next_valid) begin
      request_word <= next_word;
      request_tag <= {generation, next_kind, next_entry};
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

  // ENTRY LOOKUP
  // The window shows a read's tag two cycles before its pair. The entry is
  // looked up in the first cycle and its shifts and limits are worked out in
  // the second, so the pair meets only the rotate and the byte compare.
  logic        early_length_zero;
  logic [11:0] early_length;
  logic [2:0]  early_cand_shift;
  logic [2:0]  early_position_shift;
  logic [2:0]  early_cand_lane;      // copies for the limit logic, away from the byte shifters
  logic [2:0]  early_position_lane;

  always_ff @(posedge clk) begin
    if (win_read_valid) begin
      early_length_zero <= entry_length[win_read_tag[2:0]] == 12'd0;
      early_length <= entry_length[win_read_tag[2:0]];
      early_cand_shift <= entry_cand_at[win_read_tag[2:0]][2:0];
      early_position_shift <= entry_position_at[win_read_tag[2:0]][2:0];
      early_cand_lane <= entry_cand_at[win_read_tag[2:0]][2:0];
      early_position_lane <= entry_position_at[win_read_tag[2:0]][2:0];
    end
  end

  logic        next_mine;
  read_kind_t  next_return_kind;
  logic [11:0] next_room;
  logic [4:0]  next_available;

  assign next_mine = win_pair_next_valid && active && !restart && win_pair_next_tag[6:5] == generation;
  assign next_return_kind = read_kind_t'(win_pair_next_tag[4:3]);
  assign next_room = limit - early_length;
  assign next_available = 5'd16 - 5'(early_cand_lane > early_position_lane ? early_cand_lane : early_position_lane);

  logic         return_home;
  logic         return_position;
  logic         return_cand;
  logic [2:0]   return_entry;
  logic [3:0]   return_rotate;
  logic [4:0]   return_limit;
  logic         return_more;
  logic [11:0]  return_room;
  logic [127:0] pair_aligned;
  logic [127:0] home_pair;
  logic [127:0] position_pair;
  logic [127:0] position_source;
  logic [127:0] position_bytes;

  assign pair_aligned = win_pair_odd ? {win_pair_raw[63:0], win_pair_raw[127:64]} : win_pair_raw;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      return_home <= 1'b0;
      return_position <= 1'b0;
      return_cand <= 1'b0;
    end else begin
      return_home <= next_mine && next_return_kind == HOME;
      return_position <= next_mine && next_return_kind == POSITION;
      return_cand <= next_mine && next_return_kind == CANDIDATE;
    end
  end

  always_ff @(posedge clk) begin
    if (return_home) begin
      home_pair <= pair_aligned;
    end
    if (return_position) begin
      position_pair <= pair_aligned;
    end
  end

  // The position's bytes are shifted into place a cycle early. Their pair
  // may be the one arriving in that cycle.
  always_comb begin
    if (early_length_zero) begin
      position_source = return_home ? pair_aligned : home_pair;
    end else begin
      position_source = return_position ? pair_aligned : position_pair;
    end
  end

  always_ff @(posedge clk) begin
    if (next_mine) begin
      return_entry <= win_pair_next_tag[2:0];
      return_rotate <= {win_pair_next_odd, 3'b000} + {1'b0, early_cand_shift};
      return_limit <= next_room < 12'(next_available) ? next_room[4:0] : next_available;
      return_more <= next_room > 12'(next_available);
      return_room <= next_room;
    end
    if (next_mine && next_return_kind == CANDIDATE) begin
      position_bytes <= position_source >> {early_position_shift, 3'b000};
    end
  end

  // BYTE COMPARE STAGE
  logic [255:0] cand_double;
  logic [127:0] cand_bytes;
  logic [15:0]  byte_equal;
  logic         cmp_fire;

  assign cmp_fire = return_cand && !restart;
  assign cand_double = {win_pair_raw, win_pair_raw} >> {return_rotate, 3'b000};
  assign cand_bytes = cand_double[127:0];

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
  logic [11:0] count_length;
  logic [11:0] count_offset;
  logic [11:0] count_position_at;
  logic [11:0] count_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= cmp_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (cmp_fire) begin
      count_entry <= return_entry;
      count_equal <= byte_equal;
      count_limit <= return_limit;
      count_more <= return_more;
      count_length <= entry_length[return_entry];
      count_offset <= entry_offset[return_entry];
      count_position_at <= entry_position_at[return_entry];
      count_room <= return_room;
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
  assign new_length = count_length + 12'(matched);

  // A final length goes to the keeper in this cycle. A length so far of zero
  // means a first step, and every extended length is at least nine, so the
  // minimum of four is checked on the step's own bytes.
  assign result_valid = count_valid && !restart && !extend && (count_length != 12'd0 || matched >= 5'd4);
  assign result_base = count_length;
  assign result_matched = matched;
  assign result_length = new_length;
  assign result_offset = count_offset;
  assign result_end = {1'b0, count_position_at} + 13'(matched);

  // The room is 4091 less the next position, so the match ends past the last
  // start of slot j (4084 - j) when the bytes matched plus j plus 7 exceed it.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      result_over[j] = 12'(matched) + 12'(j + 7) > count_room;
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
      if (direct) begin
        entry_state[entry_next] <= BUSY;
      end
      if (count_valid) begin
        entry_state[count_entry] <= extend ? READY : FINAL;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cand_valid) begin
      entry_length[entry_next] <= 12'd0;
      entry_cand_at[entry_next] <= cand_position;
      entry_position_at[entry_next] <= position;
      entry_offset[entry_next] <= position - cand_position;
      entry_fresh[entry_next] <= 1'b1;
    end
    if (count_valid) begin
      entry_fresh[count_entry] <= 1'b0;
      entry_length[count_entry] <= new_length;
      entry_cand_at[count_entry] <= entry_cand_at[count_entry] + 12'(matched);
      entry_position_at[count_entry] <= entry_position_at[count_entry] + 12'(matched);
    end
  end

  // SEARCH DONE
  // Done rises with the keeper's last update, so the best match is final
  // when the resolver sees it.
  logic entries_open;

  always_comb begin
    entries_open = 1'b0;
    for (int e = 0; e < 8; e++) begin
      if ((entry_state[e] == READY || entry_state[e] == BUSY) && !(count_valid && !extend && count_entry == 3'(e))) begin
        entries_open = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_done <= 1'b0;
    end else if (restart) begin
      search_done <= 1'b0;
    end else begin
      search_done <= active && walk_done && !cand_valid && !entries_open;
    end
  end

endmodule
