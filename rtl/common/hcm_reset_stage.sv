// One pipelined reset stage, bypassed in scan mode.
module hcm_reset_stage (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= 1'b0;
    end else begin
      stage <= 1'b1;
    end
  end

  assign rst_n_out = scan_mode ? rst_n : stage;

endmodule
