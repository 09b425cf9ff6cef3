// Window of the block in two 256x64 banks, written by the load and read as pairs.
module lzhc_window #(
  parameter int PORTS = 3
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  block_start,
  input  logic                  load_valid,
  input  logic [127:0]          load_data,
  output logic [8:0]            loaded_beats,
  output logic [9:0]            pair_limit,
  input  logic [PORTS-1:0]      req_valid,
  input  logic [PORTS-1:0][8:0] req_word,
  input  logic [PORTS-1:0][6:0] req_tag,
  output logic [PORTS-1:0]      grant,
  output logic [PORTS-1:0]      read_valid,
  output logic [6:0]            read_tag,
  output logic [PORTS-1:0]      pair_next_valid,
  output logic [6:0]            pair_next_tag,
  output logic                  pair_next_odd,
  output logic [PORTS-1:0]      pair_valid,
  output logic                  pair_odd,
  output logic [127:0]          pair_raw
);

  // LOAD WRITE STAGE
  logic         write_valid;
  logic [7:0]   write_addr;
  logic [127:0] write_data;
  logic         load_take;

  assign load_take = load_valid && !loaded_beats[8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= load_take && !block_start;
    end
  end

  always_ff @(posedge clk) begin
    if (load_take) begin
      write_addr <= loaded_beats[7:0] + {7'd0, write_valid};
      write_data <= load_data;
    end
  end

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
    end else if (write_valid) begin
      loaded_beats <= loaded_beats + 9'd1;
      pair_limit <= loaded_beats[7:0] == 8'd255 ? 10'd512 : {loaded_beats, 1'b1};
    end
  end

  // READ ARBITRATION
  // Requesters only ask for pairs that are loaded (below pair_limit, or any
  // once the whole block is in). The load owns both banks in the cycle after
  // its port register, so no read is granted while a beat is waiting there.
  logic [PORTS-1:0] grant_mask;

  always_comb begin
    grant_mask = '0;
    for (int i = PORTS - 1; i >= 0; i--) begin
      if (req_valid[i]) begin
        grant_mask = '0;
        grant_mask[i] = 1'b1;
      end
    end
    grant = load_valid ? '0 : grant_mask;
  end

  // READ ADDRESS STAGE
  logic [PORTS-1:0] read_owner;
  logic [7:0]       even_addr;
  logic [7:0]       odd_addr;
  logic             read_odd;

  assign read_valid = read_owner;
  logic [8:0]       grant_word;
  logic [6:0]       grant_tag;

  // The even bank address is incremented for every request beside the
  // arbitration, not after it.
  logic [PORTS-1:0][7:0] req_even_addr;
  logic [7:0]            grant_even_addr;

  always_comb begin
    grant_word = '0;
    grant_tag = '0;
    grant_even_addr = '0;
    for (int i = 0; i < PORTS; i++) begin
      req_even_addr[i] = req_word[i][8:1] + {7'd0, req_word[i][0]};
      if (grant[i]) begin
        grant_word = grant_word | req_word[i];
        grant_tag = grant_tag | req_tag[i];
        grant_even_addr = grant_even_addr | req_even_addr[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_owner <= '0;
    end else begin
      read_owner <= grant;
    end
  end

  always_ff @(posedge clk) begin
    if (|grant) begin
      even_addr <= grant_even_addr;
      odd_addr <= grant_word[8:1];
      read_odd <= grant_word[0];
      read_tag <= grant_tag;
    end
  end

  // BANKS
  logic        bank_ce;
  logic [7:0]  even_bank_addr;
  logic [7:0]  odd_bank_addr;
  logic [63:0] even_rdata;
  logic [63:0] odd_rdata;

  assign bank_ce = write_valid || (|read_owner);
  assign even_bank_addr = write_valid ? write_addr : even_addr;
  assign odd_bank_addr = write_valid ? write_addr : odd_addr;

  lzhc_sram_256x64 u_even (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (write_valid),
    .addr  (even_bank_addr),
    .wdata (write_data[63:0]),
    .rdata (even_rdata)
  );

  lzhc_sram_256x64 u_odd (
    .clk   (clk),
    .ce    (bank_ce),
    .we    (write_valid),
    .addr  (odd_bank_addr),
    .wdata (write_data[127:64]),
    .rdata (odd_rdata)
  );

  // READ DATA STAGES
  // The owner and tag are shown two cycles and one cycle ahead of the data,
  // so a reader can prepare for it.
  logic [PORTS-1:0] macro_owner;
  logic             macro_odd;
  logic [6:0]       macro_tag;

  assign pair_next_valid = macro_owner;
  assign pair_next_tag = macro_tag;
  assign pair_next_odd = macro_odd;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_owner <= '0;
      pair_valid <= '0;
    end else begin
      macro_owner <= read_owner;
      pair_valid <= macro_owner;
    end
  end

  always_ff @(posedge clk) begin
    if (|read_owner) begin
      macro_odd <= read_odd;
      macro_tag <= read_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (|macro_owner) begin
      pair_odd <= macro_odd;
      pair_raw <= {odd_rdata, even_rdata};
    end
  end

endmodule
