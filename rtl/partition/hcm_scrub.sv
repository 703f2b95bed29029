// Bank clear after reset, then the scrub of entries aged against the time base.
module hcm_scrub (
  input  logic            clk,
  input  logic            rst_n,
  input  logic [2:0]      epoch,
  input  logic [3:0]      insert_busy,
  input  logic [3:0][7:0] insert_slot,
  input  logic [3:0][3:0] read_fields,    // valid and tick[13:11] read on port A
  output logic [3:0]      read_enable,
  output logic [3:0]      write_enable,
  output logic [3:0][7:0] slot,
  output logic            clear_done,
  output logic            cleared
);

  logic            clearing;
  logic [7:0]      clear_slot;

  logic [2:0]      last_epoch;
  logic            epoch_moved;
  logic [3:0]      reading;         // a slot was read at the previous edge
  logic [3:0]      kill_pending;
  logic [3:0][7:0] position;
  logic [3:0][8:0] remaining;       // slots left in the pass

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
  // An entry turns dead only when the epoch moves, so each move starts one
  // pass over every slot, and the banks are not read between passes.
  assign epoch_moved = epoch != last_epoch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_epoch <= 3'd0;
    end else begin
      last_epoch <= epoch;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic       free;
    logic [2:0] age;
    logic       dead;
    logic       overwritten;
    logic       done;

    assign free = cleared && !insert_busy[bank];
    assign age = epoch - read_fields[bank][2:0];
    assign dead = read_fields[bank][3] && (age >= 3'd2) && (age <= 3'd6);

    // An insert into the slot in hand replaces the entry that was read, so
    // the kill of that entry is dropped.
    assign overwritten = insert_busy[bank] && (insert_slot[bank] == position[bank]);

    assign done = reading[bank] ? !(dead && !overwritten) : (kill_pending[bank] && (overwritten || free));
    assign read_enable[bank] = free && !reading[bank] && !kill_pending[bank] && (remaining[bank] != 9'd0);
    assign write_enable[bank] = clearing || (free && kill_pending[bank]);
    assign slot[bank] = clearing ? clear_slot : position[bank];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reading[bank] <= 1'b0;
        kill_pending[bank] <= 1'b0;
        position[bank] <= 8'd0;
        remaining[bank] <= 9'd0;
      end else begin
        reading[bank] <= read_enable[bank];
        kill_pending[bank] <= reading[bank] ? (dead && !overwritten) : (kill_pending[bank] && !done);
        if (done) begin
          position[bank] <= position[bank] + 8'd1;
        end
        if (epoch_moved) begin
          remaining[bank] <= 9'd256;
        end else if (done) begin
          remaining[bank] <= remaining[bank] - 9'd1;
        end
      end
    end
  end

endmodule
