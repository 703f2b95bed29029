// Top of Sambava-HCM, with its four partitions.
module hcm_top
  import hcm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             scan_mode,
  input  logic [3:0]       scan_in,
  output logic [3:0]       scan_out,
  input  logic             hit_u_valid,
  input  logic [HIT_W-1:0] hit_u_data,
  output logic             hit_u_ready,
  input  logic             hit_v_valid,
  input  logic [HIT_W-1:0] hit_v_data,
  output logic             hit_v_ready,
  input  logic             hit_c_valid,
  input  logic [HIT_W-1:0] hit_c_data,
  output logic             hit_c_ready,
  output logic             trip_valid,
  output logic [OUT_W-1:0] trip_data,
  input  logic             trip_ready
);

  localparam int MERGE_DEPTH = 4;

  // RESET
  logic                  top_rst_n;
  logic [PARTITIONS-1:0] partition_rst_n;

  // INPUT REGISTERS
  logic                  induction_ready;
  logic                  collection_transfer;
  logic                  collection_load;
  logic                  u_valid;
  logic [HIT_W-1:0]      u_data;
  logic                  v_valid;
  logic [HIT_W-1:0]      v_data;
  logic                  collection_valid;
  logic [HIT_W-1:0]      collection_data;

  // ROUTING
  // The router and multicast registers keep the whole word, and synthesis removes the bits that no station takes.
  logic [PARTITIONS-1:0]            route_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [HIT_W-1:0]                 route_data;       // bit 39 not passed
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PARTITIONS-1:0]            cast_u_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [HIT_W-1:0]                 cast_u_data;      // plane and reserved bits not passed
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PARTITIONS-1:0]            cast_v_valid;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [HIT_W-1:0]                 cast_v_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [PARTITIONS-1:0][9:0]       u_lo;
  logic [PARTITIONS-1:0][9:0]       u_hi;
  logic [PARTITIONS-1:0][9:0]       v_lo;
  logic [PARTITIONS-1:0][9:0]       v_hi;
  logic                             drop_u;
  logic                             drop_v;
  logic                             drop_c;
  logic [2:0]                       epoch;

  // CONFIGURATION
  logic                             partitions_cleared;
  logic [PARTITIONS-1:0]            credits_full;
  logic                             pipeline_idle;
  logic                             config_done;
  logic                             forward;
  logic [PARTITIONS-1:0]            forward_mask;
  logic                             readback_valid;
  logic [OUT_W-1:0]                 readback_word;

  // PARTITION PORTS
  logic [PARTITIONS-1:0]            take;
  logic [PARTITIONS-1:0]            credit_next;
  logic [PARTITIONS-1:0]            col_valid;
  logic [PARTITIONS-1:0][COL_W-1:0] col_data;
  logic [PARTITIONS-1:0]            col_ready;
  logic [PARTITIONS-1:0][2:0]       time_epoch;
  logic [PARTITIONS-1:0]            ind_u_valid;
  logic [PARTITIONS-1:0][IND_W-1:0] ind_u_data;
  logic [PARTITIONS-1:0]            ind_u_ready;
  logic [PARTITIONS-1:0]            ind_v_valid;
  logic [PARTITIONS-1:0][IND_W-1:0] ind_v_data;
  logic [PARTITIONS-1:0]            ind_v_ready;
  logic [PARTITIONS-1:0]            res_valid;
  logic [PARTITIONS-1:0][OUT_W-1:0] res_data;
  logic [PARTITIONS-1:0]            res_ready;
  logic [PARTITIONS-1:0][3:0]       chain;

  // MERGE
  logic [PARTITIONS-1:0]            push;
  logic [PARTITIONS-1:0][OUT_W-1:0] push_data;
  logic [PARTITIONS-1:0]            space_return;
  logic                             merge_empty;
  logic                             skid_valid;

  // RESET
  hcm_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (top_rst_n)
  );

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_reset
    hcm_reset_stage u_stage (
      .clk       (clk),
      .rst_n     (top_rst_n),
      .scan_mode (scan_mode),
      .rst_n_out (partition_rst_n[p])
    );
  end

  // INPUT REGISTERS
  assign hit_u_ready = induction_ready;
  assign hit_v_ready = induction_ready;

  hcm_input_register u_input_u (
    .clk      (clk),
    .rst_n    (top_rst_n),
    .load     (1'b1),
    .transfer (hit_u_valid & induction_ready),
    .data_in  (hit_u_data),
    .valid    (u_valid),
    .data     (u_data)
  );

  hcm_input_register u_input_v (
    .clk      (clk),
    .rst_n    (top_rst_n),
    .load     (1'b1),
    .transfer (hit_v_valid & induction_ready),
    .data_in  (hit_v_data),
    .valid    (v_valid),
    .data     (v_data)
  );

  hcm_input_register u_input_c (
    .clk      (clk),
    .rst_n    (top_rst_n),
    .load     (collection_load),
    .transfer (collection_transfer),
    .data_in  (hit_c_data),
    .valid    (collection_valid),
    .data     (collection_data)
  );

  // COLLECTION ROUTER
  hcm_collection_router u_router (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .hit_c_valid        (hit_c_valid),
    .hit_c_select       (hit_c_data[PLANE_HI:WIRE_HI-2]),
    .hit_c_ready        (hit_c_ready),
    .transfer           (collection_transfer),
    .induction_ready    (induction_ready),
    .collection_load    (collection_load),
    .collection_valid   (collection_valid),
    .collection_data    (collection_data),
    .drop               (drop_c),
    .partition_cleared  (ind_u_ready & ind_v_ready),
    .credit_next        (credit_next),
    .take               (take),
    .partitions_cleared (partitions_cleared),
    .config_done        (config_done),
    .forward            (forward),
    .forward_mask       (forward_mask),
    .route_valid        (route_valid),
    .route_data         (route_data)
  );

  // INDUCTION MULTICAST
  hcm_induction_multicast #(
    .PLANE (PLANE_U)
  ) u_multicast_u (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .hit_valid  (u_valid),
    .hit_data   (u_data),
    .range_lo   (u_lo),
    .range_hi   (u_hi),
    .cast_valid (cast_u_valid),
    .cast_data  (cast_u_data),
    .drop       (drop_u)
  );

  hcm_induction_multicast #(
    .PLANE (PLANE_V)
  ) u_multicast_v (
    .clk        (clk),
    .rst_n      (top_rst_n),
    .hit_valid  (v_valid),
    .hit_data   (v_data),
    .range_lo   (v_lo),
    .range_hi   (v_hi),
    .cast_valid (cast_v_valid),
    .cast_data  (cast_v_data),
    .drop       (drop_v)
  );

  // TIME BASE
  hcm_time_base u_time_base (
    .clk              (clk),
    .rst_n            (top_rst_n),
    .open             (induction_ready),
    .collection_valid (collection_valid),
    .collection_data  (collection_data),
    .u_valid          (u_valid),
    .u_data           (u_data),
    .v_valid          (v_valid),
    .v_data           (v_data),
    .epoch            (epoch)
  );

  // CONFIGURATION
  // A packet waits until every word in flight has left, counting the induction path too.
  assign pipeline_idle = ~(collection_valid & (collection_data[PLANE_HI:PLANE_LO] != PLANE_CFG))
                       & ~u_valid
                       & ~v_valid
                       & ~(|route_valid)
                       & ~(|cast_u_valid)
                       & ~(|cast_v_valid)
                       & ~(|col_valid)
                       & ~(|ind_u_valid)
                       & ~(|ind_v_valid)
                       & (&credits_full)
                       & ~(|res_valid)
                       & ~(|push)
                       & merge_empty
                       & ~readback_valid
                       & ~trip_valid
                       & ~skid_valid;

  hcm_config_decoder u_config (
    .clk                (clk),
    .rst_n              (top_rst_n),
    .test_enable        (scan_en),
    .collection_valid   (collection_valid),
    .packet             (collection_data[HIT_W-1:16]),
    .write_data         (collection_data[9:0]),
    .pipeline_idle      (pipeline_idle),
    .partitions_cleared (partitions_cleared),
    .drop_u             (drop_u),
    .drop_v             (drop_v),
    .drop_c             (drop_c),
    .config_done        (config_done),
    .forward            (forward),
    .forward_mask       (forward_mask),
    .readback_valid     (readback_valid),
    .readback_word      (readback_word),
    .u_lo               (u_lo),
    .u_hi               (u_hi),
    .v_lo               (v_lo),
    .v_hi               (v_hi)
  );

  // NORTH STATIONS
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_north
    hcm_north_station u_station (
      .clk           (clk),
      .rst_n         (top_rst_n),
      .scan_en       (scan_en),
      .route_valid   (route_valid[p]),
      .route_data    (route_data[COL_W-1:0]),
      .cast_u_valid  (cast_u_valid[p]),
      .cast_u_data   (cast_u_data[IND_HI:IND_LO]),
      .cast_v_valid  (cast_v_valid[p]),
      .cast_v_data   (cast_v_data[IND_HI:IND_LO]),
      .epoch         (epoch),
      .take          (take[p]),
      .credit_next   (credit_next[p]),
      .credits_full  (credits_full[p]),
      .col_valid     (col_valid[p]),
      .col_data      (col_data[p]),
      .col_ready     (col_ready[p]),
      .ind_u_valid   (ind_u_valid[p]),
      .ind_u_data    (ind_u_data[p]),
      .ind_v_valid   (ind_v_valid[p]),
      .ind_v_data    (ind_v_data[p]),
      .time_epoch    (time_epoch[p])
    );
  end

  // PARTITIONS
  hcm_partition u_partition0 (
    .clk         (clk),
    .rst_n       (partition_rst_n[0]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (scan_in),
    .scan_out    (chain[0]),
    .col_valid   (col_valid[0]),
    .col_data    (col_data[0]),
    .col_ready   (col_ready[0]),
    .time_epoch  (time_epoch[0]),
    .ind_u_valid (ind_u_valid[0]),
    .ind_u_data  (ind_u_data[0]),
    .ind_u_ready (ind_u_ready[0]),
    .ind_v_valid (ind_v_valid[0]),
    .ind_v_data  (ind_v_data[0]),
    .ind_v_ready (ind_v_ready[0]),
    .res_valid   (res_valid[0]),
    .res_data    (res_data[0]),
    .res_ready   (res_ready[0])
  );

  hcm_partition u_partition1 (
    .clk         (clk),
    .rst_n       (partition_rst_n[1]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (chain[0]),
    .scan_out    (chain[1]),
    .col_valid   (col_valid[1]),
    .col_data    (col_data[1]),
    .col_ready   (col_ready[1]),
    .time_epoch  (time_epoch[1]),
    .ind_u_valid (ind_u_valid[1]),
    .ind_u_data  (ind_u_data[1]),
    .ind_u_ready (ind_u_ready[1]),
    .ind_v_valid (ind_v_valid[1]),
    .ind_v_data  (ind_v_data[1]),
    .ind_v_ready (ind_v_ready[1]),
    .res_valid   (res_valid[1]),
    .res_data    (res_data[1]),
    .res_ready   (res_ready[1])
  );

  hcm_partition u_partition2 (
    .clk         (clk),
    .rst_n       (partition_rst_n[2]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (chain[1]),
    .scan_out    (chain[2]),
    .col_valid   (col_valid[2]),
    .col_data    (col_data[2]),
    .col_ready   (col_ready[2]),
    .time_epoch  (time_epoch[2]),
    .ind_u_valid (ind_u_valid[2]),
    .ind_u_data  (ind_u_data[2]),
    .ind_u_ready (ind_u_ready[2]),
    .ind_v_valid (ind_v_valid[2]),
    .ind_v_data  (ind_v_data[2]),
    .ind_v_ready (ind_v_ready[2]),
    .res_valid   (res_valid[2]),
    .res_data    (res_data[2]),
    .res_ready   (res_ready[2])
  );

  hcm_partition u_partition3 (
    .clk         (clk),
    .rst_n       (partition_rst_n[3]),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .scan_in     (chain[2]),
    .scan_out    (chain[3]),
    .col_valid   (col_valid[3]),
    .col_data    (col_data[3]),
    .col_ready   (col_ready[3]),
    .time_epoch  (time_epoch[3]),
    .ind_u_valid (ind_u_valid[3]),
    .ind_u_data  (ind_u_data[3]),
    .ind_u_ready (ind_u_ready[3]),
    .ind_v_valid (ind_v_valid[3]),
    .ind_v_data  (ind_v_data[3]),
    .ind_v_ready (ind_v_ready[3]),
    .res_valid   (res_valid[3]),
    .res_data    (res_data[3]),
    .res_ready   (res_ready[3])
  );

  assign scan_out = chain[3];

  // SOUTH STATIONS
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_south
    hcm_south_station #(
      .DEPTH (MERGE_DEPTH)
    ) u_station (
      .clk          (clk),
      .rst_n        (top_rst_n),
      .res_valid    (res_valid[p]),
      .res_data     (res_data[p]),
      .res_ready    (res_ready[p]),
      .space_return (space_return[p]),
      .push         (push[p]),
      .push_data    (push_data[p])
    );
  end

  // OUTPUT MERGE
  hcm_output_merge #(
    .DEPTH (MERGE_DEPTH)
  ) u_merge (
    .clk            (clk),
    .rst_n          (top_rst_n),
    .test_enable    (scan_en),
    .push           (push),
    .push_data      (push_data),
    .space_return   (space_return),
    .merge_empty    (merge_empty),
    .readback_valid (readback_valid),
    .readback_word  (readback_word),
    .trip_valid     (trip_valid),
    .trip_data      (trip_data),
    .trip_ready     (trip_ready),
    .skid_valid     (skid_valid)
  );

endmodule
