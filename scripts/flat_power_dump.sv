// Value dump of the design under the testbench, for the flat power run.
module flat_power_dump;

  string path = "activity.vcd";

  initial begin
    void'($value$plusargs("dump=%s", path));
    $dumpfile(path);
    $dumpvars(0, hcm_tb.dut);
  end

endmodule
