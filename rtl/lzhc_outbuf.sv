// Output buffer: two 256x128 macros kept as 32 pages of 16 beats, page lists and page grants.
module lzhc_outbuf (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [4:0]          out_number,
  input  logic                open_valid,
  input  logic [3:0]          open_block,
  input  logic                close_valid,
  input  logic [3:0]          close_block,
  input  logic                close_short,
  input  logic [3:0]          active,
  input  logic [3:0][3:0]     active_block,
  input  logic [3:0][11:0]    limit,
  input  logic                begin_valid,
  input  logic [1:0]          begin_part,
  input  logic                page_request,
  input  logic [1:0]          page_part,
  output logic                page_grant,
  output logic                page_deny,
  output logic                pages_changed,
  input  logic                beat_valid,
  input  logic [1:0]          beat_part,
  input  logic [127:0]        beat_data,
  input  logic                raw_valid,
  input  logic [3:0]          raw_block,
  output logic                raw_ready,
  input  logic                finish_valid,
  input  logic [1:0]          finish_part,
  output logic [3:0][8:0]     written_beats,
  input  logic                read_request,
  input  logic [4:0]          read_page,
  input  logic [3:0]          read_index,
  output logic                read_grant,
  output logic                read_data_valid,
  output logic [127:0]        read_data,
  input  logic [4:0]          lookup_page,
  output logic [4:0]          lookup_next,
  input  logic [3:0]          lookup_block,
  output logic [4:0]          lookup_head,
  input  logic                free_valid,
  input  logic [4:0]          free_page,
  input  logic [3:0]          free_block
);

  // PAGE STATE
  logic [31:0]       free_map;
  logic [5:0]        free_count;
  logic [31:0][4:0]  next_page;
  logic [15:0][4:0]  head_page;
  logic [15:0][4:0]  held;          // pages a block holds now
  logic [15:0]       not_begun;     // in flight, not short, not yet begun by the formatter
  logic [31:0]       free_after;    // free map with this cycle's frees
  logic [4:0]        lowest_free;
  logic [4:0]        next_free;

  assign lookup_next = next_page[lookup_page];
  assign lookup_head = head_page[lookup_block];

  // WRITERS OF EACH PARTITION
  logic [3:0][4:0] write_page;
  logic [3:0][4:0] write_index;     // 16 while the page is full and no next page is granted
  logic [3:0][4:0] tail_page;
  logic [3:0]      has_page;
  logic [3:0][4:0] taken;           // pages granted to the block, drained ones included
  logic [4:0]      beat_page;
  logic [3:0]      grant_block;

  assign beat_page = write_page[beat_part];
  assign grant_block = active_block[page_part];

  // RELEASE OF A RAW BLOCK
  logic       releasing;
  logic [4:0] release_page;
  logic [4:0] release_left;
  logic [3:0] release_block;
  logic       release_free;

  assign raw_ready = !releasing && !raw_valid;
  assign release_free = releasing && release_left != 5'd0;

  // NEXT FREE PAGE
  // The search takes in this cycle's frees, so whenever the free count is not zero the page found
  // is free in the next cycle, an empty map included. Grants are at least six cycles apart, so no
  // grant of the cycle before has taken it.
  always_comb begin
    free_after = free_map;
    if (free_valid)
      free_after[free_page] = 1'b1;
    if (release_free)
      free_after[release_page] = 1'b1;
  end

  always_comb begin
    lowest_free = '0;
    for (int i = 31; i >= 0; i--)
      if (free_after[i])
        lowest_free = 5'(i);
  end

  always_ff @(posedge clk) begin
    next_free <= lowest_free;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      releasing <= 1'b0;
    else if (raw_valid) begin
      releasing <= 1'b1;
      release_page <= head_page[raw_block];
      release_left <= held[raw_block];
      release_block <= raw_block;
    end else if (releasing) begin
      if (release_left == 5'd0)
        releasing <= 1'b0;
      else begin
        release_page <= next_page[release_page];
        release_left <= release_left - 5'd1;
      end
    end
  end

  // GRANT RULE PIPELINE
  // Candidates 0 to 3 are the blocks that the partitions' contexts hold, candidate 4 the oldest
  // block that is in flight and not begun. Each needs ceil(limit / 256) pages less those taken.
  logic [4:0]       candidate_valid;
  logic [4:0][3:0]  candidate_age;
  logic [4:0][4:0]  candidate_need;
  logic [4:0][15:0] older_mask;
  logic [4:0]       fits;
  logic [4:0]       fits_valid;
  logic [4:0][3:0]  fits_age;
  logic [3:0]       permit;
  logic [2:0]       settle;
  logic [15:0][3:0] block_age;
  logic [4:0]       oldest_new;
  logic [4:0]       oldest_held;   // oldest_new, one cycle later

  always_comb begin
    for (int m = 0; m < 16; m++)
      block_age[m] = 4'(m) - out_number[3:0];
  end

  // The waiting blocks in age order, so the oldest is the lowest bit set. The search takes two cycles.
  logic [31:0] waiting_twice;
  logic [15:0] waiting;
  logic [3:0]  waiting_base;
  logic [3:0]  first_waiting;

  assign waiting_twice = {not_begun, not_begun} >> out_number[3:0];

  always_ff @(posedge clk) begin
    waiting <= waiting_twice[15:0];
    waiting_base <= out_number[3:0];
  end

  always_comb begin
    first_waiting = '0;
    for (int j = 15; j >= 0; j--)
      if (waiting[j])
        first_waiting = 4'(j);
  end

  assign oldest_new = {waiting != 16'd0, first_waiting + waiting_base};

  always_ff @(posedge clk) begin
    oldest_held <= oldest_new;
  end

  // The blocks older than block k are those from out_number up to k, going round the numbers.
  function automatic logic [15:0] older_than(input logic [3:0] k, input logic [3:0] oldest);
    logic [15:0] below;
    logic [15:0] from_oldest;
    for (int m = 0; m < 16; m++) begin
      below[m] = 4'(m) < k;
      from_oldest[m] = 4'(m) >= oldest;
    end
    older_than = oldest <= k ? below & from_oldest : below | from_oldest;
  endfunction

  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      logic [4:0] pages;
      pages = 5'(limit[c][11:8]) + 5'(limit[c][7:0] != 8'd0);
      candidate_valid[c] <= active[c];
      candidate_age[c] <= block_age[active_block[c]];
      candidate_need[c] <= pages > taken[c] ? pages - taken[c] : 5'd0;
      older_mask[c] <= older_than(active_block[c], out_number[3:0]);
    end
    candidate_valid[4] <= oldest_held[4];
    candidate_age[4] <= block_age[oldest_held[3:0]];
    candidate_need[4] <= 5'd16;
    older_mask[4] <= older_than(oldest_held[3:0], out_number[3:0]);
  end

  // The pages of the older blocks are summed as a tree, four levels deep.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 5; c++) begin
      logic [7:0][5:0] pairs;
      logic [3:0][6:0] quads;
      logic [1:0][6:0] halves;
      logic [6:0]      room;
      for (int i = 0; i < 8; i++)
        pairs[i] = (older_mask[c][2*i] ? 6'(held[2*i]) : 6'd0) + (older_mask[c][2*i+1] ? 6'(held[2*i+1]) : 6'd0);
      for (int i = 0; i < 4; i++)
        quads[i] = 7'(pairs[2*i]) + 7'(pairs[2*i+1]);
      for (int i = 0; i < 2; i++)
        halves[i] = quads[2*i] + quads[2*i+1];
      room = halves[0] + halves[1] + 7'(free_count);
      fits[c] <= 7'(candidate_need[c]) + 7'd1 <= room;
      fits_valid[c] <= candidate_valid[c];
      fits_age[c] <= candidate_age[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      permit[j] <= 1'b1;
      for (int c = 0; c < 5; c++)
        if (c != j && fits_valid[c] && fits_age[c] < fits_age[j] && !fits[c])
          permit[j] <= 1'b0;
    end
  end

  // The permits lag the state by up to five cycles (the oldest waiting block), so every change that
  // can tighten them is followed by five cycles without grants.
  logic last_out_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 3'd5;
      last_out_low <= 1'b0;
    end else begin
      last_out_low <= out_number[0];
      if (page_grant || begin_valid || finish_valid || raw_valid || open_valid || close_valid
          || last_out_low != out_number[0])
        settle <= 3'd5;
      else if (settle != 3'd0)
        settle <= settle - 3'd1;
    end
  end

  assign page_grant = page_request && settle == 3'd0 && permit[page_part] && free_count != 6'd0;
  assign page_deny = page_request && settle == 3'd0 && !(permit[page_part] && free_count != 6'd0);

  // PAGE BOOKKEEPING
  logic [5:0] frees;

  logic [5:0]       free_base;
  logic [15:0][4:0] held_base;

  // The grant comes late in the cycle, so the counts are worked out without it first. A page that
  // the drain or a raw block's release frees leaves its block's count in the cycle in which it joins
  // the free count, so the grant rule never counts a page twice.
  assign frees = 6'(free_valid) + 6'(release_free);
  assign free_base = free_count + frees;

  always_comb begin
    for (int m = 0; m < 16; m++)
      held_base[m] = held[m] - 5'(free_valid && free_block == 4'(m)) - 5'(release_free && release_block == 4'(m));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      free_count <= 6'd32;
      held <= '0;
      not_begun <= '0;
      pages_changed <= 1'b0;
    end else begin
      pages_changed <= free_valid || release_free || finish_valid || (releasing && release_left == 5'd0);
      free_count <= page_grant ? free_base - 6'd1 : free_base;

      if (open_valid)
        not_begun[open_block] <= 1'b1;
      if (close_valid && close_short)
        not_begun[close_block] <= 1'b0;
      if (begin_valid)
        not_begun[active_block[begin_part]] <= 1'b0;

      if (page_grant) begin
        free_map[next_free] <= 1'b0;
        if (!has_page[page_part])
          head_page[grant_block] <= next_free;
        else
          next_page[tail_page[page_part]] <= next_free;
      end

      if (free_valid) begin
        free_map[free_page] <= 1'b1;
      end

      if (release_free)
        free_map[release_page] <= 1'b1;

      for (int m = 0; m < 16; m++) begin
        if (page_grant && grant_block == 4'(m))
          held[m] <= held_base[m] + 5'd1;
        else
          held[m] <= held_base[m];
      end
    end
  end

  // Each writer follows its block's list, which the grants extend ahead of it.
  for (genvar part = 0; part < 4; part++) begin : g_writer
    logic grant_here;
    logic beat_here;
    logic start_here;

    assign grant_here = page_grant && page_part == 2'(part);
    assign beat_here = beat_valid && beat_part == 2'(part);
    assign start_here = (begin_valid && begin_part == 2'(part)) || (finish_valid && finish_part == 2'(part))
                        || (raw_valid && raw_block[1:0] == 2'(part));

    always_ff @(posedge clk) begin
      if (!rst_n || start_here) begin
        has_page[part] <= 1'b0;
        taken[part] <= '0;
        written_beats[part] <= '0;
        write_index[part] <= '0;
      end else begin
        if (grant_here) begin
          taken[part] <= taken[part] + 5'd1;
          tail_page[part] <= next_free;
          has_page[part] <= 1'b1;
        end

        if (beat_here) begin
          written_beats[part] <= written_beats[part] + 9'd1;
          if (write_index[part] != 5'd15)
            write_index[part] <= write_index[part] + 5'd1;
          else if (tail_page[part] != write_page[part]) begin
            write_page[part] <= next_page[write_page[part]];
            write_index[part] <= '0;
          end else if (grant_here) begin
            write_page[part] <= next_free;
            write_index[part] <= '0;
          end else
            write_index[part] <= 5'd16;
        end else if (grant_here && (!has_page[part] || write_index[part] == 5'd16)) begin
          write_page[part] <= next_free;
          write_index[part] <= '0;
        end
      end
    end
  end

  // MACROS
  logic [1:0]       read_tag;
  logic [1:0][127:0] macro_rdata;
  logic [1:0][127:0] read_word;
  logic             read_select;

  assign read_grant = read_request && !(beat_valid && beat_page[4] == read_page[4]);

  for (genvar bank = 0; bank < 2; bank++) begin : g_macro
    logic       write_here;
    logic       read_here;
    logic [7:0] addr;

    assign write_here = beat_valid && beat_page[4] == 1'(bank);
    assign read_here = read_grant && read_page[4] == 1'(bank);
    assign addr = write_here ? {beat_page[3:0], write_index[beat_part][3:0]} : {read_page[3:0], read_index};

    lzhc_sram_256x128 u_sram (
      .clk   (clk),
      .enable(write_here || read_here),
      .write (write_here),
      .addr  (addr),
      .wdata (beat_data),
      .rdata (macro_rdata[bank])
    );

    always_ff @(posedge clk) begin
      if (!rst_n)
        read_tag[bank] <= 1'b0;
      else
        read_tag[bank] <= read_here;
    end

    always_ff @(posedge clk) begin
      if (read_tag[bank])
        read_word[bank] <= macro_rdata[bank];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_data_valid <= 1'b0;
    else
      read_data_valid <= read_tag[0] || read_tag[1];
    read_select <= read_tag[1];
  end

  assign read_data = read_word[read_select];

  // GRANT RULE CHECK
  // Every grant must leave each unfinished block able to finish from the free pages and the
  // pages of all blocks older than it.
  logic rule_holds;

  always_comb begin
    logic [15:0][5:0] after_held;
    logic [6:0]       after_free;
    logic [6:0]       room;
    logic [4:0]       pages;
    logic [5:0]       need;
    rule_holds = 1'b1;
    after_held = '0;
    pages = '0;
    room = '0;
    for (int m = 0; m < 16; m++)
      after_held[m] = 6'(held[m]) + 6'(m == int'(grant_block));
    after_free = 7'(free_count) - 7'd1;
    for (int k = 0; k < 16; k++) begin
      need = 6'd0;
      if (not_begun[k])
        need = 6'd16;
      for (int c = 0; c < 4; c++) begin
        if (active[c] && active_block[c] == 4'(k)) begin
          pages = 5'(limit[c][11:8]) + 5'(limit[c][7:0] != 8'd0);
          need = 6'(pages) - 6'(taken[c]) - 6'(c == int'(page_part));
          if (6'(pages) < 6'(taken[c]) + 6'(c == int'(page_part)))
            need = 6'd0;
        end
      end
      room = after_free;
      for (int m = 0; m < 16; m++)
        if (block_age[m] < block_age[k])
          room = room + 7'(after_held[m]);
      if (7'(need) > room)
        rule_holds = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && page_grant)
      grant_rule : assert (rule_holds);
  end

endmodule
