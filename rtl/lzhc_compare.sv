// Window compare of one context: pair reads for its candidates and their match lengths.
module lzhc_compare (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         search_start,
  input  logic [11:0]  search_position,
  input  logic         search_stop,
  input  logic [255:0] buffer_bytes,
  input  logic [11:0]  buffer_base,
  input  logic         cand_valid,
  input  logic [11:0]  cand_position,
  input  logic [1:0]   cand_check,
  input  logic         walk_done,
  output logic         room,
  output logic         win_req_valid,
  output logic [8:0]   win_req_word,
  input  logic [9:0]   win_pair_limit,
  input  logic         win_grant,
  input  logic         win_pair_valid,
  input  logic [127:0] win_pair_raw,
  output logic         result_valid,
  output logic [11:0]  result_base,
  output logic [4:0]   result_matched,
  output logic [11:0]  result_length,
  output logic [11:0]  result_offset,
  output logic [12:0]  result_end,
  output logic [3:0]   result_over,
  output logic         search_finish
);

  localparam logic [11:0] LENGTH_END = 12'd4091;
  localparam int ENTRIES = 4;

  typedef enum logic [1:0] {
    EMPTY,
    READY,
    HALF,
    BUSY
  } entry_state_t;

  // SEARCH STATE
  logic         active;
  logic         restart;
  logic [11:0]  position;
  logic [11:0]  limit;
  logic [127:0] position_bytes;
  logic [1:0]   position_check;
  logic         check_known;

  assign restart = search_start || search_stop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      check_known <= 1'b0;
    end else begin
      if (restart) begin
        active <= search_start;
      end
      check_known <= search_start;
    end
  end

  // The position's 16 bytes are copied from the resolver's buffer at the
  // start, and its check bits are worked out from them in the next cycle.
  logic [255:0] copied;
  logic [11:0]  copy_offset;
  logic [15:0]  key;
  logic [15:0]  product;

  assign copy_offset = search_position - buffer_base;
  assign copied = buffer_bytes >> {copy_offset[4:0], 3'b000};
  assign key = 16'({position_bytes[7:0], 12'd0} ^ 20'({position_bytes[15:8], 8'd0}) ^ 20'({position_bytes[23:16], 4'd0}) ^ 20'(position_bytes[31:24]));
  assign product = key * 16'd40543;

  always_ff @(posedge clk) begin
    if (search_start) begin
      position <= search_position;
      limit <= LENGTH_END - search_position;
      position_bytes <= copied[127:0];
    end
    if (check_known) begin
      position_check <= product[15:14];
    end
  end

  // CANDIDATE ENTRIES
  // An entry holds its candidate from arrival to its final length: the next
  // byte on each side, the length so far and the offset.
  entry_state_t [ENTRIES-1:0] entry_state;
  logic [ENTRIES-1:0][11:0]   entry_cand_at;
  logic [ENTRIES-1:0][11:0]   entry_position_at;
  logic [ENTRIES-1:0][11:0]   entry_length;
  logic [ENTRIES-1:0][11:0]   entry_room;    // bytes left to the length limit
  logic [ENTRIES-1:0][11:0]   entry_offset;
  logic [ENTRIES-1:0]         entry_fresh;

  logic       arrival;
  logic [1:0] free_entry;
  logic [2:0] free_count;

  assign arrival = cand_valid && cand_check == position_check && active && !restart;

  always_comb begin
    free_entry = '0;
    free_count = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (entry_state[e] == EMPTY) begin
        free_entry = 2'(e);
        free_count = free_count + 3'd1;
      end
    end
  end

  // Room for the candidate of a link read issued now, beside one arriving.
  assign room = free_count >= 3'd2;

  // REQUEST
  // The candidate half of an extension goes first, then the lowest ready
  // entry, then a candidate arriving now.
  logic       half_found;
  logic [1:0] half_entry;
  logic       ready_found;
  logic [1:0] ready_entry;
  logic       request_kind_position;
  logic [1:0] request_entry;
  logic       bypass;
  logic [8:0] request_word;
  logic       request_loaded;

  // Whether each word that could be asked for is loaded, beside the choice.
  logic [ENTRIES-1:0] cand_loaded;
  logic [ENTRIES-1:0] position_loaded;
  logic               arrival_loaded;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      cand_loaded[e] = {1'b0, entry_cand_at[e][11:3]} < win_pair_limit;
      position_loaded[e] = {1'b0, entry_position_at[e][11:3]} < win_pair_limit;
    end
    arrival_loaded = {1'b0, cand_position[11:3]} < win_pair_limit;
  end

  always_comb begin
    half_found = 1'b0;
    half_entry = '0;
    ready_found = 1'b0;
    ready_entry = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (entry_state[e] == HALF) begin
        half_found = 1'b1;
        half_entry = 2'(e);
      end
      if (entry_state[e] == READY) begin
        ready_found = 1'b1;
        ready_entry = 2'(e);
      end
    end
  end

  always_comb begin
    bypass = 1'b0;
    request_kind_position = 1'b0;
    request_entry = ready_entry;
    request_word = entry_cand_at[ready_entry][11:3];
    request_loaded = cand_loaded[ready_entry];
    if (half_found) begin
      request_entry = half_entry;
      request_word = entry_cand_at[half_entry][11:3];
      request_loaded = cand_loaded[half_entry];
    end else if (ready_found && !entry_fresh[ready_entry]) begin
      request_kind_position = 1'b1;
      request_word = entry_position_at[ready_entry][11:3];
      request_loaded = position_loaded[ready_entry];
    end else if (!ready_found) begin
      bypass = 1'b1;
      request_entry = free_entry;
      request_word = cand_position[11:3];
      request_loaded = arrival_loaded;
    end
  end

  assign win_req_valid = active && !restart && (half_found || ready_found || arrival) && request_loaded;
  assign win_req_word = request_word;

  // READ PIPELINE
  // The owner learns its pair a cycle ahead, and works out the rotation and
  // the byte limit of the step then, so the pair meets only the compare.
  logic         read_valid;
  logic         read_position_kind;
  logic [1:0]   read_entry;
  logic         step_valid;
  logic         step_position_kind;
  logic [1:0]   step_entry;
  logic [3:0]   step_rotate;
  logic         step_fresh;
  logic [15:0]  step_mask;
  logic         step_more;
  logic [11:0]  step_room;
  logic [11:0]  room_left;
  logic [2:0]   lane_high;
  logic [4:0]   available;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      step_valid <= 1'b0;
    end else begin
      read_valid <= win_grant && !restart;
      step_valid <= read_valid && !restart;
    end
  end

  always_ff @(posedge clk) begin
    if (win_grant) begin
      read_position_kind <= request_kind_position;
      read_entry <= request_entry;
    end
  end

  assign room_left = entry_room[read_entry];
  assign lane_high = entry_fresh[read_entry] || entry_cand_at[read_entry][2:0] > entry_position_at[read_entry][2:0] ? entry_cand_at[read_entry][2:0] : entry_position_at[read_entry][2:0];
  assign available = 5'd16 - {2'd0, lane_high};

  always_ff @(posedge clk) begin
    if (read_valid) begin
      step_position_kind <= read_position_kind;
      step_entry <= read_entry;
      step_rotate <= read_position_kind ? entry_position_at[read_entry][3:0] : entry_cand_at[read_entry][3:0];
      step_fresh <= entry_fresh[read_entry];
      step_more <= room_left > 12'(available);
      step_room <= room_left;
      for (int j = 0; j < 16; j++) begin
        step_mask[j] <= room_left > 12'(j) && 5'(j) + {2'd0, lane_high} < 5'd16;
      end
    end
  end

  // COMPARE STAGE
  logic [255:0] pair_double;
  logic [127:0] pair_bytes;
  logic [127:0] extension_bytes;
  logic [127:0] reference;
  logic [15:0]  byte_equal;
  logic [4:0]   leading;
  logic         compare_fire;

  assign pair_double = {win_pair_raw, win_pair_raw} >> {step_rotate, 3'b000};
  assign pair_bytes = pair_double[127:0];
  assign reference = step_fresh ? position_bytes : extension_bytes;
  assign compare_fire = step_valid && win_pair_valid && !step_position_kind && !restart;

  // The step's byte limit is a mask of its lower lanes, so the first lane
  // that differs or lies past the limit is already the bytes matched.
  always_comb begin
    for (int j = 0; j < 16; j++) begin
      byte_equal[j] = pair_bytes[j*8 +: 8] == reference[j*8 +: 8];
    end
    leading = 5'd16;
    for (int j = 15; j >= 0; j--) begin
      if (!byte_equal[j] || !step_mask[j]) begin
        leading = 5'(j);
      end
    end
  end

  // The position half of an extension keeps its bytes for the candidate half.
  always_ff @(posedge clk) begin
    if (step_valid && step_position_kind) begin
      extension_bytes <= pair_bytes;
    end
  end

  logic        count_valid;
  logic [1:0]  count_entry;
  logic [4:0]  count_matched;
  logic [11:0] count_length;
  logic [11:0] count_offset;
  logic [11:0] count_position_at;
  logic        count_extend;
  logic [3:0][12:0] count_threshold;  // room less the bytes past a match start of slot j

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= compare_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (compare_fire) begin
      count_entry <= step_entry;
      count_matched <= leading;
      count_length <= entry_length[step_entry];
      count_offset <= entry_offset[step_entry];
      count_position_at <= entry_position_at[step_entry];
      for (int j = 0; j < 4; j++) begin
        count_threshold[j] <= {1'b0, step_room} - 13'(j + 7);
      end
      count_extend <= (&(byte_equal | ~step_mask)) && step_more;
    end
  end

  // COUNT STAGE
  // A final length goes to the keeper in this cycle. A length so far of zero
  // means a first step, and every extended length is at least nine, so the
  // minimum of four is checked on the step's own bytes. An entry has one step
  // in flight at most, so its length, offset and position are taken with the
  // step.
  logic        count_live;

  assign count_live = count_valid && !restart;

  assign result_valid = count_live && !count_extend && (count_length != 12'd0 || count_matched >= 5'd4);
  assign result_base = count_length;
  assign result_matched = count_matched;
  assign result_length = count_length + 12'(count_matched);
  assign result_offset = count_offset;
  assign result_end = {1'b0, count_position_at} + 13'(count_matched);

  // The room is 4091 less the next position, so the match ends past the last
  // start of slot j (4084 - j) when the bytes matched plus j plus 7 exceed it.
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      result_over[j] = count_threshold[j][12] || 13'(count_matched) > count_threshold[j];
    end
  end

  // ENTRY UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_state <= '{default: EMPTY};
    end else if (restart) begin
      entry_state <= '{default: EMPTY};
    end else begin
      if (arrival) begin
        entry_state[free_entry] <= bypass && win_grant ? BUSY : READY;
      end
      if (win_grant && !bypass) begin
        entry_state[request_entry] <= request_kind_position ? HALF : BUSY;
      end
      if (count_valid) begin
        entry_state[count_entry] <= count_extend ? READY : EMPTY;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (arrival) begin
      entry_cand_at[free_entry] <= cand_position;
      entry_position_at[free_entry] <= position;
      entry_length[free_entry] <= 12'd0;
      entry_room[free_entry] <= limit;
      entry_offset[free_entry] <= position - cand_position;
      entry_fresh[free_entry] <= 1'b1;
    end
    if (count_valid && count_extend) begin
      entry_cand_at[count_entry] <= entry_cand_at[count_entry] + 12'(count_matched);
      entry_position_at[count_entry] <= count_position_at + 12'(count_matched);
      entry_length[count_entry] <= count_length + 12'(count_matched);
      entry_room[count_entry] <= entry_room[count_entry] - 12'(count_matched);
      entry_fresh[count_entry] <= 1'b0;
    end
  end

  // SEARCH DONE
  // The search finishes in the cycle in which its last length is counted, or
  // the cycle after its walk ends with nothing left to compare.
  logic entries_open;
  logic search_done;

  always_comb begin
    entries_open = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_state[e] != EMPTY && !(count_valid && !count_extend && count_entry == 2'(e))) begin
        entries_open = 1'b1;
      end
    end
  end

  assign search_finish = active && !restart && !search_done && walk_done && !cand_valid && !entries_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      search_done <= 1'b0;
    end else if (restart) begin
      search_done <= 1'b0;
    end else if (search_finish) begin
      search_done <= 1'b1;
    end
  end

endmodule
