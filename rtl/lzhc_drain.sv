// Drain: sends the blocks in order, compressed from the output buffer or raw from staging.
module lzhc_drain (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                hold,
  output logic                out_valid,
  input  logic                out_ready,
  output logic [127:0]        out_data,
  output logic                out_first,
  output logic                out_last,
  output logic [4:0]          out_bytes,
  output logic                out_raw,
  input  logic [4:0]          in_number,
  output logic [4:0]          out_number,
  input  logic                close_valid,
  input  logic [3:0]          close_block,
  input  logic                close_short,
  input  logic [8:0]          close_beats,
  input  logic                raw_valid,
  input  logic [3:0]          raw_block,
  input  logic                finish_valid,
  input  logic [3:0]          finish_block,
  input  logic [8:0]          finish_beats,
  input  logic [4:0]          finish_last_bytes,
  input  logic [3:0]          active,
  input  logic [3:0][3:0]     active_block,
  input  logic [3:0]          settled,
  input  logic [3:0][8:0]     written_beats,
  output logic                stage_read,
  output logic [1:0]          stage_read_part,
  output logic [7:0]          stage_read_addr,
  input  logic                stage_grant,
  input  logic                stage_data_valid,
  input  logic [255:0]        stage_data,
  output logic                buffer_read,
  output logic [4:0]          buffer_read_page,
  output logic [3:0]          buffer_read_index,
  input  logic                buffer_grant,
  input  logic                buffer_data_valid,
  input  logic [127:0]        buffer_data,
  output logic [4:0]          lookup_page,
  input  logic [4:0]          lookup_next,
  output logic [3:0]          lookup_block,
  input  logic [4:0]          lookup_head,
  output logic                page_free,
  output logic [4:0]          page_free_page,
  output logic [3:0]          page_free_block,
  output logic                slot_free,
  output logic [3:0]          slot_free_block,
  output logic                beat_out,
  output logic [4:0]          beat_out_bytes,
  output logic                block_out,
  output logic                block_out_raw,
  output logic                output_open
);

  // BLOCK TABLE
  logic [3:0]       block;           // block, a copy for the drain's own use that keeps load off the port
  logic [15:0]      short_block;
  logic [7:0][8:0]  short_beats;     // by staging slot, which a short block holds until it is sent
  logic [15:0]      raw_block_flag;
  logic [15:0]      finished;
  logic [15:0][8:0] total_beats;
  logic [15:0][4:0] last_bytes;
  logic             retire;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      short_block <= '0;
      raw_block_flag <= '0;
      finished <= '0;
    end else begin
      if (close_valid && close_short) begin
        short_block[close_block] <= 1'b1;
        raw_block_flag[close_block] <= 1'b1;
      end
      if (raw_valid)
        raw_block_flag[raw_block] <= 1'b1;
      if (finish_valid)
        finished[finish_block] <= 1'b1;
      if (retire) begin
        short_block[block] <= 1'b0;
        raw_block_flag[block] <= 1'b0;
        finished[block] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_valid)
      short_beats[close_block[2:0]] <= close_beats;
    if (finish_valid) begin
      total_beats[finish_block] <= finish_beats;
      last_bytes[finish_block] <= finish_last_bytes;
    end
  end

  // CURRENT BLOCK
  // The table entries of the block being sent are kept in registers, read for the block of the next
  // cycle and passed the writes of this one, so they equal the table in every cycle.
  logic       close_here;
  logic       finish_here;
  logic       current_short;
  logic       current_raw;
  logic       current_finished;
  logic [8:0] current_short_beats;
  logic [8:0] current_total_beats;
  logic [4:0] current_last_bytes;

  // Both candidates are read from the tables and the retire, which comes late, picks one.
  logic [3:0] block_after;
  logic       short_stay;
  logic       short_move;
  logic       raw_stay;
  logic       raw_move;
  logic       finished_stay;
  logic       finished_move;

  assign block_after = block + 4'd1;
  assign close_here = close_valid && (retire ? close_block == block_after : close_block == block);
  assign finish_here = finish_valid && (retire ? finish_block == block_after : finish_block == block);
  assign short_stay = short_block[block];
  assign short_move = short_block[block_after];
  assign raw_stay = raw_block_flag[block] || (raw_valid && raw_block == block);
  assign raw_move = raw_block_flag[block_after] || (raw_valid && raw_block == block_after);
  assign finished_stay = finished[block];
  assign finished_move = finished[block_after];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_short <= 1'b0;
      current_raw <= 1'b0;
      current_finished <= 1'b0;
    end else begin
      current_short <= (retire ? short_move : short_stay) || (close_here && close_short);
      current_raw <= (retire ? raw_move : raw_stay) || (close_here && close_short);
      current_finished <= (retire ? finished_move : finished_stay) || finish_here;
    end
  end

  always_ff @(posedge clk) begin
    if (close_here)
      current_short_beats <= close_beats;
    else
      current_short_beats <= retire ? short_beats[block_after[2:0]] : short_beats[block[2:0]];
    if (finish_here) begin
      current_total_beats <= finish_beats;
      current_last_bytes <= finish_last_bytes;
    end else begin
      current_total_beats <= retire ? total_beats[block_after] : total_beats[block];
      current_last_bytes <= retire ? last_bytes[block_after] : last_bytes[block];
    end
  end

  // OUTPUT FIFO
  localparam int Depth = 5;

  logic [135:0] fifo [Depth];
  logic [2:0]   fifo_head;
  logic [2:0]   fifo_tail;
  logic [2:0]   fifo_count;
  logic [2:0]   pending;         // beats requested and not yet in the FIFO
  logic         push;
  logic [135:0] push_entry;
  logic [135:0] head_entry;
  logic         pop;
  logic [2:0]   request_beats;
  logic         issue;
  logic         skid_valid;
  logic [2:0]   pending_kept;
  logic [2:0]   pending_issued;

  // The grant that makes an issue comes late in the cycle, so both counts are ready before it.
  assign pending_kept = pending - 3'(push);
  assign pending_issued = pending_kept + request_beats;

  assign head_entry = fifo[fifo_head];
  assign pop = fifo_count != 3'd0 && !skid_valid && !hold;

  always_ff @(posedge clk) begin
    if (push)
      fifo[fifo_tail] <= push_entry;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_head <= '0;
      fifo_tail <= '0;
      fifo_count <= '0;
      pending <= '0;
    end else begin
      if (push)
        fifo_tail <= fifo_tail == 3'(Depth - 1) ? 3'd0 : fifo_tail + 3'd1;
      if (pop)
        fifo_head <= fifo_head == 3'(Depth - 1) ? 3'd0 : fifo_head + 3'd1;
      fifo_count <= fifo_count + 3'(push) - 3'(pop);
      pending <= issue ? pending_issued : pending_kept;
    end
  end

  // OUTPUT STAGE
  // The port registers and a skid entry behind them. The FIFO pops only into an empty skid entry,
  // so out_ready steers these two registers alone and reaches no counter in its own cycle.
  logic         refill;
  logic         load_port;
  logic [135:0] skid;
  logic [135:0] next_beat;

  assign refill = skid_valid || pop;
  assign load_port = out_ready || !out_valid;
  assign next_beat = skid_valid ? skid : head_entry;

  // Everything but out_ready is settled first, so the pin passes one gate to each register.
  logic run;
  logic fill_port;
  logic keep_port;
  logic keep_skid;

  assign run = rst_n && !hold;
  assign fill_port = run && refill;
  assign keep_port = run && out_valid;
  assign keep_skid = run && (skid_valid || (pop && out_valid));

  always_ff @(posedge clk) begin
    out_valid <= fill_port || (keep_port && !out_ready);
    skid_valid <= keep_skid && !out_ready;
  end

  always_ff @(posedge clk) begin
    if (pop)
      skid <= head_entry;
  end

  // Flags are reset and cleared with no beat behind them, so they are always known.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_first <= 1'b0;
      out_last <= 1'b0;
      out_raw <= 1'b0;
      out_bytes <= '0;
    end else if (load_port)
      {out_first, out_last, out_raw, out_bytes} <= refill ? next_beat[135:128] : 8'd0;
  end

  always_ff @(posedge clk) begin
    if (load_port)
      out_data <= next_beat[127:0];
  end

  // BEATS SENT
  // out_ready is taken into a register at the pin, and the counts follow a cycle after the transfer.
  logic       ready_pin;
  logic       sent_valid;
  logic       sent_last;
  logic       sent_raw;
  logic [4:0] sent_bytes;

  always_ff @(posedge clk) begin
    ready_pin <= out_ready;
    sent_last <= out_last;
    sent_raw <= out_raw;
    sent_bytes <= out_bytes;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sent_valid <= 1'b0;
      output_open <= 1'b0;
    end else begin
      sent_valid <= out_valid;
      if (beat_out)
        output_open <= !sent_last;
    end
  end

  assign beat_out = sent_valid && ready_pin;
  assign beat_out_bytes = sent_bytes;
  assign block_out = beat_out && sent_last;
  assign block_out_raw = sent_raw;

  // BLOCK SEQUENCING
  typedef enum logic [1:0] {
    Wait,
    Raw,
    Compressed,
    Settle
  } mode_t;

  mode_t      mode;
  logic [1:0] part;
  logic [8:0] beat;            // next beat to request
  logic [8:0] beat_after;      // beat + 1, kept beside it so the compares below need no adder
  logic [8:0] beats;           // beats of a raw block
  logic [8:0] raw_final;       // beats - 1
  logic       more;
  logic [4:0] page;
  logic       raw_go;
  logic       compressed_go;
  logic       last_beat;
  logic       room;
  logic       room_for_one;
  logic       room_for_two;
  logic [4:0] read_page;
  logic       new_page;
  logic       raw_gap;
  logic       tail_free;
  logic [4:0] tail_free_page;

  assign part = block[1:0];
  assign raw_go = in_number != out_number && current_raw;
  assign compressed_go = in_number != out_number && !current_raw
                         && (current_finished || (active[part] && active_block[part] == block && settled[part]));
  assign lookup_block = block;
  assign lookup_page = page;

  // The FIFO room is worked out for one and two beats, and the request picks one.
  assign room_for_one = 4'(fifo_count) + 4'(pending) < 4'(Depth);
  assign room_for_two = 4'(fifo_count) + 4'(pending) < 4'(Depth - 1);

  // The newest beat of a block still being formatted may be its last, so it waits for the finish.
  assign more = current_finished ? beat_after <= current_total_beats : beat_after < written_beats[part];

  assign request_beats = (mode == Raw && beat_after < beats) ? 3'd2 : 3'd1;
  assign room = request_beats == 3'd2 ? room_for_two : room_for_one;
  assign new_page = beat[3:0] == 4'd0 && beat != 9'd0;
  assign read_page = beat == 9'd0 ? lookup_head : (new_page ? lookup_next : page);
  assign last_beat = mode == Raw ? beat_after >= raw_final : (current_finished && beat_after == current_total_beats);

  // Raw words are read every other cycle, so the high half of one goes out before the next arrives.
  assign stage_read = mode == Raw && room && !raw_gap;
  assign stage_read_part = part;
  assign stage_read_addr = {block[2], beat[7:1]};
  assign buffer_read = mode == Compressed && room && more;
  assign buffer_read_page = read_page;
  assign buffer_read_index = beat[3:0];
  assign issue = (stage_read && stage_grant) || (buffer_read && buffer_grant);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mode <= Wait;
      out_number <= '0;
      block <= '0;
      beat <= '0;
      beat_after <= 9'd1;
      page_free <= 1'b0;
      slot_free <= 1'b0;
      raw_gap <= 1'b0;
      tail_free <= 1'b0;
    end else begin
      page_free <= 1'b0;
      slot_free <= 1'b0;
      raw_gap <= stage_read && stage_grant;
      case (mode)
        Wait: begin
          beat <= '0;
          beat_after <= 9'd1;
          if (raw_go) begin
            mode <= Raw;
            beats <= current_short ? current_short_beats : 9'd256;
            raw_final <= current_short ? current_short_beats - 9'd1 : 9'd255;
          end else if (compressed_go)
            mode <= Compressed;
        end

        Raw: begin
          if (stage_read && stage_grant) begin
            beat <= beat + 9'd2;
            beat_after <= beat_after + 9'd2;
            if (last_beat) begin
              slot_free <= 1'b1;
              slot_free_block <= block;
              mode <= Settle;
            end
          end
        end

        Compressed: begin
          if (buffer_read && buffer_grant) begin
            beat <= beat + 9'd1;
            beat_after <= beat_after + 9'd1;
            page <= read_page;
            // A page goes back once the drain has moved past it, so its link is still there when needed.
            if (new_page) begin
              page_free <= 1'b1;
              page_free_page <= page;
              page_free_block <= block;
              tail_free <= last_beat;
              tail_free_page <= read_page;
            end else if (last_beat) begin
              page_free <= 1'b1;
              page_free_page <= read_page;
              page_free_block <= block;
            end
            if (last_beat)
              mode <= Settle;
          end
        end

        default: begin
          if (tail_free) begin
            tail_free <= 1'b0;
            page_free <= 1'b1;
            page_free_page <= tail_free_page;
            page_free_block <= block;
          end else if (pending == 3'd0) begin
            mode <= Wait;
            out_number <= out_number + 5'd1;
            block <= block + 4'd1;
          end
        end
      endcase
    end
  end

  assign retire = mode == Settle && !tail_free && pending == 3'd0;

  // READ DATA
  // The high half of a raw word goes out a cycle after the low half, from the staging read register,
  // which holds it because raw words are read every other cycle.
  logic [8:0]   raw_beat;          // beat of the raw word arriving
  logic         high_pending;
  logic         high_last;
  logic [8:0]   data_beat;         // beat of the compressed data arriving
  logic         data_last;

  always_ff @(posedge clk) begin
    if (!rst_n || mode == Wait) begin
      raw_beat <= '0;
      data_beat <= '0;
      high_pending <= 1'b0;
    end else begin
      if (stage_data_valid) begin
        raw_beat <= raw_beat + 9'd2;
        high_pending <= raw_beat + 9'd1 < beats;
        high_last <= raw_beat + 9'd2 == beats;
      end else
        high_pending <= 1'b0;
      if (buffer_data_valid)
        data_beat <= data_beat + 9'd1;
    end
  end

  assign data_last = current_finished && data_beat + 9'd1 == current_total_beats;

  always_comb begin
    push = 1'b0;
    push_entry = '0;
    if (high_pending) begin
      push = 1'b1;
      push_entry = {1'b0, high_last, 1'b1, 5'd16, stage_data[255:128]};
    end else if (stage_data_valid) begin
      push = 1'b1;
      push_entry = {raw_beat == 9'd0, raw_beat + 9'd1 == beats, 1'b1, 5'd16, stage_data[127:0]};
    end else if (buffer_data_valid) begin
      push = 1'b1;
      push_entry = {data_beat == 9'd0, data_last, 1'b0, data_last ? current_last_bytes : 5'd16, buffer_data};
    end
  end

endmodule
