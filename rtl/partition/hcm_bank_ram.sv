// Hash bank macro, written and scrubbed on port A and probed on port B.
module hcm_bank_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic        scrub_read,
  input  logic [7:0]  port_a_slot,
  input  logic [31:0] write_entry,
  output logic [3:0]  scrub_fields,    // valid and tick[13:11] of the slot read on port A
  input  logic        read_enable,
  input  logic [7:0]  read_slot,
  output logic [31:0] read_entry
);

  logic [31:0] macro_dout;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] port_a_dout;     // the scrub reads only the valid bit and the epoch
  /* verilator lint_on UNUSEDSIGNAL */
  logic        same_slot;
  logic        bypass;
  logic [31:0] bypass_entry;
  logic        bypass_clk;
  logic        read_done;
  logic        read_clk;

  // MACRO
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_enable || scrub_read),
    .A_WEN       (write_enable),
    .A_REN       (scrub_read),
    .A_ADDR      (port_a_slot),
    .A_DIN       (write_entry),
    .A_DLY       (1'b1),
    .A_DOUT      (port_a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (read_enable),
    .B_WEN       (1'b0),
    .B_REN       (read_enable),
    .B_ADDR      (read_slot),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (macro_dout),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // SAME-SLOT BYPASS
  // The macro gives no defined read when both ports hit one slot at one
  // edge, so the written entry is kept here and replaces the read data.
  assign same_slot = write_enable && read_enable && (port_a_slot == read_slot);

  hcm_clock_gate u_bypass_gate (
    .clk         (clk),
    .enable      (same_slot),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge clk) begin
    bypass <= same_slot;
    read_done <= read_enable;
  end

  always_ff @(posedge bypass_clk) begin
    bypass_entry <= write_entry;
  end

  // SCRUB READ
  assign scrub_fields = {port_a_dout[31], port_a_dout[25:23]};

  // READ DATA REGISTER
  // Loaded only after a read, which also covers every bypass.
  hcm_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_done),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_entry <= bypass ? bypass_entry : macro_dout;
  end

endmodule
