// Output buffer in a free environment, for the formal check of the page grant rule.
module outbuf_grant_env (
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
  input  logic                beat_valid,
  input  logic [1:0]          beat_part,
  input  logic [127:0]        beat_data,
  input  logic                raw_valid,
  input  logic [3:0]          raw_block,
  input  logic                finish_valid,
  input  logic [1:0]          finish_part,
  input  logic                read_request,
  input  logic [4:0]          read_page,
  input  logic [3:0]          read_index,
  input  logic [4:0]          lookup_page,
  input  logic [3:0]          lookup_block,
  input  logic                free_valid,
  input  logic [4:0]          free_page,
  input  logic [3:0]          free_block
);

  logic            page_grant;
  logic            page_deny;
  logic            pages_changed;
  logic            raw_ready;
  logic [3:0][8:0] written_beats;
  logic            read_grant;
  logic            read_data_valid;
  logic [127:0]    read_data;
  logic [4:0]      lookup_next;
  logic [4:0]      lookup_head;

  lzhc_outbuf u_outbuf (.*);

endmodule

// Bound into lzhc_outbuf: a record of every block and page beside the buffer, the rules that the
// dispatcher, formatter and drain keep, and the invariants that tie the buffer's figures to the record.
module outbuf_grant_check (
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
  input  logic                page_grant,
  input  logic                page_deny,
  input  logic                raw_valid,
  input  logic [3:0]          raw_block,
  input  logic                raw_ready,
  input  logic                finish_valid,
  input  logic [1:0]          finish_part,
  input  logic                free_valid,
  input  logic [4:0]          free_page,
  input  logic [3:0]          free_block,
  input  logic [31:0]         free_map,
  input  logic [5:0]          free_count,
  input  logic [31:0][4:0]    next_page,
  input  logic [15:0][4:0]    head_page,
  input  logic [15:0][4:0]    held,
  input  logic [15:0]         not_begun,
  input  logic [4:0]          next_free,
  input  logic [3:0][4:0]     taken,
  input  logic [3:0][4:0]     tail_page,
  input  logic [3:0]          has_page,
  input  logic [3:0]          grant_block,
  input  logic                releasing,
  input  logic [4:0]          release_page,
  input  logic [4:0]          release_left,
  input  logic [3:0]          release_block,
  input  logic                release_free,
  input  logic [2:0]          settle,
  input  logic                last_out_low,
  input  logic [15:0]         waiting,
  input  logic [3:0]          waiting_base,
  input  logic [4:0]          oldest_held,
  input  logic [4:0]          candidate_valid,
  input  logic [4:0][3:0]     candidate_age,
  input  logic [4:0][4:0]     candidate_need,
  input  logic [4:0][15:0]    older_mask,
  input  logic [4:0]          fits,
  input  logic [4:0]          fits_valid,
  input  logic [4:0][3:0]     fits_age,
  input  logic [3:0]          permit
);

  // BLOCK STATES
  localparam logic [2:0] Idle = 3'd0;
  localparam logic [2:0] Arriving = 3'd1;   // opened, last beat not in
  localparam logic [2:0] Waiting = 3'd2;    // closed, not begun by the formatter
  localparam logic [2:0] Begun = 3'd3;
  localparam logic [2:0] Finished = 3'd4;
  localparam logic [2:0] Raw = 3'd5;
  localparam logic [2:0] Short = 3'd6;

  logic              started = 1'b0;
  logic [4:0]        in_number;          // blocks closed since reset
  logic [4:0]        oldest;             // out_number a cycle ago
  logic              arriving;
  logic [15:0][2:0]  state;
  logic [15:0][4:0]  granted;            // grants since the block began
  logic [15:0][4:0]  released;           // pages freed by its raw release
  logic [15:0]       drained;            // the drain has freed one of its pages
  logic [31:0]       used;
  logic [31:0][3:0]  owner;
  logic [31:0][4:0]  position;           // place in its block's page list
  logic              ready_seen;         // raw_ready a cycle ago
  logic [3:0]        steady;             // the partition's begun block was active a cycle ago
  logic [3:0][3:0]   steady_block;
  logic [3:0][11:0]  steady_limit;
  logic [3:0]        ending;             // the begun block's limit has grown after its end sequence

  function automatic logic [4:0] pages_of(input logic [11:0] bytes);
    pages_of = 5'(bytes[11:8]) + 5'(bytes[7:0] != 8'd0);
  endfunction

  // PARTITION VIEW
  logic [3:0]      begun_here;         // a begun block belongs to the partition
  logic [3:0][3:0] begun_block;
  logic [3:0]      begun_twice;
  logic [3:0]      growing;
  logic [3:0]      ending_now;
  logic [3:0]      finishing_block;

  always_comb begin
    begun_here = '0;
    begun_block = '0;
    begun_twice = '0;
    for (int k = 0; k < 16; k++)
      if (state[k] == Begun) begin
        begun_twice[k % 4] = begun_twice[k % 4] || begun_here[k % 4];
        begun_here[k % 4] = 1'b1;
        begun_block[k % 4] = 4'(k);
      end
  end

  assign finishing_block = begun_block[finish_part];

  for (genvar p = 0; p < 4; p++) begin : g_growth
    assign growing[p] = steady[p] && active[p] && active_block[p] == steady_block[p]
                        && state[active_block[p]] == Begun && limit[p] > steady_limit[p];
    assign ending_now[p] = ending[p] || growing[p];
  end

  // RECORDS
  logic [3:0] retiring_block;
  logic       retiring;

  assign retiring = out_number != oldest;
  assign retiring_block = oldest[3:0];

  always_ff @(posedge clk) begin
    started <= 1'b1;
    ready_seen <= raw_ready;
    for (int p = 0; p < 4; p++) begin
      steady[p] <= rst_n && active[p] && state[active_block[p]] == Begun;
      steady_block[p] <= active_block[p];
      steady_limit[p] <= limit[p];
    end

    if (!rst_n) begin
      in_number <= '0;
      oldest <= '0;
      arriving <= 1'b0;
      state <= '0;
      granted <= '0;
      released <= '0;
      drained <= '0;
      used <= '0;
      ending <= '0;
    end else begin
      oldest <= out_number;

      for (int p = 0; p < 4; p++)
        if ((finish_valid && finish_part == 2'(p)) || (raw_valid && raw_block[1:0] == 2'(p)))
          ending[p] <= 1'b0;
        else if (growing[p])
          ending[p] <= 1'b1;

      if (open_valid) begin
        state[open_block] <= Arriving;
        arriving <= 1'b1;
      end
      if (close_valid) begin
        state[close_block] <= close_short ? Short : Waiting;
        arriving <= 1'b0;
        in_number <= in_number + 5'd1;
      end
      if (begin_valid) begin
        state[active_block[begin_part]] <= Begun;
        granted[active_block[begin_part]] <= '0;
        released[active_block[begin_part]] <= '0;
        drained[active_block[begin_part]] <= 1'b0;
      end
      if (finish_valid)
        state[finishing_block] <= Finished;
      if (raw_valid)
        state[raw_block] <= Raw;
      if (retiring) begin
        state[retiring_block] <= Idle;
        drained[retiring_block] <= 1'b0;
      end

      if (free_valid) begin
        used[free_page] <= 1'b0;
        drained[free_block] <= 1'b1;
      end
      if (release_free) begin
        used[release_page] <= 1'b0;
        released[release_block] <= released[release_block] + 5'd1;
      end
      if (page_grant) begin
        used[next_free] <= 1'b1;
        owner[next_free] <= grant_block;
        position[next_free] <= granted[grant_block];
        granted[grant_block] <= granted[grant_block] + 5'd1;
      end
    end
  end

  // DERIVED FIGURES
  logic [4:0]        flight;            // blocks closed and not yet sent
  logic [15:0]       in_flight;
  logic [15:0][5:0]  owned;             // used pages owned by each block
  logic [5:0]        free_bits;
  logic [6:0]        held_sum;

  assign flight = in_number - oldest;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic [3:0] distance;
      distance = 4'(k) - oldest[3:0];
      in_flight[k] = 5'(distance) < flight + 5'(arriving);
    end
  end

  always_comb begin
    owned = '0;
    free_bits = '0;
    held_sum = '0;
    for (int p = 0; p < 32; p++) begin
      free_bits = free_bits + 6'(free_map[p]);
      for (int m = 0; m < 16; m++)
        if (used[p] && owner[p] == 4'(m))
          owned[m] = owned[m] + 6'd1;
    end
    for (int m = 0; m < 16; m++)
      held_sum = held_sum + 7'(held[m]);
  end

  // DISPATCHER RULES
  always_comb begin
    if (rst_n) begin
      // lzhc_dispatch opens block in_number only between blocks and with fewer than 16 in flight
      // (plan, section "Dispatch and staging")
      open_next_block : assume (!open_valid || (!arriving && open_block == in_number[3:0] && flight < 5'd16));
      // lzhc_dispatch closes the open block, or a one-beat block in the cycle it opens
      close_open_block : assume (!close_valid || ((arriving || open_valid) && close_block == in_number[3:0]));
    end
  end

  // FORMATTER RULES
  always_comb begin
    if (rst_n) begin
      // lzhc_formatter raises begin, raw and finish from the phases of its one engine
      one_block_event : assume (32'(begin_valid) + 32'(raw_valid) + 32'(finish_valid) <= 1);
      // lzhc_formatter begins the head of a partition's queue, which holds only launched, closed blocks
      begin_waiting_block : assume (!begin_valid || (active[begin_part] && state[active_block[begin_part]] == Waiting));
      // lzhc_formatter finishes only a begun block that has not turned raw
      finish_begun_block : assume (!finish_valid || begun_here[finish_part]);
      // lzhc_formatter turns a begun block raw after raw_ready, and the drain starts a block only once it
      // can no longer turn raw (plan, section "Drain")
      raw_undrained_block : assume (!raw_valid || (state[raw_block] == Begun && !drained[raw_block] && ready_seen
                                                   && !(free_valid && free_block == raw_block)));
      // lzhc_formatter asks from Start for a begun block, not in its begin or raw cycle, and a block that
      // passes the raw check writes at most 4,095 bytes, which 16 pages hold
      request_begun_block : assume (!page_request || (active[page_part] && state[active_block[page_part]] == Begun
                                                      && !begin_valid && !raw_valid && granted[active_block[page_part]] < 5'd16));
      // lzhc_formatter stays with a block from its end sequence to its finish, so no partition asks then
      no_request_while_ending : assume (!page_request || ending_now == 4'd0);
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_partition
    always_comb begin
      if (rst_n) begin
        // block n is formatted on partition n mod 4 (plan, section "Dispatch and staging"), and
        // staging launches a block only once it is complete
        active_closed_block : assume (!active[p] || (active_block[p][1:0] == 2'(p)
                                      && (state[active_block[p]] == Waiting || state[active_block[p]] == Begun)));
        // lzhc_formatter keeps the begun block at the head of its queue, not dropping, to its finish or raw
        begun_block_active : assume (!begun_here[p] || (active[p] && active_block[p] == begun_block[p])
                                     || (finish_valid && finish_part == 2'(p)) || (raw_valid && raw_block == begun_block[p]));
      end
    end
  end

  // DRAIN RULES
  always_comb begin
    // one core reset at the start, after which every register without a reset is free
    reset_first : assume (rst_n == started);
    // the core reset lasts at least 48 cycles (plan, section "Resets"), so the drain's count is 0 by its end
    reset_count : assume (rst_n || out_number == 5'd0);
    if (rst_n) begin
      // lzhc_drain steps out_number by one as it retires a block
      out_number_steps : assume (out_number == oldest || out_number == oldest + 5'd1);
      // lzhc_drain retires the oldest block after its last beat with all its pages freed, and a raw block
      // after 256 beats, long after its release of at most 16 pages
      retire_sent_block : assume (!retiring || (flight != 5'd0 && owned[retiring_block] == 6'd0
                                  && (state[retiring_block] == Short || state[retiring_block] == Finished
                                      || state[retiring_block] == Raw)));
      // lzhc_drain frees pages of the oldest block once it can no longer turn raw, each after reading past
      // it, so never the page that a begun block writes last
      free_held_page : assume (!free_valid || (used[free_page] && owner[free_page] == free_block
                               && free_block == out_number[3:0]
                               && (state[free_block] == Finished
                                   || (state[free_block] == Begun && position[free_page] + 5'd1 < granted[free_block]))));
    end
  end

  // SAFE STATE
  // Every unfinished block must be able to finish from the free pages and the pages of older blocks.
  // A block that is not begun counts 16 pages even when it is already active, because its partition's
  // limit can still be the last block's. A block whose limit grew after its end sequence counts none.
  logic [3:0]       engaged;           // the partition's begun block is active and not ending
  logic [15:0][3:0] age;
  logic [15:0][5:0] need;
  logic [15:0][6:0] room;
  logic [15:0]      safe;
  logic [15:0]      fits_after;        // the block still fits with one page less

  for (genvar p = 0; p < 4; p++) begin : g_engaged
    assign engaged[p] = begun_here[p] && active[p] && active_block[p] == begun_block[p] && !ending_now[p];
  end

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      logic [4:0] pages;
      age[k] = 4'(k) - out_number[3:0];
      pages = pages_of(limit[k % 4]);
      need[k] = '0;
      if (state[k] == Arriving || state[k] == Waiting)
        need[k] = 6'd16;
      else if (state[k] == Begun && engaged[k % 4])
        need[k] = pages > taken[k % 4] ? 6'(pages - taken[k % 4]) : 6'd0;
    end
    for (int k = 0; k < 16; k++) begin
      room[k] = 7'(free_count);
      for (int m = 0; m < 16; m++)
        if (age[m] < age[k])
          room[k] = room[k] + 7'(held[m]);
      safe[k] = 7'(need[k]) <= room[k];
      fits_after[k] = need[k] == 6'd0 || 7'(need[k]) + 7'd1 <= room[k];
    end
  end

  // OLDEST BLOCK NOT BEGUN
  logic [31:0] waiting_twice;
  logic [15:0] waiting_now;
  logic        new_valid;
  logic [3:0]  new_block;
  logic [3:0]  new_distance;

  assign waiting_twice = {not_begun, not_begun} >> oldest[3:0];
  assign waiting_now = waiting_twice[15:0];
  assign new_valid = not_begun != 16'd0;
  assign new_block = new_distance + oldest[3:0];

  always_comb begin
    new_distance = '0;
    for (int j = 15; j >= 0; j--)
      if (waiting_now[j])
        new_distance = 4'(j);
  end

  function automatic logic [15:0] older_set(input logic [3:0] k, input logic [3:0] base);
    for (int m = 0; m < 16; m++) begin
      logic [3:0] distance_m;
      logic [3:0] distance_k;
      distance_m = 4'(m) - base;
      distance_k = k - base;
      older_set[m] = distance_m < distance_k;
    end
  endfunction

  // BOOKKEEPING INVARIANTS
  always_comb begin
    if (started) begin
      free_not_held : assert ((free_map & used) == 32'd0);
      free_or_held : assert ((free_map | used) == '1);
      free_count_agrees : assert (free_count == free_bits);
      pages_add_up : assert (7'(free_count) + held_sum == 7'd32);
      next_free_ready : assert (settle == 3'd5 || free_count == 6'd0 || free_map[next_free]);
      granted_page_free : assert (!page_grant || free_map[next_free]);
      settle_bound : assert (settle <= 3'd5);
      flight_bound : assert (flight + 5'(arriving) <= 5'd16);
      state_is_safe : assert (&safe);
    end
  end

  for (genvar k = 0; k < 16; k++) begin : g_block
    logic [4:0] first;

    assign first = head_page[k];

    always_comb begin
      if (started) begin
        state_known : assert (state[k] <= Short);
        in_flight_agrees : assert (in_flight[k] == (state[k] != Idle));
        arriving_agrees : assert ((state[k] == Arriving) == (arriving && 4'(k) == in_number[3:0]));
        not_begun_agrees : assert (not_begun[k] == (state[k] == Arriving || state[k] == Waiting));
        held_agrees : assert (6'(held[k]) == owned[k]);
        granted_bound : assert (granted[k] <= 5'd16);
        owned_bound : assert (owned[k] <= 6'(granted[k]));
        drained_state : assert (!drained[k] || state[k] == Begun || state[k] == Finished);
        begun_unreleased : assert (state[k] != Begun || released[k] == 5'd0);
        list_count : assert (!((state[k] == Begun || state[k] == Raw) && !drained[k])
                             || 6'(granted[k]) == 6'(released[k]) + owned[k]);
        pages_only_begun : assert (owned[k] == 6'd0 || state[k] == Begun || state[k] == Finished || state[k] == Raw);
        raw_released : assert (state[k] != Raw || (releasing && release_block == 4'(k)) || owned[k] == 6'd0);
        head_first : assert (!(state[k] == Begun && !drained[k] && granted[k] != 5'd0)
                             || (used[first] && owner[first] == 4'(k) && position[first] == 5'd0));
      end
    end
  end

  for (genvar p = 0; p < 32; p++) begin : g_page
    logic [3:0] m;
    logic [4:0] link;
    logic       listed;            // on the list of a block that neither the drain nor a release has cut

    assign m = owner[p];
    assign link = next_page[p];
    assign listed = used[p] && (state[m] == Begun || state[m] == Raw) && !drained[m];

    always_comb begin
      if (started) begin
        page_place : assert (!listed || (position[p] >= released[m] && position[p] < granted[m]));
        page_link : assert (!listed || position[p] + 5'd1 >= granted[m]
                            || (used[link] && owner[link] == m && position[link] == position[p] + 5'd1));
      end
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_writer
    logic [3:0] k;
    logic [4:0] last;

    assign k = begun_block[p];
    assign last = tail_page[p];

    always_comb begin
      if (started) begin
        one_begun : assert (!begun_twice[p]);
        taken_idle : assert (begun_here[p] || (taken[p] == 5'd0 && !has_page[p]));
        taken_agrees : assert (!begun_here[p] || (taken[p] == granted[k] && has_page[p] == (granted[k] != 5'd0)));
        tail_last : assert (!begun_here[p] || granted[k] == 5'd0
                            || (used[last] && owner[last] == k && position[last] == granted[k] - 5'd1));
        ending_begun : assert (!ending[p] || begun_here[p]);
      end
    end
  end

  always_comb begin
    if (started && releasing) begin
      release_raw : assert (state[release_block] == Raw && !drained[release_block]
                            && 6'(release_left) == owned[release_block]);
      release_next : assert (release_left == 5'd0 || (used[release_page] && owner[release_page] == release_block
                                                      && position[release_page] == released[release_block]));
    end
  end

  // GRANT PIPELINE
  // The figures behind the permits are up to five cycles old. Each stage is tied to the present state
  // once settle shows that no change which can tighten them has come since the stage sampled it.
  always_comb begin
    if (started) begin
      out_low_seen : assert (last_out_low == oldest[0]);
      waiting_base_agrees : assert (waiting_base == oldest[3:0]);
      new_need_agrees : assert (candidate_need[4] == 5'd16);
      ready_seen_idle : assert (!ready_seen || !releasing);
      waiting_agrees : assert (settle > 3'd4 || waiting == waiting_now);
      oldest_held_agrees : assert (settle > 3'd3 || oldest_held == {new_valid, new_valid ? new_block : oldest_held[3:0]});
      new_candidate_agrees : assert (settle > 3'd2 || (candidate_valid[4] == new_valid && (!new_valid
                                     || (candidate_age[4] == new_distance && older_mask[4] == older_set(new_block, oldest[3:0])))));
      new_fits_agree : assert (settle > 3'd1 || (fits_valid[4] == new_valid && (!new_valid
                               || (fits_age[4] == new_distance && (!fits[4] || room[new_block] >= 7'd17)))));
    end
  end

  for (genvar p = 0; p < 4; p++) begin : g_pipeline
    logic [3:0] k;
    logic [3:0] distance;
    logic [4:0] pages;
    logic [4:0] need_now;

    assign k = begun_block[p];
    assign distance = k - oldest[3:0];
    assign pages = pages_of(limit[p]);
    assign need_now = pages > taken[p] ? pages - taken[p] : 5'd0;

    always_comb begin
      if (started) begin
        candidate_agrees : assert (settle > 3'd4 || !engaged[p] || (candidate_valid[p] && candidate_age[p] == distance
                                   && older_mask[p] == older_set(k, oldest[3:0]) && candidate_need[p] >= need_now));
        fits_agree : assert (settle > 3'd3 || !engaged[p] || (fits_valid[p] && fits_age[p] == distance
                             && (!fits[p] || fits_after[k])));
      end
    end

    // A permit at settle 0 means that every unfinished block older than the partition's block fits
    // with one page less.
    logic [15:0] older_fit;

    always_comb begin
      for (int m = 0; m < 16; m++)
        older_fit[m] = !(age[m] < age[k]) || fits_after[m];
    end

    always_comb begin
      if (started)
        permit_sound : assert (settle != 3'd0 || !engaged[p] || !permit[p] || &older_fit);
    end
  end

  // REACHED EVENTS
  logic empty_seen;                    // free map empty a cycle ago

  always_ff @(posedge clk) begin
    empty_seen <= started && free_map == 32'd0;
  end

  always_comb begin
    if (started) begin
      grant_reached : cover (page_grant);
      drain_free_reached : cover (free_valid);
      release_reached : cover (release_free);
      retire_reached : cover (retiring && state[retiring_block] == Finished);
      raw_retire_reached : cover (retiring && state[retiring_block] == Raw);
    end
  end

`ifdef FULL_BUFFER
  // FULL BUFFER SCENE
  // A free run of the check can't reach the 32 grants that fill the buffer, six cycles apart, in its
  // time, so these extra rules steer the inputs. Blocks 0 to 2 begin on partitions 0 to 2, each with
  // a limit of 16 pages. Block 1 takes page 0, block 0 the next 16 pages and finishes, and block 1 takes
  // the rest. The drain then frees block 0's first page from the full buffer, while block 2 asks.
  logic [7:0] step = 8'd0;
  logic       freed;
  logic [1:0] asking;

  always_ff @(posedge clk) begin
    if (step != 8'hff)
      step <= step + 8'd1;
    if (!rst_n)
      freed <= 1'b0;
    else if (free_valid)
      freed <= 1'b1;
  end

  assign asking = granted[1] == 5'd0 ? 2'd1 : granted[0] < 5'd16 ? 2'd0 : granted[1] < 5'd16 ? 2'd1 : 2'd2;

  always_comb begin
    scene_out_number : assume (out_number == 5'd0);
    scene_open : assume (open_valid == (step >= 8'd1 && step <= 8'd3) && open_block == 4'(step - 8'd1));
    scene_close : assume (close_valid == open_valid && close_block == open_block && !close_short);
    scene_begin : assume (begin_valid == (step >= 8'd5 && step <= 8'd7) && begin_part == 2'(step - 8'd5));
    scene_finish : assume (finish_valid == (state[0] == Begun && granted[0] == 5'd16) && finish_part == 2'd0);
    scene_no_raw : assume (!raw_valid);
    scene_request : assume (page_request == (step >= 8'd8) && page_part == asking);
    scene_free : assume (free_valid == (state[0] == Finished && free_count == 6'd0 && settle <= 3'd1 && !freed)
                         && free_page == head_page[0] && free_block == 4'd0);
    scene_active : assume (active == {1'b0, step >= 8'd4, step >= 8'd3,
                                      step >= 8'd2 && state[0] != Finished && !finish_valid}
                           && active_block == {4'd3, 4'd2, 4'd1, 4'd0} && limit == {4{12'd4095}});
  end

  // A grant in the cycle after a free from a full buffer, the case that release 1.1 got wrong. The task
  // expects this assertion to fail, which shows the case reached.
  always_comb begin
    if (started)
      full_buffer_unreached : assert (!(page_grant && empty_seen));
  end
`endif

endmodule

bind lzhc_outbuf outbuf_grant_check u_grant_check (.*);
