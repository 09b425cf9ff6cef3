// Sequence FIFO of one partition, with the extra length bytes and the sequence size worked out ahead.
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
  // A length needs no extra byte below its first step, then one more at each 255 above it. The steps
  // are compared all at once and the count read from where they stop.
  function automatic logic [4:0] extra_bytes(input logic [12:0] length, input logic [12:0] first);
    logic [17:0] reached;
    reached[17] = 1'b0;
    for (int k = 0; k < 17; k++)
      reached[k] = length >= first + 13'(255 * k);
    extra_bytes = '0;
    for (int k = 0; k < 17; k++)
      extra_bytes = extra_bytes | (reached[k] && !reached[k + 1] ? 5'(k + 1) : 5'd0);
  endfunction

  logic [4:0] lit_extra;
  logic [4:0] match_extra;

  logic [5:0] framing;          // token, extra bytes and offset around the literals

  assign lit_extra = extra_bytes(pin_lit_len, 13'd15);
  assign match_extra = pin_end ? 5'd0 : extra_bytes(13'(pin_match_len), 13'd19);
  assign framing = 6'd1 + 6'(lit_extra) + (pin_end ? 6'd0 : 6'd2 + 6'(match_extra));

  // STORAGE
  // Sequences enter the store and move to a head register, so the formatter starts its checks from flops.
  localparam int Depth = 8;
  localparam int Width = 54;

  logic [Width-1:0] entries [Depth-1];
  logic [2:0]       read_index;
  logic [2:0]       write_index;
  logic [2:0]       stored;
  logic [3:0]       count;
  logic [3:0]       count_next;
  logic [Width-1:0] head;
  logic             present;       // the head register holds a sequence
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
  assign head_valid = present;

  always_ff @(posedge clk) begin
    if (push)
      entries[write_index] <= {framing, match_extra, lit_extra, pin_end, pin_offset, pin_match_len, pin_lit_len};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      stored <= '0;
      count <= '0;
      present <= 1'b0;
      seq_ready <= 1'b0;
    end else begin
      if (push)
        write_index <= write_index == 3'(Depth - 2) ? 3'd0 : write_index + 3'd1;
      if (load)
        read_index <= read_index == 3'(Depth - 2) ? 3'd0 : read_index + 3'd1;
      if (take_head)
        present <= stored != 3'd0;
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
  // marker, worked out as the head loads.
  logic [Width-1:0] oldest;
  logic [12:0]      oldest_lit_len;
  logic [5:0]       oldest_framing;
  logic [5:0]       oldest_padding;   // the end marker's framing with a full beat more for its flush

  assign oldest = entries[read_index];
  assign oldest_framing = oldest[53:48];
  assign oldest_lit_len = oldest[12:0];
  assign oldest_padding = oldest[37] ? 6'd16 + 6'(oldest[42:38]) : oldest_framing;

  always_ff @(posedge clk) begin
    if (load) begin
      head <= oldest;
      head_size <= 14'(oldest_lit_len) + 14'(oldest_framing);
      head_padded <= 14'(oldest_lit_len) + 14'(oldest_padding);
    end
  end

  assign {head_match_extra, head_lit_extra, head_end, head_offset, head_match_len, head_lit_len} = head[47:0];

endmodule
