// Range match of one induction plane against every partition.
module hcm_induction_multicast
  import hcm_pkg::*;
#(
  parameter logic [1:0] PLANE = PLANE_U
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        hit_valid,
  input  logic [HIT_W-1:0]            hit_data,
  input  logic [PARTITIONS-1:0][9:0]  range_lo,
  input  logic [PARTITIONS-1:0][9:0]  range_hi,
  output logic [PARTITIONS-1:0]       cast_valid,
  output logic [HIT_W-1:0]            cast_data,
  output logic                        drop
);

  logic                  in_plane;
  logic [9:0]            wire_number;
  logic [PARTITIONS-1:0] in_range;

  assign in_plane = hit_data[PLANE_HI:PLANE_LO] == PLANE;
  assign wire_number = hit_data[WIRE_HI:WIRE_LO];
  assign drop = hit_valid & ~in_plane;

  // RANGE COMPARE
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_range
    assign in_range[p] = (wire_number >= range_lo[p]) & (wire_number <= range_hi[p]);
  end

  // MULTICAST REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cast_valid <= '0;
      cast_data <= '0;
    end else begin
      cast_valid <= {PARTITIONS{hit_valid & in_plane}} & in_range;
      cast_data <= hit_data;
    end
  end

endmodule
