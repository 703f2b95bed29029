// Bank clear after reset and scrub of the bucket pair ahead of the collection time.
module hcm_scrub (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            start,
  input  logic [2:0]      start_pair,
  input  logic [3:0]      insert_busy,
  output logic [3:0]      write_enable,
  output logic [3:0][7:0] write_slot,
  output logic            clear_done,
  output logic            cleared
);

  logic            clearing;
  logic [7:0]      clear_slot;

  logic            armed;
  logic [2:0]      group;          // bucket pair being scrubbed, n + 4
  logic [2:0]      start_group;
  logic            restart;
  logic [3:0]      active;
  logic [3:0][4:0] position;

  // CLEAR
  assign clear_done = clearing && (clear_slot == 8'd255);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_slot <= 8'd0;
      cleared <= 1'b0;
    end else if (clearing) begin
      clear_slot <= clear_slot + 8'd1;
      if (clear_done) begin
        clearing <= 1'b0;
        cleared <= 1'b1;
      end
    end
  end

  // SCRUB
  assign start_group = {~start_pair[2], start_pair[1:0]};
  assign restart = start && (!armed || (start_group != group));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      armed <= 1'b0;
      group <= 3'd0;
      active <= 4'b0000;
      position <= '0;
    end else if (restart) begin
      armed <= 1'b1;
      group <= start_group;
      active <= 4'b1111;
      position <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (active[bank] && !insert_busy[bank]) begin
          position[bank] <= position[bank] + 5'd1;
          if (position[bank] == 5'd31) begin
            active[bank] <= 1'b0;
          end
        end
      end
    end
  end

  // PORT A REQUESTS
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign write_enable[bank] = clearing || (active[bank] && !insert_busy[bank]);
    assign write_slot[bank] = clearing ? clear_slot : {position[bank], group};
  end

endmodule
