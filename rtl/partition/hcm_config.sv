// Partition registers and execution of configuration packets.
module hcm_config #(
  parameter int LANES = hcm_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        packet_valid,
  input  logic [3:0]  packet_opcode,
  input  logic        packet_bad,
  input  logic [8:0]  packet_address,
  input  logic [15:0] packet_data,
  input  logic        drained,
  input  logic        output_free,
  input  logic        cleared,
  input  logic        replay,
  input  logic [63:0] table_word,
  output logic        packet_done,
  output logic        credit,
  output logic        table_enable,
  output logic        table_write,
  output logic [63:0] table_write_data,
  output logic        table_load,
  output logic        readback_valid,
  output logic [63:0] readback_word,
  output logic        readback_last,
  output logic [7:0]  gain_u,
  output logic [7:0]  gain_v,
  output logic [5:0]  window_lo,
  output logic [5:0]  window_hi,
  output logic [11:0] threshold
);

  import hcm_pkg::*;

  localparam logic [8:0] ADDR_STATUS = 9'h000;
  localparam logic [8:0] ADDR_GAIN_U = 9'h001;
  localparam logic [8:0] ADDR_GAIN_V = 9'h002;
  localparam logic [8:0] ADDR_WINDOW_LO = 9'h003;
  localparam logic [8:0] ADDR_WINDOW_HI = 9'h004;
  localparam logic [8:0] ADDR_THRESHOLD = 9'h005;
  localparam logic [8:0] ADDR_STAGE0 = 9'h008;
  localparam logic [8:0] ADDR_STAGE1 = 9'h009;
  localparam logic [8:0] ADDR_STAGE2 = 9'h00A;
  localparam logic [8:0] ADDR_STAGE3 = 9'h00B;
  localparam logic [8:0] ADDR_REPLAY_COUNT = 9'h00C;
  localparam logic [8:0] ADDR_CONFIG_ERROR_COUNT = 9'h00D;

  typedef enum logic [2:0] {
    IDLE,
    REGISTER_SEND,
    READ_WAIT,
    SEND_LOW,
    SEND_HIGH
  } state_t;

  state_t      state;
  logic        go;
  logic        writable;
  logic        known;
  logic        error;
  logic        register_write;
  logic        register_read;
  logic        table_read;
  logic [15:0] register_value;
  logic [15:0] readback_value;

  logic [15:0] stage0;
  logic [15:0] stage1;
  logic [15:0] stage2;
  logic [15:0] stage3;
  logic [15:0] replay_count;
  logic [15:0] error_count;

  // PACKET DECODE
  assign go = packet_valid && drained && (state == IDLE);

  always_comb begin
    writable = 1'b0;
    known = 1'b0;
    case (packet_address)
      ADDR_GAIN_U, ADDR_GAIN_V, ADDR_WINDOW_LO, ADDR_WINDOW_HI, ADDR_THRESHOLD,
      ADDR_STAGE0, ADDR_STAGE1, ADDR_STAGE2, ADDR_STAGE3: begin
        writable = 1'b1;
        known = 1'b1;
      end
      ADDR_STATUS, ADDR_REPLAY_COUNT, ADDR_CONFIG_ERROR_COUNT: begin
        known = 1'b1;
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    register_write = 1'b0;
    register_read = 1'b0;
    table_write = 1'b0;
    table_read = 1'b0;
    error = 1'b0;
    if (go) begin
      if (packet_bad) begin
        error = 1'b1;
      end else begin
        case (packet_opcode)
          OP_REG_WRITE: begin
            register_write = writable;
            error = !writable;
          end
          OP_REG_READ: begin
            register_read = known;
            error = !known;
          end
          OP_TABLE_WRITE: begin
            table_write = 1'b1;
          end
          OP_TABLE_READ: begin
            table_read = 1'b1;
          end
          default: begin
            error = 1'b1;
          end
        endcase
      end
    end
  end

  // EXECUTION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (register_read) begin
            state <= REGISTER_SEND;
          end else if (table_read) begin
            state <= READ_WAIT;
          end
        end
        REGISTER_SEND: begin
          state <= IDLE;
        end
        READ_WAIT: begin
          state <= SEND_LOW;
        end
        SEND_LOW: begin
          state <= SEND_HIGH;
        end
        SEND_HIGH: begin
          if (output_free) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign table_enable = table_write || table_read;
  assign table_write_data = {stage3, stage2, stage1, stage0};
  assign table_load = (state == READ_WAIT);

  assign packet_done = (go && !register_read && !table_read)
                       || (state == REGISTER_SEND)
                       || ((state == SEND_HIGH) && output_free);
  assign credit = go && !register_read && !table_read;

  // READBACK
  // The value is registered first, to keep the packet decode out of the
  // output register path.
  always_comb begin
    case (packet_address)
      ADDR_STATUS: register_value = {13'd0, cleared, 2'(LANES)};
      ADDR_GAIN_U: register_value = {8'd0, gain_u};
      ADDR_GAIN_V: register_value = {8'd0, gain_v};
      ADDR_WINDOW_LO: register_value = {10'd0, window_lo};
      ADDR_WINDOW_HI: register_value = {10'd0, window_hi};
      ADDR_THRESHOLD: register_value = {4'd0, threshold};
      ADDR_STAGE0: register_value = stage0;
      ADDR_STAGE1: register_value = stage1;
      ADDR_STAGE2: register_value = stage2;
      ADDR_STAGE3: register_value = stage3;
      ADDR_REPLAY_COUNT: register_value = replay_count;
      ADDR_CONFIG_ERROR_COUNT: register_value = error_count;
      default: register_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (register_read) begin
      readback_value <= register_value;
    end
  end

  // Partitions put target 0 and partition 0 into readback words, and the
  // top fills in its own index.
  always_comb begin
    readback_valid = 1'b0;
    readback_last = 1'b1;
    readback_word = {KIND_REGISTER, 3'd0, packet_address, 34'd0, readback_value};
    if (state == REGISTER_SEND) begin
      readback_valid = 1'b1;
    end else if (state == SEND_LOW) begin
      readback_valid = 1'b1;
      readback_last = 1'b0;
      readback_word = {KIND_TABLE, 1'b0, 2'd0, packet_address, 18'd0, table_word[31:0]};
    end else if (state == SEND_HIGH) begin
      readback_valid = output_free;
      readback_word = {KIND_TABLE, 1'b1, 2'd0, packet_address, 18'd0, table_word[63:32]};
    end
  end

  // SETTINGS
  hcm_setting #(.WIDTH(8), .RESET(8'd64)) u_gain_u (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (register_write && (packet_address == ADDR_GAIN_U)),
    .data    (packet_data[7:0]),
    .value   (gain_u)
  );

  hcm_setting #(.WIDTH(8), .RESET(8'd64)) u_gain_v (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (register_write && (packet_address == ADDR_GAIN_V)),
    .data    (packet_data[7:0]),
    .value   (gain_v)
  );

  hcm_setting #(.WIDTH(6), .RESET(6'd16)) u_window_lo (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (register_write && (packet_address == ADDR_WINDOW_LO)),
    .data    (packet_data[5:0]),
    .value   (window_lo)
  );

  hcm_setting #(.WIDTH(6), .RESET(6'd16)) u_window_hi (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (register_write && (packet_address == ADDR_WINDOW_HI)),
    .data    (packet_data[5:0]),
    .value   (window_hi)
  );

  hcm_setting #(.WIDTH(12), .RESET(12'd8)) u_threshold (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (register_write && (packet_address == ADDR_THRESHOLD)),
    .data    (packet_data[11:0]),
    .value   (threshold)
  );

  // STAGING
  hcm_setting #(.WIDTH(16)) u_stage0 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (register_write && (packet_address == ADDR_STAGE0)),
    .data    (packet_data),
    .value   (stage0)
  );

  hcm_setting #(.WIDTH(16)) u_stage1 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (register_write && (packet_address == ADDR_STAGE1)),
    .data    (packet_data),
    .value   (stage1)
  );

  hcm_setting #(.WIDTH(16)) u_stage2 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (register_write && (packet_address == ADDR_STAGE2)),
    .data    (packet_data),
    .value   (stage2)
  );

  hcm_setting #(.WIDTH(16)) u_stage3 (
    .clk     (clk),
    .rst_n   (rst_n),
    .scan_en (scan_en),
    .write   (register_write && (packet_address == ADDR_STAGE3)),
    .data    (packet_data),
    .value   (stage3)
  );

  // COUNTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      replay_count <= 16'd0;
      error_count <= 16'd0;
    end else begin
      if (replay && (replay_count != 16'hFFFF)) begin
        replay_count <= replay_count + 16'd1;
      end
      if (error && (error_count != 16'hFFFF)) begin
        error_count <= error_count + 16'd1;
      end
    end
  end

endmodule
