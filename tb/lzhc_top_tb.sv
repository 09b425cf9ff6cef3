`timescale 1ns/1ps

module lzhc_top_tb;
  import lzhc_top_lz4::*;

  localparam int BLOCK_BEATS = 256;
  localparam int RESET_QUIET = 95;     // 48 pending + 48 internal, less one cycle of counting slack
  localparam real REG_ACK_BLOCKED_NS = 40.0; // three clk_reg cycles to learn of a core reset, one to see the rise

  localparam logic [15:0] ID = 16'h0000;
  localparam logic [15:0] DEPTH = 16'h0004;
  localparam logic [15:0] STATUS = 16'h0008;
  localparam logic [15:0] BLOCKS_IN = 16'h000c;
  localparam logic [15:0] BLOCKS_OUT = 16'h0010;
  localparam logic [15:0] RAW_BLOCKS = 16'h0014;
  localparam logic [15:0] SHORT_BLOCKS = 16'h0018;
  localparam logic [15:0] CUT_BLOCKS = 16'h001c;
  localparam logic [15:0] BYTES_OUT = 16'h0020;
  localparam logic [31:0] ID_VALUE = 32'h4c5a4843;

  // PORTS
  logic clk_core = 1'b0;
  logic clk_reg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_reg_n = 1'b0;
  logic in_valid = 1'b0;
  logic in_ready;
  logic [127:0] in_data = '0;
  logic in_last = 1'b0;
  logic out_valid;
  logic out_ready = 1'b0;
  logic [127:0] out_data;
  logic out_first;
  logic out_last;
  logic [4:0] out_bytes;
  logic out_raw;
  logic reg_req = 1'b0;
  logic reg_ack;
  logic reg_write = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic [31:0] reg_rdata;
  logic scan_en = 1'b0;
  logic [20:0] scan_in = '0;
  logic [20:0] scan_out;

  lzhc_top dut (
    .clk_core(clk_core),
    .clk_reg(clk_reg),
    .rst_core_n(rst_core_n),
    .rst_reg_n(rst_reg_n),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .in_last(in_last),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_first(out_first),
    .out_last(out_last),
    .out_bytes(out_bytes),
    .out_raw(out_raw),
    .reg_req(reg_req),
    .reg_ack(reg_ack),
    .reg_write(reg_write),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // CLOCKS
  real period_ns = 1.176;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.176;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    #3.3;
    forever #5 clk_reg = ~clk_reg;
  end

  // FAILURE REPORTING
  int errors = 0;
  bit verbose = 1'b0;
  string test_name = "workload";
  longint cycle = 0;
  longint cycle_limit = 400000;
  longint progress_limit = 0;   // cycles without an output beat while blocks are in flight, 0 for none
  longint progress_cycle = 0;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL: %s at cycle %0d (%0t)", message, cycle, $time);
    if (errors >= 5) begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      $finish;
    end
  endtask

  // RANDOM NUMBERS
  // A bench-owned xorshift keeps the stimulus equal in every simulator.
  logic [31:0] seed_state = 32'h1234_5678;

  function automatic logic [31:0] next_random();
    seed_state ^= seed_state << 13;
    seed_state ^= seed_state >> 17;
    seed_state ^= seed_state << 5;
    return seed_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(next_random() % limit);
  endfunction

  // CASE FILES
  typedef struct {
    int in_first;
    int in_beats;
    int out_first;
    int out_beats;
  } case_block_t;

  logic [127:0] case_in[$];
  logic [135:0] case_out[$];
  case_block_t case_blocks[$];
  int set_blocks = 0;

  task automatic read_hex(input string path, input int digits, inout logic [135:0] lines[$]);
    int fd = 0;
    string line;
    string text;
    logic [135:0] value = '0;

    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail($sformatf("case file %s is missing", path));
      $finish;
    end
    while ($fgets(line, fd) != 0) begin
      text = "";
      for (int i = 0; i < line.len(); i++)
        if (line[i] != " " && line[i] != "\n" && line[i] != "\r" && line[i] != "\t")
          text = {text, string'(line[i])};
      if (text.len() == 0 || (text.len() >= 2 && text.substr(0, 1) == "//"))
        continue;
      if (text.len() != digits || $sscanf(text, "%h", value) != 1) begin
        fail($sformatf("%s: line '%s' is not %0d hex digits", path, text, digits));
        $finish;
      end
      lines.push_back(value);
    end
    $fclose(fd);
  endtask

  // Loads one set and returns the number of its first block in case_blocks.
  task automatic load_set(input string name, output int base);
    logic [135:0] index_lines[$];
    logic [135:0] in_lines[$];
    logic [135:0] out_lines[$];
    case_block_t entry;
    int in_base;
    int out_base;

    read_hex({"tests/cases/", name, "_idx.hex"}, 24, index_lines);
    read_hex({"tests/cases/", name, "_in.hex"}, 32, in_lines);
    read_hex({"tests/cases/", name, "_out.hex"}, 34, out_lines);
    in_base = case_in.size();
    out_base = case_out.size();
    base = case_blocks.size();
    set_blocks = index_lines.size();
    foreach (in_lines[i])
      case_in.push_back(in_lines[i][127:0]);
    foreach (out_lines[i])
      case_out.push_back(out_lines[i]);
    foreach (index_lines[i]) begin
      entry.in_first = in_base + int'(index_lines[i][95:80]);
      entry.in_beats = int'(index_lines[i][79:64]);
      entry.out_first = out_base + int'(index_lines[i][31:16]);
      entry.out_beats = int'(index_lines[i][15:0]);
      if (entry.in_beats != BLOCK_BEATS || entry.in_first + BLOCK_BEATS > case_in.size() ||
          entry.out_beats == 0 || entry.out_first + entry.out_beats > case_out.size()) begin
        fail($sformatf("%s block %0d: index line points outside the case files", name, i));
        $finish;
      end
      case_blocks.push_back(entry);
    end
    if (index_lines.size() == 0) begin
      fail($sformatf("%s: no blocks in the index", name));
      $finish;
    end
  endtask

  // INPUT SOURCE
  typedef struct {
    logic [127:0] data;
    logic last;
    int block;   // case block, or -1
    int beat;
    int want_raw;   // crafted blocks: 1 raw, 0 compressed, -1 free
    int want_bytes; // crafted blocks: LZ4 size, or -1
  } item_t;

  item_t send_q[$];
  int send_pos = 0;
  int stop_at = 1 << 30;
  int gap_percent = 0;

  task automatic queue_block(input int block, input int first_beat = 0, input int beats = BLOCK_BEATS,
                             input bit last = 1'b1);
    item_t item;

    for (int i = 0; i < beats; i++) begin
      item.data = case_in[case_blocks[block].in_first + first_beat + i];
      item.last = last && i == beats - 1;
      item.block = block;
      item.beat = first_beat + i;
      item.want_raw = -1;
      item.want_bytes = -1;
      send_q.push_back(item);
    end
  endtask

  // The case sets hold the model's bytes at their own depth, so a block sent at another depth is
  // checked by decoding only.
  task automatic queue_block_decoded(input int block);
    int first;

    first = send_q.size();
    queue_block(block);
    for (int i = first; i < send_q.size(); i++)
      send_q[i].block = -1;
  endtask

  task automatic queue_random_beats(input int beats, input bit last);
    item_t item;

    for (int i = 0; i < beats; i++) begin
      item.data = {next_random(), next_random(), next_random(), next_random()};
      item.last = last && i == beats - 1;
      item.block = -1;
      item.beat = i;
      item.want_raw = -1;
      item.want_bytes = -1;
      send_q.push_back(item);
    end
  endtask

  // CRAFTED BLOCKS
  byte unsigned crafted[BLOCK_BEATS * 16];

  task automatic queue_crafted(input int want_raw, input int want_bytes);
    item_t item;

    for (int beat = 0; beat < BLOCK_BEATS; beat++) begin
      for (int i = 0; i < 16; i++)
        item.data[8 * i +: 8] = crafted[16 * beat + i];
      item.last = beat == BLOCK_BEATS - 1;
      item.block = -1;
      item.beat = beat;
      item.want_raw = want_raw;
      item.want_bytes = want_bytes;
      send_q.push_back(item);
    end
  endtask

  task automatic fill_random();
    foreach (crafted[i])
      crafted[i] = 8'(1 + next_random() % 255);
  endtask

  // Copies four bytes and makes the byte after the copy differ, so the match is exactly four long.
  task automatic copy_four(input int from, input int to);
    for (int i = 0; i < 4; i++)
      crafted[to + i] = crafted[from + i];
    if (crafted[to + 4] == crafted[from + 4])
      crafted[to + 4] = crafted[from + 4] ^ 8'h5a;
  endtask

  function automatic int literal_extra(input int length);
    return length < 15 ? 0 : 1 + (length - 15) / 255;
  endfunction

  function automatic int match_extra(input int length);
    return length < 19 ? 0 : 1 + (length - 19) / 255;
  endfunction

  // Random literals, then zeros: one sequence of the literals and the first zero with a match at
  // offset 1 up to byte 4,091, and the five last literals.
  function automatic int zeros_block_bytes(input int literals);
    return 1 + literal_extra(literals + 1) + literals + 1 + 2 + match_extra(4090 - literals) + 1 + 5;
  endfunction

  task automatic queue_literals_then_zeros(input int literals);
    fill_random();
    for (int i = literals; i < BLOCK_BEATS * 16; i++)
      crafted[i] = 8'h00;
    queue_crafted(0, zeros_block_bytes(literals));
  endtask

  // 4,077 literals and a four-byte match cost exactly 4,096 bytes, so the block turns raw on a
  // sequence that is not its last. A second match at 4,081 follows it.
  task automatic queue_late_raw();
    fill_random();
    copy_four(0, 4077);
    copy_four(16, 4081);
    queue_crafted(1, -1);
  endtask

  // Two sequences of 3,015 and 1,081 bytes: the block holds pages when it turns raw on the second.
  task automatic craft_raw_with_pages();
    fill_random();
    copy_four(0, 3000);
    copy_four(8, 4077);
  endtask

  // Eight earlier keys equal to each of positions 4,081 to 4,084, with other bytes, keep the last
  // searches walking full chains when the abandon arrives.
  task automatic queue_raw_with_pages();
    int at;

    craft_raw_with_pages();
    for (int position = 4081; position <= 4084; position++) begin
      for (int k = 1; k <= 8; k++) begin
        at = 2100 + 40 * k + 8 * (position - 4081);
        crafted[at] = crafted[position] ^ 8'(k);
        crafted[at + 1] = crafted[position + 1] ^ 8'(k << 4);
        crafted[at + 2] = crafted[position + 2];
        crafted[at + 3] = crafted[position + 3];
      end
    end
    queue_crafted(1, -1);
  endtask

  // A third sequence, a match right after the second, waits in the FIFO when the block turns raw.
  task automatic queue_raw_with_pages_and_match();
    craft_raw_with_pages();
    if (crafted[24] == crafted[12])
      crafted[24] = crafted[12] ^ 8'h33;
    copy_four(24, 4081);
    queue_crafted(1, -1);
  endtask

  // OUTPUT SINK
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_LOW, READY_BURSTS, READY_COUNTED, READY_WINDOW,
                    READY_LONG_BURSTS} ready_mode_t;

  ready_mode_t ready_mode = READY_ALWAYS;
  int ready_percent = 100;
  int burst_left = 0;
  int stall_beat = -1;   // out_ready is held low before this beat of a block
  int ready_beats = 0;   // beats still to let out in READY_COUNTED
  bit ready_on = 1'b0;
  int ready_high = 50;   // cycles high in READY_WINDOW, the most in READY_LONG_BURSTS
  int ready_low = 20000; // cycles low in READY_WINDOW, the most in READY_LONG_BURSTS

  // SCOREBOARD STATE
  // Each input block is framed here as the design must frame it, and waits for its output.
  typedef struct {
    int block;   // case block whose model output applies, or -1
    int first;   // first beat in taken_log
    int beats;
    bit raw_only;
    int want_raw;
    int want_bytes;
    longint in_cycle;   // cycle of its first beat in
  } frame_t;

  logic [127:0] taken_log[$];
  frame_t expected_q[$];
  int frame_first = 0;
  int frame_beats = 0;
  int frame_block = -1;
  longint frame_in_cycle = 0;
  int frame_beat = 0;
  bit frame_tag_ok = 1'b0;
  bit dropping = 1'b0;

  bit col_open = 1'b0;
  bit col_cut = 1'b0;
  bit col_raw = 1'b0;
  int col_beats = 0;
  frame_t col_frame;
  bytes_t col_bytes;

  // counters as the registers should hold them
  longint blocks_in = 0;
  longint blocks_out = 0;
  longint raw_out = 0;
  longint short_in = 0;
  longint cut_in = 0;
  longint bytes_out = 0;
  longint dropped_beats = 0;
  longint refused_beats = 0;
  longint in_bytes_total = 0;
  longint first_in_cycle = -1;
  longint last_out_cycle = -1;
  longint latencies[$];   // first beat in to last beat out, by output block

  // core reset as seen at the ports
  bit core_quiet = 1'b0;
  int closing = 0;     // edges since the one that sampled rst_core_n low, before the ports close
  int quiet_left = RESET_QUIET;
  int quiet_age = 0;
  int core_resets = 0;
  longint up_cycle = 0;   // cycle in which the ports opened after the last core reset
  bit reg_ack_blocked = 1'b1;
  bit startup = 1'b1;

  logic prev_valid = 1'b0;
  logic prev_ready = 1'b0;
  logic [135:0] prev_beat = '0;

  // stalled output as STATUS bit 6 samples it
  localparam int STALL_LOG = 256;

  bit stalled = 1'b0;              // out_valid high and out_ready low, taken every core cycle
  bit stalled_log[STALL_LOG];      // by core cycle
  longint reg_edge_log[STALL_LOG]; // clk_reg edges seen by each core edge
  longint reg_edges = 0;
  longint reset_seen_cycle = 0;    // last cycle with the core reset pending or active
  int stall_clear_reads = 0;
  int stall_set_reads = 0;
  bit stall_reads_wanted = 1'b0;

  // The count is a flop, so a core edge at the same instant as a clk_reg edge sees the old count, as the
  // bridge's synchronizer sees the old request.
  always @(posedge clk_reg)
    reg_edges <= reg_edges + 1;

  function automatic logic [135:0] expected_beat(input frame_t frame, input int k);
    if (frame.block >= 0 && !frame.raw_only)
      return case_out[case_blocks[frame.block].out_first + k];
    return {k == 0, k == frame.beats - 1, 1'b1, 5'd16, taken_log[frame.first + k]};
  endfunction

  function automatic int expected_beats(input frame_t frame);
    if (frame.block >= 0 && !frame.raw_only)
      return case_blocks[frame.block].out_beats;
    if (frame.raw_only)
      return frame.beats;
    return -1;
  endfunction

  function automatic bytes_t frame_bytes(input frame_t frame);
    bytes_t plain;

    for (int k = 0; k < frame.beats; k++)
      for (int i = 0; i < 16; i++)
        plain.push_back(taken_log[frame.first + k][8 * i +: 8]);
    return plain;
  endfunction

  function automatic bit same_bytes(input bytes_t a, input bytes_t b);
    if (a.size() != b.size())
      return 1'b0;
    foreach (a[i])
      if (a[i] != b[i])
        return 1'b0;
    return 1'b1;
  endfunction

  // INPUT BEAT TAKEN
  task automatic take_input(input item_t item);
    frame_t frame;
    bit full;

    taken_log.push_back(item.data);
    if (first_in_cycle < 0)
      first_in_cycle = cycle;
    in_bytes_total += 16;
    if (dropping) begin
      dropped_beats++;
      if (item.last)
        dropping = 1'b0;
      return;
    end

    if (frame_beats == 0) begin
      frame_first = taken_log.size() - 1;
      frame_in_cycle = cycle;
      frame_block = item.block;
      frame_beat = item.beat;
      frame_tag_ok = item.block >= 0 && item.beat == 0;
    end else if (item.block != frame_block || item.beat != frame_beat + frame_beats) begin
      frame_tag_ok = 1'b0;
    end
    frame_beats++;

    if (item.last || frame_beats == BLOCK_BEATS) begin
      full = frame_beats == BLOCK_BEATS;
      frame.block = frame_tag_ok && full ? frame_block : -1;
      frame.first = frame_first;
      frame.beats = frame_beats;
      frame.raw_only = !full;
      frame.want_raw = full && item.last ? item.want_raw : -1;
      frame.want_bytes = full && item.last ? item.want_bytes : -1;
      frame.in_cycle = frame_in_cycle;
      expected_q.push_back(frame);
      if (verbose)
        $display("%0d: block %0d in, %0d beats", cycle, blocks_in, frame_beats);
      blocks_in++;
      if (!full)
        short_in++;
      if (full && !item.last) begin
        cut_in++;
        dropping = 1'b1;
      end
      frame_beats = 0;
    end
  endtask

  function automatic int next_out_beat();
    return col_open && !col_cut ? col_beats : 0;
  endfunction

  // OUTPUT BEAT TAKEN
  task automatic finish_block();
    bytes_t plain;
    string fault;
    int expected;

    expected = expected_beats(col_frame);
    if (expected >= 0 && col_beats != expected)
      fail($sformatf("output block %0d has %0d beats, expected %0d", blocks_out, col_beats, expected));
    plain = frame_bytes(col_frame);
    if (col_frame.want_raw >= 0 && col_raw != col_frame.want_raw[0])
      fail($sformatf("output block %0d came out %s, the raw rule says %s", blocks_out,
                     col_raw ? "raw" : "compressed", col_frame.want_raw != 0 ? "raw" : "compressed"));
    if (col_frame.want_bytes >= 0 && !col_raw && col_bytes.size() != col_frame.want_bytes)
      fail($sformatf("output block %0d holds %0d bytes, its LZ4 form is %0d", blocks_out,
                     col_bytes.size(), col_frame.want_bytes));
    if (col_raw) begin
      if (!same_bytes(col_bytes, plain))
        fail($sformatf("raw output block %0d (%0d bytes) differs from its %0d input bytes",
                       blocks_out, col_bytes.size(), plain.size()));
    end else begin
      if (col_frame.beats != BLOCK_BEATS)
        fail($sformatf("short block of %0d beats came out compressed", col_frame.beats));
      if (col_bytes.size() >= 4096)
        fail($sformatf("compressed block %0d holds %0d bytes", blocks_out, col_bytes.size()));
      fault = check_block(col_bytes, plain);
      if (fault != "")
        fail($sformatf("output block %0d does not decode: %s", blocks_out, fault));
    end
    if (verbose)
      $display("%0d: block %0d out, %0d beats%s", cycle, blocks_out, col_beats, col_raw ? ", raw" : "");
    latencies.push_back(cycle - col_frame.in_cycle);
    blocks_out++;
    if (col_raw)
      raw_out++;
    col_open = 1'b0;
  endtask

  task automatic take_output();
    logic [135:0] got;
    logic [135:0] want;
    int expected;

    got = {out_first, out_last, out_raw, out_bytes, out_data};
    last_out_cycle = cycle;
    progress_cycle = cycle;
    bytes_out += longint'(out_bytes);

    if (out_first) begin
      if (col_open && !col_cut)
        fail($sformatf("output block %0d was left after %0d beats without out_last", blocks_out, col_beats));
      if (col_open && col_cut)
        $display("%0d: output block cut by a core reset after %0d beats is discarded", cycle, col_beats);
      col_open = 1'b0;
      if (expected_q.size() == 0) begin
        fail("output block starts with no input block waiting for it");
        return;
      end
      col_frame = expected_q.pop_front();
      col_open = 1'b1;
      col_cut = 1'b0;
      col_raw = out_raw;
      col_beats = 0;
      col_bytes.delete();
    end else if (!col_open) begin
      fail("output beat without out_first outside a block");
      return;
    end else if (col_cut) begin
      fail("output block goes on after a core reset");
      return;
    end

    if (out_raw != col_raw)
      fail($sformatf("out_raw changes at beat %0d of output block %0d", col_beats, blocks_out));
    expected = expected_beats(col_frame);
    if (expected >= 0) begin
      if (col_beats >= expected) begin
        fail($sformatf("output block %0d runs past its %0d beats", blocks_out, expected));
      end else begin
        want = expected_beat(col_frame, col_beats);
        if (got !== want)
          fail($sformatf("output block %0d beat %0d: got %034x, model %034x", blocks_out, col_beats, got, want));
      end
    end
    for (int i = 0; i < 16; i++)
      if (i < out_bytes)
        col_bytes.push_back(out_data[8 * i +: 8]);
    col_beats++;
    if (out_last)
      finish_block();
  endtask

  // Every block in flight is lost at a core reset.
  task automatic core_reset_seen();
    core_resets++;
    expected_q.delete();
    frame_beats = 0;
    dropping = 1'b0;
    if (col_open)
      col_cut = 1'b1;
    blocks_in = 0;
    blocks_out = 0;
    raw_out = 0;
    short_in = 0;
    cut_in = 0;
    bytes_out = 0;
  endtask

  // CORE DOMAIN MONITOR AND DRIVERS
  always @(posedge clk_core) begin
    cycle++;
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run %s passed %0d cycles", test_name, cycle_limit));
      $finish;
    end
    if (expected_q.size() == 0 && !(col_open && !col_cut))
      progress_cycle = cycle;
    if (progress_limit > 0 && cycle - progress_cycle > progress_limit) begin
      fail($sformatf("watchdog: no output beat for %0d cycles with %0d blocks in flight", progress_limit,
                     expected_q.size() + (col_open && !col_cut)));
      $finish;
    end

    // port rules
    if (core_quiet) begin
      if (in_ready !== 1'b0)
        fail("in_ready is not low during a core reset");
      if (out_valid !== 1'b0)
        fail("out_valid is not low during a core reset");
    end else if (!startup) begin
      if ($isunknown(in_ready) || $isunknown(out_valid))
        fail("in_ready or out_valid unknown");
    end
    if (prev_valid && !prev_ready && !core_quiet && closing == 0 && !startup) begin
      if (out_valid !== 1'b1)
        fail("out_valid falls before its beat is taken");
      else if ({out_first, out_last, out_raw, out_bytes, out_data} !== prev_beat)
        fail("output beat changes before it is taken");
    end
    if (out_valid === 1'b1 && !core_quiet && !startup) begin
      if (out_bytes == 0 || out_bytes > 16)
        fail($sformatf("out_bytes is %0d", out_bytes));
      if (!out_last && out_bytes != 16)
        fail($sformatf("out_bytes is %0d on a beat that is not the last", out_bytes));
      for (int i = 0; i < 16; i++)
        if (i >= out_bytes && out_data[8 * i +: 8] != 8'h00)
          fail($sformatf("byte %0d beyond out_bytes %0d is not zero", i, out_bytes));
    end

    // transfers
    if (in_valid && in_ready === 1'b0 && !core_quiet)
      refused_beats++;
    if (in_valid && in_ready === 1'b1 && !core_quiet && !startup) begin
      if (send_pos >= send_q.size())
        fail("bench: beat taken with nothing offered");
      else
        take_input(send_q[send_pos]);
      send_pos++;
    end
    if (out_valid === 1'b1 && out_ready && !core_quiet && !startup) begin
      take_output();
      if (ready_beats > 0)
        ready_beats--;
    end

    // stalled output
    stalled = !core_quiet && !startup && out_valid === 1'b1 && out_ready === 1'b0;
    stalled_log[cycle % STALL_LOG] = stalled;
    reg_edge_log[cycle % STALL_LOG] = reg_edges;

    // core reset pin
    // The ports may still take a beat on the first and second edges after the sampling edge,
    // and must be closed from the edge after that.
    if (closing == 2) begin
      closing = 0;
      core_reset_seen();
      core_quiet = 1'b1;
    end else if (closing > 0) begin
      closing++;
    end else if (!rst_core_n && !core_quiet) begin
      closing = 1;
      quiet_age = 0;
      quiet_left = RESET_QUIET;
    end
    if (core_quiet || closing > 0) begin
      quiet_age++;
      if (quiet_left > 0)
        quiet_left--;
      if (quiet_left == 0 && rst_core_n && core_quiet) begin
        core_quiet = 1'b0;
        startup = 1'b0;
        up_cycle = cycle;
      end
    end
    reg_ack_blocked = (core_quiet || closing > 0) && quiet_age * period_ns > REG_ACK_BLOCKED_NS;
    if (!rst_core_n || core_quiet || closing > 0)
      reset_seen_cycle = cycle;

    // input source
    if (send_pos < send_q.size() && send_pos < stop_at && random_below(100) >= gap_percent) begin
      in_valid <= 1'b1;
      in_data <= send_q[send_pos].data;
      in_last <= send_q[send_pos].last;
    end else begin
      in_valid <= 1'b0;
      in_data <= {next_random(), next_random(), next_random(), next_random()};
      in_last <= next_random() % 2 == 1;
    end

    // output sink
    case (ready_mode)
      READY_ALWAYS: out_ready <= 1'b1;
      READY_LOW: out_ready <= 1'b0;
      READY_COUNTED: out_ready <= ready_beats > 0;
      READY_RANDOM: out_ready <= random_below(100) < ready_percent;
      READY_BURSTS: begin
        if (burst_left == 0) begin
          burst_left = 1 + random_below(400);
          ready_percent = random_below(4) * 33;
        end
        burst_left--;
        out_ready <= random_below(100) < ready_percent;
      end
      READY_WINDOW, READY_LONG_BURSTS: begin
        if (burst_left == 0) begin
          ready_on = !ready_on;
          if (ready_mode == READY_WINDOW)
            burst_left = ready_on ? ready_high : ready_low;
          else
            burst_left = 1 + random_below(ready_on ? ready_high : ready_low);
        end
        burst_left--;
        out_ready <= ready_on;
      end
    endcase
    if (stall_beat >= 0 && next_out_beat() == stall_beat)
      out_ready <= 1'b0;

    prev_valid = out_valid;
    prev_ready = out_ready;
    prev_beat = {out_first, out_last, out_raw, out_bytes, out_data};
  end

  // REGISTER DOMAIN MONITOR
  int reg_reset_age = 0;
  int reg_reset_last_low = 0;
  bit reg_reset_on = 1'b1;
  logic prev_ack = 1'b0;
  logic prev_req = 1'b0;
  logic [31:0] prev_rdata = '0;

  always @(posedge clk_reg) begin
    if (!rst_reg_n) begin
      if (!reg_reset_on) begin
        reg_reset_on = 1'b1;
        reg_reset_age = 0;
      end
      reg_reset_last_low = reg_reset_age;
    end
    if (reg_reset_on) begin
      if (reg_reset_age >= 3 && reg_ack !== 1'b0)
        fail("reg_ack is not low during a register reset");
      reg_reset_age++;
      if (rst_reg_n && reg_reset_age > 5 && reg_reset_age > reg_reset_last_low + 2)
        reg_reset_on = 1'b0;
    end else begin
      if ($isunknown(reg_ack))
        fail("reg_ack unknown");
      if (!prev_ack && reg_ack === 1'b1) begin
        if (!prev_req)
          fail("reg_ack rises with no request");
        if (reg_ack_blocked)
          fail("reg_ack rises during a core reset");
      end
      if (prev_ack && prev_req && reg_ack === 1'b0)
        fail("reg_ack falls while reg_req is still high");
      if (prev_ack && reg_ack === 1'b1 && reg_rdata !== prev_rdata)
        fail("reg_rdata changes while reg_ack is high");
    end
    prev_ack = reg_ack;
    prev_req = reg_req;
    prev_rdata = reg_rdata;
  end

  // REGISTER PORT
  typedef struct {
    longint value[9];
    int resets;
  } snapshot_t;

  snapshot_t request_snapshot;
  snapshot_t ack_snapshot;
  longint ack_cycle = 0;

  function automatic snapshot_t snapshot();
    snapshot_t s;

    s.value = '{0, 8, 0, blocks_in, blocks_out, raw_out, short_in, cut_in, bytes_out};
    s.resets = core_resets;
    return s;
  endfunction

  // Drives one access from a clk_reg edge and returns at the edge where reg_ack is seen low.
  task automatic reg_access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    longint request_cycle;

    reg_write <= write;
    reg_addr <= addr;
    reg_wdata <= wdata;
    reg_req <= 1'b1;
    request_snapshot = snapshot();
    request_cycle = cycle;
    do @(posedge clk_reg); while (reg_ack !== 1'b1);
    rdata = reg_rdata;
    if (!write && addr[15:2] == STATUS[15:2])
      check_status(rdata, reg_edges - 3, request_cycle);
    ack_snapshot = snapshot();
    ack_cycle = cycle;
    reg_req <= 1'b0;
    reg_write <= next_random() % 2 == 1;
    reg_addr <= 16'(next_random());
    reg_wdata <= next_random();
    do @(posedge clk_reg); while (reg_ack !== 1'b0);
  endtask

  // A read of STATUS returns what the register loaded on the third clk_core edge that sees the bridge's
  // request (two synchronizer edges, then the edge that issues the access), and the reply is taken on the
  // edge after that. The acknowledge returns over two synchronizer edges and one for reg_ack, which the
  // bench sees an edge later, so the request rose four clk_reg edges before the one on which reg_ack is
  // seen high, whatever held it on the register side. This holds only if no core reset was pending or
  // active during the read, because the core side otherwise waits for its end.
  function automatic bit stalled_after(input longint request_edge);
    longint first;

    first = cycle;
    while (first > cycle - STALL_LOG + 3 && reg_edge_log[(first - 1) % STALL_LOG] >= request_edge)
      first--;
    return stalled_log[(first + 2) % STALL_LOG];
  endfunction

  task automatic check_status(input logic [31:0] value, input longint request_edge, input longint request_cycle);
    bit want;

    if (reset_seen_cycle >= request_cycle) begin
      fail("bench: STATUS read across a core reset, whose sampling cycle is not known");
      return;
    end
    want = stalled_after(request_edge);
    if (value[31:7] !== '0)
      fail($sformatf("STATUS reads 0x%08x, with bits 31:7 not zero", value));
    if (value[6] !== want)
      fail($sformatf("STATUS bit 6 reads %b, and the ports showed %s in the cycle that it samples", value[6],
                     want ? "a stalled output" : "no stall"));
    else if (want)
      stall_set_reads++;
    else
      stall_clear_reads++;
  endtask

  // Bit 6 where the run fixes it, besides the check of every read against the ports.
  task automatic expect_stall_bit(input bit want, input string where);
    logic [31:0] status;

    reg_access(1'b0, STATUS, '0, status);
    if (status[6] !== want)
      fail($sformatf("STATUS bit 6 reads %b %s", status[6], where));
  endtask

  task automatic reg_write_value(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;

    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_expect(input logic [15:0] addr, input logic [31:0] want);
    logic [31:0] got;

    reg_access(1'b0, addr, '0, got);
    if (got !== want)
      fail($sformatf("register 0x%04x reads 0x%08x, expected 0x%08x", addr, got, want));
  endtask

  // A counter that steps during the access may give any value it held meanwhile.
  task automatic reg_expect_counter(input logic [15:0] addr);
    logic [31:0] got;
    int index;
    longint low;
    longint high;

    index = int'(addr[15:2]);
    reg_access(1'b0, addr, '0, got);
    if (request_snapshot.resets != ack_snapshot.resets)
      return;
    low = request_snapshot.value[index];
    high = ack_snapshot.value[index];
    if (longint'(got) < low || longint'(got) > high)
      fail($sformatf("counter 0x%04x reads %0d, outside %0d to %0d", addr, got, low, high));
  endtask

  task automatic check_counters();
    reg_expect(BLOCKS_IN, 32'(blocks_in));
    reg_expect(BLOCKS_OUT, 32'(blocks_out));
    reg_expect(RAW_BLOCKS, 32'(raw_out));
    reg_expect(SHORT_BLOCKS, 32'(short_in));
    reg_expect(CUT_BLOCKS, 32'(cut_in));
    reg_expect(BYTES_OUT, 32'(bytes_out));
  endtask

  // SEQUENCING HELPERS
  function automatic bit all_done();
    return send_pos == send_q.size() && expected_q.size() == 0 && (!col_open || col_cut) && frame_beats == 0;
  endfunction

  task automatic wait_done();
    do @(negedge clk_core); while (!all_done());
  endtask

  // Quiet ports after the last block: nothing more may come out.
  task automatic wait_quiet_end();
    wait_done();
    repeat (200) @(negedge clk_core);
    @(posedge clk_reg);
    reg_expect(STATUS, 32'h0);
    check_counters();
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic pulse_core_reset(input int cycles);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (cycles) @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic wait_core_up();
    do @(negedge clk_core); while (core_quiet);
  endtask

  // The registers start in any state, so both resets are held for the power-on minimum of the interface note.
  task automatic power_on();
    fork
      begin
        repeat (8) @(posedge clk_reg);
        rst_reg_n <= 1'b1;
      end
      begin
        repeat (128) @(negedge clk_core);
        rst_core_n = 1'b1;
      end
    join
    wait_core_up();
    @(posedge clk_reg);
    expect_stall_bit(1'b0, "in the first access after the power-on reset");
  endtask

  // Once every queued beat is in, STATUS must show all four partitions idle within the limit.
  task automatic wait_partitions_idle(input string where, input int limit);
    logic [31:0] status;
    longint start;

    do @(negedge clk_core); while (send_pos < send_q.size());
    start = cycle;
    do begin
      @(posedge clk_reg);
      reg_access(1'b0, STATUS, '0, status);
    end while (status[3:0] != 4'h0 && cycle - start < limit);
    if (status[3:0] != 4'h0)
      fail($sformatf("STATUS reads 0x%02x %0d cycles after the last beat in, %s", status, cycle - start, where));
    else
      $display("partitions idle %0d cycles after the last beat in, %s", cycle - start, where);
  endtask

  // Holds out_ready low before the given beat of the next block, until that beat is offered.
  task automatic hold_output_before(input int beat);
    stall_beat = beat;
    do @(negedge clk_core); while (!(out_valid === 1'b1 && out_ready === 1'b0 && next_out_beat() == beat));
    wait_core_cycles(8);
    @(posedge clk_reg);
  endtask

  // Lets exactly the given number of beats out, then holds out_ready low.
  task automatic let_out(input int beats);
    ready_beats = beats;
    ready_mode = READY_COUNTED;
    do @(negedge clk_core); while (ready_beats > 0);
  endtask

  // Bits 5 and 4 against the blocks open at the ports, which must be still.
  task automatic expect_open_status(input string where);
    logic [31:0] status;
    bit input_open;
    bit output_open;

    input_open = frame_beats != 0;
    output_open = col_open && !col_cut;
    reg_access(1'b0, STATUS, '0, status);
    if (status[31:7] !== '0 || status[5] !== output_open || status[4] !== input_open)
      fail($sformatf("STATUS reads 0x%02x %s, with the input block %s and the output block %s", status, where,
                     input_open ? "open" : "closed", output_open ? "open" : "closed"));
  endtask

  task automatic send_set_blocks(input int base, input int first, input int count);
    for (int i = 0; i < count; i++)
      queue_block(base + first + i);
  endtask

  // RUNS
  int workload_set = 0;
  int depth2_set = 0;
  int incompressible_set = 0;
  int directed_set = 0;
  int limits_set = 0;

  task automatic run_workload();
    longint cycles;
    longint mbps;

    load_set("workload", workload_set);
    if (set_blocks < 32)
      fail($sformatf("workload holds %0d blocks, fewer than 32", set_blocks));
    power_on();
    send_set_blocks(workload_set, 0, set_blocks);
    wait_quiet_end();
    cycles = last_out_cycle - first_in_cycle;
    mbps = in_bytes_total * 850 / cycles;
    $display("workload: %0d blocks, %0d input bytes, %0d output bytes, %0d cycles",
             blocks_out, in_bytes_total, bytes_out, cycles);
    $display("FIGURE throughput_mbps %0d", mbps);
    $display("FIGURE cycles %0d", cycles);
  endtask

  // Counters are read all through the traffic, so some reads meet a step.
  bit reader_stop = 1'b0;
  bit reader_done = 1'b0;
  int reader_reads = 0;

  task automatic counter_reader();
    logic [15:0] order[6] = '{BLOCKS_IN, BLOCKS_OUT, RAW_BLOCKS, BYTES_OUT, SHORT_BLOCKS, CUT_BLOCKS};
    logic [31:0] status;
    int index = 0;

    reader_done = 1'b0;
    while (!reader_stop) begin
      reg_expect_counter(order[index]);
      index = (index + 1) % 6;
      reader_reads++;
      if (index == 0) begin
        reg_expect(ID, ID_VALUE);
        reg_access(1'b0, STATUS, '0, status);
      end
    end
    reader_done = 1'b1;
  endtask

  task automatic start_reader();
    reader_stop = 1'b0;
    fork
      counter_reader();
    join_none
  endtask

  task automatic stop_reader();
    reader_stop = 1'b1;
    wait (reader_done);
    @(posedge clk_reg);
  endtask

  task automatic run_incompressible();
    longint cycles;

    load_set("incompressible", incompressible_set);
    power_on();
    start_reader();
    send_set_blocks(incompressible_set, 0, set_blocks);
    wait_done();
    stop_reader();
    if (raw_out != longint'(set_blocks))
      fail($sformatf("%0d of %0d random blocks came out raw", raw_out, set_blocks));
    cycles = last_out_cycle - first_in_cycle;
    $display("incompressible: %0d blocks, %0d counter reads, %0d cycles", blocks_out, reader_reads, cycles);
    $display("FIGURE incompressible_mbps %0d", in_bytes_total * 850 / cycles);

    // RAW_BLOCKS and the open bit around the last beat of a raw block
    send_set_blocks(incompressible_set, 0, 2);
    hold_output_before(BLOCK_BEATS - 1);
    reg_expect(RAW_BLOCKS, 32'(raw_out));
    reg_expect(BLOCKS_OUT, 32'(blocks_out));
    reg_expect(BYTES_OUT, 32'(bytes_out));
    expect_open_status("before the last beat of a raw block");
    hold_output_before(0);
    reg_expect(RAW_BLOCKS, 32'(raw_out));
    reg_expect(BLOCKS_OUT, 32'(blocks_out));
    expect_open_status("with the first beat of the next block offered");
    stall_beat = -1;
    wait_done();

    // raw decided on a sequence that is not the last, with and without pages held
    queue_late_raw();
    queue_raw_with_pages();
    queue_literals_then_zeros(3900);
    queue_literals_then_zeros(6);
    queue_literals_then_zeros(21);

    wait_done();

    // a short last beat just below bit 16 of BYTES_OUT, then raw on the second sequence on every
    // partition, which carries into bit 16
    queue_to_boundary();
    queue_literals_then_zeros(0);
    for (int i = 0; i < 4; i++)
      queue_raw_with_pages();
    wait_quiet_end();
    if (bytes_out < 65536)
      fail($sformatf("bench: only %0d bytes sent, short of a carry into bit 16", bytes_out));
  endtask

  // Raw blocks and one compressed block that bring BYTES_OUT to 65,504 or 65,512, so that the
  // 10-byte last beat of a 26-byte block is taken at 65,520 or 65,528.
  task automatic queue_to_boundary();
    int left;
    int raw_blocks;

    for (int target = 65504; target <= 65512; target += 8) begin
      left = target - int'(bytes_out);
      raw_blocks = 0;
      while (left > 4000) begin
        left -= 4096;
        raw_blocks++;
      end
      if (left < 26 && raw_blocks > 0) begin
        left += 4096;
        raw_blocks--;
      end
      for (int k = 0; k <= 4068; k++) begin
        if (zeros_block_bytes(k) == left) begin
          for (int i = 0; i < raw_blocks; i++)
            queue_block(incompressible_set + i % set_blocks);
          queue_literals_then_zeros(k);
          return;
        end
      end
    end
    fail($sformatf("bench: no block size takes BYTES_OUT from %0d to the boundary", bytes_out));
  endtask

  task automatic run_backpressure();
    load_set("workload", workload_set);
    power_on();
    gap_percent = 30;
    ready_mode = READY_BURSTS;
    start_reader();
    send_set_blocks(workload_set, 8, 8);
    wait_done();
    stop_reader();
    ready_mode = READY_ALWAYS;
    gap_percent = 0;
    wait_quiet_end();
  endtask

  // Pages run out with out_ready low, first behind a tiny oldest block and then behind one that turns raw.
  task automatic run_pages();
    load_set("workload", workload_set);
    load_set("incompressible", incompressible_set);
    power_on();
    ready_mode = READY_LOW;
    queue_block(workload_set + 3);
    queue_block(workload_set + 4);
    queue_block(workload_set + 5);
    queue_block(workload_set + 6);
    queue_block(incompressible_set + 0);
    queue_block(incompressible_set + 1);
    queue_block(workload_set + 7);
    queue_block(workload_set + 8);
    queue_block(workload_set + 9);
    queue_block(workload_set + 11);
    wait_core_cycles(30000);
    $display("pages: %0d of 10 blocks taken in, %0d input beats refused, after 30000 cycles with out_ready low",
             blocks_in, refused_beats);
    @(posedge clk_reg);
    reg_expect_counter(BLOCKS_IN);
    reg_expect(BLOCKS_OUT, 0);
    expect_open_status("with out_ready held low");
    ready_mode = READY_RANDOM;
    ready_percent = 70;
    start_reader();
    wait_done();
    stop_reader();

    // a block refused pages turns raw once it gets them, with its later sequences already waiting
    ready_mode = READY_LOW;
    queue_block(workload_set + 1);
    queue_block(workload_set + 2);
    queue_block(workload_set + 8);
    queue_raw_with_pages_and_match();
    wait_core_cycles(40000);
    ready_mode = READY_ALWAYS;
    wait_done();

    // The oldest block needs all 16 pages of its bound at its end, and the two behind it ask for
    // 8 and 9 pages first, so the last of those must wait for the oldest to drain.
    queue_literals_then_zeros(4068);
    queue_literals_then_zeros(1850);
    queue_literals_then_zeros(2150);
    wait_done();

    // A round moves the partition of its first block on by two, so one short block before the third
    // round gives that place to every partition in turn.
    for (int round = 0; round < 4; round++) begin
      if (round == 2) begin
        queue_literals_then_zeros(0);
        wait_done();
      end
      fill_behind_stalled_output();
    end
    wait_quiet_end();
  endtask

  // With out_ready low, five blocks take 23 pages and are written in full. A sixth block of 7 pages
  // then fits in the 9 pages left, with no unfinished block ahead of it, so it must be written too.
  // The partition of the first block takes the fifth as well and then has none.
  task automatic fill_behind_stalled_output();
    int first;

    first = int'(blocks_in % 4);
    ready_mode = READY_LOW;
    queue_literals_then_zeros(2500);
    queue_literals_then_zeros(2500);
    queue_literals_then_zeros(0);
    queue_literals_then_zeros(0);
    queue_literals_then_zeros(0);
    wait_partitions_idle($sformatf("with five blocks held from partition %0d on", first), 30000);
    queue_block(workload_set + 0);
    wait_partitions_idle($sformatf("with a sixth block on partition %0d that fits in the free pages", (first + 1) % 4),
                         30000);
    expect_stall_bit(1'b1, "with the output held back behind six blocks");
    ready_mode = READY_ALWAYS;
    wait_done();
  endtask

  // FULL OUTPUT BUFFER
  // Twelve blocks of two pages, a block whose one sequence of 4,011 bytes needs 16 pages and a log block
  // of 7 pages hold all 32 pages with out_ready low, so the long sequence takes each page that the drain
  // frees. The two-page blocks are let out a beat at a time, the first at one beat every 4 cycles and
  // each later one a cycle slower, so that the free of a block's second page comes at each distance from
  // the grant that followed the free of its first. A grant after a free from an empty free map must take
  // the freed page, and not page 0.
  task automatic run_page_reuse();
    int beats;

    load_set("workload", workload_set);
    beats = (zeros_block_bytes(260) + 15) / 16;
    ready_mode = READY_LOW;
    for (int i = 0; i < 12; i++)
      queue_literals_then_zeros(260);
    queue_literals_then_zeros(3990);
    queue_block(workload_set + 0);
    wait_partitions_idle("with all 32 pages held", 40000);

    // two-page blocks, slowing pace
    for (int i = 0; i < 8; i++) begin
      for (int beat = 0; beat < beats; beat++) begin
        let_out(1);
        wait_core_cycles(i + 2);
      end
    end
    ready_mode = READY_ALWAYS;
    wait_quiet_end();
  endtask

  // A block that turns raw on its end marker holds 16 pages and releases them one a cycle, while the
  // youngest block waits for its last page. The block between them begins only after the release,
  // since it arrives 2,500 cycles late and opens with 4,060 literals, and it still needs all 16 pages,
  // so no page may go to the youngest block before it.
  task automatic run_raw_release();
    load_set("limits", limits_set);
    ready_mode = READY_LOW;
    queue_block(limits_set + 1);   // 4,096 bytes, raw on its end marker
    do @(negedge clk_core); while (send_pos < send_q.size());
    wait_core_cycles(2500);
    queue_literals_then_zeros(4060);
    queue_literals_then_zeros(2000);
    queue_literals_then_zeros(2200);
    wait_partitions_idle("with the raw block's pages released", 40000);
    ready_mode = READY_ALWAYS;
    wait_quiet_end();
  endtask

  // LONG STALLS
  int text_blocks[11] = '{4, 5, 6, 11, 13, 14, 17, 19, 20, 25, 31};   // text blocks of the workload set

  task automatic queue_text_block();
    queue_block(workload_set + text_blocks[random_below(11)]);
  endtask

  // Text of two workload blocks joined at a random byte, checked by decoding.
  task automatic queue_fresh_text();
    int first;
    int second;
    int start;
    int at;

    first = case_blocks[workload_set + text_blocks[random_below(11)]].in_first;
    second = case_blocks[workload_set + text_blocks[random_below(11)]].in_first;
    start = random_below(BLOCK_BEATS * 16);
    for (int i = 0; i < BLOCK_BEATS * 16; i++) begin
      at = start + i;
      if (at < BLOCK_BEATS * 16)
        crafted[i] = case_in[first + at / 16][8 * (at % 16) +: 8];
      else
        crafted[i] = case_in[second + at / 16 - BLOCK_BEATS][8 * (at % 16) +: 8];
    end
    queue_crafted(-1, -1);
  endtask

  // Random bytes in which every four-byte key differs, so that no match turns up by chance and the
  // LZ4 size of a crafted block is exact.
  task automatic fill_random_distinct();
    bit seen[int unsigned];
    int unsigned key;

    fill_random();
    for (int i = 0; i + 3 < BLOCK_BEATS * 16; i++) begin
      key = {crafted[i], crafted[i + 1], crafted[i + 2], crafted[i + 3]};
      while (seen.exists(key)) begin
        crafted[i + 3] = 8'(1 + next_random() % 255);
        key = {crafted[i], crafted[i + 1], crafted[i + 2], crafted[i + 3]};
      end
      seen[key] = 1'b1;
    end
  endtask

  task automatic queue_distinct_then_zeros(input int literals);
    fill_random_distinct();
    for (int i = literals; i < BLOCK_BEATS * 16; i++)
      crafted[i] = 8'h00;
    queue_crafted(0, zeros_block_bytes(literals));
  endtask

  // Copies a run and makes the bytes on either side differ, so the match is exactly that long.
  task automatic copy_run(input int from, input int to, input int length);
    for (int i = 0; i < length; i++)
      crafted[to + i] = crafted[from + i];
    if (crafted[to + length] == crafted[from + length])
      crafted[to + length] = crafted[from + length] ^ 8'h5a;
    if (crafted[to - 1] == crafted[from - 1])
      crafted[to - 1] = crafted[from - 1] ^ 8'h3c;
  endtask

  // Literals, a match, literals, a second match and the last literals.
  function automatic int two_match_bytes(input int first, input int middle, input int second, input int last);
    int head;

    head = BLOCK_BEATS * 16 - first - middle - second - last;
    return 1 + literal_extra(head) + head + 2 + match_extra(first)
           + 1 + literal_extra(middle) + middle + 2 + match_extra(second)
           + 1 + literal_extra(last) + last;
  endfunction

  typedef struct {
    int first;    // match lengths
    int second;
    int last;     // last literals
  } raw_plan_t;

  // An LZ4 form of 4,096 to 4,109 bytes, of which the last sequence alone takes the block past
  // 4,095. The block therefore turns raw on its last sequence with all 16 of its pages held.
  task automatic queue_raw_at_last();
    raw_plan_t plans[$];
    raw_plan_t plan;
    int target;
    int middle;
    int head;
    int second_at;

    // No match starts within the last 12 bytes, which holds the second match to second + last >= 12.
    target = 4096 + random_below(14);
    middle = 40 + random_below(160);
    for (int last = 5; last <= 14; last++)
      for (int first = 4; first <= 18; first++)
        for (int second = 4; second <= 18; second++)
          if (last >= target - 4096 && last + second >= 12 && two_match_bytes(first, middle, second, last) == target)
            plans.push_back('{first, second, last});
    if (plans.size() == 0) begin
      fail($sformatf("bench: no plan gives an LZ4 form of %0d bytes", target));
      return;
    end
    plan = plans[random_below(plans.size())];

    fill_random_distinct();
    head = BLOCK_BEATS * 16 - plan.first - middle - plan.second - plan.last;
    second_at = head + plan.first + middle;
    copy_run(head - 32 - random_below(400), head, plan.first);
    copy_run(head - 32 - random_below(400), second_at, plan.second);
    queue_crafted(1, -1);
  endtask

  // Four blocks back to back, among them one of about 4,017 LZ4 bytes, against an output that takes
  // beats for 50 cycles in every 20,050. Each round waits for all four to come out.
  task automatic run_stalled_four();
    int rounds = 16;

    void'($value$plusargs("rounds=%d", rounds));
    cycle_limit = 400000 * longint'(rounds + 2);
    load_set("workload", workload_set);
    power_on();
    progress_limit = 400000;
    ready_high = 50;
    ready_low = 20000;
    ready_mode = READY_WINDOW;
    start_reader();
    for (int round = 0; round < rounds; round++) begin
      queue_fresh_text();
      queue_distinct_then_zeros(3986 + random_below(9));
      queue_fresh_text();
      queue_fresh_text();
      wait_done();
      $display("stalled_four: round %0d out at cycle %0d", round, cycle);
    end
    stop_reader();
    ready_mode = READY_ALWAYS;
    wait_quiet_end();
  endtask

  // Eighty blocks, each raw on its last sequence with 16 pages held, text, or 4,000 to 4,089 LZ4 bytes.
  // The output takes beats in bursts of up to 50 cycles between up to 5,000 cycles with out_ready low.
  // The kind of each block is drawn rather than taken in rotation, because only a random order stopped
  // a buffer that counted released pages twice.
  task automatic run_stalled_eighty();
    load_set("workload", workload_set);
    power_on();
    progress_limit = 400000;
    ready_high = 50;
    ready_low = 5000;
    ready_mode = READY_LONG_BURSTS;
    start_reader();
    for (int i = 0; i < 80; i++) begin
      case (random_below(3))
        0: queue_raw_at_last();
        1: queue_text_block();
        default: queue_distinct_then_zeros(3973 + random_below(90));
      endcase
    end
    wait_done();
    stop_reader();
    ready_mode = READY_ALWAYS;
    wait_quiet_end();
    if (blocks_out != 80)
      fail($sformatf("%0d of 80 blocks came out", blocks_out));
  endtask

  // A zero block follows a text block on partition 0 with the input port kept busy.
  task automatic run_text_zero();
    int order[9] = '{0, 4, 5, 2, 1, 5, 4, 0, 1};

    load_set("directed", directed_set);
    power_on();
    foreach (order[i])
      queue_block(directed_set + order[i]);
    wait_quiet_end();
  endtask

  // The same block goes to each partition in turn, alone in the design, and every partition must take
  // the same number of cycles over it. Context turns alternate from the core reset on, so each block
  // is offered from an even cycle after it. The first block is not compared, because the formatter
  // comes to it from reset and to the others from the partition before.
  task automatic run_partitions();
    longint first;

    load_set("limits", limits_set);
    power_on();
    for (int i = 0; i < 5; i++) begin
      wait_core_cycles(40);
      do @(negedge clk_core); while ((cycle - up_cycle) % 2 != 0);
      queue_block(limits_set + 0);
      wait_done();
    end
    first = latencies[1];
    for (int i = 1; i < 5; i++) begin
      $display("partitions: block %0d on partition %0d, %0d cycles from first beat in to last beat out",
               i, i % 4, latencies[i]);
      if (latencies[i] != first)
        fail($sformatf("partition %0d takes %0d cycles over the block, partition 1 takes %0d",
                       i % 4, latencies[i], first));
    end

    // Blocks in flight together: an LZ4 form of exactly 4,096 bytes on partition 1, and on partition 0
    // a block that turns raw on its end marker while the others finish.
    queue_block(limits_set + 1);
    queue_block(limits_set + 0);
    queue_block(limits_set + 0);
    queue_block(limits_set + 2);
    wait_quiet_end();
  endtask

  task automatic run_core_reset();
    load_set("workload", workload_set);
    power_on();

    // reset after beat 100 of the fifth block
    send_set_blocks(workload_set, 0, 4);
    stop_at = send_q.size() + 100;
    queue_block(workload_set + 4);
    do @(negedge clk_core); while (send_pos < stop_at);
    pulse_core_reset(3);
    stop_at = 1 << 30;
    wait_core_up();

    // rest of that block comes out raw as a short block, then whole blocks
    send_set_blocks(workload_set, 5, 4);
    @(posedge clk_reg);
    expect_stall_bit(1'b0, "in the first access after a core reset in mid-block");
    do @(negedge clk_core); while (!(blocks_out >= 1 && col_open && !col_raw && col_beats >= 4));
    if (raw_out != 1 || short_in != 1)
      fail($sformatf("beats 101 to 256 gave %0d raw and %0d short blocks", raw_out, short_in));

    // one-cycle pulse while a compressed block is leaving
    pulse_core_reset(1);
    wait_core_up();
    send_set_blocks(workload_set, 9, 3);

    // The ports close two edges after a one-cycle pulse is sampled, so the wait above can end first.
    do @(negedge clk_core); while (!core_quiet);
    wait_core_up();
    @(posedge clk_reg);
    expect_stall_bit(1'b0, "in the first access after a core reset with a block leaving");
    wait_quiet_end();
  endtask

  task automatic run_reg_reset();
    logic [31:0] value;

    load_set("workload", workload_set);
    power_on();
    ready_mode = READY_RANDOM;
    ready_percent = 80;
    send_set_blocks(workload_set, 12, 6);
    start_reader();
    wait_core_cycles(3000);
    stop_reader();

    // request dropped by a one-cycle reset, next one in the first cycle after it
    reg_write <= 1'b0;
    reg_addr <= BLOCKS_IN;
    reg_req <= 1'b1;
    repeat (2) @(posedge clk_reg);
    rst_reg_n <= 1'b0;
    reg_req <= 1'b0;
    @(posedge clk_reg);
    rst_reg_n <= 1'b1;
    reg_expect(DEPTH, 32'd8);
    reg_expect(ID, ID_VALUE);

    // STATUS in the first cycle after a one-cycle reset, with the output held back
    ready_mode = READY_LOW;
    do @(negedge clk_core); while (out_valid !== 1'b1);
    @(posedge clk_reg);
    rst_reg_n <= 1'b0;
    @(posedge clk_reg);
    rst_reg_n <= 1'b1;
    expect_stall_bit(1'b1, "in the first access after a register reset, with the output held back");
    ready_mode = READY_RANDOM;

    // longer reset with the request raised as it ends
    wait_core_cycles(2000);
    @(posedge clk_reg);
    rst_reg_n <= 1'b0;
    repeat (7) @(posedge clk_reg);
    rst_reg_n <= 1'b1;
    reg_expect(ID, ID_VALUE);
    start_reader();
    wait_done();
    stop_reader();
    ready_mode = READY_ALWAYS;
    wait_quiet_end();

    // reset while reg_ack is high, and the next request once it has fallen
    reg_write <= 1'b0;
    reg_addr <= ID;
    reg_req <= 1'b1;
    do @(posedge clk_reg); while (reg_ack !== 1'b1);
    rst_reg_n <= 1'b0;
    reg_req <= 1'b0;
    @(posedge clk_reg);
    rst_reg_n <= 1'b1;
    do @(posedge clk_reg); while (reg_ack !== 1'b0);
    reg_expect(BLOCKS_IN, 32'(blocks_in));

    // write in flight at a register reset lands or not
    reg_write <= 1'b1;
    reg_addr <= DEPTH;
    reg_wdata <= 32'd3;
    reg_req <= 1'b1;
    repeat (3) @(posedge clk_reg);
    rst_reg_n <= 1'b0;
    reg_req <= 1'b0;
    repeat (2) @(posedge clk_reg);
    rst_reg_n <= 1'b1;
    reg_access(1'b0, DEPTH, '0, value);
    if (value != 3 && value != 8)
      fail($sformatf("DEPTH reads %0d after a write cut by a register reset", value));
    reg_write_value(DEPTH, 32'd8);
    reg_expect(DEPTH, 32'd8);
  endtask

  task automatic run_reset_access();
    logic [31:0] value = '0;
    longint release_cycle = 0;

    load_set("workload", workload_set);
    power_on();
    reg_write_value(DEPTH, 32'd4);
    reg_expect(DEPTH, 32'd4);

    // read raised just after the core reset falls, in mid-traffic: held, then served with the reset value
    for (int i = 16; i < 19; i++)
      queue_block_decoded(workload_set + i);
    wait_core_cycles(1500);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    @(posedge clk_reg);
    fork
      reg_access(1'b0, DEPTH, '0, value);
      begin
        wait_core_cycles(10);
        rst_core_n = 1'b1;
      end
    join
    if (value !== 32'd8)
      fail($sformatf("read that met a core reset returns %0d, expected 8", value));
    if (core_quiet)
      fail("reg_ack rises while the core is still in reset");

    // a write held across a long reset lands on the reset value
    reg_write_value(DEPTH, 32'd5);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    repeat (120) @(negedge clk_core);
    fork
      begin
        repeat (80) @(negedge clk_core);
        rst_core_n = 1'b1;
        release_cycle = cycle;
      end
      begin
        @(posedge clk_reg);
        reg_write_value(DEPTH, 32'd6);
        if (ack_cycle <= release_cycle)
          fail("register write completes during a core reset");
        reg_expect(DEPTH, 32'd6);
      end
    join

    // read in flight about one register cycle before the core reset gives the old or the reset value
    reg_write_value(DEPTH, 32'd4);
    fork
      reg_access(1'b0, DEPTH, '0, value);
      begin
        #12;
        @(negedge clk_core);
        rst_core_n = 1'b0;
        @(negedge clk_core);
        rst_core_n = 1'b1;
      end
    join
    if (value !== 32'd8 && value !== 32'd4)
      fail($sformatf("read in flight at a core reset returns %0d, never held", value));
    wait_core_up();
    @(posedge clk_reg);
    reg_expect(DEPTH, 32'd8);

    // access and input beat in the first cycle after a one-cycle reset
    pulse_core_reset(1);
    send_set_blocks(workload_set, 19, 3);
    wait_core_up();
    @(posedge clk_reg);
    reg_expect(DEPTH, 32'd8);
    wait_quiet_end();
  endtask

  task automatic run_registers();
    logic [31:0] status = '0;

    load_set("depth2", depth2_set);
    power_on();

    // identity, address decode and read-only registers
    reg_expect(ID, ID_VALUE);
    reg_expect(16'h0003, ID_VALUE);
    reg_expect(DEPTH, 32'd8);
    reg_expect(16'h0006, 32'd8);
    reg_expect(STATUS, 32'd0);
    reg_expect(16'h0024, 32'd0);
    reg_expect(16'h0040, 32'd0);
    reg_expect(16'h0100, 32'd0);
    reg_expect(16'h8004, 32'd0);
    reg_expect(16'hfffc, 32'd0);
    reg_write_value(ID, 32'h0);
    reg_write_value(BLOCKS_IN, 32'hffff_ffff);
    reg_write_value(BYTES_OUT, 32'h1234);
    reg_write_value(16'h0024, 32'h5);
    reg_write_value(16'h8004, 32'h3);
    reg_expect(ID, ID_VALUE);
    reg_expect(16'h0024, 32'd0);
    reg_expect(DEPTH, 32'd8);
    check_counters();

    // depth clamps
    reg_write_value(DEPTH, 32'd0);
    reg_expect(DEPTH, 32'd1);
    reg_write_value(DEPTH, 32'd12);
    reg_expect(DEPTH, 32'd8);
    reg_write_value(DEPTH, 32'd5);
    reg_expect(DEPTH, 32'd5);
    reg_write_value(DEPTH, 32'd15);
    reg_expect(DEPTH, 32'd8);
    reg_write_value(16'h0005, 32'd3);
    reg_expect(DEPTH, 32'd3);
    reg_write_value(DEPTH, 32'd9);
    reg_expect(DEPTH, 32'd8);
    reg_write_value(DEPTH, 32'd1);
    reg_expect(DEPTH, 32'd1);

    // the clamp takes the whole write value
    reg_write_value(DEPTH, 32'h0000_0010);
    reg_expect(DEPTH, 32'd8);
    reg_write_value(DEPTH, 32'd7);
    reg_expect(DEPTH, 32'd7);
    reg_write_value(DEPTH, 32'h0000_0100);
    reg_expect(DEPTH, 32'd8);
    reg_write_value(DEPTH, 32'd2);
    reg_write_value(DEPTH, 32'h8000_0003);
    reg_expect(DEPTH, 32'd8);
    reg_write_value(DEPTH, 32'd2);
    reg_write_value(DEPTH, 32'h0001_0000);
    reg_expect(DEPTH, 32'd8);
    reg_write_value(DEPTH, 32'd6);
    reg_write_value(DEPTH, 32'hffff_fff1);
    reg_expect(DEPTH, 32'd8);
    reg_write_value(DEPTH, 32'd3);
    reg_write_value(DEPTH, 32'hffff_ffff);
    reg_expect(DEPTH, 32'd8);
    reg_write_value(DEPTH, 32'd4);
    reg_write_value(DEPTH, 32'd8);
    reg_expect(DEPTH, 32'd8);

    // depth 2 set, with STATUS read on an open input block and a busy partition
    reg_write_value(DEPTH, 32'd2);
    reg_expect(DEPTH, 32'd2);
    stop_at = 100;
    send_set_blocks(depth2_set, 0, set_blocks);
    do @(negedge clk_core); while (send_pos < stop_at);
    @(posedge clk_reg);
    reg_expect(STATUS, 32'h10);
    reg_expect(BLOCKS_IN, 32'd0);
    stop_at = BLOCK_BEATS - 1;
    do @(negedge clk_core); while (send_pos < stop_at);
    wait_core_cycles(8);
    @(posedge clk_reg);
    reg_expect(STATUS, 32'h10);
    reg_expect(BLOCKS_IN, 32'd0);
    stop_at = BLOCK_BEATS;
    do @(negedge clk_core); while (send_pos < stop_at);
    wait_core_cycles(400);
    @(posedge clk_reg);
    reg_access(1'b0, STATUS, '0, status);
    if (status[4:0] !== 5'h01 || status[31:7] !== '0)
      fail($sformatf("STATUS reads 0x%02x with only partition 0 busy", status));
    reg_expect(BLOCKS_IN, 32'd1);
    stop_at = BLOCK_BEATS + 1;
    do @(negedge clk_core); while (send_pos < stop_at);
    wait_core_cycles(8);
    @(posedge clk_reg);
    expect_open_status("after the first beat of the second block");

    // an output block held open
    ready_mode = READY_LOW;
    do @(negedge clk_core); while (!(out_valid && out_first));
    ready_mode = READY_ALWAYS;
    do @(negedge clk_core); while (!col_open);
    ready_mode = READY_LOW;
    wait_core_cycles(4);
    if (!col_open)
      fail("first output block ended within a few cycles");
    @(posedge clk_reg);
    expect_open_status("with an output block held open");
    stop_at = 1 << 30;
    ready_mode = READY_ALWAYS;
    wait_quiet_end();
    reg_write_value(DEPTH, 32'd8);
    reg_expect(DEPTH, 32'd8);
  endtask

  // Short blocks come out raw at their length, a cut block is ended at beat 256.
  task automatic run_malformed();
    load_set("workload", workload_set);
    power_on();
    queue_block(workload_set + 0, 0, 40);
    queue_block(workload_set + 4, 0, BLOCK_BEATS, 1'b0);
    queue_random_beats(20, 1'b1);
    queue_block(workload_set + 1, 0, 1);
    queue_block(workload_set + 5);
    queue_block(workload_set + 6, 0, 255);
    queue_block(workload_set + 7);
    queue_block(workload_set + 2, 0, BLOCK_BEATS, 1'b0);
    queue_block(workload_set + 3);
    queue_block(workload_set + 9);
    wait_done();

    // Short blocks that end in back-to-back cycles while the block ahead of them is still being
    // compressed: a block of 24 beats, then two of one beat each. Their staging slots last held a
    // cut block and a full one, of 256 beats each, so each must be sent with the beat count of its
    // own end marker.
    queue_block(workload_set + 8);
    queue_block(workload_set + 10, 0, 24);
    queue_block(workload_set + 11, 0, 1);
    queue_block(workload_set + 0, 0, 1);
    wait_quiet_end();
    if (short_in != 6 || cut_in != 2 || dropped_beats != 20 + BLOCK_BEATS || blocks_in != 12)
      fail($sformatf("bench framing: %0d short, %0d cut, %0d dropped, %0d blocks",
                     short_in, cut_in, dropped_beats, blocks_in));
  endtask

  // MAIN
  int seed = 0;

  initial begin

    void'($value$plusargs("test=%s", test_name));
    verbose = $test$plusargs("verbose");
    if ($value$plusargs("seed=%d", seed))
      seed_state = 32'(seed) * 32'h9e37_79b9 + 32'h1;
    $display("run %s, clk_core period %0.3f ns", test_name, period_ns);

    case (test_name)
      "workload": begin
        cycle_limit = 400000;
        run_workload();
      end
      "incompressible": begin
        stall_reads_wanted = 1'b1;
        cycle_limit = 150000;
        run_incompressible();
      end
      "backpressure": begin
        stall_reads_wanted = 1'b1;
        cycle_limit = 200000;
        run_backpressure();
      end
      "pages": begin
        stall_reads_wanted = 1'b1;
        cycle_limit = 400000;
        run_pages();
      end
      "full_buffer": begin
        stall_reads_wanted = 1'b1;
        cycle_limit = 100000;
        power_on();
        run_page_reuse();
        run_raw_release();
      end
      "page_reuse": begin
        stall_reads_wanted = 1'b1;
        cycle_limit = 60000;
        power_on();
        run_page_reuse();
      end
      "raw_release": begin
        stall_reads_wanted = 1'b1;
        cycle_limit = 40000;
        power_on();
        run_raw_release();
      end
      "stalled_four": begin
        stall_reads_wanted = 1'b1;
        run_stalled_four();
      end
      "stalled_eighty": begin
        stall_reads_wanted = 1'b1;
        cycle_limit = 6000000;
        run_stalled_eighty();
      end
      "text_zero": begin
        cycle_limit = 150000;
        run_text_zero();
      end
      "partitions": begin
        cycle_limit = 100000;
        run_partitions();
      end
      "core_reset": begin
        cycle_limit = 150000;
        run_core_reset();
      end
      "reg_reset": begin
        stall_reads_wanted = 1'b1;
        cycle_limit = 150000;
        run_reg_reset();
      end
      "reset_access": begin
        cycle_limit = 150000;
        run_reset_access();
      end
      "registers": begin
        stall_reads_wanted = 1'b1;
        cycle_limit = 200000;
        run_registers();
      end
      "malformed": begin
        cycle_limit = 150000;
        run_malformed();
      end
      default: fail($sformatf("unknown run %s", test_name));
    endcase

    $display("STATUS bit 6: %0d reads at 0, %0d at 1", stall_clear_reads, stall_set_reads);
    if (stall_clear_reads == 0)
      fail("no STATUS read saw bit 6 at 0");
    if (stall_reads_wanted && stall_set_reads == 0)
      fail("no STATUS read saw bit 6 at 1 in a run that holds the output back");

    if (errors == 0) begin
      $display("run %s: %0d blocks in, %0d out, %0d cycles", test_name, blocks_in, blocks_out, cycle);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    end
    $finish;
  end

  // The counts of a failed run, also where a watchdog or the error limit ends it. A passing run prints
  // them ahead of its verdict, which must be its last line.
  final
    if (errors != 0)
      $display("run %s: %0d blocks in, %0d out, %0d cycles", test_name, blocks_in, blocks_out, cycle);

endmodule
