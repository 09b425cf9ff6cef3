`timescale 1ps/1ps
module scan_shift_check #(
  parameter int CHAINS = 4,
  parameter int MAX_LENGTH = 4096,
  parameter int WINDOW = 96,
  parameter string LEVEL = "lzhc_part"
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int CYCLES = MAX_LENGTH + WINDOW;

  logic [CHAINS-1:0] pattern [CYCLES];
  logic [CHAINS-1:0] seen [CYCLES];

  function automatic bit follows(int chain, int length, logic inversion);
    for (int t = MAX_LENGTH; t < CYCLES; t++) begin
      if (seen[t][chain] !== (pattern[t - length][chain] ^ inversion)) begin
        return 0;
      end
    end
    return 1;
  endfunction

  initial begin
    int failures;
    int unsigned state;
    failures = 0;
    state = 32'h1D872B41;
    scan_in = '0;

    // SHIFT
    // A value driven before edge t is seen at scan_out before edge t + length.
    for (int t = 0; t < CYCLES; t++) begin
      @(negedge clk);
      seen[t] = scan_out;
      for (int chain = 0; chain < CHAINS; chain++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[t][chain] = state[7];
      end
      scan_in = pattern[t];
      @(posedge clk);
    end

    // CHAINS
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      logic inversion;
      length = -1;
      for (int candidate = 1; candidate <= MAX_LENGTH && length < 0; candidate++) begin
        for (int polarity = 0; polarity < 2 && length < 0; polarity++) begin
          if (follows(chain, candidate, polarity[0])) begin
            length = candidate;
            inversion = polarity[0];
          end
        end
      end
      if (length < 0) begin
        $display("CHAIN %s %0d broken: scan_out never repeats scan_in within %0d cycles (last seen %b)",
                 LEVEL, chain, MAX_LENGTH, seen[CYCLES - 1][chain]);
        failures++;
      end else begin
        $display("CHAIN %s %0d length %0d %s", LEVEL, chain, length, inversion ? "inverting" : "non-inverting");
      end
    end

    if (failures == 0) begin
      $display("SHIFT %s %0d chains traced", LEVEL, CHAINS);
    end else begin
      $error("SHIFT %s %0d of %0d chains broken", LEVEL, failures, CHAINS);
    end
    $finish;
  end

endmodule
