// Configuration packet execution and the top registers.
module hcm_config_decoder
  import hcm_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_enable,

  // HELD PACKET
  input  logic                       collection_valid,
  input  logic [HIT_W-1:16]          packet,
  input  logic [9:0]                 write_data,

  // PIPELINE STATE
  input  logic                       pipeline_idle,
  input  logic                       partitions_cleared,
  input  logic                       drop_u,
  input  logic                       drop_v,
  input  logic                       drop_c,

  // EXECUTION
  output logic                       config_done,
  output logic                       forward,
  output logic [PARTITIONS-1:0]      forward_mask,
  output logic                       readback_valid,
  output logic [OUT_W-1:0]           readback_word,

  // INDUCTION RANGES
  output logic [PARTITIONS-1:0][9:0] u_lo,
  output logic [PARTITIONS-1:0][9:0] u_hi,
  output logic [PARTITIONS-1:0][9:0] v_lo,
  output logic [PARTITIONS-1:0][9:0] v_hi
);

  localparam int RANGES = 4 * PARTITIONS;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_DRAIN,
    STATE_EXECUTE,
    STATE_SETTLE,
    STATE_COMPLETE
  } state_t;

  state_t            state;
  state_t            state_next;
  logic              drained;
  logic [3:0]        opcode;
  logic [2:0]        target;
  logic [14:0]       address;
  logic              address_range;
  logic              address_counter;
  logic              to_partition;
  logic              top_write;
  logic              top_read;
  logic              executing;
  logic              error_event;
  logic [RANGES-1:0] range_write;
  logic [9:0]        range_value [RANGES];
  logic [15:0]       read_value;
  logic [15:0]       drop_count;
  logic [16:0]       drop_sum;
  logic [15:0]       error_count;

  // DECODE
  assign opcode = packet[37:34];
  assign target = packet[33:31];
  assign address = packet[30:16];
  assign address_range = address[14:4] == 11'h001;
  assign address_counter = (address[14:2] == '0) & (address[1:0] != 2'd3);

  assign to_partition = (~target[2] & (opcode >= OP_REG_WRITE) & (opcode <= OP_TABLE_READ))
                      | ((target == TARGET_ALL) & (opcode == OP_REG_WRITE));
  assign top_write = (target == TARGET_TOP) & (opcode == OP_REG_WRITE) & address_range;
  assign top_read = (target == TARGET_TOP) & (opcode == OP_REG_READ) & (address_range | address_counter);

  // SEQUENCE
  // The idle flag is registered and lags the pipeline by one cycle. SETTLE skips that stale cycle after a packet
  // has been sent or a readback registered.
  always_comb begin
    state_next = state;
    case (state)
      STATE_IDLE: begin
        if (collection_valid && packet[PLANE_HI:PLANE_LO] == PLANE_CFG) begin
          state_next = STATE_DRAIN;
        end
      end
      STATE_DRAIN: begin
        if (drained) begin
          state_next = STATE_EXECUTE;
        end
      end
      STATE_EXECUTE: begin
        state_next = (to_partition || top_read) ? STATE_SETTLE : STATE_IDLE;
      end
      STATE_SETTLE: begin
        state_next = STATE_COMPLETE;
      end
      default: begin                  // STATE_COMPLETE
        if (drained) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      drained <= 1'b0;
    end else begin
      state <= state_next;
      drained <= pipeline_idle;
    end
  end

  // ACTIONS
  assign executing = state == STATE_EXECUTE;
  assign forward = executing & to_partition;
  assign forward_mask = (target == TARGET_ALL) ? '1 : PARTITIONS'(1) << target[1:0];
  assign error_event = executing & ~to_partition & ~top_read & ~top_write;
  assign config_done = (executing & ~to_partition & ~top_read) | ((state == STATE_COMPLETE) & drained);

  // INDUCTION RANGE REGISTERS
  for (genvar index = 0; index < RANGES; index++) begin : g_range
    logic       gated_clk;
    logic [9:0] value;

    assign range_write[index] = executing & top_write & (address[3:0] == 4'(index));

    // The gate also opens in reset. A two-state simulator that starts with the reset already low sees no falling
    // edge, and it then applies the reset only on clock edges.
    hcm_clock_gate u_gate (
      .clk         (clk),
      .enable      (range_write[index] | ~rst_n),
      .test_enable (test_enable),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk or negedge rst_n) begin
      if (!rst_n) begin
        value <= (index % 2 == 1) ? 10'h3FF : 10'h000;
      end else begin
        value <= write_data;
      end
    end

    assign range_value[index] = value;
  end

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_ranges
    assign u_lo[p] = range_value[4 * p];
    assign u_hi[p] = range_value[4 * p + 1];
    assign v_lo[p] = range_value[4 * p + 2];
    assign v_hi[p] = range_value[4 * p + 3];
  end

  // ERROR COUNTERS
  assign drop_sum = {1'b0, drop_count} + 17'(drop_u) + 17'(drop_v) + 17'(drop_c);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
      error_count <= '0;
    end else begin
      drop_count <= drop_sum[16] ? '1 : drop_sum[15:0];
      if (error_event && error_count != '1) begin
        error_count <= error_count + 16'd1;
      end
    end
  end

  // READBACK WORD
  always_comb begin
    read_value = '0;
    if (address_range) begin
      read_value = {6'd0, range_value[address[3:0]]};
    end else begin
      case (address[1:0])
        2'd0: read_value = {15'd0, partitions_cleared};
        2'd1: read_value = drop_count;
        default: read_value = error_count;
      endcase
    end
  end

  // The word is registered here, in the north band, because its select runs
  // from the held packet to the output register in the south band.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readback_valid <= 1'b0;
      readback_word <= '0;
    end else begin
      readback_valid <= executing & top_read;
      if (executing && top_read) begin
        readback_word <= {KIND_REGISTER, TARGET_TOP, address[8:0], 34'd0, read_value};
      end
    end
  end

endmodule
