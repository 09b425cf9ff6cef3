// Chain walker: the four chain banks and a two-cycle link loop for each context.
module lzhc_walker #(
  parameter int CONTEXTS = 3
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      block_start,
  input  logic [3:0]                depth,
  input  logic                      word_valid,
  input  logic [9:0]                word_index,
  input  logic [63:0]               word_data,
  output logic                      word_taken,
  input  logic [CONTEXTS-1:0]       search_start,
  input  logic [CONTEXTS-1:0][11:0] search_position,
  input  logic [CONTEXTS-1:0]       search_stop,
  input  logic [CONTEXTS-1:0]       compare_room,
  output logic [CONTEXTS-1:0]       cand_valid,
  output logic [CONTEXTS-1:0][11:0] cand_position,
  output logic [CONTEXTS-1:0][1:0]  cand_check,
  output logic [CONTEXTS-1:0]       walk_done
);

  localparam int ANY_TURN = 2;

  // TURNS
  // Context 0 reads in even cycles and context 1 in odd ones. Context 2
  // reads in any cycle, and the other two give way on its bank.
  logic phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= !phase;
    end
  end

  // CONTEXT STATE
  logic [CONTEXTS-1:0]       first_wanted;   // the first link is still to be fetched
  logic [CONTEXTS-1:0]       held;           // base holds a candidate whose link waits for a turn
  logic [CONTEXTS-1:0]       fetching;       // a read or cache copy lands in the link register
  logic [CONTEXTS-1:0]       from_cache;
  logic [CONTEXTS-1:0]       link_valid;
  logic [CONTEXTS-1:0][11:0] home;
  logic [CONTEXTS-1:0][11:0] base;           // position whose link is fetched
  logic [CONTEXTS-1:0][3:0]  count;
  logic [CONTEXTS-1:0][15:0] link;
  logic [10:0]               words_written;

  // FIRST LINK CACHE
  logic        cache_valid;
  logic [9:0]  cache_index;
  logic [63:0] cache_word;
  logic        cache_filling;
  logic [1:0]  cache_bank;

  // LINK STEP
  // The link register feeds the subtraction, and the result goes to the bank
  // pins in the same cycle. This is the two-cycle loop of each context.
  logic [CONTEXTS-1:0][11:0] first_home;
  logic [CONTEXTS-1:0]       first_ready;
  logic [CONTEXTS-1:0]       cache_hit;
  logic [CONTEXTS-1:0]       link_live;
  logic [CONTEXTS-1:0]       link_end;
  logic [CONTEXTS-1:0]       link_next;
  logic [CONTEXTS-1:0]       read_wanted;
  logic [CONTEXTS-1:0][11:0] read_position;
  logic [CONTEXTS-1:0]       turn;
  logic [CONTEXTS-1:0]       issue;
  logic [CONTEXTS-1:0]       issue_first;

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      first_home[k] = search_start[k] ? search_position[k] : home[k];
      first_ready[k] = (search_start[k] || first_wanted[k]) && !search_stop[k] && {1'b0, first_home[k][11:2]} < words_written;
      cache_hit[k] = cache_valid && cache_index == first_home[k][11:2];

      link_live[k] = link_valid[k] && !search_stop[k] && !search_start[k];
      cand_position[k] = base[k] - link[k][11:0];
      cand_check[k] = link[k][14:13];
      cand_valid[k] = link_live[k] && link[k][11:0] != 12'd0;
      link_end[k] = link_live[k] && link[k][11:0] == 12'd0;
      link_next[k] = cand_valid[k] && link[k][12] && count[k] + 4'd1 < depth;

      read_wanted[k] = (first_ready[k] && !cache_hit[k]) || ((held[k] || link_next[k]) && compare_room[k] && !search_stop[k] && !search_start[k]);
      issue_first[k] = first_ready[k] && !cache_hit[k];
      if (first_ready[k]) begin
        read_position[k] = first_home[k];
      end else if (held[k]) begin
        read_position[k] = base[k];
      end else begin
        read_position[k] = cand_position[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < CONTEXTS; k++) begin
      if (k == ANY_TURN) begin
        turn[k] = 1'b1;
      end else begin
        turn[k] = phase == 1'(k);
        if (CONTEXTS > ANY_TURN && read_wanted[ANY_TURN] && read_position[ANY_TURN][3:2] == read_position[k][3:2]) begin
          turn[k] = 1'b0;
        end
      end
      issue[k] = read_wanted[k] && turn[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_wanted <= '0;
      held <= '0;
      fetching <= '0;
      link_valid <= '0;
      walk_done <= '0;
    end else begin
      for (int k = 0; k < CONTEXTS; k++) begin
        if (block_start || search_stop[k]) begin
          first_wanted[k] <= 1'b0;
          held[k] <= 1'b0;
          fetching[k] <= 1'b0;
          link_valid[k] <= 1'b0;
          walk_done[k] <= 1'b0;
        end else begin
          fetching[k] <= issue[k] || (first_ready[k] && cache_hit[k]);
          link_valid[k] <= fetching[k] && !search_start[k];
          if (search_start[k]) begin
            walk_done[k] <= 1'b0;
          end else if (link_end[k] || (cand_valid[k] && !link_next[k])) begin
            walk_done[k] <= 1'b1;
          end
          if (first_ready[k]) begin
            first_wanted[k] <= !issue[k] && !cache_hit[k];
          end else if (search_start[k]) begin
            first_wanted[k] <= 1'b1;
          end
          held[k] <= (held[k] || link_next[k]) && !issue[k] && !search_start[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < CONTEXTS; k++) begin
      if (search_start[k]) begin
        home[k] <= search_position[k];
        count[k] <= 4'd0;
      end else if (cand_valid[k]) begin
        count[k] <= count[k] + 4'd1;
      end
      if (issue[k] || (first_ready[k] && cache_hit[k])) begin
        base[k] <= read_position[k];
        from_cache[k] <= !issue[k];
      end else if (link_next[k]) begin
        base[k] <= cand_position[k];
      end
    end
  end

  // BANK PORTS
  // Two reads never meet on a bank, so a bank takes at most one read, and the
  // insert's word goes to its bank in a cycle without one.
  logic [3:0]       bank_read;
  logic [3:0][7:0]  read_addr;
  logic [3:0]       bank_ce;
  logic [3:0]       bank_we;
  logic [3:0][7:0]  bank_addr;
  logic [3:0][63:0] bank_rdata;

  always_comb begin
    bank_read = '0;
    read_addr = '0;
    for (int k = 0; k < CONTEXTS; k++) begin
      for (int b = 0; b < 4; b++) begin
        if (issue[k] && read_position[k][3:2] == 2'(b)) begin
          bank_read[b] = 1'b1;
          read_addr[b] = read_addr[b] | read_position[k][11:4];
        end
      end
    end
    word_taken = word_valid && !bank_read[word_index[1:0]];
    for (int b = 0; b < 4; b++) begin
      bank_we[b] = word_taken && word_index[1:0] == 2'(b);
      bank_ce[b] = bank_read[b] || bank_we[b];
      bank_addr[b] = bank_we[b] ? word_index[9:2] : read_addr[b];
    end
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    lzhc_sram_256x64 u_chain (
      .clk   (clk),
      .ce    (bank_ce[b]),
      .we    (bank_we[b]),
      .addr  (bank_addr[b]),
      .wdata (word_data),
      .rdata (bank_rdata[b])
    );
  end

  // A word counts as written once it is at the bank pins, because any read
  // of it reaches the bank later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_written <= 11'd0;
    end else if (block_start) begin
      words_written <= 11'd0;
    end else if (word_taken) begin
      words_written <= words_written + 11'd1;
    end
  end

  // LINK REGISTERS
  // Each context takes its link from the bank it read, or from the cache.
  always_ff @(posedge clk) begin
    for (int k = 0; k < CONTEXTS; k++) begin
      if (fetching[k]) begin
        if (from_cache[k]) begin
          link[k] <= cache_word[{base[k][1:0], 4'd0} +: 16];
        end else begin
          link[k] <= bank_rdata[base[k][3:2]][{base[k][1:0], 4'd0} +: 16];
        end
      end
    end
  end

  // CACHE UPDATE
  // The lowest context that reads a first link in a cycle fills the cache.
  // The tag changes at the read and the word a cycle later, and a hit copies
  // the word a cycle after the hit, so it always sees the word it matched.
  logic       fill_wanted;
  logic [9:0] fill_index;

  always_comb begin
    fill_wanted = 1'b0;
    fill_index = '0;
    for (int k = CONTEXTS - 1; k >= 0; k--) begin
      if (issue[k] && issue_first[k]) begin
        fill_wanted = 1'b1;
        fill_index = first_home[k][11:2];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cache_valid <= 1'b0;
      cache_filling <= 1'b0;
    end else if (block_start) begin
      cache_valid <= 1'b0;
      cache_filling <= 1'b0;
    end else begin
      cache_filling <= fill_wanted;
      if (fill_wanted) begin
        cache_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fill_wanted) begin
      cache_index <= fill_index;
      cache_bank <= fill_index[1:0];
    end
    if (cache_filling) begin
      cache_word <= bank_rdata[cache_bank];
    end
  end

endmodule
