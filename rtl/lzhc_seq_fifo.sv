// Sequence FIFO of one partition, with the extra length byte counts worked out on entry.
module lzhc_seq_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        seq_valid,
  output logic        seq_ready,
  input  logic [12:0] seq_lit_len,
  input  logic [11:0] seq_match_len,
  input  logic [11:0] seq_offset,
  input  logic        seq_end,
  input  logic        part_busy,
  output logic        busy,
  input  logic        pop,
  output logic        head_valid,
  output logic [12:0] head_lit_len,
  output logic [11:0] head_match_len,
  output logic [11:0] head_offset,
  output logic        head_end,
  output logic [4:0]  head_lit_extra,    // extra literal length bytes
  output logic [4:0]  head_match_extra,  // extra match length bytes
  output logic [13:0] head_size,         // bytes of the sequence in LZ4 form
  output logic [12:0] head_span,         // input bytes that the sequence covers
  output logic [13:0] head_padded        // size, with a full beat more for the end marker's flush
);

  // PIN REGISTERS
  logic        pin_valid;
  logic [12:0] pin_lit_len;
  logic [11:0] pin_match_len;
  logic [11:0] pin_offset;
  logic        pin_end;
  logic        ready_sent;
  logic        push;

  always_ff @(posedge clk) begin
    pin_valid <= seq_valid;
    pin_lit_len <= seq_lit_len;
    pin_match_len <= seq_match_len;
    pin_offset <= seq_offset;
    pin_end <= seq_end;
    busy <= part_busy;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_sent <= 1'b0;
    else
      ready_sent <= seq_ready;
  end

  assign push = pin_valid && ready_sent;

  // EXTRA BYTES
  // Each extra byte carries up to 255, so the count is 1 + (length - 15) / 255 from 15 on.
  // The division is exact for values below 8192 as (x + 1 + ((x + 1) >> 8)) >> 8.
  logic [12:0] lit_excess;
  logic [12:0] lit_step;
  logic [4:0]  lit_extra;
  logic [11:0] match_excess;
  logic [11:0] match_step;
  logic [4:0]  match_extra;

  assign lit_excess = pin_lit_len - 13'd15;
  assign lit_step = lit_excess + 13'd1;
  assign lit_extra = pin_lit_len < 13'd15 ? 5'd0 : 5'd1 + 5'((13'(lit_step + (lit_step >> 8))) >> 8);
  assign match_excess = pin_match_len - 12'd19;
  assign match_step = match_excess + 12'd1;
  assign match_extra = (pin_end || pin_match_len < 12'd19) ? 5'd0 : 5'd1 + 5'((12'(match_step + (match_step >> 8))) >> 8);

  // STORAGE
  // Sequences enter the store and move to a head register, so the formatter starts its checks from flops.
  localparam int Depth = 8;
  localparam int Width = 48;

  logic [Width-1:0] entries [Depth-1];
  logic [2:0]       read_index;
  logic [2:0]       write_index;
  logic [2:0]       stored;
  logic [3:0]       count;
  logic [3:0]       count_next;
  logic [Width-1:0] head;
  logic             present;       // the head register holds a sequence
  logic             fresh;         // loaded at the last edge, size not yet worked out
  logic             load;
  logic             take_head;     // the head is free at this edge, taken or empty
  logic [2:0]       stored_kept;
  logic [2:0]       stored_popped;
  logic             ready_kept;
  logic             ready_popped;

  assign stored_kept = stored + 3'(push) - 3'(!present && stored != 3'd0);
  assign stored_popped = stored + 3'(push) - 3'(stored != 3'd0);

  // Room is kept for the sequence that may cross at this edge and the one after it.
  assign ready_kept = (count + 4'(push) + 4'(seq_ready)) <= 4'(Depth - 1);
  assign ready_popped = (count + 4'(push) - 4'd1 + 4'(seq_ready)) <= 4'(Depth - 1);

  assign take_head = pop || !present;
  assign load = take_head && stored != 3'd0;
  assign count_next = count + 4'(push) - 4'(pop);
  assign head_valid = present && !fresh;

  always_ff @(posedge clk) begin
    if (push)
      entries[write_index] <= {match_extra, lit_extra, pin_end, pin_offset, pin_match_len, pin_lit_len};
  end

  always_ff @(posedge clk) begin
    if (load)
      head <= entries[read_index];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      stored <= '0;
      count <= '0;
      present <= 1'b0;
      fresh <= 1'b0;
      seq_ready <= 1'b0;
    end else begin
      if (push)
        write_index <= write_index == 3'(Depth - 2) ? 3'd0 : write_index + 3'd1;
      if (load)
        read_index <= read_index == 3'(Depth - 2) ? 3'd0 : read_index + 3'd1;
      if (take_head)
        present <= stored != 3'd0;
      fresh <= load;
      count <= count_next;

      // The pop comes late in the cycle, so each count is ready for both cases before it.
      if (pop) begin
        stored <= stored_popped;
        seq_ready <= ready_popped;
      end else begin
        stored <= stored_kept;
        seq_ready <= ready_kept;
      end
    end
  end

  // SEQUENCE SIZE
  // Token, extra length bytes, literals, and the offset with its extra bytes unless it is the end
  // marker. The span is the literals and the match. Both are taken from the head register a cycle
  // after it loads, which the formatter's own steps between two sequences hide.
  always_ff @(posedge clk) begin
    head_size <= 14'd1 + 14'(head_lit_extra) + 14'(head_lit_len) + (head_end ? 14'd0 : 14'd2 + 14'(head_match_extra));
    head_span <= head_lit_len + 13'(head_match_len);
    head_padded <= 14'd1 + 14'(head_lit_extra) + 14'(head_lit_len) + (head_end ? 14'd15 : 14'd2 + 14'(head_match_extra));
  end

  assign {head_match_extra, head_lit_extra, head_end, head_offset, head_match_len, head_lit_len} = head;

endmodule
