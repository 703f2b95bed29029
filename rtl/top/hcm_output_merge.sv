// Round-robin merge of the partition FIFOs into the trip output and skid registers.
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
  input  logic                            trip_ready,
  output logic                            skid_valid
);

  logic [PARTITIONS-1:0]            not_empty;
  logic [PARTITIONS-1:0][OUT_W-1:0] head;
  logic [PARTITIONS-1:0]            grant;
  logic [PARTITIONS-1:0]            pop;
  logic [1:0]                       last;         // partition served last
  logic [PARTITIONS-1:0]            served;
  logic [1:0]                       granted;
  logic [OUT_W-1:0]                 selected;
  logic                             space;        // skid register empty after the last edge
  logic                             fresh_valid;
  logic [OUT_W-1:0]                 fresh_data;
  logic                             handed;
  logic                             kept_valid;
  logic [OUT_W-1:0]                 kept_data;
  logic                             next_valid;
  logic [OUT_W-1:0]                 next_data;
  logic [OUT_W-1:0]                 skid_data;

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

  // HAND-OVER
  // The top's readback is a single-cycle pulse that is not held. It is issued only once the pipeline is idle,
  // so it always finds the skid register empty.
  assign space = ~skid_valid;
  assign fresh_valid = readback_valid | ~merge_empty;
  assign fresh_data = readback_valid ? readback_word : selected;
  assign handed = fresh_valid & space;
  assign pop = grant & {PARTITIONS{space}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last <= '0;
      space_return <= '0;
    end else begin
      if (|pop) begin
        last <= granted;
      end
      space_return <= pop;
    end
  end

  // OUTPUT AND SKID REGISTERS
  // trip_ready arrives late, so it only selects between hold and load of these registers. The skid data takes every
  // word handed over, and the skid valid bit says whether the word stayed there.
  assign kept_valid = trip_valid | handed;
  assign kept_data = trip_valid ? trip_data : fresh_data;
  assign next_valid = skid_valid | handed;
  assign next_data = skid_valid ? skid_data : fresh_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trip_valid <= 1'b0;
      trip_data <= '0;
      skid_valid <= 1'b0;
      skid_data <= '0;
    end else begin
      trip_valid <= trip_ready ? next_valid : kept_valid;
      trip_data <= trip_ready ? next_data : kept_data;
      skid_valid <= trip_ready ? 1'b0 : skid_valid | (trip_valid & handed);
      if (handed) begin
        skid_data <= fresh_data;
      end
    end
  end

endmodule
