// Register stage above one partition, with its credit counter.
module hcm_north_station
  import hcm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // FROM ROUTER AND MULTICAST
  input  logic             route_valid,
  input  logic [COL_W-1:0] route_data,
  input  logic             cast_u_valid,
  input  logic [IND_W-1:0] cast_u_data,
  input  logic             cast_v_valid,
  input  logic [IND_W-1:0] cast_v_data,
  input  logic [2:0]       epoch,

  // CREDITS
  input  logic             take,
  output logic             credit_next,      // a credit is held after this edge
  output logic             credits_full,

  // TO PARTITION
  output logic             col_valid,
  output logic [COL_W-1:0] col_data,
  input  logic             col_ready,
  output logic             ind_u_valid,
  output logic [IND_W-1:0] ind_u_data,
  output logic             ind_v_valid,
  output logic [IND_W-1:0] ind_v_data,
  output logic [2:0]       time_epoch
);

  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic                credit_return;
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_next;

  logic                col_clk;
  logic                ind_u_clk;
  logic                ind_v_clk;

  // STAGE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_valid <= 1'b0;
      ind_u_valid <= 1'b0;
      ind_v_valid <= 1'b0;
      credit_return <= 1'b0;
      time_epoch <= 3'd0;
    end else begin
      col_valid <= route_valid;
      ind_u_valid <= cast_u_valid;
      ind_v_valid <= cast_v_valid;
      credit_return <= col_ready;
      time_epoch <= epoch;
    end
  end

  // The partition reads each data word only beside its valid, so the data
  // registers load only with a valid word. Their gates are held open in
  // reset, so that the reset also acts where it gives no edge at time zero.
  hcm_clock_gate u_col_gate (
    .clk         (clk),
    .enable      (route_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (col_clk)
  );

  hcm_clock_gate u_ind_u_gate (
    .clk         (clk),
    .enable      (cast_u_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ind_u_clk)
  );

  hcm_clock_gate u_ind_v_gate (
    .clk         (clk),
    .enable      (cast_v_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (ind_v_clk)
  );

  always_ff @(posedge col_clk or negedge rst_n) begin
    if (!rst_n) begin
      col_data <= '0;
    end else begin
      col_data <= route_data;
    end
  end

  always_ff @(posedge ind_u_clk or negedge rst_n) begin
    if (!rst_n) begin
      ind_u_data <= '0;
    end else begin
      ind_u_data <= cast_u_data;
    end
  end

  always_ff @(posedge ind_v_clk or negedge rst_n) begin
    if (!rst_n) begin
      ind_v_data <= '0;
    end else begin
      ind_v_data <= cast_v_data;
    end
  end

  // CREDIT COUNTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits <= '0;
    end else begin
      credits <= credits_next;
    end
  end

  assign credits_next = credits + CREDIT_W'(credit_return) - CREDIT_W'(take);
  assign credit_next = credits_next != '0;
  assign credits_full = credits == CREDIT_W'(CREDITS);

endmodule
