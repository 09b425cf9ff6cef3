// Four-phase request and acknowledge between the register port and the core domain.
module lzhc_reg_bridge (
  input  logic        clk_reg,
  input  logic        reg_rst_n,
  input  logic        core_hold_reg,  // core reset pending or active, seen on clk_reg
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  input  logic        clk_core,
  input  logic        core_rst_n,
  input  logic        core_hold,
  output logic        access,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  // REGISTER DOMAIN
  typedef enum logic [1:0] {
    RegIdle,
    RegWait,
    RegAcked
  } reg_state_t;

  reg_state_t  reg_state;
  logic        req_pin;
  logic        write_pin;
  logic [15:0] addr_pin;
  logic [31:0] wdata_pin;
  logic        bridge_req;
  logic        held_write;    // stable while bridge_req is high
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic        bridge_ack;
  logic        ack_seen;
  logic [31:0] reply_data;    // stable while bridge_ack is high

  always_ff @(posedge clk_reg) begin
    req_pin <= reg_req;
    write_pin <= reg_write;
    addr_pin <= reg_addr;
    wdata_pin <= reg_wdata;
  end

  lzhc_sync u_ack_sync (
    .clk (clk_reg),
    .d   (bridge_ack),
    .q   (ack_seen)
  );

  // An acknowledge that arrives while the core reset is pending is not passed on. The request
  // stays up, the core reset drops the core's acknowledge, and the access is made again after it.
  always_ff @(posedge clk_reg) begin
    if (!reg_rst_n) begin
      reg_state <= RegIdle;
      bridge_req <= 1'b0;
      reg_ack <= 1'b0;
    end else begin
      case (reg_state)
        RegIdle: begin
          if (req_pin && !ack_seen && !core_hold_reg) begin
            held_write <= write_pin;
            held_addr <= addr_pin;
            held_wdata <= wdata_pin;
            bridge_req <= 1'b1;
            reg_state <= RegWait;
          end
        end

        RegWait: begin
          if (ack_seen && !core_hold_reg) begin
            reg_rdata <= reply_data;
            reg_ack <= 1'b1;
            bridge_req <= 1'b0;
            reg_state <= RegAcked;
          end
        end

        default: begin
          if (!req_pin) begin
            reg_ack <= 1'b0;
            reg_state <= RegIdle;
          end
        end
      endcase
    end
  end

  // CORE DOMAIN
  typedef enum logic [1:0] {
    CoreIdle,
    CoreAccess,
    CoreAcked
  } core_state_t;

  core_state_t core_state;
  logic        req_seen;

  lzhc_sync u_req_sync (
    .clk (clk_core),
    .d   (bridge_req),
    .q   (req_seen)
  );

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      core_state <= CoreIdle;
      bridge_ack <= 1'b0;
      access <= 1'b0;
    end else begin
      access <= 1'b0;
      case (core_state)
        CoreIdle: begin
          if (req_seen && !core_hold) begin
            access_write <= held_write;
            access_addr <= held_addr;
            access_wdata <= held_wdata;
            access <= 1'b1;
            core_state <= CoreAccess;
          end
        end

        CoreAccess: begin
          reply_data <= access_rdata;
          bridge_ack <= 1'b1;
          core_state <= CoreAcked;
        end

        default: begin
          if (!req_seen) begin
            bridge_ack <= 1'b0;
            core_state <= CoreIdle;
          end
        end
      endcase
    end
  end

endmodule
