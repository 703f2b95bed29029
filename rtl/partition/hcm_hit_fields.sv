// Per-hit fields that travel beside the candidates from probe to score.
module hcm_hit_fields (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        probe_valid,
  input  logic        probe_first,
  input  logic [6:0]  probe_wire,
  input  logic [13:0] probe_tick,
  input  logic [13:0] probe_tick_high,
  input  logic [11:0] probe_charge,
  input  logic        bank_valid,
  input  logic        bank_first,
  input  logic        compare_valid,
  input  logic        compare_first,
  input  logic        distance_valid,
  input  logic        distance_first,
  output logic [13:0] bank_tick_high,
  output logic [11:0] compare_charge,
  output logic [6:0]  score_wire,
  output logic [13:0] score_tick
);

  logic [6:0]  bank_wire;
  logic [13:0] bank_tick;
  logic [11:0] bank_charge;
  logic [6:0]  compare_wire;
  logic [13:0] compare_tick;
  logic [6:0]  distance_wire;
  logic [13:0] distance_tick;

  logic        bank_clk;
  logic        compare_clk;
  logic        distance_clk;
  logic        score_clk;

  // Every word of a hit carries the same fields, so each stage takes them
  // with the first word and holds them for the rest.

  // BANK DATA STAGE
  hcm_clock_gate u_bank_gate (
    .clk         (clk),
    .enable      (probe_valid && probe_first),
    .test_enable (scan_en),
    .gated_clk   (bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    bank_wire <= probe_wire;
    bank_tick <= probe_tick;
    bank_tick_high <= probe_tick_high;
    bank_charge <= probe_charge;
  end

  // COMPARE STAGE
  hcm_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (bank_valid && bank_first),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  always_ff @(posedge compare_clk) begin
    compare_wire <= bank_wire;
    compare_tick <= bank_tick;
    compare_charge <= bank_charge;
  end

  // DISTANCE STAGE
  hcm_clock_gate u_distance_gate (
    .clk         (clk),
    .enable      (compare_valid && compare_first),
    .test_enable (scan_en),
    .gated_clk   (distance_clk)
  );

  always_ff @(posedge distance_clk) begin
    distance_wire <= compare_wire;
    distance_tick <= compare_tick;
  end

  // SCORE STAGE
  hcm_clock_gate u_score_gate (
    .clk         (clk),
    .enable      (distance_valid && distance_first),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  always_ff @(posedge score_clk) begin
    score_wire <= distance_wire;
    score_tick <= distance_tick;
  end

endmodule
