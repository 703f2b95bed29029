// Insert unit of one induction plane, writing its two banks on port A.
module hcm_insert (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,
  input  logic            hit_valid,
  input  logic [9:0]      hit_wire,
  input  logic [13:0]     hit_tick,
  input  logic [11:0]     hit_charge,
  input  logic [6:0]      window_span,
  output logic [1:0]      write_enable,
  output logic [1:0][7:0] write_slot,
  output logic [30:0]     write_fields
);

  logic        input_valid;
  logic [9:0]  input_wire;
  logic [13:0] input_tick;
  logic [11:0] input_charge;

  logic [3:0]  bucket;          // low bits of tick[13:6]
  logic [2:0]  next_pair;

  logic        insert_valid;
  logic        insert_spill;     // also stored for the next bucket
  logic        own_bank;
  logic [7:0]  own_slot;
  logic [7:0]  next_slot;

  logic        input_clk;
  logic        insert_clk;

  // INPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= hit_valid;
    end
  end

  hcm_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (hit_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_wire <= hit_wire;
    input_tick <= hit_tick;
    input_charge <= hit_charge;
  end

  // BUCKET AND SLOTS
  assign bucket = input_tick[9:6];
  assign next_pair = bucket[3:1] + {2'b00, bucket[0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_valid <= 1'b0;
    end else begin
      insert_valid <= input_valid;
    end
  end

  // Scrub writes take their fields from here as well, but store them
  // invalid, so the fields may be of any earlier hit.
  hcm_clock_gate u_insert_gate (
    .clk         (clk),
    .enable      (input_valid),
    .test_enable (scan_en),
    .gated_clk   (insert_clk)
  );

  always_ff @(posedge insert_clk) begin
    insert_spill <= ({2'b00, input_tick[5:0]} + {1'b0, window_span}) >= 8'd64;
    own_bank <= input_wire[0] ^ bucket[0];
    own_slot <= {input_wire[5] ^ bucket[0], input_wire[4:1], bucket[3:1]};
    next_slot <= {input_wire[5] ^ ~bucket[0], input_wire[4:1], next_pair};
    write_fields <= {input_wire[9:6], input_wire[0], input_tick, input_charge};
  end

  // PORT A REQUESTS
  // The next bucket always lies in the other bank, so both writes go out at
  // the same edge.
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign write_enable[bank] = insert_valid && ((own_bank == bank[0]) || insert_spill);
    assign write_slot[bank] = (own_bank == bank[0]) ? own_slot : next_slot;
  end

endmodule
