// Partition driven as the top drives it, with checks on the ports of every bank wrapper.
module bank_bypass_formal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  scan_in,
  input  logic        col_valid,
  input  logic [38:0] col_data,
  input  logic [2:0]  time_epoch,
  input  logic        ind_u_valid,
  input  logic [35:0] ind_u_data,
  input  logic        ind_v_valid,
  input  logic [35:0] ind_v_data,
  input  logic        res_ready
);

  logic        started = 1'b0;
  logic [3:0]  credits = 4'd0;
  logic [3:0]  returned;
  logic        scan_en;
  logic        scan_mode;
  logic [3:0]  scan_out;
  logic        col_ready;
  logic        ind_u_ready;
  logic        ind_v_ready;
  logic        res_valid;
  logic [63:0] res_data;

  assign scan_en = 1'b0;
  assign scan_mode = 1'b0;

  // RESET AT THE FIRST STEP
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  // TOP SIDE OF THE PORTS
  // The top gains a credit for every cycle of col_ready after the clear,
  // holds at most eight, and sends a word only while it holds one. The
  // output path is cut below, so col_ready alone could return credits that
  // no result has freed, during the clear as well.
  assign returned = credits + {3'd0, col_ready && ind_u_ready};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= 4'd0;
    end else begin
      credits <= ((returned > 4'd8) ? 4'd8 : returned) - {3'd0, col_valid};
    end
  end

  always_comb begin
    if (col_valid) assume (rst_n && (credits != 4'd0));
    if (ind_u_valid) assume (rst_n && ind_u_ready);
    if (ind_v_valid) assume (rst_n && ind_v_ready);
  end

  hcm_partition dut (.*);

endmodule

// The read data register is loaded at the edge after a read. It must then
// hold the entry that port A wrote at the read edge, or else the macro data.
module bank_port_check (
  input logic        clk,
  input logic        write_enable,
  input logic        scrub_read,
  input logic [7:0]  port_a_slot,
  input logic [31:0] write_entry,
  input logic        read_enable,
  input logic [7:0]  read_slot,
  input logic [31:0] macro_dout,
  input logic [31:0] read_entry
);

  logic        same_edge_write = 1'b0;
  logic        plain_read = 1'b0;
  logic [31:0] written;
  logic        check = 1'b0;
  logic [31:0] expected;

  always_ff @(posedge clk) begin
    same_edge_write <= read_enable && write_enable && (port_a_slot == read_slot);
    plain_read <= read_enable && !(write_enable && (port_a_slot == read_slot));
    written <= write_entry;
    check <= same_edge_write || plain_read;
    expected <= same_edge_write ? written : macro_dout;
  end

  always_comb begin
`ifdef REACH
    cover (read_enable && write_enable && (port_a_slot == read_slot));
    cover (read_enable && scrub_read && (port_a_slot == read_slot));
`elsif WRONG_PROPERTY
    // The earlier check, that a read never meets port A's slot without a
    // write, which the scrub's slot on port A now breaks
    assert (!(read_enable && !write_enable && (port_a_slot == read_slot)));
`else
    if (check) assert (read_entry == expected);

    // A scrub read never shares its edge with a write, so it needs no bypass
    assert (!(scrub_read && write_enable));
`endif
  end

endmodule

bind hcm_bank_ram bank_port_check u_port_check (
  .clk          (clk),
  .write_enable (write_enable),
  .scrub_read   (scrub_read),
  .port_a_slot  (port_a_slot),
  .write_entry  (write_entry),
  .read_enable  (read_enable),
  .read_slot    (read_slot),
  .macro_dout   (macro_dout),
  .read_entry   (read_entry)
);
