// Port register of one hit stream.
module hcm_input_register
  import hcm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             load,       // data enable, held while a packet waits
  input  logic             transfer,
  input  logic [HIT_W-1:0] data_in,
  output logic             valid,
  output logic [HIT_W-1:0] data
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid <= 1'b0;
      data <= '0;
    end else begin
      valid <= transfer;
      if (load) begin
        data <= data_in;
      end
    end
  end

endmodule
