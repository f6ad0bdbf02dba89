module toc_config (
  input  logic            cclk,
  input  logic            c_rst_n,

  input  logic            cfg_valid,
  input  logic [63:0]     cfg_record,
  output logic            cfg_ready,

  input  logic [3:0]      drop_config,
  input  logic [3:0]      drop_reserved,
  input  logic [3:0][7:0] no_credit_gray,
  input  logic [15:0]     next_sequence,

  output logic            resp_valid,
  output logic [31:0]     resp_data,
  input  logic            resp_ready
);

  localparam logic [3:0] SUB_READ = 4'd2;
  localparam logic [3:0] SUB_WRITE = 4'd3;
  localparam logic [3:0] SUB_READ_CLEAR = 4'd4;

  logic            request_valid;
  logic            request_read;
  logic            request_write;
  logic [3:0]      request_address;
  logic [23:0]     request_data;
  logic            write_config;
  logic            write_reserved;
  logic            clear_config;
  logic            clear_reserved;

  logic [3:0]      config_events;
  logic [3:0]      reserved_events;
  logic [2:0]      config_increment;
  logic [2:0]      reserved_increment;
  logic [24:0]     config_sum;
  logic [24:0]     reserved_sum;
  logic [23:0]     config_dropped;
  logic [23:0]     reserved_dropped;

  logic [3:0][7:0] no_credit_synced;
  logic [3:0][7:0] no_credit_count;
  logic [23:0]     read_value;

  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  // request capture
  assign cfg_ready = ~request_valid & ~resp_valid;

  always_ff @(posedge cclk) begin
    if (!c_rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= cfg_valid & cfg_ready;
    end
  end

  always_ff @(posedge cclk) begin
    if (cfg_valid && cfg_ready) begin
      // a read and clear sets both flags, the code that a read or a write leaves unused
      request_read <= (cfg_record[51:48] == SUB_READ) || (cfg_record[51:48] == SUB_READ_CLEAR);
      request_write <= (cfg_record[51:48] == SUB_WRITE) || (cfg_record[51:48] == SUB_READ_CLEAR);
      request_address <= cfg_record[55:52];
      request_data <= cfg_record[23:0];
    end
  end

  assign write_config = request_valid & request_write & ~request_read & (request_address == 4'd0);
  assign write_reserved = request_valid & request_write & ~request_read & (request_address == 4'd1);
  assign clear_config = request_valid & request_write & request_read & (request_address == 4'd0);
  assign clear_reserved = request_valid & request_write & request_read & (request_address == 4'd1);

  // drop event counts
  always_ff @(posedge cclk) begin
    if (!c_rst_n) begin
      config_events <= '0;
      reserved_events <= '0;
    end else begin
      config_events <= drop_config;
      reserved_events <= drop_reserved;
    end
  end

  assign config_increment = 3'(config_events[0]) + 3'(config_events[1]) + 3'(config_events[2]) + 3'(config_events[3]);
  assign reserved_increment = 3'(reserved_events[0]) + 3'(reserved_events[1]) + 3'(reserved_events[2]) + 3'(reserved_events[3]);
  assign config_sum = {1'b0, config_dropped} + 25'(config_increment);
  assign reserved_sum = {1'b0, reserved_dropped} + 25'(reserved_increment);

  // A register write in the same cycle as drop events wins, and those events are not counted.
  // A read and clear loads the events of its own cycle, so that none is lost.
  always_ff @(posedge cclk) begin
    if (!c_rst_n) begin
      config_dropped <= '0;
    end else if (write_config) begin
      config_dropped <= request_data;
    end else if (clear_config) begin
      config_dropped <= 24'(config_increment);
    end else if (config_sum[24]) begin
      config_dropped <= '1;
    end else begin
      config_dropped <= config_sum[23:0];
    end
  end

  always_ff @(posedge cclk) begin
    if (!c_rst_n) begin
      reserved_dropped <= '0;
    end else if (write_reserved) begin
      reserved_dropped <= request_data;
    end else if (clear_reserved) begin
      reserved_dropped <= 24'(reserved_increment);
    end else if (reserved_sum[24]) begin
      reserved_dropped <= '1;
    end else begin
      reserved_dropped <= reserved_sum[23:0];
    end
  end

  // no-credit counts from pclk
  for (genvar p = 0; p < 4; p++) begin : gen_no_credit
    toc_sync #(
      .WIDTH(8)
    ) u_sync (
      .clk(cclk),
      .d(no_credit_gray[p]),
      .q(no_credit_synced[p])
    );

    assign no_credit_count[p] = gray_to_binary(no_credit_synced[p]);
  end

  // register read
  always_comb begin
    case (request_address)
      4'd0: read_value = config_dropped;
      4'd1: read_value = reserved_dropped;
      4'd2: read_value = {16'd0, no_credit_count[0]};
      4'd3: read_value = {16'd0, no_credit_count[1]};
      4'd4: read_value = {16'd0, no_credit_count[2]};
      4'd5: read_value = {16'd0, no_credit_count[3]};
      4'd6: read_value = {8'd0, next_sequence};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge cclk) begin
    if (!c_rst_n) begin
      resp_valid <= 1'b0;
    end else if (request_valid && request_read) begin
      resp_valid <= 1'b1;
    end else if (resp_ready) begin
      resp_valid <= 1'b0;
    end
  end

  always_ff @(posedge cclk) begin
    if (request_valid && request_read) begin
      resp_data <= {1'b1, 3'd0, request_address, read_value};
    end
  end

endmodule
