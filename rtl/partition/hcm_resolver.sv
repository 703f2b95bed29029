// Ghost resolver, keeping the best and second-best score of a hit.
module hcm_resolver #(
  parameter int LANES = hcm_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   item_valid,
  input  logic                   item_first,
  input  logic                   item_last,
  input  logic [6:0]             item_wire,
  input  logic [13:0]            item_tick,
  input  logic [LANES-1:0]       lane_matched,
  input  logic [LANES-1:0][11:0] lane_score,
  input  logic [LANES-1:0][9:0]  lane_u_wire,
  input  logic [LANES-1:0][9:0]  lane_v_wire,
  input  logic [LANES-1:0][2:0]  lane_index,
  input  logic [11:0]            threshold,
  output logic                   result_valid,
  output logic [57:0]            result,
  output logic                   busy
);

  typedef struct packed {
    logic        best_valid;
    logic [11:0] best_score;
    logic [9:0]  best_u_wire;
    logic [9:0]  best_v_wire;
    logic [2:0]  best_index;
    logic        second_valid;
    logic [11:0] second_score;
  } ranking_t;

  typedef struct packed {
    logic [11:0] score;
    logic [9:0]  u_wire;
    logic [9:0]  v_wire;
    logic [2:0]  index;
  } candidate_t;

  ranking_t    ranking;
  ranking_t    merged;
  logic [6:0]  hit_wire;
  logic [13:0] hit_tick;

  logic             best_valid;
  logic             second_valid;
  logic [LANES-1:0] below_best;
  logic [LANES-1:0] below_second;

  candidate_t  low;
  logic        low_valid;
  logic        low_below_best;
  logic        low_below_second;
  logic [11:0] high_score;
  logic        high_valid;
  logic        high_below_best;
  logic        low_wins;

  logic [11:0] margin;
  logic [1:0]  status;

  logic        ranking_clk;
  logic        hit_clk;

  // COMPARES
  // Every compare is made against the registered ranking in parallel, and
  // the first item of a hit only masks the valid bits.
  assign best_valid = !item_first && ranking.best_valid;
  assign second_valid = !item_first && ranking.second_valid;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_compare
    assign below_best[lane] = lane_score[lane] < ranking.best_score;
    assign below_second[lane] = lane_score[lane] < ranking.second_score;
  end

  // ORDER THE ITEM
  // Within an item a tie keeps the lower lane first, and across items a tie
  // keeps the earlier best, so the best has the lowest index among equal
  // scores.
  if (LANES == 2) begin : g_pair
    logic swap;

    assign swap = lane_matched[1] && (!lane_matched[0] || (lane_score[1] < lane_score[0]));
    assign low = swap ? {lane_score[1], lane_u_wire[1], lane_v_wire[1], lane_index[1]}
                      : {lane_score[0], lane_u_wire[0], lane_v_wire[0], lane_index[0]};
    assign low_valid = lane_matched[0] || lane_matched[1];
    assign low_below_best = swap ? below_best[1] : below_best[0];
    assign low_below_second = swap ? below_second[1] : below_second[0];
    assign high_score = swap ? lane_score[0] : lane_score[1];
    assign high_valid = lane_matched[0] && lane_matched[1];
    assign high_below_best = swap ? below_best[0] : below_best[1];
  end else begin : g_single
    assign low = {lane_score[0], lane_u_wire[0], lane_v_wire[0], lane_index[0]};
    assign low_valid = lane_matched[0];
    assign low_below_best = below_best[0];
    assign low_below_second = below_second[0];
    assign high_score = 12'd0;
    assign high_valid = 1'b0;
    assign high_below_best = 1'b0;
  end

  // MERGE INTO THE RANKING
  assign low_wins = low_valid && (!best_valid || low_below_best);

  always_comb begin
    if (low_wins) begin
      merged.best_valid = 1'b1;
      merged.best_score = low.score;
      merged.best_u_wire = low.u_wire;
      merged.best_v_wire = low.v_wire;
      merged.best_index = low.index;
    end else if (item_first) begin
      merged.best_valid = 1'b0;
      merged.best_score = 12'd0;
      merged.best_u_wire = 10'd0;
      merged.best_v_wire = 10'd0;
      merged.best_index = 3'd0;
    end else begin
      merged.best_valid = ranking.best_valid;
      merged.best_score = ranking.best_score;
      merged.best_u_wire = ranking.best_u_wire;
      merged.best_v_wire = ranking.best_v_wire;
      merged.best_index = ranking.best_index;
    end

    if (low_wins && best_valid && (!high_valid || !high_below_best)) begin
      merged.second_valid = 1'b1;
      merged.second_score = ranking.best_score;
    end else if (low_wins) begin
      merged.second_valid = high_valid;
      merged.second_score = high_score;
    end else if (low_valid && (!second_valid || low_below_second)) begin
      merged.second_valid = 1'b1;
      merged.second_score = low.score;
    end else begin
      merged.second_valid = second_valid;
      merged.second_score = ranking.second_score;
    end
  end

  // ACCUMULATOR
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= item_valid && item_last;
    end
  end

  // An item after the first with no matched lane leaves the ranking as it
  // is, so only the first item and matched items open the gate.
  hcm_clock_gate u_ranking_gate (
    .clk         (clk),
    .enable      (item_valid && (item_first || (lane_matched != '0))),
    .test_enable (scan_en),
    .gated_clk   (ranking_clk)
  );

  always_ff @(posedge ranking_clk) begin
    ranking <= merged;
  end

  hcm_clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (item_valid && item_first),
    .test_enable (scan_en),
    .gated_clk   (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    hit_wire <= item_wire;
    hit_tick <= item_tick;
  end

  // STATUS AND RESULT
  assign margin = ranking.second_score - ranking.best_score;

  always_comb begin
    if (!ranking.best_valid) begin
      status = 2'd0;
    end else if (!ranking.second_valid || (margin > threshold)) begin
      status = 2'd1;
    end else begin
      status = 2'd2;
    end
  end

  // The first item clears the best candidate, so its fields are already
  // zero when nothing matched.
  assign result = {status,
                   hit_wire,
                   hit_tick,
                   ranking.best_u_wire,
                   ranking.best_v_wire,
                   ranking.best_index,
                   ranking.best_score};

  assign busy = result_valid;

endmodule
