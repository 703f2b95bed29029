// Time base of the accepted hits, sent to the partitions as an epoch.
module hcm_time_base
  import hcm_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  input  logic             open,           // hit_u_ready and hit_v_ready
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic             collection_valid,
  input  logic [HIT_W-1:0] collection_data,  // plane, wire bit 9 and tick bits [13:6] are read
  input  logic             u_valid,
  input  logic [HIT_W-1:0] u_data,
  input  logic             v_valid,
  input  logic [HIT_W-1:0] v_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [2:0]       epoch
);

  localparam int SILENCE = 7680;
  localparam int COUNT_W = 13;

  logic               collection_hit;
  logic               u_hit;
  logic               v_hit;
  logic               counted;
  logic [7:0]         collection_bucket;
  logic [7:0]         u_bucket;
  logic [7:0]         v_bucket;
  logic [7:0]         after_collection;
  logic [7:0]         after_u;
  logic [7:0]         after_v;
  logic               set_after_collection;
  logic               set_after_u;
  logic [7:0]         allowance;
  logic [7:0]         step;
  logic [7:0]         next_bucket;

  logic               set;
  logic [7:0]         bucket;
  logic [COUNT_W-1:0] elapsed;         // edges since the last counted hit
  logic [COUNT_W-1:0] silence;         // the same, counting open edges only

  // COUNTED HITS
  // Dropped words and packets carry no tick.
  assign collection_hit = collection_valid && (collection_data[PLANE_HI:PLANE_LO] == PLANE_C)
                          && !collection_data[WIRE_HI];
  assign u_hit = u_valid && (u_data[PLANE_HI:PLANE_LO] == PLANE_U);
  assign v_hit = v_valid && (v_data[PLANE_HI:PLANE_LO] == PLANE_V);
  assign counted = collection_hit || u_hit || v_hit;

  assign collection_bucket = collection_data[TICK_HI:TICK_HI-7];
  assign u_bucket = u_data[TICK_HI:TICK_HI-7];
  assign v_bucket = v_data[TICK_HI:TICK_HI-7];

  // FORWARD STEPS
  // Each hit moves the bucket only forward, by less than half the range, so
  // a hit that lags the others leaves it where it is.
  function automatic logic moves(logic hit, logic known, logic [7:0] from, logic [7:0] to);
    return hit && (!known || (8'(to - from) < 8'd128));
  endfunction

  assign set_after_collection = set || collection_hit;
  assign set_after_u = set_after_collection || u_hit;
  assign after_collection = moves(collection_hit, set, bucket, collection_bucket) ? collection_bucket : bucket;
  assign after_u = moves(u_hit, set_after_collection, after_collection, u_bucket) ? u_bucket : after_collection;
  assign after_v = moves(v_hit, set_after_u, after_u, v_bucket) ? v_bucket : after_u;

  // STEP LIMIT
  // A hit within the time-order rule is at most 3 + n / 64 buckets ahead, n
  // edges after the previous one. A larger step comes from a hit outside the
  // rule and is cut to that, so that one bad tick cannot age out every entry.
  assign allowance = 8'd3 + 8'(elapsed[COUNT_W-1:6]);
  assign step = after_v - bucket;
  assign next_bucket = (set && (step > allowance)) ? bucket + allowance : after_v;

  // BUCKET AND SILENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      set <= 1'b0;
      bucket <= 8'd0;
      elapsed <= '0;
      silence <= '0;
    end else if (counted) begin
      set <= 1'b1;
      bucket <= next_bucket;
      elapsed <= '0;
      silence <= '0;
    end else begin
      if (elapsed != '1) begin
        elapsed <= elapsed + COUNT_W'(1);
      end
      if (open && (silence == COUNT_W'(SILENCE - 1))) begin
        set <= 1'b0;
        silence <= '0;
      end else if (open) begin
        silence <= silence + COUNT_W'(1);
      end
    end
  end

  // EPOCH
  // While unset, the epoch stands four ahead, which ages every entry out.
  assign epoch = set ? bucket[7:5] : bucket[7:5] + 3'd4;

endmodule
