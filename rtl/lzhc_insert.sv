// Hash insert: clears the head table, hashes one position a cycle and builds chain words.
module lzhc_insert (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         block_start,
  input  logic         stop,
  output logic         win_req_valid,
  output logic [8:0]   win_req_word,
  input  logic [9:0]   win_pair_limit,
  input  logic         win_grant,
  input  logic         win_pair_valid,
  input  logic         win_pair_odd,
  input  logic [127:0] win_pair_raw,
  output logic         word_valid,
  output logic [9:0]   word_index,
  output logic [63:0]  word_data,
  input  logic         word_taken
);

  localparam logic [11:0] LAST_POSITION = 12'd4092;

  // BLOCK STATE
  logic       active;
  logic [7:0] clear_count;
  logic       cleared;

  assign cleared = clear_count[7];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      clear_count <= 8'd0;
    end else if (block_start) begin
      active <= 1'b1;
      clear_count <= 8'd0;
    end else if (stop) begin
      active <= 1'b0;
    end else if (active && !cleared) begin
      clear_count <= clear_count + 8'd1;
    end
  end

  // PAIR FETCH
  logic [9:0]   fetch_word;
  logic [1:0]   fetch_pending;
  logic         pair0_valid;
  logic         pair1_valid;
  logic [127:0] pair0;
  logic [127:0] pair1;
  logic [127:0] pair_aligned;
  logic [1:0]   pairs_held;
  logic         pair_pop;
  logic         pair_in;

  assign pairs_held = {1'b0, pair0_valid} + {1'b0, pair1_valid} + fetch_pending;
  assign win_req_valid = active && cleared && fetch_word < win_pair_limit && pairs_held < 2'd2;
  assign win_req_word = fetch_word[8:0];
  // A pair that arrives with nothing requested belongs to a stopped block.
  assign pair_in = win_pair_valid && fetch_pending != 2'd0;
  assign pair_aligned = win_pair_odd ? {win_pair_raw[63:0], win_pair_raw[127:64]} : win_pair_raw;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_word <= 10'd0;
      fetch_pending <= 2'd0;
    end else if (block_start) begin
      fetch_word <= 10'd0;
      fetch_pending <= 2'd0;
    end else begin
      if (win_grant) begin
        fetch_word <= fetch_word + 10'd1;
      end
      fetch_pending <= fetch_pending + {1'b0, win_grant} - {1'b0, pair_in};
    end
  end

  // Returned pairs queue behind the one in use.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair0_valid <= 1'b0;
      pair1_valid <= 1'b0;
    end else if (block_start) begin
      pair0_valid <= 1'b0;
      pair1_valid <= 1'b0;
    end else if (pair_pop) begin
      pair0_valid <= pair1_valid || pair_in;
      pair1_valid <= pair1_valid && pair_in;
    end else if (pair_in) begin
      pair0_valid <= 1'b1;
      pair1_valid <= pair0_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_pop) begin
      if (pair1_valid) begin
        pair0 <= pair1;
      end else if (pair_in) begin
        pair0 <= pair_aligned;
      end
      if (pair1_valid && pair_in) begin
        pair1 <= pair_aligned;
      end
    end else if (pair_in) begin
      if (pair0_valid) begin
        pair1 <= pair_aligned;
      end else begin
        pair0 <= pair_aligned;
      end
    end
  end

  // KEY STAGE
  logic [11:0] position;
  logic        positions_left;
  logic        pair_last;
  logic        key_fire;
  logic [31:0] key_bytes;
  logic        key_valid;
  logic [11:0] key_position;
  logic [15:0] key;

  // Whether the position is the last of its pair, or of the block, is kept
  // in registers beside the position. A position that completes a chain word
  // waits while four words are on their way to the chain banks.
  logic       word_last;
  logic [2:0] words_owed;
  logic       word_owed;
  logic       word_complete;

  assign word_last = position[1:0] == 2'd3 || position == LAST_POSITION;
  assign key_fire = active && cleared && pair0_valid && positions_left && !(word_last && words_owed == 3'd4);
  assign word_owed = key_fire && word_last;
  assign pair_pop = key_fire && pair_last;
  assign key_bytes = pair0[{1'b0, position[2:0], 3'b000} +: 32];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 12'd0;
      positions_left <= 1'b1;
      pair_last <= 1'b0;
    end else if (block_start) begin
      position <= 12'd0;
      positions_left <= 1'b1;
      pair_last <= 1'b0;
    end else if (key_fire) begin
      position <= position + 12'd1;
      positions_left <= position != LAST_POSITION;
      pair_last <= position[2:0] == 3'd6 || position == LAST_POSITION - 12'd1;
    end
  end

  // Only the low 16 bits of the key reach the hash and check bits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      key_valid <= 1'b0;
    end else begin
      key_valid <= key_fire && !stop;
    end
  end

  always_ff @(posedge clk) begin
    if (key_fire) begin
      key_position <= position;
      key <= 16'({key_bytes[7:0], 12'd0} ^ 20'({key_bytes[15:8], 8'd0}) ^ 20'({key_bytes[23:16], 4'd0}) ^ 20'(key_bytes[31:24]));
    end
  end

  // MULTIPLY STAGES
  // The multiplier 40543 is 2^15 + 2^13 less 2^8 + 2^7 + 2^5 + 1. One
  // addition is made in each stage.
  logic        sum_valid;
  logic [11:0] sum_position;
  logic [15:0] sum_key;
  logic [15:0] sum_high;
  logic [15:0] sum_low;
  logic        mul_valid;
  logic [11:0] mul_position;
  logic [15:0] mul_key;
  logic [15:0] mul_minus;
  logic        hash_valid;
  logic [11:0] hash_position;
  logic [9:0]  hash;
  logic [1:0]  hash_check;
  logic [15:0] product;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      mul_valid <= 1'b0;
      hash_valid <= 1'b0;
    end else begin
      sum_valid <= key_valid && active && !stop;
      mul_valid <= sum_valid && active && !stop;
      hash_valid <= mul_valid && active && !stop;
    end
  end

  always_ff @(posedge clk) begin
    if (key_valid) begin
      sum_position <= key_position;
      sum_key <= key;
      sum_high <= (key << 8) + (key << 7);
      sum_low <= (key << 5) + key;
    end
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      mul_position <= sum_position;
      mul_key <= sum_key;
      mul_minus <= sum_high + sum_low;
    end
  end

  assign product = (mul_key << 15) + (mul_key << 13) - mul_minus;

  always_ff @(posedge clk) begin
    if (mul_valid) begin
      hash_position <= mul_position;
      hash <= product[13:4];
      hash_check <= product[15:14];
    end
  end

  // HEAD READ
  logic        read_valid;
  logic [11:0] read_position;
  logic [9:0]  read_hash;
  logic [1:0]  read_check;
  logic [63:0] head_rdata [2];
  logic [63:0] head_word [2];
  logic        entry_valid;
  logic [11:0] entry_position;
  logic [9:0]  entry_hash;
  logic [1:0]  entry_check;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      entry_valid <= 1'b0;
    end else begin
      read_valid <= hash_valid && active && !stop;
      entry_valid <= read_valid && active && !stop;
    end
  end

  always_ff @(posedge clk) begin
    if (hash_valid) begin
      read_position <= hash_position;
      read_hash <= hash;
      read_check <= hash_check;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      entry_position <= read_position;
      entry_hash <= read_hash;
      entry_check <= read_check;
      head_word[0] <= head_rdata[0];
      head_word[1] <= head_rdata[1];
    end
  end

  // HEAD WRITE AND FORWARDING
  // A position reads its head entry three cycles before the three positions
  // ahead of it have written theirs, so the last three writes are forwarded.
  // An entry is check (15:14), valid (13), has_pred (12) and position.
  logic        write_valid;
  logic [9:0]  write_hash;
  logic [15:0] write_entry;
  logic        older_valid [2];
  logic [9:0]  older_hash [2];
  logic [15:0] older_entry [2];
  logic [15:0] stored_entry;
  logic [15:0] entry;

  assign stored_entry = head_word[entry_hash[9]][{entry_hash[1:0], 4'd0} +: 16];

  always_comb begin
    entry = stored_entry;
    if (older_valid[1] && older_hash[1] == entry_hash) begin
      entry = older_entry[1];
    end
    if (older_valid[0] && older_hash[0] == entry_hash) begin
      entry = older_entry[0];
    end
    if (write_valid && write_hash == entry_hash) begin
      entry = write_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
      older_valid[0] <= 1'b0;
      older_valid[1] <= 1'b0;
    end else begin
      write_valid <= entry_valid && active && !stop;
      older_valid[0] <= write_valid;
      older_valid[1] <= older_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      write_hash <= entry_hash;
      write_entry <= {entry_check, 1'b1, entry[13], entry_position};
    end
    older_hash[0] <= write_hash;
    older_entry[0] <= write_entry;
    older_hash[1] <= older_hash[0];
    older_entry[1] <= older_entry[0];
  end

  // Head file ports, shared by the clear and the inserts.
  logic [1:0]  head_wen;
  logic [6:0]  head_waddr;
  logic [63:0] head_wdata;
  logic [63:0] head_wmask;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_wen <= 2'b00;
    end else if (active && !cleared && !block_start) begin
      head_wen <= 2'b11;
    end else begin
      head_wen[0] <= entry_valid && active && !stop && !entry_hash[9];
      head_wen[1] <= entry_valid && active && !stop && entry_hash[9];
    end
  end

  always_ff @(posedge clk) begin
    if (!cleared) begin
      head_waddr <= clear_count[6:0];
      head_wdata <= 64'd0;
      head_wmask <= {64{1'b1}};
    end else if (entry_valid) begin
      head_waddr <= entry_hash[8:2];
      head_wdata <= {4{entry_check, 1'b1, entry[13], entry_position}};
      for (int lane = 0; lane < 4; lane++) begin
        head_wmask[lane*16 +: 16] <= {16{entry_hash[1:0] == 2'(lane)}};
      end
    end
  end

  for (genvar f = 0; f < 2; f++) begin : g_head
    lzhc_rf_128x64 u_head (
      .clk   (clk),
      .ren   (hash_valid && hash[9] == 1'(f)),
      .raddr (hash[8:2]),
      .rdata (head_rdata[f]),
      .wen   (head_wen[f]),
      .waddr (head_waddr),
      .wdata (head_wdata),
      .wmask (head_wmask)
    );
  end

  // CHAIN WORD ASSEMBLY
  logic        link_valid;
  logic [11:0] link_position;
  logic        link_found;
  logic        link_has_pred;
  logic [1:0]  link_check;
  logic [11:0] link_target;
  logic [15:0] link;
  logic [47:0] word_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= entry_valid && active && !stop;
    end
  end

  always_ff @(posedge clk) begin
    if (entry_valid) begin
      link_position <= entry_position;
      link_found <= entry[13];
      link_has_pred <= entry[12];
      link_check <= entry[15:14];
      link_target <= entry[11:0];
    end
  end

  assign link = link_found ? {1'b0, link_check, link_has_pred, link_position - link_target} : 16'd0;
  assign word_complete = link_valid && (link_position[1:0] == 2'd3 || link_position == LAST_POSITION);

  // Lanes 1 to 3 of the last word stay zero, because positions 4093 to 4095
  // are never inserted.
  always_ff @(posedge clk) begin
    if (link_valid) begin
      for (int lane = 0; lane < 3; lane++) begin
        if (link_position[1:0] == 2'(lane)) begin
          word_low[lane*16 +: 16] <= link;
        end else if (link_position[1:0] == 2'd0) begin
          word_low[lane*16 +: 16] <= 16'd0;
        end
      end
    end
  end

  // WORD BUFFER
  // Completed words wait here for a cycle in which no context reads their
  // bank. A word is owed from the key stage of its last position until it is
  // taken, and the buffer has room for every word owed, so the hash pipeline
  // never stops inside.
  localparam int BUFFER_WORDS = 4;

  logic [63:0]                  word_data_next;
  logic [BUFFER_WORDS-1:0][9:0]  buffer_index;
  logic [BUFFER_WORDS-1:0][63:0] buffer_data;
  logic [1:0]                   write_slot;
  logic [1:0]                   read_slot;
  logic [2:0]                   buffered;
  logic                         word_push;

  assign word_push = word_complete && active && !stop;
  assign word_valid = buffered != 3'd0;
  assign word_index = buffer_index[read_slot];
  assign word_data = buffer_data[read_slot];

  always_comb begin
    case (link_position[1:0])
      2'd0: word_data_next = {48'd0, link};
      2'd1: word_data_next = {32'd0, link, word_low[15:0]};
      2'd2: word_data_next = {16'd0, link, word_low[31:0]};
      default: word_data_next = {link, word_low};
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      words_owed <= 3'd0;
      write_slot <= 2'd0;
      read_slot <= 2'd0;
      buffered <= 3'd0;
    end else if (block_start) begin
      words_owed <= 3'd0;
      write_slot <= 2'd0;
      read_slot <= 2'd0;
      buffered <= 3'd0;
    end else begin
      words_owed <= words_owed + {2'd0, word_owed} - {2'd0, word_taken};
      write_slot <= write_slot + {1'b0, word_push};
      read_slot <= read_slot + {1'b0, word_taken};
      buffered <= buffered + {2'd0, word_push} - {2'd0, word_taken};
    end
  end

  always_ff @(posedge clk) begin
    if (word_push) begin
      buffer_index[write_slot] <= link_position[11:2];
      buffer_data[write_slot] <= word_data_next;
    end
  end

endmodule
