// Overlap resolver: hands out search positions, decides the parse and emits sequences.
module lzhc_resolver #(
  parameter int CONTEXTS = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      block_start,
  input  logic                      abandon,
  input  logic                      load_done,
  output logic [CONTEXTS-1:0]       search_start,
  output logic [CONTEXTS-1:0][11:0] search_position,
  output logic [CONTEXTS-1:0]       search_stop,
  input  logic [CONTEXTS-1:0]       search_finish,
  input  logic [CONTEXTS-1:0]       search_found,
  input  logic [CONTEXTS-1:0][11:0] best_length,
  input  logic [CONTEXTS-1:0][11:0] best_offset,
  input  logic [CONTEXTS-1:0][12:0] best_end,
  input  logic [CONTEXTS-1:0][3:0]  best_over,
  output logic                      win_req_valid,
  output logic [8:0]                win_req_word,
  input  logic [9:0]                win_pair_limit,
  input  logic                      win_grant,
  input  logic                      win_bank_odd,
  input  logic [127:0]              win_bank_raw,
  output logic [255:0]              buffer_bytes,
  output logic [11:0]               buffer_base,
  output logic                      seq_available,
  output logic [12:0]               seq_head_lit_len,
  output logic [11:0]               seq_head_match_len,
  output logic [11:0]               seq_head_offset,
  output logic                      seq_head_end,
  input  logic                      seq_pop
);

  localparam logic [12:0] LAST_START = 13'd4084;
  localparam logic [12:0] BLOCK_END = 13'd4096;

  // Extra length bytes after the token: 0 below 19, else 1 + (L - 19) div
  // 255. The division is taken as (v + 1 + (v >> 8)) >> 8, exact below 65,280.
  function automatic logic [4:0] extra_bytes(input logic [11:0] length);
    logic [11:0] over;
    logic [11:0] quotient;
    over = length - 12'd19;
    quotient = (over + 12'd1 + (over >> 8)) >> 8;
    extra_bytes = length < 12'd19 ? 5'd0 : 5'd1 + quotient[4:0];
  endfunction

  // PARSE STATE
  logic        active;
  logic        abandoned;
  logic [12:0] position;
  logic [12:0] anchor;
  logic [4:0][11:0] slot_position;  // p to p + 4

  // RESULT SLOTS FOR POSITIONS p TO p + 3
  logic [3:0]       slot_assigned;
  logic [3:0]       slot_done;
  logic [3:0][11:0] slot_length;
  logic [3:0][11:0] slot_offset;
  logic [3:0][12:0] slot_end;
  logic [3:0]       slot_beyond;
  logic [3:0]       slot_ready;
  logic [3:0]       slot_match;

  // Whether a slot lies past the last match start, and whether its search
  // found a match, are kept in registers, so the decision is only a few gates.
  logic [3:0]      slot_found;
  logic [3:0][3:0] slot_over;  // the match ends past the last start of slot k

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot_ready[i] = slot_done[i] || slot_beyond[i];
      slot_match[i] = !slot_beyond[i] && slot_found[i];
    end
  end

  // RESULT CAPTURE
  // A slot takes its match in the cycle in which the search finishes, from
  // the keeper's next value, so the decision reads only registers.
  logic [CONTEXTS-1:0]      context_busy;
  logic [CONTEXTS-1:0][3:0] context_slot;  // one-hot
  logic [CONTEXTS-1:0]      finish;
  logic [3:0]               finish_mask;
  logic [3:0]               finish_found;
  logic [3:0][11:0]         finish_length;
  logic [3:0][11:0]         finish_offset;
  logic [3:0][12:0]         finish_end;
  logic [3:0][3:0]          finish_over;
  logic                     literal_now;

  always_comb begin
    finish_mask = '0;
    finish_found = '0;
    finish_length = '0;
    finish_offset = '0;
    finish_end = '0;
    finish_over = '0;
    literal_now = 1'b0;
    for (int k = 0; k < CONTEXTS; k++) begin
      finish[k] = context_busy[k] && search_finish[k];
      for (int i = 0; i < 4; i++) begin
        if (finish[k] && context_slot[k][i]) begin
          finish_mask[i] = 1'b1;
          finish_found[i] = search_found[k];
          finish_length[i] = best_length[k];
          finish_offset[i] = best_offset[k];
          finish_end[i] = best_end[k];
          finish_over[i] = best_over[k];
        end
      end
      if (finish[k] && context_slot[k][0] && !search_found[k]) begin
        literal_now = 1'b1;
      end
    end
  end

  // DECISION
  // The end marker waits for the last load beat, so that a block abandoned
  // early still ends after its load. A position without a match moves on in
  // the cycle its search finishes.
  logic [3:0]  credit;
  logic        take_literal;
  logic        take_match;
  logic        take_end;
  logic [12:0] match_end;

  assign take_literal = active && !abandoned && !slot_beyond[0] && ((slot_done[0] && !slot_match[0]) || literal_now);
  assign take_match = active && !abandoned && !slot_beyond[0] && slot_done[0] && slot_match[0] && slot_ready[1] && slot_ready[2] && credit >= 4'd2;
  assign take_end = active && load_done && (abandoned || slot_beyond[0]) && credit >= 4'd1;

  // After a match the buffer is kept if it still holds p to p + 3. The base
  // is a multiple of 8, so that holds for an end in the base's word, in the
  // next word up to lane 5, and anywhere from the base once the last start
  // lies in the upper half (base 4072 and up).
  logic [9:0] base_word_next;
  logic [9:0] base_word_second;
  logic       base_high;

  assign base_word_next = {1'b0, base[11:3]} + 10'd1;
  assign base_word_second = {1'b0, base[11:3]} + 10'd2;
  assign base_high = base[11:3] >= 9'd509;

  function automatic logic kept(input logic [12:0] at, input logic [11:0] from, input logic [9:0] from_next, input logic high);
    logic same_word;
    logic next_word;
    same_word = at[12:3] == {1'b0, from[11:3]};
    next_word = at[12:3] == from_next && at[2:0] <= 3'd5;
    kept = same_word || next_word || (high && at[12:3] >= {1'b0, from[11:3]});
  endfunction

  // The three comparisons of the furthest end run side by side, and so do
  // the positions just after each end, where the contexts restart, and the
  // buffer tests. The choice is one-hot.
  logic b_beyond_a;
  logic c_beyond_a;
  logic c_beyond_b;
  logic [2:0]                     end_choice;
  logic [2:0][CONTEXTS-1:0][11:0] end_step;
  logic [CONTEXTS-1:0][11:0]      restart_position;
  logic [2:0]                     end_kept;
  logic [2:0]                     end_early;
  logic                           keep;
  logic                           match_early;

  assign b_beyond_a = slot_match[1] && slot_end[1] > slot_end[0];
  assign c_beyond_a = slot_match[2] && slot_end[2] > slot_end[0];
  assign c_beyond_b = !slot_match[1] || slot_end[2] > slot_end[1];

  assign end_choice[2] = c_beyond_a && c_beyond_b;
  assign end_choice[1] = !(c_beyond_a && c_beyond_b) && b_beyond_a;
  assign end_choice[0] = !(c_beyond_a && c_beyond_b) && !b_beyond_a;

  always_comb begin
    match_end = '0;
    restart_position = '0;
    keep = 1'b0;
    match_early = 1'b0;
    for (int i = 0; i < 3; i++) begin
      for (int k = 0; k < CONTEXTS; k++) begin
        end_step[i][k] = slot_end[i][11:0] + 12'(k);
      end
      end_kept[i] = kept(slot_end[i], base, base_word_next, base_high);
      end_early[i] = slot_end[i] <= LAST_START;
      if (end_choice[i]) begin
        match_end = match_end | slot_end[i];
        restart_position = restart_position | end_step[i];
        keep = keep | end_kept[i];
        match_early = match_early | end_early[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      abandoned <= 1'b0;
      position <= 13'd0;
      anchor <= 13'd0;
    end else if (block_start) begin
      active <= 1'b1;
      abandoned <= 1'b0;
      position <= 13'd0;
      anchor <= 13'd0;
    end else begin
      if (take_end) begin
        active <= 1'b0;
      end
      if (abandon && active) begin
        abandoned <= 1'b1;
      end
      if (take_literal) begin
        position <= position + 13'd1;
      end
      if (take_match) begin
        position <= match_end;
        anchor <= match_end;
      end
    end
  end

  // The slot positions are rebuilt from p in the cycle after a match, which
  // hands out no literal step.
  logic             rebuild;
  logic [4:0][11:0] rebuilt_position;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rebuild <= 1'b0;
    end else begin
      rebuild <= take_match || block_start;
    end
  end

  always_comb begin
    for (int i = 0; i < 5; i++) begin
      rebuilt_position[i] = 12'(position + 13'(i));
    end
  end

  logic beyond_next;

  assign beyond_next = slot_position[4] > 12'(LAST_START);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_beyond <= '0;
    end else if (block_start) begin
      slot_beyond <= '0;
    end else if (take_match) begin
      slot_beyond <= match_beyond;
    end else if (take_literal) begin
      slot_beyond <= {beyond_next, slot_beyond[3:1]};
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 5; i++) begin
      if (rebuild) begin
        slot_position[i] <= rebuilt_position[i];
      end else if (take_literal) begin
        slot_position[i] <= i < 4 ? slot_position[(i + 1) % 5] : slot_position[4] + 12'd1;
      end
    end
  end

  // POSITION BUFFER
  // Two halves of 16 bytes from the 8-byte boundary at or below p. Each half
  // is the output register of its pair read, kept as the banks give it. A
  // half is ready from the cycle after its grant, because a context copies
  // its bytes a cycle after it is handed its position.
  logic [11:0]  base;
  logic [127:0] lower;
  logic [127:0] upper;
  logic         lower_odd;
  logic         upper_odd;
  logic         lower_ready;
  logic         upper_ready;
  logic         lower_wanted;
  logic         upper_wanted;
  logic         read_live;
  logic         read_upper;
  logic [12:0]  window_last;
  logic [11:0]  jump_base;
  logic [3:0]   lower_open;
  logic         shift_wanted;
  logic         shift_grant;

  assign buffer_bytes = {upper_odd ? {upper[63:0], upper[127:64]} : upper, lower_odd ? {lower[63:0], lower[127:64]} : lower};
  assign buffer_base = base;

  // A shift waits until no position of the lower half, and not p + 4, still
  // needs its bytes, and until no read of the buffer is on its way.
  assign window_last = position + 13'd3 > LAST_START ? LAST_START : position + 13'd3;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      lower_open[i] = !slot_assigned[i] && !slot_done[i] && !slot_beyond[i] && {1'b0, slot_position[i][11:3]} < base_word_second;
    end
  end

  // Near the end of the block the new upper half lies past the last byte, so
  // that shift takes no read.
  logic shift_read;

  assign shift_wanted = active && !abandoned && !rebuild && !slot_beyond[0] && window_last + 13'd16 > {1'b0, base} + 13'd32 && base < 12'd4080
                        && lower_open == 4'd0 && ({1'b0, slot_position[4][11:3]} >= base_word_second || beyond_next)
                        && !lower_wanted && !upper_wanted && !read_live;
  assign shift_read = base < 12'd4064;

  always_comb begin
    if (lower_wanted) begin
      win_req_word = base[11:3];
    end else if (upper_wanted) begin
      win_req_word = base[11:3] + 9'd2;
    end else begin
      win_req_word = base[11:3] + 9'd4;
    end
  end

  assign win_req_valid = (lower_wanted || upper_wanted || (shift_wanted && shift_read)) && {1'b0, win_req_word} < win_pair_limit;
  assign shift_grant = shift_wanted && (shift_read ? win_grant : 1'b1);

  assign jump_base = {match_end[11:3], 3'b000};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base <= 12'd0;
      lower_ready <= 1'b0;
      upper_ready <= 1'b0;
      lower_wanted <= 1'b0;
      upper_wanted <= 1'b0;
      read_live <= 1'b0;
    end else if (block_start || (take_match && !keep && match_early)) begin
      base <= block_start ? 12'd0 : jump_base;
      lower_ready <= 1'b0;
      upper_ready <= !block_start && jump_base >= 12'd4080;
      lower_wanted <= 1'b1;
      upper_wanted <= block_start || jump_base < 12'd4080;
      read_live <= 1'b0;
    end else begin
      read_live <= win_grant;
      if (win_grant && lower_wanted) begin
        lower_wanted <= 1'b0;
      end else if (win_grant && upper_wanted) begin
        upper_wanted <= 1'b0;
      end
      if (shift_grant) begin
        base <= base + 12'd16;
        lower_ready <= upper_ready;
        upper_ready <= !shift_read;
      end
      if (win_grant && lower_wanted) begin
        lower_ready <= 1'b1;
      end
      if (win_grant && !lower_wanted) begin
        upper_ready <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (win_grant) begin
      read_upper <= !lower_wanted;
    end
    if (shift_grant) begin
      lower <= upper;
      lower_odd <= upper_odd;
    end
    if (read_live && !read_upper) begin
      lower <= win_bank_raw;
      lower_odd <= win_bank_odd;
    end
    if (read_live && read_upper) begin
      upper <= win_bank_raw;
      upper_odd <= win_bank_odd;
    end
  end

  // A position is handed out only while the buffer holds its 16 bytes. The
  // base is a multiple of 8, so the test compares words only.
  function automatic logic held(input logic [11:0] at, input logic [9:0] from_word, input logic [9:0] from_next, input logic [9:0] from_second, input logic low, input logic high);
    logic [9:0] at_word;
    logic       lane_zero;
    at_word = {1'b0, at[11:3]};
    lane_zero = at[2:0] == 3'd0;
    held = low && ((at_word == from_word && (lane_zero || high)) || (high && at_word == from_next) || (high && at_word == from_second && lane_zero));
  endfunction

  // CONTEXT ASSIGNMENT
  // Every free context takes the lowest slot that has no search yet and whose
  // bytes are in the buffer. The hand-out is worked out both for the slots as
  // they stand and as they will stand after a literal step, and the step
  // picks one at the end.
  logic [1:0][3:0]                view_taken;
  logic [1:0][3:0][11:0]          view_position;
  logic [1:0][CONTEXTS-1:0]       view_valid;
  logic [1:0][CONTEXTS-1:0][1:0]  view_slot;
  logic                           stop_all;
  logic                           assign_allowed;
  logic [CONTEXTS-1:0]            assign_valid;
  logic [CONTEXTS-1:0][1:0]       assign_slot;
  logic [CONTEXTS-1:0][11:0]      assign_position;

  // Nothing is handed out in the cycle in which the slots are rebuilt. After a
  // match that keeps the buffer the contexts have restarted already, and
  // otherwise the buffer is being reloaded.
  assign stop_all = take_match || take_end || (abandon && active);
  assign assign_allowed = active && !abandoned && !take_match && !take_end && !rebuild;

  // After a match the contexts restart at once on p to p + 2 when the buffer
  // is kept, without waiting for the slots to be rebuilt.
  logic [3:0]          match_beyond;
  logic [CONTEXTS-1:0] restart;

  assign match_beyond = slot_over[0] | (slot_match[1] ? slot_over[1] : 4'd0) | (slot_match[2] ? slot_over[2] : 4'd0);

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      restart[k] = take_match && !(abandon && active) && keep && lower_ready && upper_ready && !match_beyond[k];
    end
  end

  always_comb begin
    view_position[0] = slot_position[3:0];
    view_taken[0] = slot_assigned | slot_done | slot_beyond;
    view_position[1] = slot_position[4:1];
    view_taken[1] = {beyond_next, slot_assigned[3:1] | slot_done[3:1] | slot_beyond[3:1]};
    for (int v = 0; v < 2; v++) begin
      for (int i = 0; i < 4; i++) begin
        if (!held(view_position[v][i], {1'b0, base[11:3]}, base_word_next, base_word_second, lower_ready, upper_ready)) begin
          view_taken[v][i] = 1'b1;
        end
      end
      for (int k = 0; k < CONTEXTS; k++) begin
        view_valid[v][k] = 1'b0;
        view_slot[v][k] = 2'd0;
        for (int i = 3; i >= 0; i--) begin
          if (!view_taken[v][i]) begin
            view_valid[v][k] = !context_busy[k] || finish[k];
            view_slot[v][k] = 2'(i);
          end
        end
        if (view_valid[v][k]) begin
          view_taken[v][view_slot[v][k]] = 1'b1;
        end
      end
    end
    for (int k = 0; k < CONTEXTS; k++) begin
      assign_valid[k] = assign_allowed && (take_literal ? view_valid[1][k] : view_valid[0][k]);
      assign_slot[k] = take_literal ? view_slot[1][k] : view_slot[0][k];
      assign_position[k] = take_literal ? view_position[1][view_slot[1][k]] : view_position[0][view_slot[0][k]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_busy <= '0;
      search_start <= '0;
      search_stop <= '0;
    end else begin
      for (int k = 0; k < CONTEXTS; k++) begin
        search_start[k] <= assign_valid[k] || restart[k];
        search_stop[k] <= (stop_all || block_start) && context_busy[k] && !restart[k];
        if (block_start || stop_all) begin
          context_busy[k] <= restart[k];
        end else if (assign_valid[k]) begin
          context_busy[k] <= 1'b1;
        end else if (finish[k]) begin
          context_busy[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < CONTEXTS; k++) begin
      if (restart[k]) begin
        context_slot[k] <= 4'b0001 << k;
        search_position[k] <= restart_position[k];
      end else if (assign_valid[k]) begin
        context_slot[k] <= 4'b0001 << assign_slot[k];
        search_position[k] <= assign_position[k];
      end else if (take_literal) begin
        context_slot[k] <= context_slot[k] >> 1;
      end
    end
  end

  // SLOT UPDATE
  logic [3:0] assign_mask;
  logic [3:0] restart_mask;

  always_comb begin
    assign_mask = '0;
    restart_mask = '0;
    for (int k = 0; k < CONTEXTS; k++) begin
      if (assign_valid[k]) begin
        assign_mask[assign_slot[k]] = 1'b1;
      end
      if (restart[k]) begin
        restart_mask[k] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_assigned <= '0;
      slot_done <= '0;
    end else if (block_start || take_match || take_end) begin
      slot_assigned <= block_start || take_end ? 4'd0 : restart_mask;
      slot_done <= '0;
    end else if (take_literal) begin
      slot_assigned <= {1'b0, slot_assigned[3:1]} | assign_mask;
      slot_done <= {1'b0, slot_done[3:1] | finish_mask[3:1]};
    end else begin
      slot_assigned <= slot_assigned | assign_mask;
      slot_done <= slot_done | finish_mask;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (take_literal) begin
        if (i < 3 && finish_mask[i+1]) begin
          slot_found[i] <= finish_found[i+1];
          slot_over[i] <= finish_over[i+1];
          slot_length[i] <= finish_length[i+1];
          slot_offset[i] <= finish_offset[i+1];
          slot_end[i] <= finish_end[i+1];
        end else if (i < 3) begin
          slot_found[i] <= slot_found[i+1];
          slot_over[i] <= slot_over[i+1];
          slot_length[i] <= slot_length[i+1];
          slot_offset[i] <= slot_offset[i+1];
          slot_end[i] <= slot_end[i+1];
        end
      end else if (finish_mask[i]) begin
        slot_found[i] <= finish_found[i];
        slot_over[i] <= finish_over[i];
        slot_length[i] <= finish_length[i];
        slot_offset[i] <= finish_offset[i];
        slot_end[i] <= finish_end[i];
      end
    end
  end

  // EMIT PIPELINE: SPLIT OPTIONS
  logic        option_valid;
  logic        option_final;
  logic [12:0] option_literals;
  logic [12:0] option_block_end;
  logic [12:0] option_end;
  logic [2:0]  option_match;
  logic [2:0][11:0] option_length;
  logic [2:0][11:0] option_offset;
  logic [2:0][12:0] option_stop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      option_valid <= 1'b0;
    end else begin
      option_valid <= take_match || take_end;
    end
  end

  always_ff @(posedge clk) begin
    if (take_match || take_end) begin
      option_final <= take_end;
      option_literals <= position - anchor;
      option_block_end <= abandoned ? 13'd0 : BLOCK_END - anchor;
      option_end <= match_end;
      option_match <= slot_match[2:0];
      for (int i = 0; i < 3; i++) begin
        option_length[i] <= slot_length[i];
        option_offset[i] <= slot_offset[i];
        option_stop[i] <= slot_end[i];
      end
    end
  end

  // EMIT PIPELINE: SPLIT FLAGS
  logic        split_valid;
  logic        split_final;
  logic [12:0] split_literals;
  logic [12:0] split_block_end;
  logic [3:0]  split_allowed;
  logic [11:0] split_tail;
  logic [11:0] split_tail_offset;
  logic [2:0][11:0] split_length;
  logic [2:0][11:0] split_offset;
  logic [2:0][4:0]  split_extra;
  logic [12:0] tail;
  logic        a_at_end;
  logic        b_at_end;
  logic        c_at_end;

  assign a_at_end = option_stop[0] == option_end;
  assign b_at_end = option_match[1] && option_stop[1] == option_end;
  assign c_at_end = option_match[2] && option_stop[2] == option_end;
  assign tail = option_end - option_stop[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      split_valid <= 1'b0;
    end else begin
      split_valid <= option_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (option_valid) begin
      split_final <= option_final;
      split_literals <= option_literals;
      split_block_end <= option_block_end;
      split_allowed[0] <= a_at_end;
      split_allowed[1] <= !a_at_end && tail >= 13'd4 && option_stop[0] <= LAST_START;
      split_allowed[2] <= b_at_end;
      split_allowed[3] <= c_at_end;
      split_tail <= tail[11:0];
      split_tail_offset <= b_at_end ? option_offset[1] : option_offset[2];
      split_length <= option_length;
      split_offset <= option_offset;
      for (int i = 0; i < 3; i++) begin
        split_extra[i] <= extra_bytes(option_length[i]);
      end
    end
  end

  // EMIT PIPELINE: COSTS
  // Each split's first sequence is built here, and its cost.
  logic        pick_valid;
  logic        pick_final;
  logic [3:0]  pick_allowed;
  logic [5:0]  pick_cost [4];
  logic [37:0] pick_entry [4];
  logic [37:0] pick_tail_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= split_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (split_valid) begin
      pick_final <= split_final;
      pick_allowed <= split_allowed;
      pick_cost[0] <= 6'd3 + 6'(split_extra[0]);
      pick_cost[1] <= 6'd6 + 6'(split_extra[0]) + 6'(extra_bytes(split_tail));
      pick_cost[2] <= 6'd4 + 6'(split_extra[1]);
      pick_cost[3] <= 6'd5 + 6'(split_extra[2]);
      pick_entry[0] <= split_final ? {split_block_end, 12'd0, 12'd0, 1'b1} : {split_literals, split_length[0], split_offset[0], 1'b0};
      pick_entry[1] <= {split_literals, split_length[0], split_offset[0], 1'b0};
      pick_entry[2] <= {split_literals + 13'd1, split_length[1], split_offset[1], 1'b0};
      pick_entry[3] <= {split_literals + 13'd2, split_length[2], split_offset[2], 1'b0};
      pick_tail_entry <= {13'd0, split_tail, split_tail_offset, 1'b0};
    end
  end

  // EMIT PIPELINE: CHOICE
  // The lowest cost wins, and of equal costs the split earlier in the table.
  // The end marker rides in the first entry with no split allowed.
  logic [1:0]  cheapest;
  logic        write_first;
  logic        write_second;
  logic [37:0] first_entry;
  logic [37:0] second_entry;

  // Every pair of costs is compared at once.
  logic [3:0] cheapest_one;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      cheapest_one[s] = pick_allowed[s] && !pick_final;
      for (int t = 0; t < 4; t++) begin
        if (t < s && pick_allowed[t] && pick_cost[t] <= pick_cost[s]) begin
          cheapest_one[s] = 1'b0;
        end
        if (t > s && pick_allowed[t] && pick_cost[t] < pick_cost[s]) begin
          cheapest_one[s] = 1'b0;
        end
      end
    end
    cheapest = 2'd0;
    for (int s = 0; s < 4; s++) begin
      if (cheapest_one[s]) begin
        cheapest = 2'(s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_first <= 1'b0;
      write_second <= 1'b0;
    end else begin
      write_first <= pick_valid;
      write_second <= pick_valid && !pick_final && cheapest == 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      first_entry <= pick_entry[cheapest];
      second_entry <= pick_tail_entry;
    end
  end

  // SEQUENCE FIFO
  // A match decision reserves two entries and an end one, so the emit
  // pipeline never waits.
  logic [7:0][37:0] fifo;
  logic [2:0]       write_pointer;
  logic [2:0]       read_pointer;
  logic [3:0]       fifo_count;
  logic [3:0]       returned;

  assign seq_available = fifo_count != 4'd0;
  assign {seq_head_lit_len, seq_head_match_len, seq_head_offset, seq_head_end} = fifo[read_pointer];
  assign returned = {3'd0, seq_pop} + {3'd0, write_first && !write_second && !first_entry[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 3'd0;
      read_pointer <= 3'd0;
      fifo_count <= 4'd0;
      credit <= 4'd8;
    end else begin
      write_pointer <= write_pointer + {2'd0, write_first} + {2'd0, write_second};
      read_pointer <= read_pointer + {2'd0, seq_pop};
      fifo_count <= fifo_count + {3'd0, write_first} + {3'd0, write_second} - {3'd0, seq_pop};
      credit <= credit + returned - (take_match ? 4'd2 : 4'd0) - (take_end ? 4'd1 : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (write_first) begin
      fifo[write_pointer] <= first_entry;
    end
    if (write_second) begin
      fifo[write_pointer + 3'd1] <= second_entry;
    end
  end

endmodule
