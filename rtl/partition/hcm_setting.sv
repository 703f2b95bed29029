// Writable configuration register behind its own clock gate.
module hcm_setting #(
  parameter int               WIDTH = 8,
  parameter logic [WIDTH-1:0] RESET = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             write,
  input  logic [WIDTH-1:0] data,
  output logic [WIDTH-1:0] value
);

  logic write_clk;

  // The gate is held open in reset, so that the register also resets in a
  // simulator that gives the reset no edge at time zero.
  hcm_clock_gate u_gate (
    .clk         (clk),
    .enable      (write || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      value <= RESET;
    end else begin
      value <= data;
    end
  end

endmodule
