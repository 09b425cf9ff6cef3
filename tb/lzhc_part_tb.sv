`timescale 1ns/1ps

module lzhc_part_tb;

  // BLOCK AND PROTOCOL LIMITS
  localparam int BLOCK_BYTES = 4096;
  localparam int BLOCK_BEATS = 256;
  localparam int MIN_MATCH = 4;
  localparam int MAX_MATCH = 4091;
  localparam int LAST_MATCH_START = BLOCK_BYTES - 12;
  localparam int LAST_LITERALS = 5;
  localparam int GOAL_BLOCK_CYCLES = 12288;

  // BENCH LIMITS
  localparam int INITIAL_RESET_CYCLES = 6;
  localparam int BLOCK_CYCLES_LIMIT = 100000;
  localparam int ABANDON_CYCLES_LIMIT = 1000;  // cycles with seq_ready high from an abandon to its end marker
  localparam int WAKE_CYCLES_LIMIT = 4;        // cycles after a reset before start_ready must be high
  localparam int RUN_CYCLES_LIMIT = 3000000;
  localparam int IN_LINES = 32768;
  localparam int SEQ_LINES = 32768;
  localparam int IDX_LINES = 512;
  localparam logic [127:0] IN_EMPTY = {16{8'hA5}};  // fill of lines that no case file wrote

  // CASE SETS
  localparam int SET_WORKLOAD = 0;
  localparam int SET_DEPTH2 = 1;
  localparam int SET_INCOMPRESSIBLE = 2;
  localparam int SET_DIRECTED = 3;
  localparam int SETS = 4;

  localparam int DIRECTED_TEXT = 0;
  localparam int DIRECTED_ZEROS = 1;
  localparam int DIRECTED_LOG = 4;
  localparam int DIRECTED_RECORD = 5;

  // STIMULUS MODES
  localparam int LOAD_BACK_TO_BACK = 0;
  localparam int LOAD_RANDOM = 1;
  localparam int LOAD_LONG_GAPS = 2;
  localparam int LOAD_BURSTS = 3;

  localparam int READY_ALWAYS = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;

  localparam int ABANDON_NONE = 0;
  localparam int ABANDON_SEARCH = 1;
  localparam int ABANDON_HELD_SEQUENCE = 2;
  localparam int ABANDON_HELD_END = 3;
  localparam int ABANDON_AFTER_END = 4;

  localparam int RESET_NONE = 0;
  localparam int RESET_SEARCH = 1;
  localparam int RESET_LOAD = 2;
  localparam int RESET_HELD_SEQUENCE = 3;
  localparam int RESET_IDLE = 4;

  typedef struct {
    int set_id;
    int index;
    int number;
    int depth;
    int start_delay;      // idle cycles before the start is offered, or -1 to offer it while busy
    int load_mode;
    int first_gap;
    int ready_mode;
    int ready_percent;
    int abandon_mode;
    int abandon_after;    // sequences taken before the abandon
    int abandon_wait;     // further cycles
    int reset_mode;
    int reset_after;      // sequences taken, or load beats for RESET_LOAD
    int reset_wait;
    int reset_length;
  } block_plan_t;

  // DUT PORTS
  logic clk_core;
  logic rst_core_n;
  logic [3:0] cfg_depth;
  logic start_valid;
  logic start_ready;
  logic [3:0] start_block;
  logic load_valid;
  logic [127:0] load_data;
  logic abandon_valid;
  logic [3:0] abandon_block;
  logic seq_valid;
  logic seq_ready;
  logic [12:0] seq_lit_len;
  logic [11:0] seq_match_len;
  logic [11:0] seq_offset;
  logic seq_end;
  logic busy;
  logic scan_en;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  lzhc_part dut (
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .cfg_depth     (cfg_depth),
    .start_valid   (start_valid),
    .start_ready   (start_ready),
    .start_block   (start_block),
    .load_valid    (load_valid),
    .load_data     (load_data),
    .abandon_valid (abandon_valid),
    .abandon_block (abandon_block),
    .seq_valid     (seq_valid),
    .seq_ready     (seq_ready),
    .seq_lit_len   (seq_lit_len),
    .seq_match_len (seq_match_len),
    .seq_offset    (seq_offset),
    .seq_end       (seq_end),
    .busy          (busy),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCK
  real period_ns;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    clk_core = 0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  // CASE DATA
  logic [127:0] in_mem [0:IN_LINES-1];
  logic [43:0] seq_mem [0:SEQ_LINES-1];
  logic [95:0] idx_mem [0:IDX_LINES-1];

  string set_names [SETS] = '{"workload", "depth2", "incompressible", "directed"};
  int set_depths [SETS] = '{8, 2, 8, 8};
  int set_blocks [SETS];
  int set_idx_base [SETS];
  int set_in_base [SETS];
  int set_seq_base [SETS];
  bit set_loaded [SETS];
  int in_cursor;
  int seq_cursor;
  int idx_cursor;

  // RUN STATE
  string test_name;
  int seed;
  bit failed;
  bit running;
  longint unsigned random_state;
  block_plan_t plans [$];
  int noise_abandon_per_mille;
  int expect_lost;
  int expect_zero_markers;

  // SCOREBOARD
  int edge_count;
  bit pin_low_1;          // rst_core_n sampled low one edge ago
  bit pin_low_2;
  bit in_flight;
  bit waking;
  int wake_cycles;
  block_plan_t current;
  int current_in_first;
  int current_seq_first;
  int current_seq_count;
  int seq_next;
  int position;
  bit abandoned;
  int abandon_ready_cycles;
  int start_edge;
  int plan_next;
  bit start_offered;
  int idle_cycles;
  bit hold_pending;
  logic [12:0] held_lit_len;
  logic [11:0] held_match_len;
  logic [11:0] held_offset;
  logic held_end;

  // LOAD AND TRIGGERS
  bit load_active;
  int load_sent;
  int load_gap;
  int load_done_edge;
  bit abandon_fired;
  bit reset_fired;
  int hold_left;
  int hold_action_at;
  int hold_action;        // 1 abandon, 2 reset
  int reset_left;
  int post_abandon_edge [2];
  int post_abandon_number;
  int post_reset_edge;
  int post_reset_length;
  bit ready_level;
  int ready_run;

  // RESULTS
  int blocks_checked;
  int blocks_lost;
  int zero_markers;
  int sequences_checked;
  int abandons_sent;
  int block_cycles_max [SETS];
  int first_start_edge;
  int last_end_edge;

  // UTILITIES
  task automatic fail(input string message);
    if (!failed) begin
      failed = 1;
      $display("BENCH FAIL: %s (cycle %0d, test %s)", message, edge_count, test_name);
    end
    $finish;
  endtask

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic int below(input int limit);
    return int'(next_random() % limit);
  endfunction

  function automatic string block_name(input block_plan_t plan);
    return $sformatf("%s block %0d (number %0d)", set_names[plan.set_id], plan.index, plan.number);
  endfunction

  // CASE FILES
  task automatic require_file(input string path);
    int descriptor;
    descriptor = $fopen(path, "r");
    if (descriptor == 0)
      fail($sformatf("case file %s is missing", path));
    $fclose(descriptor);
  endtask

  task automatic load_set(input int set_id);
    string stem;
    int blocks;
    int in_lines;
    int seq_lines;
    logic [95:0] entry;
    int in_first;
    int seq_first;
    int seq_count;
    int total;

    if (set_loaded[set_id])
      return;
    stem = {"tests/cases/", set_names[set_id]};
    require_file({stem, "_idx.hex"});
    require_file({stem, "_in.hex"});
    require_file({stem, "_seq.hex"});

    // index first, to place the beats and sequences
    $readmemh({stem, "_idx.hex"}, idx_mem, idx_cursor);
    blocks = 0;
    while (idx_cursor + blocks < IDX_LINES && idx_mem[idx_cursor + blocks] !== '1)
      blocks++;
    if (blocks == 0)
      fail($sformatf("%s_idx.hex holds no blocks", set_names[set_id]));
    in_lines = 0;
    seq_lines = 0;
    for (int block = 0; block < blocks; block++) begin
      entry = idx_mem[idx_cursor + block];
      if (int'(entry[79:64]) != BLOCK_BEATS)
        fail($sformatf("%s block %0d has %0d beats", set_names[set_id], block, entry[79:64]));
      if (entry[47:32] == 0)
        fail($sformatf("%s block %0d has no sequences", set_names[set_id], block));
      if (int'(entry[95:80]) + BLOCK_BEATS > in_lines)
        in_lines = int'(entry[95:80]) + BLOCK_BEATS;
      if (int'(entry[63:48]) + int'(entry[47:32]) > seq_lines)
        seq_lines = int'(entry[63:48]) + int'(entry[47:32]);
    end
    if (in_cursor + in_lines > IN_LINES || seq_cursor + seq_lines > SEQ_LINES)
      fail($sformatf("case set %s is larger than the bench memories", set_names[set_id]));

    $readmemh({stem, "_in.hex"}, in_mem, in_cursor);
    $readmemh({stem, "_seq.hex"}, seq_mem, seq_cursor);
    set_idx_base[set_id] = idx_cursor;
    set_in_base[set_id] = in_cursor;
    set_seq_base[set_id] = seq_cursor;
    set_blocks[set_id] = blocks;

    // every block whole, with one end marker, covering 4096 bytes
    for (int block = 0; block < blocks; block++) begin
      entry = idx_mem[idx_cursor + block];
      in_first = in_cursor + int'(entry[95:80]);
      seq_first = seq_cursor + int'(entry[63:48]);
      seq_count = int'(entry[47:32]);
      if (in_mem[in_first] === IN_EMPTY || in_mem[in_first + BLOCK_BEATS - 1] === IN_EMPTY)
        fail($sformatf("%s_in.hex is short at block %0d", set_names[set_id], block));
      total = 0;
      for (int line = 0; line < seq_count; line++) begin
        if (seq_mem[seq_first + line] === '1)
          fail($sformatf("%s_seq.hex is short at block %0d", set_names[set_id], block));
        if ((seq_mem[seq_first + line][43:40] != 0) != (line == seq_count - 1))
          fail($sformatf("%s_seq.hex block %0d has its end marker out of place", set_names[set_id], block));
        total += int'(seq_mem[seq_first + line][39:24]) + int'(seq_mem[seq_first + line][23:12]);
      end
      if (total != BLOCK_BYTES)
        fail($sformatf("%s_seq.hex block %0d covers %0d bytes", set_names[set_id], block, total));
    end

    idx_cursor += blocks;
    in_cursor += in_lines;
    seq_cursor += seq_lines;
    set_loaded[set_id] = 1;
  endtask

  // PLANS
  function automatic block_plan_t plain_plan(input int set_id, input int index, input int number);
    block_plan_t plan;
    plan.set_id = set_id;
    plan.index = index;
    plan.number = number % 16;
    plan.depth = set_depths[set_id];
    plan.start_delay = -1;
    plan.load_mode = LOAD_BACK_TO_BACK;
    plan.first_gap = 0;
    plan.ready_mode = READY_ALWAYS;
    plan.ready_percent = 100;
    plan.abandon_mode = ABANDON_NONE;
    plan.abandon_after = 0;
    plan.abandon_wait = 0;
    plan.reset_mode = RESET_NONE;
    plan.reset_after = 0;
    plan.reset_wait = 0;
    plan.reset_length = 1;
    return plan;
  endfunction

  function automatic int sequences_of(input int set_id, input int index);
    return int'(idx_mem[set_idx_base[set_id] + index][47:32]);
  endfunction

  task automatic build_whole_set(input int set_id);
    load_set(set_id);
    for (int index = 0; index < set_blocks[set_id]; index++)
      plans.push_back(plain_plan(set_id, index, index));
  endtask

  task automatic build_backpressure();
    block_plan_t plan;
    load_set(SET_DIRECTED);
    load_set(SET_WORKLOAD);
    for (int index = 0; index < set_blocks[SET_DIRECTED]; index++) begin
      plan = plain_plan(SET_DIRECTED, index, plans.size());
      plan.load_mode = (index % 2 == 0) ? LOAD_RANDOM : LOAD_BURSTS;
      plan.ready_mode = (index % 3 == 2) ? READY_BURSTS : READY_RANDOM;
      plan.ready_percent = 25 + 20 * (index % 3);
      plan.start_delay = (index % 2 == 0) ? -1 : 3 * index;
      plan.first_gap = index;
      plans.push_back(plan);
    end
    for (int index = 0; index < 4; index++) begin
      plan = plain_plan(SET_WORKLOAD, index, plans.size());
      plan.load_mode = LOAD_RANDOM;
      plan.ready_mode = (index % 2 == 0) ? READY_RANDOM : READY_BURSTS;
      plan.ready_percent = 40;
      plans.push_back(plan);
    end
    noise_abandon_per_mille = 5;
  endtask

  // Text then zeros with slow loads, so the search runs into the loaded-word counter.
  task automatic build_r6();
    block_plan_t plan;
    load_set(SET_DIRECTED);
    plans.push_back(plain_plan(SET_DIRECTED, DIRECTED_TEXT, 0));
    plan = plain_plan(SET_DIRECTED, DIRECTED_ZEROS, 1);
    plan.load_mode = LOAD_LONG_GAPS;
    plans.push_back(plan);
    plan = plain_plan(SET_DIRECTED, DIRECTED_TEXT, 2);
    plan.load_mode = LOAD_LONG_GAPS;
    plans.push_back(plan);
    plan = plain_plan(SET_DIRECTED, DIRECTED_ZEROS, 3);
    plan.load_mode = LOAD_BURSTS;
    plan.first_gap = 200;
    plans.push_back(plan);
    plan = plain_plan(SET_DIRECTED, DIRECTED_LOG, 4);
    plan.load_mode = LOAD_LONG_GAPS;
    plans.push_back(plan);
  endtask

  task automatic build_abandon();
    block_plan_t plan;
    load_set(SET_WORKLOAD);
    load_set(SET_DIRECTED);
    load_set(SET_INCOMPRESSIBLE);

    // mid-search, then a whole block under wrong-number abandons
    plan = plain_plan(SET_WORKLOAD, 4, 13);
    plan.abandon_mode = ABANDON_SEARCH;
    plan.abandon_after = sequences_of(SET_WORKLOAD, 4) / 4;
    plans.push_back(plan);
    plan = plain_plan(SET_WORKLOAD, 0, 14);
    plan.abandon_mode = ABANDON_AFTER_END;
    plan.abandon_wait = 6;
    plans.push_back(plan);

    // late abandons land while idle, then on the next start
    plan = plain_plan(SET_WORKLOAD, 1, 15);
    plan.start_delay = 12;
    plan.abandon_mode = ABANDON_AFTER_END;
    plan.abandon_wait = 3;
    plans.push_back(plan);

    // abandon while a sequence or the end marker is held
    plan = plain_plan(SET_WORKLOAD, 5, 0);
    plan.abandon_mode = ABANDON_HELD_SEQUENCE;
    plan.abandon_after = sequences_of(SET_WORKLOAD, 5) / 3;
    plans.push_back(plan);
    plan = plain_plan(SET_WORKLOAD, 3, 1);
    plan.abandon_mode = ABANDON_HELD_END;
    plans.push_back(plan);

    // abandon early in the search, and in a long literal run
    plan = plain_plan(SET_DIRECTED, DIRECTED_ZEROS, 2);
    plan.abandon_mode = ABANDON_SEARCH;
    plans.push_back(plan);
    plans.push_back(plain_plan(SET_DIRECTED, DIRECTED_TEXT, 3));
    plan = plain_plan(SET_INCOMPRESSIBLE, 0, 4);
    plan.abandon_mode = ABANDON_SEARCH;
    plan.abandon_wait = 300;
    plans.push_back(plan);
    plans.push_back(plain_plan(SET_WORKLOAD, 6, 5));

    noise_abandon_per_mille = 20;
    expect_zero_markers = 4;
  endtask

  task automatic build_reset();
    block_plan_t plan;
    load_set(SET_DIRECTED);
    load_set(SET_WORKLOAD);

    // one-cycle pulse mid-search, the next start waiting on start_ready
    plan = plain_plan(SET_DIRECTED, DIRECTED_TEXT, 0);
    plan.reset_mode = RESET_SEARCH;
    plan.reset_after = sequences_of(SET_DIRECTED, DIRECTED_TEXT) / 3;
    plans.push_back(plan);
    plans.push_back(plain_plan(SET_DIRECTED, DIRECTED_LOG, 1));

    // pulse at load beat 100, then a zero block over the stale window
    plan = plain_plan(SET_WORKLOAD, 1, 2);
    plan.reset_mode = RESET_LOAD;
    plan.reset_after = 100;
    plans.push_back(plan);
    plans.push_back(plain_plan(SET_DIRECTED, DIRECTED_ZEROS, 3));

    // pulse while a sequence is held
    plan = plain_plan(SET_WORKLOAD, 4, 4);
    plan.reset_mode = RESET_HELD_SEQUENCE;
    plan.reset_after = 40;
    plans.push_back(plan);
    plans.push_back(plain_plan(SET_WORKLOAD, 0, 5));

    // four-cycle reset with the start held high throughout
    plan = plain_plan(SET_WORKLOAD, 5, 6);
    plan.reset_mode = RESET_SEARCH;
    plan.reset_after = 100;
    plan.reset_length = 4;
    plans.push_back(plan);

    // reset while idle, between two blocks
    plan = plain_plan(SET_WORKLOAD, 3, 7);
    plan.reset_mode = RESET_IDLE;
    plan.reset_wait = 3;
    plans.push_back(plan);
    plan = plain_plan(SET_DIRECTED, DIRECTED_RECORD, 8);
    plan.start_delay = 6;
    plans.push_back(plan);

    noise_abandon_per_mille = 5;
    expect_lost = 4;
  endtask

  task automatic build_random();
    block_plan_t plan;
    int pick;
    int count;
    load_set(SET_WORKLOAD);
    load_set(SET_DEPTH2);
    load_set(SET_DIRECTED);
    load_set(SET_INCOMPRESSIBLE);

    for (int block = 0; block < 6; block++) begin
      pick = below(16);
      if (pick < 7)
        plan = plain_plan(SET_WORKLOAD, below(set_blocks[SET_WORKLOAD]), block);
      else if (pick < 11)
        plan = plain_plan(SET_DEPTH2, below(set_blocks[SET_DEPTH2]), block);
      else if (pick < 15)
        plan = plain_plan(SET_DIRECTED, below(set_blocks[SET_DIRECTED]), block);
      else
        plan = plain_plan(SET_INCOMPRESSIBLE, below(set_blocks[SET_INCOMPRESSIBLE]), block);
      count = sequences_of(plan.set_id, plan.index);

      plan.start_delay = below(2) == 0 ? -1 : below(30);
      plan.load_mode = below(4);
      plan.first_gap = below(4) == 0 ? below(40) : 0;
      plan.ready_mode = below(3);
      plan.ready_percent = 20 + below(81);

      pick = below(12);
      if (pick < 2) begin
        plan.abandon_mode = ABANDON_SEARCH;
        plan.abandon_after = below(count / 2 + 1);
        plan.abandon_wait = below(200);
      end else if (pick == 2) begin
        plan.abandon_mode = ABANDON_HELD_SEQUENCE;
        plan.abandon_after = below(count / 2 + 1);
      end else if (pick == 3) begin
        plan.abandon_mode = ABANDON_HELD_END;
      end else if (pick == 4) begin
        plan.abandon_mode = ABANDON_AFTER_END;
        plan.abandon_wait = below(20);
      end else begin
        pick = below(10);
        if (pick == 0) begin
          plan.reset_mode = RESET_SEARCH;
          plan.reset_after = below(count / 2 + 1);
          plan.reset_wait = below(100);
          plan.reset_length = below(3) == 0 ? 1 + below(5) : 1;
        end else if (pick == 1) begin
          plan.reset_mode = RESET_LOAD;
          plan.reset_after = below(BLOCK_BEATS);
        end else if (pick == 2) begin
          plan.reset_mode = RESET_HELD_SEQUENCE;
          plan.reset_after = below(count / 2 + 1);
        end else if (pick == 3) begin
          plan.reset_mode = RESET_IDLE;
          plan.reset_wait = below(10);
        end
      end

      // the start after an idle reset waits for it
      if (plans.size() > 0 && plans[plans.size() - 1].reset_mode == RESET_IDLE)
        plan.start_delay = plans[plans.size() - 1].reset_wait + 2 + below(8);
      plans.push_back(plan);
    end
    noise_abandon_per_mille = below(3) * 5;
  endtask

  // SEQUENCE CHECK
  task automatic finish_block(input bit zero_marker);
    int cycles;
    cycles = edge_count - start_edge;
    in_flight = 0;
    idle_cycles = 0;
    last_end_edge = edge_count;
    if (load_active)
      fail($sformatf("%s ended after %0d of its load beats", block_name(current), load_sent));
    if (zero_marker) begin
      zero_markers++;
      $display("%s abandoned after %0d sequences, end marker after %0d cycles", block_name(current), seq_next, cycles);
    end else begin
      blocks_checked++;
      if (cycles > block_cycles_max[current.set_id])
        block_cycles_max[current.set_id] = cycles;
      // The goal holds for the workload with the sequence output always ready, as the workload run drives it.
      if (test_name == "workload" && cycles > GOAL_BLOCK_CYCLES)
        fail($sformatf("%s took %0d cycles, above the goal of %0d", block_name(current), cycles, GOAL_BLOCK_CYCLES));
      if (abandoned)
        $display("%s done: %0d sequences in %0d cycles, abandon taken after its last sequence",
                 block_name(current), seq_next + 1, cycles);
      else
        $display("%s done: %0d sequences in %0d cycles", block_name(current), seq_next + 1, cycles);
    end

    if (current.abandon_mode == ABANDON_AFTER_END) begin
      post_abandon_number = current.number;
      post_abandon_edge[0] = edge_count;
      post_abandon_edge[1] = edge_count + current.abandon_wait;
    end
    if (current.reset_mode == RESET_IDLE) begin
      post_reset_edge = edge_count + current.reset_wait;
      post_reset_length = current.reset_length;
    end
  endtask

  task automatic check_sequence();
    logic [43:0] expected;
    int expected_end;
    int expected_lit;
    int expected_match;
    int expected_offset;
    int match_start;
    string where;

    where = $sformatf("%s sequence %0d", block_name(current), seq_next);
    if (seq_next >= current_seq_count)
      fail($sformatf("%s: the model's %0d sequences are used up", where, current_seq_count));
    expected = seq_mem[current_seq_first + seq_next];
    expected_end = int'(expected[43:40] != 0);
    expected_lit = int'(expected[39:24]);
    expected_match = int'(expected[23:12]);
    expected_offset = int'(expected[11:0]);

    if ($isunknown({seq_end, seq_lit_len, seq_match_len, seq_offset}))
      fail($sformatf("%s has unknown bits", where));

    if (seq_end) begin
      if (seq_match_len != 0 || seq_offset != 0)
        fail($sformatf("%s: end marker with match length %0d and offset %0d", where, seq_match_len, seq_offset));
      if (abandoned && seq_lit_len == 0) begin
        finish_block(1);
        return;
      end
      if (!abandoned && seq_lit_len == 0 && expected_lit != 0)
        fail($sformatf("%s: end marker of zero literals with no abandon for this block", where));
      if (position + int'(seq_lit_len) != BLOCK_BYTES)
        fail($sformatf("%s: end marker with %0d literals leaves the block at %0d bytes, not %0d",
                       where, seq_lit_len, position + int'(seq_lit_len), BLOCK_BYTES));
    end else begin
      match_start = position + int'(seq_lit_len);
      if (int'(seq_match_len) < MIN_MATCH || int'(seq_match_len) > MAX_MATCH)
        fail($sformatf("%s: match length %0d", where, seq_match_len));
      if (seq_offset == 0 || int'(seq_offset) > match_start)
        fail($sformatf("%s: offset %0d for a match at %0d", where, seq_offset, match_start));
      if (match_start > LAST_MATCH_START || match_start + int'(seq_match_len) > BLOCK_BYTES - LAST_LITERALS)
        fail($sformatf("%s: match of %0d bytes at %0d breaks the end rules", where, seq_match_len, match_start));
    end

    if (int'(seq_end) != expected_end || int'(seq_lit_len) != expected_lit || int'(seq_match_len) != expected_match
        || int'(seq_offset) != expected_offset)
      fail($sformatf("%s: got lit %0d match %0d offset %0d end %0d, expected lit %0d match %0d offset %0d end %0d",
                     where, seq_lit_len, seq_match_len, seq_offset, seq_end,
                     expected_lit, expected_match, expected_offset, expected_end));

    sequences_checked++;
    if (seq_end) begin
      finish_block(0);
    end else begin
      position += int'(seq_lit_len) + int'(seq_match_len);
      seq_next++;
    end
  endtask

  task automatic begin_block();
    logic [95:0] entry;
    if (plan_next >= plans.size())
      fail("start taken with no block offered");
    current = plans[plan_next];
    plan_next++;
    start_offered = 0;
    entry = idx_mem[set_idx_base[current.set_id] + current.index];
    current_in_first = set_in_base[current.set_id] + int'(entry[95:80]);
    current_seq_first = set_seq_base[current.set_id] + int'(entry[63:48]);
    current_seq_count = int'(entry[47:32]);
    in_flight = 1;
    start_edge = edge_count;
    if (first_start_edge < 0)
      first_start_edge = edge_count;
    seq_next = 0;
    position = 0;
    abandoned = 0;
    abandon_ready_cycles = 0;
    load_active = 1;
    load_sent = 0;
    load_gap = current.first_gap;
    load_done_edge = -1;
    abandon_fired = 0;
    reset_fired = 0;
    hold_left = 0;
  endtask

  task automatic lose_block();
    if (in_flight) begin
      blocks_lost++;
      $display("%s lost to a reset after %0d sequences and %0d load beats", block_name(current), seq_next, load_sent);
    end
    in_flight = 0;
    load_active = 0;
    idle_cycles = 0;
    hold_left = 0;
    waking = 1;
    wake_cycles = 0;
  endtask

  // MONITOR
  // rst_core_n is taken into a register at the partition's port, so a low sample at one edge
  // clears the partition at the next. Transfers at that next edge are void on both sides.
  always @(posedge clk_core) begin
    bit reset_acts;
    bit reset_held;
    bit was_held;

    edge_count++;
    if (edge_count > RUN_CYCLES_LIMIT)
      fail("watchdog: run did not finish");
    reset_acts = pin_low_1 || edge_count == 1;
    reset_held = pin_low_1 && pin_low_2;
    was_held = hold_pending;
    hold_pending = 0;

    // OUTPUT CHECKS
    if (reset_held) begin
      if (start_ready !== 0 || seq_valid !== 0 || busy !== 0)
        fail($sformatf("in reset: start_ready %b, seq_valid %b, busy %b", start_ready, seq_valid, busy));
    end else if (reset_acts) begin
      if (start_ready === 1 && in_flight)
        fail("start_ready high while a block is in progress");
    end else if (running) begin
      if (busy !== in_flight)
        fail($sformatf("busy is %b while the partition should be %s", busy, in_flight ? "busy" : "idle"));
      // start_ready may rise a few cycles after a reset, and then holds until a start
      if (waking && !in_flight && start_ready === 0) begin
        wake_cycles++;
        if (wake_cycles > WAKE_CYCLES_LIMIT)
          fail($sformatf("start_ready still low %0d cycles after the reset", wake_cycles));
      end else begin
        waking = 0;
        if (start_ready !== !in_flight)
          fail($sformatf("start_ready is %b while the partition should be %s", start_ready, in_flight ? "busy" : "idle"));
      end
      if (!in_flight && seq_valid !== 0)
        fail($sformatf("seq_valid is %b with no block in progress", seq_valid));
      if (in_flight && $isunknown(seq_valid))
        fail("seq_valid is unknown");
      if (seq_valid === 1 && $isunknown({seq_end, seq_lit_len, seq_match_len, seq_offset}))
        fail("sequence fields unknown while seq_valid is high");
      if (was_held) begin
        if (seq_valid !== 1)
          fail("seq_valid fell before the sequence was taken");
        if (seq_lit_len !== held_lit_len || seq_match_len !== held_match_len || seq_offset !== held_offset
            || seq_end !== held_end)
          fail("sequence changed while seq_valid was high and seq_ready low");
      end
      if (in_flight && edge_count - start_edge > BLOCK_CYCLES_LIMIT)
        fail($sformatf("watchdog: %s not finished after %0d cycles", block_name(current), BLOCK_CYCLES_LIMIT));
      if (in_flight && abandoned && seq_ready === 1) begin
        abandon_ready_cycles++;
        if (abandon_ready_cycles > ABANDON_CYCLES_LIMIT)
          fail($sformatf("%s: no end marker within %0d ready cycles of its abandon", block_name(current),
                         ABANDON_CYCLES_LIMIT));
      end
    end

    // TRANSFERS
    if (reset_acts) begin
      lose_block();
    end else if (running) begin
      if (seq_valid === 1 && seq_ready === 1) begin
        if (!in_flight)
          fail("sequence taken with no block in progress");
        check_sequence();
      end
      if (abandon_valid === 1) begin
        abandons_sent++;
        if (in_flight && int'(abandon_block) == current.number && !abandoned)
          abandoned = 1;
      end
      if (start_valid === 1 && start_ready === 1) begin
        if (in_flight)
          fail("start taken while busy");
        begin_block();
      end else if (!in_flight) begin
        idle_cycles++;
      end
      if (seq_valid === 1 && seq_ready === 0) begin
        hold_pending = 1;
        held_lit_len = seq_lit_len;
        held_match_len = seq_match_len;
        held_offset = seq_offset;
        held_end = seq_end;
      end
    end

    pin_low_2 = pin_low_1;
    pin_low_1 = (rst_core_n === 0);
  end

  // DRIVER
  function automatic int next_load_gap(input int mode);
    case (mode)
      LOAD_RANDOM: return below(2) == 0 ? 0 : 1 + below(4);
      LOAD_LONG_GAPS: return 16 + below(49);
      LOAD_BURSTS: return below(16) == 0 ? 100 + below(500) : 0;
      default: return 0;
    endcase
  endfunction

  task automatic pulse_reset(input int length);
    reset_left = length;
  endtask

  task automatic start_hold(input int action);
    hold_left = 6;
    hold_action_at = 3;
    hold_action = action;
  endtask

  always @(negedge clk_core) begin
    bit abandon_now;
    int abandon_number;
    int candidate;
    block_plan_t plan;

    if (running) begin
      abandon_now = 0;
      abandon_number = 0;

      // BLOCK TRIGGERS
      if (in_flight && load_done_edge >= 0 && edge_count >= load_done_edge && hold_left == 0) begin
        if (!abandon_fired && current.abandon_mode == ABANDON_SEARCH && seq_next >= current.abandon_after
            && edge_count - load_done_edge >= current.abandon_wait) begin
          abandon_fired = 1;
          abandon_now = 1;
          abandon_number = current.number;
        end
        if (!abandon_fired && current.abandon_mode == ABANDON_HELD_SEQUENCE && seq_next >= current.abandon_after
            && seq_valid === 1 && seq_end === 0) begin
          abandon_fired = 1;
          start_hold(1);
        end
        if (!abandon_fired && current.abandon_mode == ABANDON_HELD_END && seq_valid === 1 && seq_end === 1) begin
          abandon_fired = 1;
          start_hold(1);
        end
        if (!reset_fired && current.reset_mode == RESET_SEARCH && seq_next >= current.reset_after
            && edge_count - load_done_edge >= current.reset_wait) begin
          reset_fired = 1;
          pulse_reset(current.reset_length);
        end
        if (!reset_fired && current.reset_mode == RESET_HELD_SEQUENCE && seq_next >= current.reset_after
            && seq_valid === 1) begin
          reset_fired = 1;
          start_hold(2);
        end
      end
      if (in_flight && !reset_fired && current.reset_mode == RESET_LOAD && load_sent >= current.reset_after) begin
        reset_fired = 1;
        pulse_reset(current.reset_length);
      end
      if (edge_count == post_reset_edge)
        pulse_reset(post_reset_length);
      if (edge_count == post_abandon_edge[0] || edge_count == post_abandon_edge[1]) begin
        abandon_now = 1;
        abandon_number = post_abandon_number;
      end

      // SEQ_READY
      if (hold_left > 0) begin
        seq_ready = 0;
        hold_left--;
        if (hold_left == hold_action_at) begin
          if (hold_action == 1) begin
            abandon_now = 1;
            abandon_number = current.number;
          end else begin
            pulse_reset(1);
          end
        end
      end else begin
        case (in_flight ? current.ready_mode : READY_RANDOM)
          READY_ALWAYS: seq_ready = 1;
          READY_RANDOM: seq_ready = below(100) < (in_flight ? current.ready_percent : 50);
          default: begin
            if (ready_run == 0) begin
              ready_level = !ready_level;
              ready_run = ready_level ? 1 + below(30) : 1 + below(60);
            end
            ready_run--;
            seq_ready = ready_level;
          end
        endcase
      end

      // RESET PIN
      if (reset_left > 0) begin
        rst_core_n = 0;
        reset_left--;
      end else begin
        rst_core_n = 1;
      end

      // START
      if (!start_offered && plan_next < plans.size()) begin
        plan = plans[plan_next];
        if (plan.start_delay < 0 || (!in_flight && idle_cycles >= plan.start_delay)) begin
          start_offered = 1;
          start_block = plan.number[3:0];
          cfg_depth = plan.depth[3:0];
        end
      end
      start_valid = start_offered;
      if (!start_offered) begin
        start_block = 4'(below(16));
        cfg_depth = 4'(1 + below(8));
      end

      // LOAD
      load_valid = 0;
      load_data = {next_random(), next_random(), next_random(), next_random()};
      if (load_active) begin
        if (load_gap > 0) begin
          load_gap--;
        end else begin
          load_valid = 1;
          load_data = in_mem[current_in_first + load_sent];
          load_sent++;
          load_gap = next_load_gap(current.load_mode);
          if (load_sent == BLOCK_BEATS) begin
            load_active = 0;
            load_done_edge = edge_count + 1;
          end
        end
      end

      // ABANDON
      if (!abandon_now && noise_abandon_per_mille > 0 && below(1000) < noise_abandon_per_mille) begin
        candidate = below(16);
        if (!(in_flight && candidate == current.number)
            && !(start_offered && start_ready === 1 && candidate == int'(start_block))) begin
          abandon_now = 1;
          abandon_number = candidate;
        end
      end
      abandon_valid = abandon_now;
      abandon_block = abandon_now ? abandon_number[3:0] : 4'(below(16));

      scan_in = 4'(below(16));
    end
  end

  // SCENARIO
  initial begin
    failed = 0;
    running = 0;
    edge_count = 0;
    pin_low_1 = 0;
    pin_low_2 = 0;
    in_flight = 0;
    waking = 1;
    wake_cycles = 0;
    plan_next = 0;
    start_offered = 0;
    idle_cycles = 0;
    hold_pending = 0;
    load_active = 0;
    load_sent = 0;
    load_done_edge = -1;
    hold_left = 0;
    reset_left = 0;
    post_abandon_edge = '{-1, -1};
    post_reset_edge = -1;
    ready_level = 0;
    ready_run = 0;
    blocks_checked = 0;
    blocks_lost = 0;
    zero_markers = 0;
    sequences_checked = 0;
    abandons_sent = 0;
    block_cycles_max = '{0, 0, 0, 0};
    first_start_edge = -1;
    last_end_edge = 0;
    noise_abandon_per_mille = 0;
    expect_lost = 0;
    expect_zero_markers = 0;
    in_cursor = 0;
    seq_cursor = 0;
    idx_cursor = 0;
    set_loaded = '{0, 0, 0, 0};
    foreach (in_mem[line]) in_mem[line] = IN_EMPTY;
    foreach (seq_mem[line]) seq_mem[line] = '1;
    foreach (idx_mem[line]) idx_mem[line] = '1;

    // idle inputs, reset held from the start
    rst_core_n = 0;
    cfg_depth = 8;
    start_valid = 0;
    start_block = 0;
    load_valid = 0;
    load_data = 0;
    abandon_valid = 0;
    abandon_block = 0;
    seq_ready = 0;
    scan_en = 0;
    scan_in = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ longint'(seed);
    void'(next_random());

    case (test_name)
      "workload": build_whole_set(SET_WORKLOAD);
      "depth2": build_whole_set(SET_DEPTH2);
      "directed": build_whole_set(SET_DIRECTED);
      "incompressible": build_whole_set(SET_INCOMPRESSIBLE);
      "backpressure": build_backpressure();
      "r6": build_r6();
      "abandon": build_abandon();
      "reset": build_reset();
      "random": begin
        build_random();
        expect_lost = -1;
        expect_zero_markers = -1;
      end
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    $display("test %s, seed %0d: %0d blocks", test_name, seed, plans.size());

    reset_left = INITIAL_RESET_CYCLES;
    running = 1;

    while (plan_next < plans.size() || in_flight || start_offered)
      @(negedge clk_core);
    repeat (64) @(negedge clk_core);

    // RESULTS
    if (blocks_checked + blocks_lost + zero_markers != plans.size())
      fail($sformatf("%0d blocks planned, but %0d checked, %0d lost and %0d abandoned",
                     plans.size(), blocks_checked, blocks_lost, zero_markers));
    if (expect_lost >= 0 && blocks_lost != expect_lost)
      fail($sformatf("%0d blocks lost to resets, the test needs %0d", blocks_lost, expect_lost));
    if (expect_zero_markers >= 0 && zero_markers != expect_zero_markers)
      fail($sformatf("%0d blocks ended by an abandon, the test needs %0d", zero_markers, expect_zero_markers));

    $display("%0d blocks checked, %0d lost to resets, %0d abandoned, %0d sequences, %0d abandons sent",
             blocks_checked, blocks_lost, zero_markers, sequences_checked, abandons_sent);
    if (test_name == "workload") begin
      $display("FIGURE block_cycles_max %0d", block_cycles_max[SET_WORKLOAD]);
    end
    if (test_name == "incompressible")
      $display("FIGURE incompressible_block_cycles_max %0d", block_cycles_max[SET_INCOMPRESSIBLE]);
    $display("FIGURE cycles %0d", last_end_edge - first_start_edge);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
