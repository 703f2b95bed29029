// Table read sequencer, four words per collection hit.
module hcm_table_sequencer #(
  parameter int LANES = hcm_pkg::LANES
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        next_valid,
  input  logic [6:0]  next_wire,
  input  logic [13:0] next_tick,
  input  logic [11:0] next_charge,
  input  logic [5:0]  window_hi,
  input  logic        stall,
  output logic        start,
  output logic        read_enable,
  output logic [8:0]  read_address,
  output logic        read_valid,
  output logic [1:0]  read_word,
  output logic [6:0]  hit_wire,
  output logic [13:0] hit_tick,
  output logic [13:0] hit_tick_high,
  output logic [11:0] hit_charge,
  output logic        busy
);

  logic       words_left;       // the current hit still has words to read
  logic [1:0] next_word;
  logic       hold;
  logic       read_slot_free;
  logic       advance;
  logic       hit_clk;

  // READ ISSUE
  // A replay holds the table data register for one cycle, so the word read
  // at the last edge is read once more and arrives one cycle later.
  assign hold = stall && read_valid;
  assign read_slot_free = (LANES == 1) ? !read_valid : 1'b1;
  assign advance = !hold && read_slot_free && words_left;
  assign start = !hold && read_slot_free && !words_left && next_valid;

  assign read_enable = hold || advance || start;

  always_comb begin
    if (start) begin
      read_address = {next_wire, 2'd0};
    end else if (hold) begin
      read_address = {hit_wire, read_word};
    end else begin
      read_address = {hit_wire, next_word};
    end
  end

  // SEQUENCE STATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_left <= 1'b0;
      next_word <= 2'd0;
      read_valid <= 1'b0;
      read_word <= 2'd0;
    end else begin
      read_valid <= read_enable;
      if (start) begin
        words_left <= 1'b1;
        next_word <= 2'd1;
        read_word <= 2'd0;
      end else if (advance) begin
        words_left <= (next_word != 2'd3);
        next_word <= next_word + 2'd1;
        read_word <= next_word;
      end
    end
  end

  // CURRENT HIT
  hcm_clock_gate u_hit_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (hit_clk)
  );

  always_ff @(posedge hit_clk) begin
    hit_wire <= next_wire;
    hit_tick <= next_tick;
    hit_tick_high <= next_tick + {8'd0, window_hi};
    hit_charge <= next_charge;
  end

  assign busy = words_left || read_valid;

endmodule
