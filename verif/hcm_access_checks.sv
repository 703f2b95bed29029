// Configuration accesses of the wire-pair table and of the readback register, once for each packet.

// A packet runs from the idle state, so a table access or a register read
// that the decode raises in any other state is a second run of the same
// packet. It gives no other output, but it costs a table read.
module hcm_config_access_check (
  input logic       clk,
  input logic       rst_n,
  input logic [2:0] state,
  input logic       table_enable,
  input logic       register_read,
  input logic       credit
);

  always_ff @(posedge clk) begin
    if (rst_n && (state != 3'd0)) begin
      if (table_enable) $error("ACCESS CHECK FAIL: table access by the configuration in state %0d", state);
      if (register_read) $error("ACCESS CHECK FAIL: register read in state %0d", state);
      if (credit) $error("ACCESS CHECK FAIL: packet credit in state %0d", state);
    end
  end

endmodule

bind hcm_config hcm_config_access_check u_access_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .state         (state),
  .table_enable  (table_enable),
  .register_read (register_read),
  .credit        (credit)
);
