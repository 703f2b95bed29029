// Register stage below one partition, paced by credits for its merge FIFO.
module hcm_south_station
  import hcm_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,

  // FROM PARTITION
  input  logic             res_valid,
  input  logic [OUT_W-1:0] res_data,
  output logic             res_ready,

  // TO MERGE
  input  logic             space_return,
  output logic             push,
  output logic [OUT_W-1:0] push_data
);

  localparam int CLAIM_W = $clog2(DEPTH + 1);

  logic               take;
  logic [CLAIM_W-1:0] claimed;        // FIFO entries held by words on their way or waiting
  logic [CLAIM_W-1:0] claimed_next;

  assign take = res_valid & res_ready;
  assign claimed_next = claimed + CLAIM_W'(take) - CLAIM_W'(space_return);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      claimed <= '0;
      res_ready <= 1'b0;
      push <= 1'b0;
      push_data <= '0;
    end else begin
      claimed <= claimed_next;
      res_ready <= claimed_next != CLAIM_W'(DEPTH);
      push <= take;
      push_data <= res_data;
    end
  end

endmodule
