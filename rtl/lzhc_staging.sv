// Input staging: four 256x256 macros, their read arbitration and the partition load and start ports.
module lzhc_staging (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [3:0]          depth,
  input  logic                write_valid,
  input  logic [1:0]          write_part,
  input  logic [7:0]          write_addr,
  input  logic [255:0]        write_data,
  input  logic                close_valid,
  input  logic [3:0]          close_block,
  input  logic                close_short,
  input  logic                abandon_request,
  input  logic [3:0]          abandon_request_block,
  output logic [3:0]          launch_valid,
  output logic [3:0][3:0]     launch_block,
  input  logic                format_read,
  input  logic [1:0]          format_read_part,
  input  logic [7:0]          format_read_addr,
  output logic                format_grant,
  output logic                format_data_valid,
  output logic [255:0]        format_data,
  input  logic                drain_read,
  input  logic [1:0]          drain_read_part,
  input  logic [7:0]          drain_read_addr,
  output logic                drain_grant,
  output logic                drain_data_valid,
  output logic [255:0]        drain_data,
  output logic [3:0][3:0]     part_depth,
  output logic [3:0]          part_start_valid,
  input  logic [3:0]          part_start_ready,
  output logic [3:0][3:0]     part_start_block,
  output logic [3:0]          part_load_valid,
  output logic [3:0][127:0]   part_load_data,
  output logic [3:0]          part_abandon_valid,
  output logic [3:0][3:0]     part_abandon_block
);

  logic [3:0]          load_request;
  logic [3:0][7:0]     load_addr;
  logic [3:0]          grant_load;
  logic [3:0]          grant_drain;
  logic [3:0]          grant_format;
  logic [3:0]          after_load;
  logic [3:0][2:0]     read_tag;     // {load, drain, format} of the access in flight
  logic [3:0][2:0]     out_tag;
  logic [3:0][255:0]   out_word;
  logic [3:0][255:0]   macro_rdata;
  logic [3:0]          load_high;

  // MACROS AND ARBITRATION
  for (genvar part = 0; part < 4; part++) begin : g_macro
    logic       write_here;
    logic       free_cycle;
    logic       enable;
    logic [7:0] addr;

    assign write_here = write_valid && write_part == 2'(part);
    assign free_cycle = !write_here && !after_load[part];
    assign grant_load[part] = free_cycle && load_request[part];
    assign grant_drain[part] = free_cycle && !load_request[part] && drain_read && drain_read_part == 2'(part);
    assign grant_format[part] = free_cycle && !load_request[part] && !(drain_read && drain_read_part == 2'(part))
                                && format_read && format_read_part == 2'(part);
    assign enable = write_here || grant_load[part] || grant_drain[part] || grant_format[part];

    // The address follows the requests in grant order. A request that is not granted leaves the
    // macro disabled, so its address is free, and the late grants stay off the address pins.
    always_comb begin
      if (write_here)
        addr = write_addr;
      else if (load_request[part])
        addr = load_addr[part];
      else if (drain_read && drain_read_part == 2'(part))
        addr = drain_read_addr;
      else
        addr = format_read_addr;
    end

    lzhc_sram_256x256 u_sram (
      .clk   (clk),
      .enable(enable),
      .write (write_here),
      .addr  (addr),
      .wdata (write_data),
      .rdata (macro_rdata[part])
    );

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_tag[part] <= '0;
        out_tag[part] <= '0;
        after_load[part] <= 1'b0;
      end else begin
        read_tag[part] <= {grant_load[part], grant_drain[part], grant_format[part]};
        out_tag[part] <= read_tag[part];
        after_load[part] <= grant_load[part];
      end
    end

    // A loaded word stays here until both halves have gone to the partition.
    always_ff @(posedge clk) begin
      if (read_tag[part] != 3'd0)
        out_word[part] <= macro_rdata[part];
    end
  end

  assign drain_grant = |grant_drain;
  assign format_grant = |grant_format;

  // DRAIN AND FORMATTER DATA
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_data_valid <= 1'b0;
      format_data_valid <= 1'b0;
    end else begin
      drain_data_valid <= out_tag[0][1] || out_tag[1][1] || out_tag[2][1] || out_tag[3][1];
      format_data_valid <= out_tag[0][0] || out_tag[1][0] || out_tag[2][0] || out_tag[3][0];
    end
  end

  // Each macro's word joins the drain and formatter chains beside it, so that
  // one word of each crosses a macro on its way east, not all those from the
  // west. The chain nets are kept so that synthesis leaves one step per macro.
  (* keep *) logic [3:0][255:0] drain_chain;
  (* keep *) logic [3:0][255:0] format_chain;

  assign drain_chain[0] = out_word[0];
  assign format_chain[0] = out_word[0];
  for (genvar part = 1; part < 4; part++) begin : g_chain
    assign drain_chain[part] = out_tag[part][1] ? out_word[part] : drain_chain[part - 1];
    assign format_chain[part] = out_tag[part][0] ? out_word[part] : format_chain[part - 1];
  end

  always_ff @(posedge clk) begin
    if (out_tag[0][1] || out_tag[1][1] || out_tag[2][1] || out_tag[3][1])
      drain_data <= drain_chain[3];
    if (out_tag[0][0] || out_tag[1][0] || out_tag[2][0] || out_tag[3][0])
      format_data <= format_chain[3];
  end

  // LAUNCH AND LOAD
  for (genvar part = 0; part < 4; part++) begin : g_launch
    logic [3:0] queue [2];
    logic       queue_head;
    logic [1:0] queue_count;
    logic       push;
    logic       launch;
    logic       ready_seen;
    logic       start_wait;
    logic       loading;
    logic [6:0] load_word;
    logic       load_slot;

    assign push = close_valid && !close_short && close_block[1:0] == 2'(part);
    assign launch = queue_count != 2'd0 && ready_seen && !start_wait && !loading;

    always_ff @(posedge clk) begin
      if (push)
        queue[queue_head ^ queue_count[0]] <= close_block;
    end

    always_ff @(posedge clk) begin
      ready_seen <= part_start_ready[part];
      part_depth[part] <= depth;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queue_head <= 1'b0;
        queue_count <= '0;
        start_wait <= 1'b0;
        loading <= 1'b0;
        part_start_valid[part] <= 1'b0;
        launch_valid[part] <= 1'b0;
      end else begin
        part_start_valid[part] <= launch;
        launch_valid[part] <= launch;
        queue_count <= queue_count + 2'(push) - 2'(launch);

        if (launch) begin
          queue_head <= !queue_head;
          part_start_block[part] <= queue[queue_head];
          launch_block[part] <= queue[queue_head];
          load_slot <= queue[queue_head][2];
          load_word <= '0;
          loading <= 1'b1;
          start_wait <= 1'b1;
        end else if (!ready_seen)
          start_wait <= 1'b0;

        if (grant_load[part]) begin
          load_word <= load_word + 7'd1;
          if (load_word == 7'd127)
            loading <= 1'b0;
        end
      end
    end

    assign load_request[part] = loading;
    assign load_addr[part] = {load_slot, load_word};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        part_load_valid[part] <= 1'b0;
        load_high[part] <= 1'b0;
      end else begin
        part_load_valid[part] <= out_tag[part][2] || load_high[part];
        load_high[part] <= out_tag[part][2];
      end
    end

    always_ff @(posedge clk) begin
      if (load_high[part])
        part_load_data[part] <= out_word[part][255:128];
      else
        part_load_data[part] <= out_word[part][127:0];
    end

    always_ff @(posedge clk) begin
      if (!rst_n)
        part_abandon_valid[part] <= 1'b0;
      else
        part_abandon_valid[part] <= abandon_request && abandon_request_block[1:0] == 2'(part);
      part_abandon_block[part] <= abandon_request_block;
    end
  end

endmodule
