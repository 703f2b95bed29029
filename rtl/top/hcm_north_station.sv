// Register stage above one partition, with its credit counter.
module hcm_north_station
  import hcm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,

  // FROM ROUTER AND MULTICAST
  input  logic             route_valid,
  input  logic [COL_W-1:0] route_data,
  input  logic             cast_u_valid,
  input  logic [IND_W-1:0] cast_u_data,
  input  logic             cast_v_valid,
  input  logic [IND_W-1:0] cast_v_data,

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
  output logic [IND_W-1:0] ind_v_data
);

  localparam int CREDIT_W = $clog2(CREDITS + 1);

  logic                credit_return;
  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_next;

  // STAGE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      col_valid <= 1'b0;
      col_data <= '0;
      ind_u_valid <= 1'b0;
      ind_u_data <= '0;
      ind_v_valid <= 1'b0;
      ind_v_data <= '0;
      credit_return <= 1'b0;
    end else begin
      col_valid <= route_valid;
      col_data <= route_data;
      ind_u_valid <= cast_u_valid;
      ind_u_data <= cast_u_data;
      ind_v_valid <= cast_v_valid;
      ind_v_data <= cast_v_data;
      credit_return <= col_ready;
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
