// Reset pin registers, core reset pending window and stretched internal resets.
module lzhc_reset (
  input  logic clk_core,
  input  logic clk_reg,
  input  logic rst_core_n,
  input  logic rst_reg_n,
  output logic core_root_n,      // common point for the top and the partitions
  output logic core_rst_n,       // top core flops, two stages after the root
  output logic core_hold,        // ports closed: pending or in reset
  output logic reg_rst_n,
  output logic core_hold_reg     // core_hold seen in the clk_reg domain
);

  localparam int PendLast = 44;  // root falls 46 edges after the pin, core flops see it at 48
  localparam int ResetLast = 47;
  localparam int SteadyRun = 94;  // low samples after which every start has reached Resetting at ResetLast

  typedef enum logic [1:0] {
    Idle,
    Pending,
    Resetting,
    Release
  } phase_t;

  // CORE DOMAIN
  logic       core_pin;
  phase_t     phase;
  logic [5:0] count;
  logic       hold_flag;
  logic       core_stage;
  logic       hold_notice;
  logic [SteadyRun-1:0] low_run;
  logic       steady;

  always_ff @(posedge clk_core) begin
    core_pin <= rst_core_n;
  end

  // STEADY RESET
  // A pin held low long enough leaves the sequencer in the same state from any start, and that state
  // is loaded outright. This changes nothing in operation, but gives the phase and count a known value
  // at power-up, where a netlist's four-state simulation can't resolve them through the counter.
  always_ff @(posedge clk_core) begin
    if (core_pin)
      low_run <= '0;
    else
      low_run <= {low_run[SteadyRun-2:0], 1'b1};
  end

  assign steady = low_run[SteadyRun-1] && !core_pin;

  // SEQUENCER
  always_ff @(posedge clk_core) begin
    if (steady) begin
      phase <= Resetting;
      count <= 6'(ResetLast);
      core_root_n <= 1'b0;
      hold_flag <= 1'b1;
    end else case (phase)
      Pending: begin
        count <= count + 6'd1;
        if (count == 6'(PendLast)) begin
          phase <= Resetting;
          count <= '0;
          core_root_n <= 1'b0;
        end
      end

      Resetting: begin
        if (count != 6'(ResetLast))
          count <= count + 6'd1;
        else if (core_pin) begin
          phase <= Release;
          core_root_n <= 1'b1;
        end
      end

      Release: begin
        // The pending state ends on the edge where the top flops leave reset.
        if (core_stage) begin
          phase <= Idle;
          hold_flag <= 1'b0;
        end
      end

      default: begin
        core_root_n <= 1'b1;
        hold_flag <= 1'b0;
        if (!core_pin) begin
          phase <= Pending;
          count <= '0;
          hold_flag <= 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge clk_core) begin
    core_stage <= core_root_n;
    core_rst_n <= core_stage;
  end

  assign core_hold = hold_flag || !core_pin;

  always_ff @(posedge clk_core) begin
    hold_notice <= core_hold;
  end

  // REGISTER DOMAIN
  logic       reg_pin;
  logic [1:0] reg_count;

  always_ff @(posedge clk_reg) begin
    reg_pin <= rst_reg_n;
  end

  always_ff @(posedge clk_reg) begin
    if (!reg_pin) begin
      reg_count <= '0;
      reg_rst_n <= 1'b0;
    end else if (reg_count != 2'd3) begin
      reg_count <= reg_count + 2'd1;
    end else begin
      reg_rst_n <= 1'b1;
    end
  end

  lzhc_sync u_hold_sync (
    .clk (clk_reg),
    .d   (hold_notice),
    .q   (core_hold_reg)
  );

endmodule
