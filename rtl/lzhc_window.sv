// Window of the block in two 256x64 banks, written by the load and read as pairs.
module lzhc_window #(
  parameter int PORTS = 3,
  parameter int CONTEXTS = 1
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         block_start,
  input  logic                         load_valid,
  input  logic [127:0]                 load_data,
  output logic [8:0]                   loaded_beats,
  output logic [9:0]                   pair_limit,
  input  logic [PORTS-1:0]             req_valid,
  input  logic [PORTS-1:0][8:0]        req_word,
  input  logic [CONTEXTS-1:0][CONTEXTS-1:0] context_older,
  output logic [PORTS-1:0]             grant,
  output logic [PORTS-1:0]             read_valid,
  output logic [PORTS-1:0]             pair_valid,
  output logic                         pair_odd,
  output logic [127:0]                 pair_raw,
  output logic                         bank_odd,
  output logic [127:0]                 bank_raw
);

  localparam int FIRST_CONTEXT = PORTS - CONTEXTS;

  // LOAD WRITE
  // A beat is written straight from the port register, so the banks are
  // known to be busy at the start of the cycle.
  logic load_write;

  assign load_write = load_valid && !loaded_beats[8];

  // A beat counts as loaded once its write has reached both banks. The pair
  // at word w needs beat (w + 1) / 2, so pairs below word 2 x beats - 1 can
  // be read. The pair at word 511 has no second word and waits for the whole
  // block, when the limit passes every word.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loaded_beats <= 9'd0;
      pair_limit <= 10'd0;
    end else if (block_start) begin
      loaded_beats <= 9'd0;
      pair_limit <= 10'd0;
    end else if (load_write) begin
      loaded_beats <= loaded_beats + 9'd1;
      pair_limit <= loaded_beats[7:0] == 8'd255 ? 10'd512 : {loaded_beats, 1'b1};
    end
  end

  // READ ARBITRATION
  // The insert goes first, then the position buffer, then the context with
  // the lowest search position. Requesters only ask for loaded pairs.
  logic [PORTS-1:0] context_blocked;

  always_comb begin
    context_blocked = '0;
    for (int k = 0; k < CONTEXTS; k++) begin
      for (int j = 0; j < CONTEXTS; j++) begin
        if (j != k && context_older[j][k] && req_valid[FIRST_CONTEXT + j]) begin
          context_blocked[FIRST_CONTEXT + k] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    grant = '0;
    if (!load_write) begin
      for (int i = 0; i < FIRST_CONTEXT; i++) begin
        if (req_valid[i] && grant == '0) begin
          grant[i] = 1'b1;
        end
      end
      if (grant == '0) begin
        for (int i = FIRST_CONTEXT; i < PORTS; i++) begin
          grant[i] = req_valid[i] && !context_blocked[i];
        end
      end
    end
  end

  // The granted word drives the bank pins in the cycle of the grant. For an
  // odd word the even bank holds the second word one address up, which is
  // added for every request beside the arbitration.
  logic [8:0]            grant_word;
  logic [7:0]            grant_even;
  logic [PORTS-1:0][7:0] req_even;
  logic [7:0]            even_addr;
  logic [7:0]            odd_addr;

  always_comb begin
    grant_word = '0;
    grant_even = '0;
    for (int i = 0; i < PORTS; i++) begin
      req_even[i] = req_word[i][8:1] + {7'd0, req_word[i][0]};
      if (grant[i]) begin
        grant_word = grant_word | req_word[i];
        grant_even = grant_even | req_even[i];
      end
    end
  end

  assign odd_addr = load_write ? loaded_beats[7:0] : grant_word[8:1];
  assign even_addr = load_write ? loaded_beats[7:0] : grant_even;

  // BANKS
  logic        bank_ce;
  logic [63:0] even_rdata;
  logic [63:0] odd_rdata;

  assign bank_ce = load_write || (|grant);

  lzhc_sram_256x64 u_even (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (load_write),
    .addr  (even_addr),
    .wdata (load_data[63:0]),
    .rdata (even_rdata)
  );

  lzhc_sram_256x64 u_odd (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (load_write),
    .addr  (odd_addr),
    .wdata (load_data[127:64]),
    .rdata (odd_rdata)
  );

  // READ DATA
  // The owner is shown a cycle ahead of the pair, so a reader can prepare
  // for it. The pair is kept as the banks give it, even word low.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= '0;
      pair_valid <= '0;
    end else begin
      read_valid <= grant;
      pair_valid <= read_valid;
    end
  end

  logic read_odd;

  // The position buffer takes the pair straight from the banks.
  assign bank_odd = read_odd;
  assign bank_raw = {odd_rdata, even_rdata};

  always_ff @(posedge clk) begin
    if (|grant) begin
      read_odd <= grant_word[0];
    end
  end

  always_ff @(posedge clk) begin
    if (|read_valid) begin
      pair_odd <= read_odd;
      pair_raw <= {odd_rdata, even_rdata};
    end
  end

endmodule
