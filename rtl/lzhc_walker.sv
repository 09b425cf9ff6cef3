// Chain walker: the four chain banks on a four-cycle wheel and the walk of each context.
module lzhc_walker #(
  parameter int CONTEXTS = 2
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     block_start,
  input  logic [3:0]               depth,
  input  logic                     word_valid,
  input  logic [9:0]               word_index,
  input  logic [63:0]              word_data,
  output logic                     word_taken,
  input  logic [CONTEXTS-1:0]      search_start,
  input  logic [CONTEXTS-1:0][11:0] search_position,
  input  logic [CONTEXTS-1:0]      search_stop,
  output logic [CONTEXTS-1:0]      cand_valid,
  output logic [CONTEXTS-1:0][11:0] cand_position,
  output logic [CONTEXTS-1:0]      walk_done
);

  typedef enum logic [2:0] {
    IDLE,
    FIRST,
    WALK,
    READ,
    DONE
  } walk_state_t;

  // WHEEL
  // Slot k reads for context k, slot 3 writes the insert's chain word.
  logic [1:0] slot;
  logic [1:0] slot_next;

  assign slot_next = slot + 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot <= 2'd0;
    end else begin
      slot <= slot_next;
    end
  end

  // CONTEXT STATE
  walk_state_t [CONTEXTS-1:0]       state;
  logic [CONTEXTS-1:0][11:0]        home;
  logic [CONTEXTS-1:0][11:0]        current;
  logic [CONTEXTS-1:0][11:0]        read_base;  // position whose link is being read
  logic [CONTEXTS-1:0][3:0]         count;
  logic [10:0]                      words_written;
  logic [CONTEXTS-1:0]              word_ready;
  logic [CONTEXTS-1:0]              cache_hit;

  // FIRST LINK CACHE
  // The cached word is kept as the four candidates of its positions, with
  // each link's end and has_pred bits, so a hit needs no subtraction.
  logic            cache_valid;
  logic [9:0]      cache_index;
  logic [3:0][11:0] cache_cand;
  logic [3:0]      cache_end;
  logic [3:0]      cache_has_pred;

  // A context looks for its first link in the cycle of its start. Its new
  // position is taken from the resolver's register whenever the context is
  // not already waiting, so the start pulse only enables the step.
  logic [CONTEXTS-1:0][11:0] first_home;
  logic [CONTEXTS-1:0]       first_wanted;

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      first_home[k] = state[k] == FIRST ? home[k] : search_position[k];
      first_wanted[k] = search_start[k] || (state[k] == FIRST && !search_stop[k]);
      word_ready[k] = {1'b0, first_home[k][11:2]} < words_written;
      cache_hit[k] = cache_valid && cache_index == first_home[k][11:2];
    end
  end

  // BANK PORT REGISTERS
  logic [3:0]  bank_ce;
  logic        bank_we;
  logic [7:0]  bank_addr;
  logic [63:0] bank_wdata;
  logic        issue_valid;
  logic [1:0]  issue_context;
  logic [11:0] issue_position;
  logic        issue_first;

  // The context that owns the next slot loads the bank registers now.
  always_comb begin
    issue_valid = 1'b0;
    issue_context = slot_next;
    issue_position = '0;
    issue_first = 1'b0;
    for (int k = 0; k < CONTEXTS; k++) begin
      if (slot_next == 2'(k)) begin
        if (first_wanted[k] && word_ready[k] && !cache_hit[k]) begin
          issue_valid = 1'b1;
          issue_position = first_home[k];
          issue_first = 1'b1;
        end else if (state[k] == WALK && !search_start[k] && !search_stop[k]) begin
          issue_valid = 1'b1;
          issue_position = current[k];
        end
      end
    end
  end

  assign word_taken = slot_next == 2'd3 && word_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_ce <= 4'd0;
      bank_we <= 1'b0;
    end else if (word_taken) begin
      bank_ce <= 4'b0001 << word_index[1:0];
      bank_we <= 1'b1;
    end else if (issue_valid) begin
      bank_ce <= 4'b0001 << issue_position[3:2];
      bank_we <= 1'b0;
    end else begin
      bank_ce <= 4'd0;
      bank_we <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (word_taken) begin
      bank_addr <= word_index[9:2];
      bank_wdata <= word_data;
    end else if (issue_valid) begin
      bank_addr <= issue_position[11:4];
    end
  end

  // A word counts as written once it holds the bank registers, because every
  // later read reaches the bank after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_written <= 11'd0;
    end else if (block_start) begin
      words_written <= 11'd0;
    end else if (word_taken) begin
      words_written <= words_written + 11'd1;
    end
  end

  // BANKS
  logic [3:0][63:0] bank_rdata;
  logic [3:0][63:0] bank_out;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    lzhc_sram_256x64 u_chain (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we),
      .addr  (bank_addr),
      .wdata (bank_wdata),
      .rdata (bank_rdata[b])
    );
  end

  // READ RETURN PIPELINE
  // The bank takes the address one cycle after the issue, and its data is
  // registered in the cycle after that.
  logic        macro_valid;
  logic [1:0]  macro_context;
  logic [11:0] macro_position;
  logic        macro_first;
  logic        capture_valid;
  logic [1:0]  capture_context;
  logic [11:0] capture_position;
  logic        capture_first;
  logic        return_valid;
  logic [1:0]  return_context;
  logic [11:0] return_position;
  logic        return_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      capture_valid <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      macro_valid <= issue_valid;
      capture_valid <= macro_valid;
      return_valid <= capture_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      macro_context <= issue_context;
      macro_position <= issue_position;
      macro_first <= issue_first;
    end
  end

  always_ff @(posedge clk) begin
    if (macro_valid) begin
      capture_context <= macro_context;
      capture_position <= macro_position;
      capture_first <= macro_first;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid) begin
      return_context <= capture_context;
      return_position <= capture_position;
      return_first <= capture_first;
      bank_out[capture_position[3:2]] <= bank_rdata[capture_position[3:2]];
    end
  end

  logic [63:0] return_word;

  assign return_word = bank_out[return_position[3:2]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_valid <= 1'b0;
    end else if (block_start) begin
      cache_valid <= 1'b0;
    end else if (return_valid && return_first) begin
      cache_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid && return_first) begin
      cache_index <= return_position[11:2];
      for (int lane = 0; lane < 4; lane++) begin
        cache_cand[lane] <= {return_position[11:2], 2'(lane)} - return_word[lane*16 +: 12];
        cache_end[lane] <= return_word[lane*16 +: 12] == 12'd0;
        cache_has_pred[lane] <= return_word[lane*16 + 12];
      end
    end
  end

  // LINK STEP
  logic [15:0]               return_link;
  logic [CONTEXTS-1:0]       from_return;
  logic [CONTEXTS-1:0]       from_cache;
  logic [11:0]               return_base;
  logic [6:0]                return_low;
  logic [5:0]                return_high;
  logic [5:0]                return_high_borrow;
  logic [11:0]               return_cand;
  logic [CONTEXTS-1:0]       step;
  logic [CONTEXTS-1:0]       step_end;
  logic [CONTEXTS-1:0]       step_has_pred;
  logic [CONTEXTS-1:0][11:0] step_cand;

  assign return_link = return_word[{return_position[1:0], 4'd0} +: 16];
  assign return_base = read_base[return_context];

  // The returned link's subtraction is split in two halves, and the borrow
  // selects the upper one, to keep the link select and the subtraction in
  // one cycle.
  assign return_low = {1'b0, return_base[5:0]} - {1'b0, return_link[5:0]};
  assign return_high = return_base[11:6] - return_link[11:6];
  assign return_high_borrow = return_base[11:6] - return_link[11:6] - 6'd1;
  assign return_cand = {return_low[6] ? return_high_borrow : return_high, return_low[5:0]};

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      from_return[k] = state[k] == READ && return_valid && return_context == 2'(k);
      from_cache[k] = first_wanted[k] && word_ready[k] && cache_hit[k];
      step[k] = from_return[k] || from_cache[k];
      if (from_return[k]) begin
        step_end[k] = return_first && return_link[11:0] == 12'd0;
        step_has_pred[k] = return_link[12];
        step_cand[k] = return_cand;
      end else begin
        step_end[k] = cache_end[first_home[k][1:0]];
        step_has_pred[k] = cache_has_pred[first_home[k][1:0]];
        step_cand[k] = cache_cand[first_home[k][1:0]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '{default: IDLE};
      cand_valid <= '0;
    end else begin
      for (int k = 0; k < CONTEXTS; k++) begin
        cand_valid[k] <= 1'b0;
        if (search_stop[k] || block_start) begin
          state[k] <= IDLE;
        end else if (step[k]) begin
          if (step_end[k]) begin
            state[k] <= DONE;
          end else begin
            cand_valid[k] <= 1'b1;
            if (step_has_pred[k] && (search_start[k] ? 4'd0 : count[k]) + 4'd1 < depth) begin
              state[k] <= WALK;
            end else begin
              state[k] <= DONE;
            end
          end
        end else if (slot_next == 2'(k) && issue_valid) begin
          state[k] <= READ;
        end else if (search_start[k]) begin
          state[k] <= FIRST;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < CONTEXTS; k++) begin
      if (search_start[k]) begin
        home[k] <= search_position[k];
      end
      if (slot_next == 2'(k) && issue_valid) begin
        read_base[k] <= issue_position;
      end
      if (step[k]) begin
        current[k] <= step_cand[k];
        cand_position[k] <= step_cand[k];
        count[k] <= search_start[k] ? 4'd1 : count[k] + 4'd1;
      end else if (search_start[k]) begin
        count[k] <= 4'd0;
      end
    end
  end

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      walk_done[k] = state[k] == DONE;
    end
  end

endmodule
