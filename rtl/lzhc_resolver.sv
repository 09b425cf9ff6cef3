// Overlap resolver: hands out search positions, decides the parse and emits sequences.
module lzhc_resolver #(
  parameter int CONTEXTS = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      block_start,
  input  logic                      abandon,
  input  logic                      load_done,
  output logic [CONTEXTS-1:0]       search_start,
  output logic [CONTEXTS-1:0][11:0] search_position,
  output logic [CONTEXTS-1:0]       search_stop,
  input  logic [CONTEXTS-1:0]       search_done,
  input  logic [CONTEXTS-1:0][11:0] best_length,
  input  logic [CONTEXTS-1:0][11:0] best_offset,
  output logic                      seq_available,
  output logic [12:0]               seq_head_lit_len,
  output logic [11:0]               seq_head_match_len,
  output logic [11:0]               seq_head_offset,
  output logic                      seq_head_end,
  input  logic                      seq_pop
);

  localparam logic [12:0] LAST_START = 13'd4084;
  localparam logic [12:0] BLOCK_END = 13'd4096;

  // Extra length bytes of a match: 0 below 19, else 1 + (L - 19) div 255.
  // The division uses (v + 1 + (v >> 8)) >> 8, exact below 65,280.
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

  // RESULT SLOTS FOR POSITIONS p TO p + 3
  logic [3:0]       slot_assigned;
  logic [3:0]       slot_done;
  logic [3:0][11:0] slot_length;
  logic [3:0][11:0] slot_offset;
  logic [3:0][12:0] slot_end;
  logic [3:0][4:0]  slot_extra;
  logic [3:0]       slot_beyond;
  logic [3:0]       slot_ready;
  logic [3:0]       slot_match;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      slot_beyond[i] = position > LAST_START - 13'(i);
      slot_ready[i] = slot_done[i] || slot_beyond[i];
      slot_match[i] = !slot_beyond[i] && slot_length[i] != 12'd0;
    end
  end

  // RESULT CAPTURE
  // Each context reports done in the cycle after its start, from the search
  // before, so a result is only taken once the start has passed.
  logic [CONTEXTS-1:0]      context_busy;
  logic [CONTEXTS-1:0][1:0] context_slot;
  logic [CONTEXTS-1:0]      capture;
  logic [3:0]               fill;
  logic [3:0][11:0]         fill_length;
  logic [3:0][11:0]         fill_offset;
  logic                     literal_now;

  always_comb begin
    fill = '0;
    fill_length = '0;
    fill_offset = '0;
    literal_now = 1'b0;
    for (int k = 0; k < CONTEXTS; k++) begin
      capture[k] = context_busy[k] && !search_start[k] && search_done[k];
      if (capture[k]) begin
        fill[context_slot[k]] = 1'b1;
        fill_length[context_slot[k]] = best_length[k];
        fill_offset[context_slot[k]] = best_offset[k];
        if (context_slot[k] == 2'd0 && best_length[k] == 12'd0) begin
          literal_now = 1'b1;
        end
      end
    end
  end

  // DECISION
  // The end marker waits for the last load beat, so that a block abandoned
  // early still ends after its load. A position without a match moves on in
  // the cycle its result arrives.
  logic [3:0]  credit;
  logic        take_literal;
  logic        take_match;
  logic        take_end;
  logic [12:0] match_end;

  assign take_literal = active && !abandoned && !slot_beyond[0] && ((slot_done[0] && !slot_match[0]) || literal_now);
  assign take_match = active && !abandoned && !slot_beyond[0] && slot_done[0] && slot_match[0] && slot_ready[1] && slot_ready[2] && credit >= 4'd2;
  assign take_end = active && load_done && (abandoned || slot_beyond[0]) && credit >= 4'd1;

  always_comb begin
    match_end = slot_end[0];
    if (slot_match[1] && slot_end[1] > match_end) begin
      match_end = slot_end[1];
    end
    if (slot_match[2] && slot_end[2] > match_end) begin
      match_end = slot_end[2];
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

  // CONTEXT ASSIGNMENT
  // Every free context takes the lowest slot that has no search yet, seen as
  // the slots will stand after a literal step in the same cycle.
  logic [3:0]               view_assigned;
  logic [3:0]               view_closed;
  logic [12:0]              view_base;
  logic                     stop_all;
  logic                     assign_allowed;
  logic [CONTEXTS-1:0]      assign_valid;
  logic [CONTEXTS-1:0][1:0] assign_slot;
  logic [3:0]               assign_taken;

  assign stop_all = take_match || take_end || (abandon && active);
  assign assign_allowed = active && !abandoned && !take_match && !take_end;

  always_comb begin
    if (take_literal) begin
      view_base = position + 13'd1;
      view_assigned = {1'b0, slot_assigned[3:1]};
      view_closed = {position > LAST_START - 13'd4, slot_done[3:1] | fill[3:1] | slot_beyond[3:1]};
    end else begin
      view_base = position;
      view_assigned = slot_assigned;
      view_closed = slot_done | fill | slot_beyond;
    end
    assign_taken = view_assigned | view_closed;
    for (int k = 0; k < CONTEXTS; k++) begin
      assign_valid[k] = 1'b0;
      assign_slot[k] = 2'd0;
      for (int i = 3; i >= 0; i--) begin
        if (!assign_taken[i]) begin
          assign_valid[k] = assign_allowed && (!context_busy[k] || capture[k]);
          assign_slot[k] = 2'(i);
        end
      end
      if (assign_valid[k]) begin
        assign_taken[assign_slot[k]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_busy <= '0;
      search_start <= '0;
      search_stop <= '0;
    end else begin
      for (int k = 0; k < CONTEXTS; k++) begin
        search_start[k] <= assign_valid[k];
        search_stop[k] <= (stop_all || block_start) && context_busy[k];
        if (block_start || stop_all) begin
          context_busy[k] <= 1'b0;
        end else if (assign_valid[k]) begin
          context_busy[k] <= 1'b1;
        end else if (capture[k]) begin
          context_busy[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < CONTEXTS; k++) begin
      if (assign_valid[k]) begin
        context_slot[k] <= assign_slot[k];
        search_position[k] <= 12'(view_base + 13'(assign_slot[k]));
      end else if (take_literal) begin
        context_slot[k] <= context_slot[k] - 2'd1;
      end
    end
  end

  // SLOT UPDATE
  logic [3:0] assign_mask;

  always_comb begin
    assign_mask = '0;
    for (int k = 0; k < CONTEXTS; k++) begin
      if (assign_valid[k]) begin
        assign_mask[assign_slot[k]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_assigned <= '0;
      slot_done <= '0;
    end else if (block_start || take_match || take_end) begin
      slot_assigned <= '0;
      slot_done <= '0;
    end else if (take_literal) begin
      slot_assigned <= {1'b0, slot_assigned[3:1]} | assign_mask;
      slot_done <= {1'b0, slot_done[3:1] | fill[3:1]};
    end else begin
      slot_assigned <= slot_assigned | assign_mask;
      slot_done <= slot_done | fill;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (take_literal) begin
        if (i < 3 && fill[i+1]) begin
          slot_length[i] <= fill_length[i+1];
          slot_offset[i] <= fill_offset[i+1];
          slot_end[i] <= position + 13'(i + 1) + 13'(fill_length[i+1]);
          slot_extra[i] <= extra_bytes(fill_length[i+1]);
        end else if (i < 3) begin
          slot_length[i] <= slot_length[i+1];
          slot_offset[i] <= slot_offset[i+1];
          slot_end[i] <= slot_end[i+1];
          slot_extra[i] <= slot_extra[i+1];
        end
      end else if (fill[i]) begin
        slot_length[i] <= fill_length[i];
        slot_offset[i] <= fill_offset[i];
        slot_end[i] <= position + 13'(i) + 13'(fill_length[i]);
        slot_extra[i] <= extra_bytes(fill_length[i]);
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
  logic [2:0][4:0]  option_extra;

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
        option_extra[i] <= slot_extra[i];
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
      split_extra <= option_extra;
    end
  end

  // EMIT PIPELINE: COST AND SEQUENCES
  // The lowest cost wins, and of equal costs the split earlier in the table.
  logic [5:0] split_cost [4];
  logic [1:0] chosen;
  logic [5:0] chosen_cost;

  assign split_cost[0] = 6'd3 + 6'(split_extra[0]);
  assign split_cost[1] = 6'd6 + 6'(split_extra[0]) + 6'(extra_bytes(split_tail));
  assign split_cost[2] = 6'd4 + 6'(split_extra[1]);
  assign split_cost[3] = 6'd5 + 6'(split_extra[2]);

  always_comb begin
    chosen = 2'd0;
    chosen_cost = 6'h3F;
    for (int s = 0; s < 4; s++) begin
      if (split_allowed[s] && split_cost[s] < chosen_cost) begin
        chosen = 2'(s);
        chosen_cost = split_cost[s];
      end
    end
  end

  logic        write_first;
  logic        write_second;
  logic [37:0] first_entry;
  logic [37:0] second_entry;

  always_comb begin
    write_first = split_valid;
    write_second = split_valid && !split_final && chosen == 2'd1;
    second_entry = {13'd0, split_tail, split_tail_offset, 1'b0};
    if (split_final) begin
      first_entry = {split_block_end, 12'd0, 12'd0, 1'b1};
    end else if (chosen == 2'd2) begin
      first_entry = {split_literals + 13'd1, split_length[1], split_offset[1], 1'b0};
    end else if (chosen == 2'd3) begin
      first_entry = {split_literals + 13'd2, split_length[2], split_offset[2], 1'b0};
    end else begin
      first_entry = {split_literals, split_length[0], split_offset[0], 1'b0};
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
  assign returned = {3'd0, seq_pop} + {3'd0, split_valid && !split_final && chosen != 2'd1};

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
