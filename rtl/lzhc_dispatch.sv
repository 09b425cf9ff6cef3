// Input port, block framing and numbering, and staging writes.
module lzhc_dispatch (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         hold,
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [127:0] in_data,
  input  logic         in_last,
  input  logic [4:0]   out_number,      // oldest block in flight
  input  logic         free_format,     // slot released by the formatter
  input  logic [3:0]   free_format_block,
  input  logic         free_drain,      // slot released by the drain
  input  logic [3:0]   free_drain_block,
  output logic         write_valid,
  output logic [1:0]   write_part,
  output logic [7:0]   write_addr,
  output logic [255:0] write_data,
  output logic         open_valid,
  output logic [3:0]   open_block,
  output logic         close_valid,
  output logic [3:0]   close_block,
  output logic         close_short,
  output logic [8:0]   close_beats,
  output logic         close_cut,
  output logic [4:0]   in_number,       // next block number
  output logic         input_open
);

  // PIN REGISTERS
  logic         pin_valid;
  logic [127:0] pin_data;
  logic         pin_last;
  logic         ready_sent;
  logic         beat_in;

  always_ff @(posedge clk) begin
    pin_valid <= in_valid;
    pin_data <= in_data;
    pin_last <= in_last;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ready_sent <= 1'b0;
    else
      ready_sent <= in_ready;
  end

  assign beat_in = pin_valid && ready_sent;

  // BEAT QUEUE
  localparam int QueueDepth = 3;

  logic [128:0] queue [QueueDepth];
  logic [1:0]   queue_head;
  logic [1:0]   queue_tail;
  logic [2:0]   queue_count;
  logic [2:0]   queue_count_next;
  logic         queue_pop;
  logic [128:0] head_entry;

  assign head_entry = queue[queue_head];

  always_ff @(posedge clk) begin
    if (beat_in)
      queue[queue_tail] <= {pin_last, pin_data};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (beat_in)
        queue_tail <= queue_tail == 2'(QueueDepth - 1) ? 2'd0 : queue_tail + 2'd1;
      if (queue_pop)
        queue_head <= queue_head == 2'(QueueDepth - 1) ? 2'd0 : queue_head + 2'd1;
      queue_count <= queue_count_next;
    end
  end

  assign queue_count_next = queue_count + 3'(beat_in) - 3'(queue_pop);

  // Room is kept for the beat that may be taken at this edge and the one after it.
  always_ff @(posedge clk) begin
    if (!rst_n)
      in_ready <= 1'b0;
    else
      in_ready <= !hold && (queue_count_next + 3'(in_ready)) <= 3'(QueueDepth - 1);
  end

  // BLOCK FRAMING
  logic [7:0]   slot_busy;         // index {partition, slot}
  logic         block_open;
  logic         dropping;
  logic [8:0]   beat_count;
  logic [127:0] low_half;
  logic [127:0] high_half;
  logic [3:0]   current_block;
  logic [2:0]   target_slot;
  logic         slot_ready;
  logic         head_last;
  logic [4:0]   in_flight;
  logic         block_end;

  assign head_last = head_entry[128];
  assign target_slot = {in_number[1:0], in_number[2]};
  // The count of blocks in flight takes the drain's number a cycle late, which only holds a slot back
  // a cycle longer, to keep this path off the drain's widely loaded register.
  logic [4:0] out_seen;

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_seen <= '0;
    else
      out_seen <= out_number;
  end

  assign in_flight = in_number - out_seen;
  assign slot_ready = !slot_busy[target_slot] && in_flight != 5'd16;
  assign queue_pop = queue_count != 3'd0 && (block_open || dropping || slot_ready);
  assign block_end = head_last || beat_count == 9'd255;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_open <= 1'b0;
      dropping <= 1'b0;
      beat_count <= '0;
      in_number <= '0;
      write_valid <= 1'b0;
      open_valid <= 1'b0;
      close_valid <= 1'b0;
    end else begin
      write_valid <= 1'b0;
      open_valid <= 1'b0;
      close_valid <= 1'b0;

      if (queue_pop && dropping) begin
        if (head_last)
          dropping <= 1'b0;
      end else if (queue_pop) begin
        if (!block_open) begin
          open_valid <= 1'b1;
          open_block <= in_number[3:0];
          current_block <= in_number[3:0];
        end

        if (!beat_count[0])
          low_half <= head_entry[127:0];

        // Odd beats complete a word, and the last beat of an odd count is written alone. The low half
        // is written from low_half, which holds until the next even beat, after the write.
        if (beat_count[0] || block_end) begin
          write_valid <= 1'b1;
          write_part <= block_open ? current_block[1:0] : in_number[1:0];
          write_addr <= {block_open ? current_block[2] : in_number[2], beat_count[7:1]};
          high_half <= beat_count[0] ? head_entry[127:0] : 128'd0;
        end

        if (block_end) begin
          block_open <= 1'b0;
          beat_count <= '0;
          in_number <= in_number + 5'd1;
          close_valid <= 1'b1;
          close_block <= block_open ? current_block : in_number[3:0];
          close_short <= head_last && beat_count != 9'd255;
          close_cut <= !head_last;
          close_beats <= beat_count + 9'd1;
          dropping <= !head_last;
        end else begin
          block_open <= 1'b1;
          beat_count <= beat_count + 9'd1;
        end
      end
    end
  end

  // SLOT STATE
  logic [2:0] format_slot;
  logic [2:0] drain_slot;

  assign format_slot = {free_format_block[1:0], free_format_block[2]};
  assign drain_slot = {free_drain_block[1:0], free_drain_block[2]};

  always_ff @(posedge clk) begin
    if (!rst_n)
      slot_busy <= '0;
    else begin
      if (free_format)
        slot_busy[format_slot] <= 1'b0;
      if (free_drain)
        slot_busy[drain_slot] <= 1'b0;
      if (queue_pop && !dropping && !block_open)
        slot_busy[target_slot] <= 1'b1;
    end
  end

  assign write_data = {high_half, low_half};
  assign input_open = block_open;

endmodule
