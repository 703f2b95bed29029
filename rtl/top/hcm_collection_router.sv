// Collection acceptance, per-partition start flags and the router register.
module hcm_collection_router
  import hcm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // OFFERED WORD
  input  logic                  hit_c_valid,
  input  logic [4:0]            hit_c_select,         // plane and wire bits [9:7]
  output logic                  hit_c_ready,
  output logic                  transfer,
  output logic                  induction_ready,

  // INPUT REGISTER
  output logic                  collection_load,
  input  logic                  collection_valid,
  input  logic [HIT_W-1:0]      collection_data,
  output logic                  drop,

  // PARTITION STATE
  input  logic [PARTITIONS-1:0] partition_cleared,
  input  logic [PARTITIONS-1:0] credit_next,
  output logic [PARTITIONS-1:0] take,
  output logic                  partitions_cleared,

  // CONFIGURATION
  input  logic                  config_done,
  input  logic                  forward,
  input  logic [PARTITIONS-1:0] forward_mask,

  // ROUTER REGISTER
  output logic [PARTITIONS-1:0] route_valid,
  output logic [HIT_W-1:0]      route_data
);

  localparam int SPACING = 4 * (3 - LANES) - 1;    // edges closed after an acceptance

  logic                  collection_open;
  logic                  config_busy;
  logic                  busy_next;
  logic                  offer_for_partition;
  logic                  config_accept;
  logic [PARTITIONS-1:0] start_flag;
  logic [PARTITIONS-1:0] accept;
  logic                  held_collection;
  logic                  held_hit;

  // ACCEPTANCE
  // The port leaves about 1.5 ns from the offered word to hit_c_ready. A start flag is set only while the stream is
  // open, so a selected flag can accept any word and the plane bits need not gate it.
  assign offer_for_partition = hit_c_select[4] & ~hit_c_select[3] & ~hit_c_select[2];
  assign hit_c_ready = hit_c_valid & (start_flag[hit_c_select[1:0]] | (collection_open & ~offer_for_partition));
  assign transfer = hit_c_valid & hit_c_ready;
  assign config_accept = transfer & hit_c_select[4] & hit_c_select[3];

  // START FLAGS
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_partition
    logic [SPACING-2:0] history;     // acceptances at the previous edges
    logic               flag;

    assign accept[p] = transfer & offer_for_partition & (hit_c_select[1:0] == 2'(p));
    assign take[p] = accept[p] | (forward & forward_mask[p]);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        history <= '0;
        flag <= 1'b0;
      end else begin
        history <= {history[SPACING-3:0], accept[p]};
        flag <= credit_next[p] & ~accept[p] & ~(|history) & partitions_cleared & ~busy_next;
      end
    end

    assign start_flag[p] = flag;
  end

  // STREAM CONTROL
  assign busy_next = (config_busy & ~config_done) | config_accept;
  assign collection_load = ~config_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      partitions_cleared <= 1'b0;
      config_busy <= 1'b0;
      collection_open <= 1'b0;
      induction_ready <= 1'b0;
    end else begin
      partitions_cleared <= &partition_cleared;
      config_busy <= busy_next;
      collection_open <= partitions_cleared & ~busy_next;
      induction_ready <= partitions_cleared & ~busy_next & ~(hit_c_valid & ~hit_c_ready);
    end
  end

  // ROUTER REGISTER
  assign held_collection = collection_data[PLANE_HI:PLANE_LO] == PLANE_C;
  assign held_hit = collection_valid & held_collection & ~collection_data[WIRE_HI];
  assign drop = collection_valid & (~collection_data[PLANE_HI] | (held_collection & collection_data[WIRE_HI]));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      route_valid <= '0;
      route_data <= '0;
    end else begin
      for (int p = 0; p < PARTITIONS; p++) begin
        route_valid[p] <= (held_hit & (collection_data[WIRE_HI-1:WIRE_HI-2] == 2'(p))) | (forward & forward_mask[p]);
      end
      route_data[HIT_W-1:WIRE_HI+1] <= collection_data[HIT_W-1:WIRE_HI+1];
      route_data[WIRE_HI:WIRE_HI-2] <= held_collection ? 3'b000 : collection_data[WIRE_HI:WIRE_HI-2];
      route_data[WIRE_HI-3:0] <= collection_data[WIRE_HI-3:0];
    end
  end

endmodule
