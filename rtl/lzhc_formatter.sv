// Sequence formatter: packs each block's sequences into 16-byte beats and decides raw blocks.
module lzhc_formatter (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [4:0]          out_number,
  input  logic [3:0]          launch_valid,
  input  logic [3:0][3:0]     launch_block,
  input  logic [3:0]          head_valid,
  input  logic [3:0][12:0]    head_lit_len,
  input  logic [3:0][11:0]    head_match_len,
  input  logic [3:0][11:0]    head_offset,
  input  logic [3:0]          head_end,
  input  logic [3:0][4:0]     head_lit_extra,
  input  logic [3:0][4:0]     head_match_extra,
  input  logic [3:0][13:0]    head_size,
  input  logic [3:0][13:0]    head_padded,
  output logic [3:0]          pop,
  output logic                read_request,
  output logic [1:0]          read_part,
  output logic [7:0]          read_addr,
  input  logic                read_grant,
  input  logic                read_data_valid,
  input  logic [255:0]        read_data,
  output logic [3:0]          active,        // partition's block is being formatted and is not raw
  output logic [3:0][3:0]     active_block,
  output logic [3:0][11:0]    limit,         // bytes written plus the bound on what is still to come
  output logic [3:0]          settled,       // the block can no longer turn raw
  output logic                begin_valid,
  output logic [1:0]          begin_part,
  output logic                page_request,
  output logic [1:0]          page_part,
  input  logic                page_grant,
  input  logic                page_deny,
  input  logic                pages_changed,
  output logic                beat_valid,
  output logic [1:0]          beat_part,
  output logic [127:0]        beat_data,
  input  logic                raw_ready,
  output logic                raw_valid,
  output logic [3:0]          raw_block,
  output logic                finish_valid,
  output logic [1:0]          finish_part,
  output logic [3:0]          finish_block,
  output logic [8:0]          finish_beats,
  output logic [4:0]          finish_last_bytes
);

  typedef enum logic [2:0] {
    Start,
    Head,
    Extra,
    Literal,
    Tail,
    MatchExtra,
    Flush,
    Finish
  } phase_t;

  // LAUNCHED BLOCKS
  logic [3:0][1:0][3:0] queue;
  logic [3:0]           queue_head;
  logic [3:0][1:0]      queue_count;
  logic [3:0][3:0]      current_block;
  logic [3:0]           queue_pop;

  for (genvar part = 0; part < 4; part++) begin : g_queue
    assign current_block[part] = queue[part][queue_head[part]];

    always_ff @(posedge clk) begin
      if (launch_valid[part])
        queue[part][queue_head[part] ^ queue_count[part][0]] <= launch_block[part];
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_head[part] <= 1'b0;
        queue_count[part] <= '0;
      end else begin
        queue_count[part] <= queue_count[part] + 2'(launch_valid[part]) - 2'(queue_pop[part]);
        if (queue_pop[part])
          queue_head[part] <= !queue_head[part];
      end
    end
  end

  // CONTEXT OF EACH PARTITION
  logic [3:0][11:0]  written;      // bytes committed, w
  logic [3:0][12:0]  room;         // 4096 - w
  logic [3:0][12:0]  remaining;    // input bytes not covered yet, r
  logic [3:0][11:0]  next_literal; // position of the next sequence's literals
  logic [3:0][119:0] partial;      // bytes of the beat being filled, while the partition is not served
  logic [3:0][3:0]   partial_count;
  logic [119:0]      live_partial;  // the served partition's partial beat
  logic [3:0]        live_count;
  logic              swap;          // the served partition changed at the last edge
  logic [1:0]        swap_part;     // the partition left then
  logic [3:0][8:0]   credit;       // beats left in the pages granted
  logic [3:0]        begun;
  logic [3:0]        dropping;
  logic [3:0]        blocked;

  // LIVE SEQUENCE
  phase_t      phase;
  logic [1:0]  part;
  logic [1:0]  best;
  logic [12:0] literal_left;
  logic [11:0] literal_position;
  logic [4:0]  extra_left;
  logic [7:0]  extra_last;
  logic [4:0]  match_extra;
  logic [7:0]  match_last;
  logic [7:0]  token;
  logic [11:0] offset;
  logic        is_end;

  // SEQUENCE SIZE AND CHECKS
  logic [12:0] lit_len;
  logic [11:0] match_len;
  logic [14:0] total_after;
  logic        eligible;
  logic        turn_raw;
  logic        have_credit;
  logic [3:0]  block;

  assign lit_len = head_lit_len[part];
  assign match_len = head_match_len[part];
  assign block = current_block[part];

  // The raw and credit checks are made for every partition and selected last, to keep the page
  // request short.
  // Room is 4,096 less the bytes written, kept beside the count so that the raw check is a compare.
  // The credit check compares the padded size with the bytes that the granted beats still take.
  logic [3:0][14:0] written_after;
  logic [3:0][12:0] room_after;
  logic [3:0][12:0] remaining_after;
  logic [3:0][11:0] literal_after;
  logic [3:0]       raw_next;
  logic [3:0]       credit_enough;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      logic [13:0] credit_bytes;
      credit_bytes = {credit[p][8:0], 4'd0} - 14'(partial_count[p]) + 14'd15;
      written_after[p] = 15'(written[p]) + 15'(head_size[p]);
      room_after[p] = room[p] - 13'(head_size[p]);
      remaining_after[p] = head_end[p] ? 13'd0 : remaining[p] - head_lit_len[p] - 13'(head_match_len[p]);
      literal_after[p] = next_literal[p] + 12'(head_lit_len[p]) + head_match_len[p];
      raw_next[p] = 14'(head_size[p]) >= 14'(room[p]);
      credit_enough[p] = head_padded[p] <= credit_bytes;
    end
  end

  assign total_after = written_after[part];
  assign turn_raw = raw_next[part];
  assign have_credit = credit_enough[part];
  assign eligible = queue_count[part] != 2'd0 && head_valid[part] && !blocked[part];

  // CHUNK OF THIS CYCLE
  logic [7:0]   prefix_length;
  logic [4:0]   extra_count;
  logic [4:0]   chunk_count;
  logic [15:0][7:0] chunk;
  logic         chunk_step;
  logic [4:0]   lane;
  logic [5:0]   lane_room;
  logic [4:0]   literal_count;
  logic         literal_hit;
  logic [4:0]   literal_rotation;
  logic [31:0][7:0] literal_rotated;
  logic [9:0]   literal_tag;
  logic [9:0]   wanted_tag;
  logic [2:0]   literal_slot;  // partition and staging slot of the literals, set at the commit
  logic         literal_valid;
  logic [255:0] literal_word;   // the staging read register, which only the formatter's reads change
  logic         read_wait;

  assign wanted_tag = {literal_slot, literal_position[11:5]};
  assign literal_hit = literal_valid && literal_tag == wanted_tag;
  assign lane = literal_position[4:0];
  assign lane_room = 6'd32 - 6'(lane);

  // One rotation takes the literal bytes from their lane straight to their place in the beat.
  assign literal_rotation = lane - 5'(live_count);
  assign literal_word = read_data;
  assign literal_rotated = 256'({literal_word, literal_word} >> {literal_rotation, 3'b000});

  always_comb begin
    literal_count = 5'd16;
    if (6'(literal_count) > lane_room)
      literal_count = 5'(lane_room);
    if (13'(literal_count) > literal_left)
      literal_count = 5'(literal_left);
  end

  always_comb begin
    prefix_length = 8'd0;
    if (phase == Head)
      prefix_length = 8'd1;
    else if (phase == Tail)
      prefix_length = 8'd2;
    extra_count = extra_left;
    if (8'(extra_count) > 8'd16 - prefix_length)
      extra_count = 5'(8'd16 - prefix_length);
  end

  // Chunks of the length phases are built for each prefix length (none, token, offset) and chosen
  // by the phase last, so the phase decode runs beside the byte selects.
  logic [2:0][15:0][7:0] length_chunk;
  logic [2:0][4:0]       length_count;

  for (genvar k = 0; k < 3; k++) begin : g_length_chunk
    logic [4:0] take;
    logic       closing;

    assign closing = extra_left <= 5'(16 - k);
    assign take = closing ? extra_left : 5'(16 - k);
    assign length_count[k] = 5'(k) + take;

    always_comb begin
      for (int i = 0; i < 16; i++) begin
        if (i < k)
          length_chunk[k][i] = k == 1 ? token : (i == 0 ? offset[7:0] : {4'd0, offset[11:8]});
        else if (5'(i - k) < take)
          length_chunk[k][i] = closing && 5'(i - k + 1) == extra_left ? extra_last : 8'd255;
        else
          length_chunk[k][i] = 8'd0;
      end
    end
  end

  always_comb begin
    chunk = '0;
    chunk_count = '0;
    chunk_step = 1'b0;
    case (phase)
      Literal: begin
        chunk_step = literal_hit;
        chunk_count = literal_count;
      end
      Head: begin
        chunk_step = 1'b1;
        chunk = length_chunk[1];
        chunk_count = length_count[1];
      end
      Tail: begin
        chunk_step = 1'b1;
        chunk = length_chunk[2];
        chunk_count = length_count[2];
      end
      Extra, MatchExtra: begin
        chunk_step = 1'b1;
        chunk = length_chunk[0];
        chunk_count = length_count[0];
      end
      default: begin
      end
    endcase
  end

  // PACKING
  logic [247:0] packed_bytes;
  logic [5:0]   packed_count;

  logic [30:0][7:0] fill;

  always_comb begin
    if (phase == Literal) begin
      for (int i = 0; i < 31; i++) begin
        if (5'(i) >= 5'(live_count) && 6'(i) < 6'(live_count) + 6'(literal_count))
          fill[i] = literal_rotated[i];
        else
          fill[i] = 8'd0;
      end
    end else
      fill = 248'(chunk) << {live_count, 3'b000};
  end

  assign packed_bytes = {128'd0, live_partial} | fill;
  assign packed_count = 6'(live_count) + 6'(chunk_count);

  // ENGINE
  logic [12:0] excess;
  logic        part_moves;     // the next partition to serve is taken from best at this edge

  assign part_moves = (phase == Start && !eligible) || phase == Finish
                      || ((phase == Tail || phase == MatchExtra) && extra_count == extra_left);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= Start;
      part <= '0;
      begun <= '0;
      dropping <= '0;
      blocked <= '0;
      written <= '0;
      room <= {4{13'd4096}};
      remaining <= {4{13'd4096}};
      next_literal <= '0;
      partial_count <= '0;
      live_partial <= '0;
      live_count <= '0;
      credit <= '0;
      beat_valid <= 1'b0;
      begin_valid <= 1'b0;
      raw_valid <= 1'b0;
      finish_valid <= 1'b0;
    end else begin
      beat_valid <= 1'b0;
      begin_valid <= 1'b0;
      raw_valid <= 1'b0;
      finish_valid <= 1'b0;

      if (swap) begin
        live_partial <= partial[part];
        live_count <= partial_count[part];
      end

      if (pages_changed)
        blocked <= '0;
      if (page_request && page_grant)
        credit[part] <= credit[part] + 9'd16;
      if (page_request && page_deny)
        blocked[part] <= 1'b1;

      if (chunk_step && packed_count >= 6'd16) begin
        beat_valid <= 1'b1;
        beat_part <= part;
        beat_data <= packed_bytes[127:0];
        live_partial <= packed_bytes[247:128];
        live_count <= 4'(packed_count - 6'd16);
        partial_count[part] <= 4'(packed_count - 6'd16);
        credit[part] <= credit[part] - 9'd1;
      end else if (chunk_step) begin
        live_partial <= packed_bytes[119:0];
        live_count <= 4'(packed_count);
        partial_count[part] <= 4'(packed_count);
      end

      case (phase)
        Start: begin
          if (!eligible)
            part <= best;
          else if (!begun[part]) begin
            begun[part] <= 1'b1;
            begin_valid <= 1'b1;
            begin_part <= part;
          end else if (dropping[part]) begin
            if (head_end[part])
              phase <= Finish;
          end else if (turn_raw) begin
            if (raw_ready) begin
              dropping[part] <= 1'b1;
              raw_valid <= 1'b1;
              raw_block <= block;
              if (head_end[part])
                phase <= Finish;
            end
          end else if (have_credit) begin
            written[part] <= 12'(total_after);
            room[part] <= room_after[part];
            remaining[part] <= remaining_after[part];
            next_literal[part] <= literal_after[part];
            literal_position <= next_literal[part];
            literal_slot <= {part, block[2]};
            literal_left <= lit_len;
            token <= {lit_len >= 13'd15 ? 4'd15 : lit_len[3:0],
                      head_end[part] ? 4'd0 : (match_len >= 12'd19 ? 4'd15 : 4'(match_len - 12'd4))};
            offset <= head_offset[part];
            is_end <= head_end[part];
            extra_left <= head_lit_extra[part];
            extra_last <= 8'(excess - 13'd255 * 13'(head_lit_extra[part] - 5'd1));
            match_extra <= head_match_extra[part];
            match_last <= 8'(match_len - 12'd19 - 12'd255 * 12'(head_match_extra[part] - 5'd1));
            phase <= Head;
          end
        end

        Head, Extra: begin
          extra_left <= extra_left - extra_count;
          if (extra_count == extra_left)
            phase <= literal_left != 13'd0 ? Literal : (is_end ? Flush : Tail);
          else
            phase <= Extra;
          if (extra_count == extra_left && literal_left == 13'd0 && !is_end) begin
            extra_left <= match_extra;
            extra_last <= match_last;
          end
        end

        Literal: begin
          if (literal_hit) begin
            literal_left <= literal_left - 13'(literal_count);
            literal_position <= literal_position + 12'(literal_count);
            if (13'(literal_count) == literal_left) begin
              phase <= is_end ? Flush : Tail;
              extra_left <= match_extra;
              extra_last <= match_last;
            end
          end
        end

        Tail, MatchExtra: begin
          extra_left <= extra_left - extra_count;
          if (extra_count == extra_left) begin
            phase <= Start;
            part <= best;
          end else
            phase <= MatchExtra;
        end

        Flush: begin
          if (live_count != 4'd0) begin
            beat_valid <= 1'b1;
            beat_part <= part;
            beat_data <= {8'd0, live_partial};
            credit[part] <= credit[part] - 9'd1;
          end
          phase <= Finish;
        end

        default: begin
          if (!dropping[part]) begin
            finish_valid <= 1'b1;
            finish_part <= part;
            finish_block <= block;
            finish_beats <= 9'((13'(written[part]) + 13'd15) >> 4);
            finish_last_bytes <= written[part][3:0] == 4'd0 ? 5'd16 : 5'(written[part][3:0]);
          end
          begun[part] <= 1'b0;
          dropping[part] <= 1'b0;
          written[part] <= '0;
          room[part] <= 13'd4096;
          remaining[part] <= 13'd4096;
          next_literal[part] <= '0;
          live_partial <= '0;
          live_count <= '0;
          partial_count[part] <= '0;
          credit[part] <= '0;
          phase <= Start;
          part <= best;
        end
      endcase
    end
  end

  assign excess = lit_len - 13'd15;

  // PARTIAL BEAT STORE
  // The packer works on the served partition's partial beat in registers of its own. When the served
  // partition changes, the beat goes back to its store a cycle later, in Start, where nothing is packed.
  always_ff @(posedge clk) begin
    if (!rst_n)
      swap <= 1'b0;
    else
      swap <= part_moves && best != part;
    swap_part <= part;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      partial <= '0;
    else if (swap)
      partial[swap_part] <= live_partial;
  end

  // FIFO POPS
  always_comb begin
    pop = '0;
    queue_pop = '0;
    if (phase == Start && eligible && begun[part]) begin
      if (dropping[part] || (turn_raw && raw_ready) || have_credit)
        pop[part] = 1'b1;
    end
    if (phase == Finish)
      queue_pop[part] = 1'b1;
  end

  assign page_request = phase == Start && eligible && begun[part] && !begin_valid && !dropping[part] && !turn_raw && !have_credit;
  assign page_part = part;

  // LITERAL WORD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_request <= 1'b0;
      read_wait <= 1'b0;
      literal_valid <= 1'b0;
    end else begin
      if (read_request && read_grant) begin
        read_request <= 1'b0;
        read_wait <= 1'b1;
      end else if (phase == Literal && !literal_hit && !read_request && !read_wait) begin
        read_request <= 1'b1;
        read_part <= part;
        read_addr <= {literal_slot[0], literal_position[11:5]};
        literal_tag <= wanted_tag;
      end
      if (read_data_valid) begin
        read_wait <= 1'b0;
        literal_valid <= 1'b1;
      end
      if (phase == Literal && !literal_hit && !read_request && !read_wait)
        literal_valid <= 1'b0;
    end
  end

  // SCHEDULING
  // The oldest block that has a sequence waiting and is not refused a page is served next.
  logic [3:0][3:0] age;
  logic [3:0]      ready_part;

  // The ages and ready flags are taken a cycle ahead, which only delays a choice that is checked again in Start.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      age[p] <= current_block[p] - out_number[3:0];
      ready_part[p] <= queue_count[p] != 2'd0 && head_valid[p] && !blocked[p];
    end
  end

  // Pairs first, then the two winners, so the age compares are two deep.
  logic       pick_low;      // partition 1 over 0
  logic       pick_high;     // partition 3 over 2
  logic       pick_upper;    // the winner of 2 and 3 over that of 0 and 1
  logic [3:0] age_low;
  logic [3:0] age_high;

  assign pick_low = ready_part[1] && (!ready_part[0] || age[1] < age[0]);
  assign pick_high = ready_part[3] && (!ready_part[2] || age[3] < age[2]);
  assign age_low = pick_low ? age[1] : age[0];
  assign age_high = pick_high ? age[3] : age[2];
  assign pick_upper = (ready_part[2] || ready_part[3]) && (!(ready_part[0] || ready_part[1]) || age_high < age_low);

  // Reset, because Start copies best into part while no partition is ready.
  always_ff @(posedge clk) begin
    if (!rst_n)
      best <= '0;
    else if (ready_part != 4'd0)
      best <= pick_upper ? {1'b1, pick_high} : {1'b0, pick_low};
  end

  // BOUNDS FOR THE OUTPUT BUFFER
  // Worked out two cycles after each commit, which only delays a bound that never grows. It grows
  // only when a finish clears the context, and the five cycles without grants after it cover the delay.
  for (genvar p = 0; p < 4; p++) begin : g_bound
    logic [12:0] steps;
    logic [4:0]  ceiling;
    logic [4:0]  ceiling_held;
    logic [13:0] span;
    logic [14:0] reach;

    assign steps = remaining[p] + 13'd254;
    assign ceiling = 5'((13'(steps + 13'd1 + ((steps + 13'd1) >> 8))) >> 8);
    assign reach = 15'(span) + 15'(ceiling_held);

    always_ff @(posedge clk) begin
      span <= 14'(written[p]) + 14'(remaining[p]) + 14'd16;
      ceiling_held <= ceiling;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        limit[p] <= 12'd4095;
        settled[p] <= 1'b0;
      end else begin
        limit[p] <= reach >= 15'd4095 ? 12'd4095 : 12'(reach);
        settled[p] <= reach < 15'd4096;
      end
    end

    assign active[p] = queue_count[p] != 2'd0 && !dropping[p];
    assign active_block[p] = current_block[p];
  end

endmodule
