module toc_ingress #(
  parameter int PORT = 0
) (
  input  logic         pclk,
  input  logic         p_rst_n,
  input  logic         scan_en,
  input  logic [63:0]  rx_data,
  input  logic         rx_valid,
  output logic         rx_ready,
  output logic         rx_credit,
  output logic [7:0]   no_credit_gray,
  input  logic         cclk,
  input  logic         c_rst_n,
  input  logic         core_ready,
  output logic [3:0]   head_valid,
  output logic [255:0] head_record,
  input  logic [3:0]   head_pop,
  output logic         cfg_valid,
  output logic [63:0]  cfg_record,
  input  logic         cfg_ready,
  output logic         drop_config,
  output logic         drop_reserved
);

  localparam logic CONFIG_PORT = (PORT == 0);
  localparam logic [4:0] CREDITS = 5'd16;

  logic [63:0] rx_data_pin;
  logic        rx_valid_pin;
  logic        ready_seen;
  logic        transfer;
  logic        has_credit;
  logic        accept;
  logic        refused;
  logic [4:0]  held;
  logic [5:0]  committed;
  logic        give;
  logic        core_run;
  logic [7:0]  no_credit_count;
  logic [7:0]  no_credit_next;

  logic        write_run;
  logic [4:0]  occupancy;
  logic        read_rst;
  logic        fifo_valid;
  logic [63:0] fifo_record;
  logic        fifo_pop;

  logic [2:0]  opcode;
  logic [3:0]  sub_opcode;
  logic [1:0]  bank;
  logic        is_idle;
  logic        is_update;
  logic        is_config;
  logic        is_reserved;
  logic        to_staging;
  logic        to_block;
  logic        config_drop;
  logic        reserved_drop;
  logic        discard;
  logic [3:0]  stage_room;
  logic [3:0]  stage_write;
  logic [3:0]  stage_load;
  logic        stages_empty;
  logic        take_update;
  logic        take_block;

  // pin registers
  always_ff @(posedge pclk) begin
    rx_data_pin <= rx_data;
    rx_valid_pin <= rx_valid;
  end

  // core reset on the port side
  // core_run falls as soon as c_rst_n does and rises two pclk edges after its release, so
  // rx_ready and rx_credit are low from the first pclk edge of a core reset.
  toc_reset_sync u_core_rst_sync (
    .clk      (pclk),
    .rst_n_in (c_rst_n),
    .rst_n    (core_run)
  );

  // handshake and credits
  // held counts a credit from the edge that ends its pulse, so a transfer is judged against
  // the credits whose pulses came before it or in its own cycle. The pulse still on the pins
  // counts into committed.
  assign transfer = rx_valid_pin && ready_seen;
  assign has_credit = (held != 5'd0);
  assign accept = transfer && has_credit;
  assign refused = transfer && !has_credit;
  assign committed = {1'b0, held} + {5'd0, rx_credit} + {1'b0, occupancy};
  assign give = write_run && core_run && (committed < {1'b0, CREDITS});
  assign no_credit_next = no_credit_count + 8'd1;

  always_ff @(posedge pclk) begin
    if (!p_rst_n) begin
      rx_ready <= 1'b0;
      ready_seen <= 1'b0;
      rx_credit <= 1'b0;
      held <= '0;
    end else begin
      rx_ready <= write_run && core_run;
      ready_seen <= rx_ready;
      rx_credit <= give;
      held <= held + {4'd0, rx_credit} - {4'd0, accept};
    end
  end

  // no-credit drop count
  always_ff @(posedge pclk) begin
    if (!p_rst_n) begin
      no_credit_count <= '0;
      no_credit_gray <= '0;
    end else if (refused) begin
      no_credit_count <= no_credit_next;
      no_credit_gray <= no_credit_next ^ (no_credit_next >> 1);
    end
  end

  // port fifo
  assign read_rst = !c_rst_n || !core_ready;

  toc_async_fifo #(
    .WIDTH(64),
    .DEPTH(16)
  ) u_fifo (
    .wclk(pclk),
    .w_rst(!p_rst_n),
    .scan_en(scan_en),
    .w_push(accept),
    .w_data(rx_data_pin),
    .w_run(write_run),
    .w_occupancy(occupancy),
    .rclk(cclk),
    .r_rst(read_rst),
    .r_valid(fifo_valid),
    .r_data(fifo_record),
    .r_pop(fifo_pop),
    /* verilator lint_off PINCONNECTEMPTY */
    .r_run()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  // head decode
  assign opcode = fifo_record[63:61];
  assign bank = fifo_record[53:52];
  assign sub_opcode = fifo_record[51:48];
  assign is_idle = (opcode == 3'd0);
  assign is_update = (opcode == 3'd1) || (opcode == 3'd2) || (opcode == 3'd3);
  assign is_config = (opcode == 3'd4);
  assign is_reserved = (opcode == 3'd5) || (opcode == 3'd6) || (opcode == 3'd7);
  assign to_staging = is_update || (CONFIG_PORT && is_config && (sub_opcode < 4'd2));
  // register read, register write and register read and clear go to the block
  assign to_block = CONFIG_PORT && is_config
                    && ((sub_opcode == 4'd2) || (sub_opcode == 4'd3) || (sub_opcode == 4'd4));
  assign config_drop = !CONFIG_PORT && is_config;
  assign reserved_drop = is_reserved || (is_config && (sub_opcode >= 4'd5));
  assign discard = is_idle || config_drop || reserved_drop;

  // fifo pop
  assign stages_empty = (head_valid == 4'd0);
  assign take_update = to_staging && stage_room[bank];
  assign take_block = to_block && stages_empty && cfg_ready;
  assign fifo_pop = fifo_valid && (take_update || take_block || discard);

  // block-level configuration hand-off
  assign cfg_valid = fifo_valid && to_block && stages_empty;
  assign cfg_record = CONFIG_PORT ? fifo_record : '0;

  always_ff @(posedge cclk) begin
    if (!c_rst_n) begin
      drop_config <= 1'b0;
      drop_reserved <= 1'b0;
    end else begin
      drop_config <= fifo_valid && config_drop;
      drop_reserved <= fifo_valid && reserved_drop;
    end
  end

  // staging buffers, two entries per bank
  for (genvar b = 0; b < 4; b++) begin : g_stage
    logic [1:0]  count;
    logic        read_slot;
    logic        write_slot;
    logic        pop;
    logic [63:0] entry0;
    logic [63:0] entry1;

    assign stage_room[b] = (count != 2'd2);
    assign stage_write[b] = fifo_valid && take_update && (bank == 2'(b));
    assign pop = head_pop[b] && (count != 2'd0);

    always_ff @(posedge cclk) begin
      if (!c_rst_n) begin
        count <= '0;
        read_slot <= 1'b0;
        write_slot <= 1'b0;
      end else begin
        count <= count + {1'b0, stage_write[b]} - {1'b0, pop};
        read_slot <= read_slot ^ pop;
        write_slot <= write_slot ^ stage_write[b];
      end
    end

    // the free entry takes every valid fifo head and keeps it once the write
    // counts, which leaves the head decode and pop off the 64 load enables
    assign stage_load[b] = stage_room[b] && fifo_valid;

    always_ff @(posedge cclk) begin
      if (stage_load[b] && !write_slot) begin
        entry0 <= fifo_record;
      end
      if (stage_load[b] && write_slot) begin
        entry1 <= fifo_record;
      end
    end

    assign head_valid[b] = (count != 2'd0);
    assign head_record[64*b +: 64] = read_slot ? entry1 : entry0;
  end

endmodule
