// Two-flop reset synchronizer, bypassed in scan mode.
module hcm_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic rst_n_sync
);

  logic [1:0] stages;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= 2'b00;
    end else begin
      stages <= {stages[0], 1'b1};
    end
  end

  // In scan mode the pin drives the resets, so shift data never reaches them
  assign rst_n_sync = scan_mode ? rst_n : stages[1];

endmodule
