// Partition under free inputs, with a check on the port requests of every bank wrapper.
module bank_bypass_formal (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  input  logic        col_valid,
  input  logic [38:0] col_data,
  input  logic        ind_u_valid,
  input  logic [35:0] ind_u_data,
  input  logic        ind_v_valid,
  input  logic [35:0] ind_v_data,
  input  logic        res_ready
);

  logic        started = 1'b0;
  logic [3:0]  scan_out;
  logic        col_ready;
  logic        ind_u_ready;
  logic        ind_v_ready;
  logic        res_valid;
  logic [63:0] res_data;

  // RESET AT THE FIRST STEP
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) assume (!rst_n);
  end

  hcm_partition dut (.*);

endmodule

// The bypass compare is 'write_enable && read_enable && same slot'. The check
// says that a read of the slot on port A's address never comes without a write,
// so the compare gives the same value with write_enable dropped from it.
module bank_port_check (
  input logic       write_enable,
  input logic [7:0] write_slot,
  input logic       read_enable,
  input logic [7:0] read_slot
);

  always_comb begin
`ifdef WRONG_PROPERTY
    // Drops the write enable as well, and the bypass cases break it
    assert (!(read_enable && (write_slot == read_slot)));
`else
    assert (!(read_enable && !write_enable && (write_slot == read_slot)));
`endif
  end

endmodule

bind hcm_bank_ram bank_port_check u_port_check (
  .write_enable (write_enable),
  .write_slot   (write_slot),
  .read_enable  (read_enable),
  .read_slot    (read_slot)
);
