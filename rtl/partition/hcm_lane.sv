// Candidate lane: entry compare and charge-ratio score.
module hcm_lane (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             probe_valid,
  input  logic [9:0]       probe_u_wire,
  input  logic [9:0]       probe_v_wire,
  input  logic [2:0]       probe_index,
  input  logic             probe_u_bank,
  input  logic             probe_v_bank,
  input  logic [13:0]      bank_tick_high,
  input  logic [6:0]       window_span,
  input  logic [1:0][31:0] u_entry,
  input  logic [1:0][31:0] v_entry,
  input  logic [7:0]       gain_u,
  input  logic [7:0]       gain_v,
  input  logic [11:0]      compare_charge,
  output logic             score_matched,
  output logic [11:0]      score,
  output logic [9:0]       score_u_wire,
  output logic [9:0]       score_v_wire,
  output logic [2:0]       score_index
);

  logic        bank_valid;
  logic [9:0]  bank_u_wire;
  logic [9:0]  bank_v_wire;
  logic [2:0]  bank_index;
  logic        bank_u_select;
  logic        bank_v_select;

  logic [31:0] u_fetched;
  logic [31:0] v_fetched;
  logic [13:0] u_age;
  logic [13:0] v_age;
  logic        u_fit;
  logic        v_fit;

  logic        compare_matched;
  logic [13:0] compare_u_low;       // gain times charge[5:0]
  logic [13:0] compare_u_high;      // gain times charge[11:6]
  logic [13:0] compare_v_low;
  logic [13:0] compare_v_high;
  logic [9:0]  compare_u_wire;
  logic [9:0]  compare_v_wire;
  logic [2:0]  compare_index;

  logic [20:0] reference;
  logic [20:0] u_over;
  logic [19:0] u_under;
  logic [20:0] v_over;
  logic [19:0] v_under;
  logic        distance_matched;
  logic [19:0] u_distance;
  logic [19:0] v_distance;
  logic [9:0]  distance_u_wire;
  logic [9:0]  distance_v_wire;
  logic [2:0]  distance_index;

  logic [14:0] scaled_sum;

  logic        fit;
  logic        bank_clk;
  logic        compare_clk;
  logic        distance_clk;
  logic        score_clk;

  // BANK DATA STAGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_valid <= 1'b0;
    end else begin
      bank_valid <= probe_valid;
    end
  end

  hcm_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (probe_valid),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    bank_u_wire <= probe_u_wire;
    bank_v_wire <= probe_v_wire;
    bank_index <= probe_index;
    bank_u_select <= probe_u_bank;
    bank_v_select <= probe_v_bank;
  end

  // TAG AND WINDOW COMPARE
  // Entry is {valid, wire[9:6], wire[0], tick, charge}. The age wraps
  // modulo 2^14 like the tick.
  assign u_fetched = u_entry[bank_u_select];
  assign v_fetched = v_entry[bank_v_select];

  assign u_age = bank_tick_high - u_fetched[25:12];
  assign v_age = bank_tick_high - v_fetched[25:12];

  assign u_fit = u_fetched[31]
                 && (u_fetched[30:26] == {bank_u_wire[9:6], bank_u_wire[0]})
                 && (u_age <= {7'd0, window_span});
  assign v_fit = v_fetched[31]
                 && (v_fetched[30:26] == {bank_v_wire[9:6], bank_v_wire[0]})
                 && (v_age <= {7'd0, window_span});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_matched <= 1'b0;
    end else begin
      compare_matched <= fit;
    end
  end

  // Only a matched candidate is scored, so the stages below hold their
  // registers while nothing matches.
  assign fit = bank_valid && u_fit && v_fit;

  hcm_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (fit),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  // Half products are formed here, where the compare leaves room, and are
  // added in the distance stage. A whole product does not fit behind the
  // bank select.
  always_ff @(posedge compare_clk) begin
    compare_u_low <= gain_u * u_fetched[5:0];
    compare_u_high <= gain_u * u_fetched[11:6];
    compare_v_low <= gain_v * v_fetched[5:0];
    compare_v_high <= gain_v * v_fetched[11:6];
    compare_u_wire <= bank_u_wire;
    compare_v_wire <= bank_v_wire;
    compare_index <= bank_index;
  end

  // CHARGE DISTANCE
  // Both signs of the difference are formed at once and the positive one is
  // kept, which is shorter than a subtract followed by a negate.
  assign reference = {3'd0, compare_charge, 6'd0};
  assign u_over = {7'd0, compare_u_low} + {1'b0, compare_u_high, 6'd0} - reference;
  assign u_under = 20'(reference - {7'd0, compare_u_low} - {1'b0, compare_u_high, 6'd0});
  assign v_over = {7'd0, compare_v_low} + {1'b0, compare_v_high, 6'd0} - reference;
  assign v_under = 20'(reference - {7'd0, compare_v_low} - {1'b0, compare_v_high, 6'd0});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      distance_matched <= 1'b0;
    end else begin
      distance_matched <= compare_matched;
    end
  end

  hcm_clock_gate u_distance_gate (
    .clk         (clk),
    .enable      (compare_matched),
    .test_enable (scan_en),
    .gated_clk   (distance_clk)
  );

  always_ff @(posedge distance_clk) begin
    u_distance <= u_over[20] ? u_under : 20'(u_over);
    v_distance <= v_over[20] ? v_under : 20'(v_over);
    distance_u_wire <= compare_u_wire;
    distance_v_wire <= compare_v_wire;
    distance_index <= compare_index;
  end

  // SCORE
  assign scaled_sum = 15'(({1'b0, u_distance} + {1'b0, v_distance}) >> 6);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_matched <= 1'b0;
    end else begin
      score_matched <= distance_matched;
    end
  end

  hcm_clock_gate u_score_gate (
    .clk         (clk),
    .enable      (distance_matched),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  always_ff @(posedge score_clk) begin
    score <= (scaled_sum > 15'd4095) ? 12'd4095 : scaled_sum[11:0];
    score_u_wire <= distance_u_wire;
    score_v_wire <= distance_v_wire;
    score_index <= distance_index;
  end

endmodule
