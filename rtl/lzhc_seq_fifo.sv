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
  output logic [4:0]  head_match_extra   // extra match length bytes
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
  logic [47:0] entries [8];
  logic [2:0]  read_index;
  logic [2:0]  write_index;
  logic [3:0]  count;
  logic [3:0]  count_next;

  always_ff @(posedge clk) begin
    if (push)
      entries[write_index] <= {match_extra, lit_extra, pin_end, pin_offset, pin_match_len, pin_lit_len};
  end

  assign count_next = count + 4'(push) - 4'(pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_index <= '0;
      write_index <= '0;
      count <= '0;
      seq_ready <= 1'b0;
    end else begin
      if (push)
        write_index <= write_index + 3'd1;
      if (pop)
        read_index <= read_index + 3'd1;
      count <= count_next;
      // Room is kept for the sequence that may cross at this edge and the one after it.
      seq_ready <= (count_next + 4'(seq_ready)) <= 4'd7;
    end
  end

  assign head_valid = count != 4'd0;
  assign {head_match_extra, head_lit_extra, head_end, head_offset, head_match_len, head_lit_len} = entries[read_index];

endmodule
