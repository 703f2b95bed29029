// Round-robin merge of the partition FIFOs into the trip output register.
module hcm_output_merge
  import hcm_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            test_enable,

  // FROM SOUTH STATIONS
  input  logic [PARTITIONS-1:0]           push,
  input  logic [PARTITIONS-1:0][OUT_W-1:0] push_data,
  output logic [PARTITIONS-1:0]           space_return,
  output logic                            merge_empty,

  // TOP READBACK
  input  logic                            readback_valid,
  input  logic [OUT_W-1:0]                readback_word,

  // TRIP
  output logic                            trip_valid,
  output logic [OUT_W-1:0]                trip_data,
  input  logic                            trip_ready
);

  logic [PARTITIONS-1:0]            not_empty;
  logic [PARTITIONS-1:0][OUT_W-1:0] head;
  logic [PARTITIONS-1:0]            grant;
  logic [PARTITIONS-1:0]            pop;
  logic [1:0]                       last;         // partition served last
  logic [PARTITIONS-1:0]            served;
  logic [1:0]                       granted;
  logic [OUT_W-1:0]                 selected;
  logic                             fresh_valid;
  logic [OUT_W-1:0]                 fresh_data;
  logic                             kept_valid;
  logic [OUT_W-1:0]                 kept_data;
  logic                             load;

  // FIFOS
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_fifo
    hcm_merge_fifo #(
      .INDEX (p),
      .DEPTH (DEPTH)
    ) u_fifo (
      .clk         (clk),
      .rst_n       (rst_n),
      .test_enable (test_enable),
      .push        (push[p]),
      .push_data   (push_data[p]),
      .pop         (pop[p]),
      .not_empty   (not_empty[p]),
      .head        (head[p])
    );
  end

  assign merge_empty = ~(|not_empty);

  // ROUND ROBIN
  // Each grant is one flat term of the requests and the partition served last, to keep the select of the 64-bit
  // output mux shallow.
  assign served = PARTITIONS'(1) << last;

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_grant
    localparam int NEXT = (p + 1) % PARTITIONS;
    localparam int FAR = (p + 2) % PARTITIONS;
    localparam int PREVIOUS = (p + 3) % PARTITIONS;

    assign grant[p] = not_empty[p]
                    & (served[PREVIOUS]
                     | (served[FAR] & ~not_empty[PREVIOUS])
                     | (served[NEXT] & ~not_empty[FAR] & ~not_empty[PREVIOUS])
                     | (served[p] & ~not_empty[NEXT] & ~not_empty[FAR] & ~not_empty[PREVIOUS]));
  end

  always_comb begin
    granted = last;
    for (int p = 0; p < PARTITIONS; p++) begin
      if (grant[p]) begin
        granted = 2'(p);
      end
    end
  end

  always_comb begin
    selected = '0;
    for (int p = 0; p < PARTITIONS; p++) begin
      selected = selected | ({OUT_W{grant[p]}} & head[p]);
    end
  end

  // OUTPUT REGISTER
  // trip_ready arrives late, so it is written as the last select, between a fresh word and the word that a stall keeps.
  assign fresh_valid = readback_valid | ~merge_empty;
  assign fresh_data = readback_valid ? readback_word : selected;
  assign kept_valid = trip_valid | fresh_valid;
  assign kept_data = trip_valid ? trip_data : fresh_data;
  assign load = ~trip_valid | trip_ready;
  assign pop = grant & {PARTITIONS{load}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trip_valid <= 1'b0;
      trip_data <= '0;
      last <= '0;
      space_return <= '0;
    end else begin
      trip_valid <= trip_ready ? fresh_valid : kept_valid;
      trip_data <= trip_ready ? fresh_data : kept_data;
      if (|pop) begin
        last <= granted;
      end
      space_return <= pop;
    end
  end

endmodule
