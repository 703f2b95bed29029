// Probe scheduler, spreading the candidates of each table word over the lanes.
module hcm_probe_scheduler #(
  parameter int LANES = hcm_pkg::LANES
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  read_valid,
  input  logic [1:0]            read_word,
  input  logic [6:0]            hit_wire,
  input  logic [13:0]           hit_tick,
  input  logic [13:0]           hit_tick_high,
  input  logic [11:0]           hit_charge,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]           table_word,   // spare bits are only read back
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  stall,
  output logic                  replay,
  output logic                  load,
  output logic [1:0]            u_read_enable,
  output logic [1:0][7:0]       u_read_slot,
  output logic [1:0]            v_read_enable,
  output logic [1:0][7:0]       v_read_slot,
  output logic                  probe_valid,
  output logic                  probe_first,
  output logic                  probe_last,
  output logic [6:0]            probe_wire,
  output logic [13:0]           probe_tick,
  output logic [13:0]           probe_tick_high,
  output logic [11:0]           probe_charge,
  output logic [LANES-1:0]      lane_valid,
  output logic [LANES-1:0][9:0] lane_u_wire,
  output logic [LANES-1:0][9:0] lane_v_wire,
  output logic [LANES-1:0][2:0] lane_index,
  output logic [LANES-1:0]      lane_u_bank,
  output logic [LANES-1:0]      lane_v_bank,
  output logic                  busy
);

  logic        word_valid;        // table data register holds a word to probe
  logic        second;            // second probe cycle of that word
  logic [1:0]  word;
  logic [6:0]  word_wire;
  logic [13:0] word_tick;
  logic [13:0] word_tick_high;
  logic [11:0] word_charge;

  logic [1:0]       candidate_valid;
  logic [1:0][9:0]  candidate_u_wire;
  logic [1:0][9:0]  candidate_v_wire;

  logic [LANES-1:0]       send_valid;
  logic [LANES-1:0][9:0]  send_u_wire;
  logic [LANES-1:0][9:0]  send_v_wire;
  logic [LANES-1:0][2:0]  send_index;
  logic                   send_first;
  logic                   send_last;

  logic [LANES-1:0]       u_bank;
  logic [LANES-1:0]       v_bank;

  logic                   hit_load;
  logic                   hit_clk;
  logic                   probe_hit_clk;
  logic                   probe_lane_clk;

  // CANDIDATES
  assign candidate_valid = {table_word[52], table_word[20]};
  assign candidate_u_wire = {table_word[51:42], table_word[19:10]};
  assign candidate_v_wire = {table_word[41:32], table_word[9:0]};

  // LANE ASSIGNMENT
  if (LANES == 2) begin : g_two_lanes
    logic conflict;            // both candidates need one bank of a plane
    logic first_only;
    logic second_only;

    assign conflict = candidate_valid[0] && candidate_valid[1]
                      && ((candidate_u_wire[0][0] == candidate_u_wire[1][0])
                          || (candidate_v_wire[0][0] == candidate_v_wire[1][0]));
    assign first_only = conflict && !second;
    assign second_only = conflict && second;

    assign stall = word_valid && first_only;
    assign replay = stall;

    assign send_valid[0] = candidate_valid[0] && !second_only;
    assign send_valid[1] = candidate_valid[1] && !first_only;
    assign send_u_wire = candidate_u_wire;
    assign send_v_wire = candidate_v_wire;
    assign send_index[0] = {word, 1'b0};
    assign send_index[1] = {word, 1'b1};
    assign send_first = (word == 2'd0) && !second;
    assign send_last = (word == 2'd3) && !first_only;
  end else begin : g_one_lane
    assign stall = word_valid && !second;
    assign replay = 1'b0;

    assign send_valid[0] = candidate_valid[second];
    assign send_u_wire[0] = candidate_u_wire[second];
    assign send_v_wire[0] = candidate_v_wire[second];
    assign send_index[0] = {word, second};
    assign send_first = (word == 2'd0) && !second;
    assign send_last = (word == 2'd3) && second;
  end

  assign load = read_valid && !stall;

  // WORD STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      second <= 1'b0;
    end else begin
      word_valid <= stall || read_valid;
      second <= stall;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      word <= read_word;
    end
  end

  // The fields of the hit are the same for its four words, so they are
  // taken with the first word alone.
  assign hit_load = load && (read_word == 2'd0);

  hcm_clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (hit_load),
    .test_enable (scan_en),
    .gated_clk   (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    word_wire <= hit_wire;
    word_tick <= hit_tick;
    word_tick_high <= hit_tick_high;
    word_charge <= hit_charge;
  end

  // BANK READS
  // Bank is wire bit 0 XOR bucket bit 0. Slot bit 7 is wire bit 5 XOR bucket
  // bit 0, so that neighbouring wires never share a slot over a bucket pair.
  always_comb begin
    u_read_enable = 2'b00;
    v_read_enable = 2'b00;
    u_read_slot = '0;
    v_read_slot = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      u_bank[lane] = send_u_wire[lane][0] ^ word_tick_high[6];
      v_bank[lane] = send_v_wire[lane][0] ^ word_tick_high[6];
      if (word_valid && send_valid[lane]) begin
        u_read_enable[u_bank[lane]] = 1'b1;
        v_read_enable[v_bank[lane]] = 1'b1;
        u_read_slot[u_bank[lane]] = {send_u_wire[lane][5] ^ word_tick_high[6], send_u_wire[lane][4:1],
                                     word_tick_high[9:7]};
        v_read_slot[v_bank[lane]] = {send_v_wire[lane][5] ^ word_tick_high[6], send_v_wire[lane][4:1],
                                     word_tick_high[9:7]};
      end
    end
  end

  // PROBE STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      probe_valid <= 1'b0;
      lane_valid <= '0;
    end else begin
      probe_valid <= word_valid;
      lane_valid <= word_valid ? send_valid : '0;
    end
  end

  always_ff @(posedge clk) begin
    probe_first <= send_first;
    probe_last <= send_last;
  end

  hcm_clock_gate u_probe_hit_gate (
    .clk         (clk),
    .enable      (word_valid && send_first),
    .test_enable (scan_en),
    .gated_clk   (probe_hit_clk)
  );

  always_ff @(posedge probe_hit_clk) begin
    probe_wire <= word_wire;
    probe_tick <= word_tick;
    probe_tick_high <= word_tick_high;
    probe_charge <= word_charge;
  end

  hcm_clock_gate u_probe_lane_gate (
    .clk         (clk),
    .enable      (word_valid && (send_valid != '0)),
    .test_enable (scan_en),
    .gated_clk   (probe_lane_clk)
  );

  always_ff @(posedge probe_lane_clk) begin
    lane_u_wire <= send_u_wire;
    lane_v_wire <= send_v_wire;
    lane_index <= send_index;
    lane_u_bank <= u_bank;
    lane_v_bank <= v_bank;
  end

  assign busy = word_valid || probe_valid;

endmodule
