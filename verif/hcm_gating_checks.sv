`define HCM_GATING_CHECK(register_name, copy_name) \
  if ((register_name) !== (copy_name)) \
    $error(`"GATING CHECK FAIL: register_name is %0h, ungated copy %0h`", (register_name), (copy_name))

// LANE
module hcm_lane_gating_check (
  input logic        clk,
  input logic        probe_valid,
  input logic [9:0]  probe_u_wire,
  input logic [9:0]  probe_v_wire,
  input logic [2:0]  probe_index,
  input logic        probe_u_bank,
  input logic        probe_v_bank,
  input logic        bank_valid,
  input logic [9:0]  bank_u_wire,
  input logic [9:0]  bank_v_wire,
  input logic [2:0]  bank_index,
  input logic        bank_u_select,
  input logic        bank_v_select,
  input logic [7:0]  gain_u,
  input logic [7:0]  gain_v,
  input logic [31:0] u_fetched,
  input logic [31:0] v_fetched,
  input logic        compare_matched,
  input logic [13:0] compare_u_low,
  input logic [13:0] compare_u_high,
  input logic [13:0] compare_v_low,
  input logic [13:0] compare_v_high,
  input logic [9:0]  compare_u_wire,
  input logic [9:0]  compare_v_wire,
  input logic [2:0]  compare_index,
  input logic [20:0] u_over,
  input logic [19:0] u_under,
  input logic [20:0] v_over,
  input logic [19:0] v_under,
  input logic        distance_matched,
  input logic [19:0] u_distance,
  input logic [19:0] v_distance,
  input logic [9:0]  distance_u_wire,
  input logic [9:0]  distance_v_wire,
  input logic [2:0]  distance_index,
  input logic [14:0] scaled_sum,
  input logic        score_matched,
  input logic [11:0] score,
  input logic [9:0]  score_u_wire,
  input logic [9:0]  score_v_wire,
  input logic [2:0]  score_index
);

  logic [9:0]  bank_u_wire_copy;
  logic [9:0]  bank_v_wire_copy;
  logic [2:0]  bank_index_copy;
  logic        bank_u_select_copy;
  logic        bank_v_select_copy;

  logic [13:0] compare_u_low_copy;
  logic [13:0] compare_u_high_copy;
  logic [13:0] compare_v_low_copy;
  logic [13:0] compare_v_high_copy;
  logic [9:0]  compare_u_wire_copy;
  logic [9:0]  compare_v_wire_copy;
  logic [2:0]  compare_index_copy;

  logic [19:0] u_distance_copy;
  logic [19:0] v_distance_copy;
  logic [9:0]  distance_u_wire_copy;
  logic [9:0]  distance_v_wire_copy;
  logic [2:0]  distance_index_copy;

  logic [11:0] score_copy;
  logic [9:0]  score_u_wire_copy;
  logic [9:0]  score_v_wire_copy;
  logic [2:0]  score_index_copy;

  longint bank_uses = 0;
  longint compare_uses = 0;
  longint distance_uses = 0;
  longint score_uses = 0;
  bit report = $test$plusargs("gating_report");

  // BANK DATA STAGE
  always @(posedge clk) begin
    if (bank_valid) begin
      bank_uses++;
      `HCM_GATING_CHECK(bank_u_wire, bank_u_wire_copy);
      `HCM_GATING_CHECK(bank_v_wire, bank_v_wire_copy);
      `HCM_GATING_CHECK(bank_index, bank_index_copy);
      `HCM_GATING_CHECK(bank_u_select, bank_u_select_copy);
      `HCM_GATING_CHECK(bank_v_select, bank_v_select_copy);
    end
    bank_u_wire_copy <= probe_u_wire;
    bank_v_wire_copy <= probe_v_wire;
    bank_index_copy <= probe_index;
    bank_u_select_copy <= probe_u_bank;
    bank_v_select_copy <= probe_v_bank;
  end

  // COMPARE STAGE
  always @(posedge clk) begin
    if (compare_matched) begin
      compare_uses++;
      `HCM_GATING_CHECK(compare_u_low, compare_u_low_copy);
      `HCM_GATING_CHECK(compare_u_high, compare_u_high_copy);
      `HCM_GATING_CHECK(compare_v_low, compare_v_low_copy);
      `HCM_GATING_CHECK(compare_v_high, compare_v_high_copy);
      `HCM_GATING_CHECK(compare_u_wire, compare_u_wire_copy);
      `HCM_GATING_CHECK(compare_v_wire, compare_v_wire_copy);
      `HCM_GATING_CHECK(compare_index, compare_index_copy);
    end
    compare_u_low_copy <= gain_u * u_fetched[5:0];
    compare_u_high_copy <= gain_u * u_fetched[11:6];
    compare_v_low_copy <= gain_v * v_fetched[5:0];
    compare_v_high_copy <= gain_v * v_fetched[11:6];
    compare_u_wire_copy <= bank_u_wire;
    compare_v_wire_copy <= bank_v_wire;
    compare_index_copy <= bank_index;
  end

  // DISTANCE STAGE
  always @(posedge clk) begin
    if (distance_matched) begin
      distance_uses++;
      `HCM_GATING_CHECK(u_distance, u_distance_copy);
      `HCM_GATING_CHECK(v_distance, v_distance_copy);
      `HCM_GATING_CHECK(distance_u_wire, distance_u_wire_copy);
      `HCM_GATING_CHECK(distance_v_wire, distance_v_wire_copy);
      `HCM_GATING_CHECK(distance_index, distance_index_copy);
    end
    u_distance_copy <= u_over[20] ? u_under : 20'(u_over);
    v_distance_copy <= v_over[20] ? v_under : 20'(v_over);
    distance_u_wire_copy <= compare_u_wire;
    distance_v_wire_copy <= compare_v_wire;
    distance_index_copy <= compare_index;
  end

  // SCORE STAGE
  // The resolver reads a lane's score, wires and index only with its
  // matched flag, so an unmatched lane may keep an old score.
  always @(posedge clk) begin
    if (score_matched) begin
      score_uses++;
      `HCM_GATING_CHECK(score, score_copy);
      `HCM_GATING_CHECK(score_u_wire, score_u_wire_copy);
      `HCM_GATING_CHECK(score_v_wire, score_v_wire_copy);
      `HCM_GATING_CHECK(score_index, score_index_copy);
    end
    score_copy <= (scaled_sum > 15'd4095) ? 12'd4095 : scaled_sum[11:0];
    score_u_wire_copy <= distance_u_wire;
    score_v_wire_copy <= distance_v_wire;
    score_index_copy <= distance_index;
  end

  // REPORT
  final begin
    if (report) begin
      $display("GATING CHECKS lane.bank %0d %m", bank_uses);
      $display("GATING CHECKS lane.compare %0d %m", compare_uses);
      $display("GATING CHECKS lane.distance %0d %m", distance_uses);
      $display("GATING CHECKS lane.score %0d %m", score_uses);
    end
  end

endmodule

// PROBE SCHEDULER
module hcm_probe_scheduler_gating_check #(
  parameter int LANES = 2
) (
  input logic                  clk,
  input logic                  load,
  input logic [6:0]            hit_wire,
  input logic [13:0]           hit_tick,
  input logic [13:0]           hit_tick_high,
  input logic [11:0]           hit_charge,
  input logic                  word_valid,
  input logic [6:0]            word_wire,
  input logic [13:0]           word_tick,
  input logic [13:0]           word_tick_high,
  input logic [11:0]           word_charge,
  input logic                  probe_valid,
  input logic [6:0]            probe_wire,
  input logic [13:0]           probe_tick,
  input logic [13:0]           probe_tick_high,
  input logic [11:0]           probe_charge,
  input logic [LANES-1:0]      send_valid,
  input logic [LANES-1:0][9:0] send_u_wire,
  input logic [LANES-1:0][9:0] send_v_wire,
  input logic [LANES-1:0][2:0] send_index,
  input logic [LANES-1:0]      u_bank,
  input logic [LANES-1:0]      v_bank,
  input logic [LANES-1:0]      lane_valid,
  input logic [LANES-1:0][9:0] lane_u_wire,
  input logic [LANES-1:0][9:0] lane_v_wire,
  input logic [LANES-1:0][2:0] lane_index,
  input logic [LANES-1:0]      lane_u_bank,
  input logic [LANES-1:0]      lane_v_bank
);

  logic [6:0]  word_wire_copy;
  logic [13:0] word_tick_copy;
  logic [13:0] word_tick_high_copy;
  logic [11:0] word_charge_copy;

  logic [6:0]  probe_wire_copy;
  logic [13:0] probe_tick_copy;
  logic [13:0] probe_tick_high_copy;
  logic [11:0] probe_charge_copy;

  logic [LANES-1:0][9:0] lane_u_wire_copy;
  logic [LANES-1:0][9:0] lane_v_wire_copy;
  logic [LANES-1:0][2:0] lane_index_copy;
  logic [LANES-1:0]      lane_u_bank_copy;
  logic [LANES-1:0]      lane_v_bank_copy;

  longint word_uses = 0;
  longint probe_uses = 0;
  longint lane_uses = 0;
  bit report = $test$plusargs("gating_report");

  // WORD REGISTER
  // The copy loads with every word, as the register did before its gate.
  // A stalled word is still in use after the sequencer has started the
  // next hit, so a copy that loads every cycle would be wrong there.
  always @(posedge clk) begin
    if (word_valid) begin
      word_uses++;
      `HCM_GATING_CHECK(word_wire, word_wire_copy);
      `HCM_GATING_CHECK(word_tick, word_tick_copy);
      `HCM_GATING_CHECK(word_tick_high, word_tick_high_copy);
      `HCM_GATING_CHECK(word_charge, word_charge_copy);
    end
    if (load) begin
      word_wire_copy <= hit_wire;
      word_tick_copy <= hit_tick;
      word_tick_high_copy <= hit_tick_high;
      word_charge_copy <= hit_charge;
    end
  end

  // PROBE STAGE
  always @(posedge clk) begin
    if (probe_valid) begin
      probe_uses++;
      `HCM_GATING_CHECK(probe_wire, probe_wire_copy);
      `HCM_GATING_CHECK(probe_tick, probe_tick_copy);
      `HCM_GATING_CHECK(probe_tick_high, probe_tick_high_copy);
      `HCM_GATING_CHECK(probe_charge, probe_charge_copy);
    end
    probe_wire_copy <= word_wire;
    probe_tick_copy <= word_tick;
    probe_tick_high_copy <= word_tick_high;
    probe_charge_copy <= word_charge;
  end

  // LANE FIELDS
  always @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_valid[lane]) begin
        lane_uses++;
        if (lane_u_wire[lane] !== lane_u_wire_copy[lane])
          $error("GATING CHECK FAIL: lane_u_wire[%0d] is %0h, ungated copy %0h", lane, lane_u_wire[lane],
                 lane_u_wire_copy[lane]);
        if (lane_v_wire[lane] !== lane_v_wire_copy[lane])
          $error("GATING CHECK FAIL: lane_v_wire[%0d] is %0h, ungated copy %0h", lane, lane_v_wire[lane],
                 lane_v_wire_copy[lane]);
        if (lane_index[lane] !== lane_index_copy[lane])
          $error("GATING CHECK FAIL: lane_index[%0d] is %0h, ungated copy %0h", lane, lane_index[lane],
                 lane_index_copy[lane]);
        if (lane_u_bank[lane] !== lane_u_bank_copy[lane])
          $error("GATING CHECK FAIL: lane_u_bank[%0d] is %0h, ungated copy %0h", lane, lane_u_bank[lane],
                 lane_u_bank_copy[lane]);
        if (lane_v_bank[lane] !== lane_v_bank_copy[lane])
          $error("GATING CHECK FAIL: lane_v_bank[%0d] is %0h, ungated copy %0h", lane, lane_v_bank[lane],
                 lane_v_bank_copy[lane]);
      end
    end
    lane_u_wire_copy <= send_u_wire;
    lane_v_wire_copy <= send_v_wire;
    lane_index_copy <= send_index;
    lane_u_bank_copy <= u_bank;
    lane_v_bank_copy <= v_bank;
  end

  // REPORT
  final begin
    if (report) begin
      $display("GATING CHECKS scheduler.word %0d %m", word_uses);
      $display("GATING CHECKS scheduler.probe %0d %m", probe_uses);
      $display("GATING CHECKS scheduler.lane %0d %m", lane_uses);
    end
  end

endmodule

// TABLE SEQUENCER
module hcm_table_sequencer_gating_check (
  input logic        clk,
  input logic        start,
  input logic [6:0]  next_wire,
  input logic [13:0] next_tick,
  input logic [11:0] next_charge,
  input logic [5:0]  window_hi,
  input logic        read_valid,
  input logic        words_left,
  input logic [6:0]  hit_wire,
  input logic [13:0] hit_tick,
  input logic [13:0] hit_tick_high,
  input logic [11:0] hit_charge
);

  logic [6:0]  hit_wire_copy;
  logic [13:0] hit_tick_copy;
  logic [13:0] hit_tick_high_copy;
  logic [11:0] hit_charge_copy;

  longint hit_uses = 0;
  bit report = $test$plusargs("gating_report");

  // CURRENT HIT
  // The fields are in use over the four reads of a hit, so the copy loads
  // at the start of the hit alone, as the register did before its gate.
  always @(posedge clk) begin
    if (read_valid || words_left) begin
      hit_uses++;
      `HCM_GATING_CHECK(hit_wire, hit_wire_copy);
      `HCM_GATING_CHECK(hit_tick, hit_tick_copy);
      `HCM_GATING_CHECK(hit_tick_high, hit_tick_high_copy);
      `HCM_GATING_CHECK(hit_charge, hit_charge_copy);
    end
    if (start) begin
      hit_wire_copy <= next_wire;
      hit_tick_copy <= next_tick;
      hit_tick_high_copy <= next_tick + {8'd0, window_hi};
      hit_charge_copy <= next_charge;
    end
  end

  // REPORT
  final begin
    if (report) $display("GATING CHECKS sequencer.hit %0d %m", hit_uses);
  end

endmodule

// INSERT UNIT
module hcm_insert_gating_check (
  input logic        clk,
  input logic        hit_valid,
  input logic [9:0]  hit_wire,
  input logic [13:0] hit_tick,
  input logic [11:0] hit_charge,
  input logic [6:0]  window_span,
  input logic        input_valid,
  input logic [9:0]  input_wire,
  input logic [13:0] input_tick,
  input logic [11:0] input_charge,
  input logic [3:0]  bucket,
  input logic [2:0]  next_pair,
  input logic        insert_valid,
  input logic        insert_spill,
  input logic        own_bank,
  input logic [7:0]  own_slot,
  input logic [7:0]  next_slot,
  input logic [30:0] write_fields
);

  logic [9:0]  input_wire_copy;
  logic [13:0] input_tick_copy;
  logic [11:0] input_charge_copy;

  logic        insert_spill_copy;
  logic        own_bank_copy;
  logic [7:0]  own_slot_copy;
  logic [7:0]  next_slot_copy;
  logic [30:0] write_fields_copy;

  longint input_uses = 0;
  longint insert_uses = 0;
  bit report = $test$plusargs("gating_report");

  // INPUT REGISTER
  always @(posedge clk) begin
    if (input_valid) begin
      input_uses++;
      `HCM_GATING_CHECK(input_wire, input_wire_copy);
      `HCM_GATING_CHECK(input_tick, input_tick_copy);
      `HCM_GATING_CHECK(input_charge, input_charge_copy);
    end
    input_wire_copy <= hit_wire;
    input_tick_copy <= hit_tick;
    input_charge_copy <= hit_charge;
  end

  // INSERT STAGE
  // Scrub writes store these fields with the valid bit clear, where they
  // are never read, so only the insert itself is a use.
  always @(posedge clk) begin
    if (insert_valid) begin
      insert_uses++;
      `HCM_GATING_CHECK(insert_spill, insert_spill_copy);
      `HCM_GATING_CHECK(own_bank, own_bank_copy);
      `HCM_GATING_CHECK(own_slot, own_slot_copy);
      `HCM_GATING_CHECK(next_slot, next_slot_copy);
      `HCM_GATING_CHECK(write_fields, write_fields_copy);
    end
    insert_spill_copy <= ({2'b00, input_tick[5:0]} + {1'b0, window_span}) >= 8'd64;
    own_bank_copy <= input_wire[0] ^ bucket[0];
    own_slot_copy <= {input_wire[5] ^ bucket[0], input_wire[4:1], bucket[3:1]};
    next_slot_copy <= {input_wire[5] ^ ~bucket[0], input_wire[4:1], next_pair};
    write_fields_copy <= {input_wire[9:6], input_wire[0], input_tick, input_charge};
  end

  // REPORT
  final begin
    if (report) begin
      $display("GATING CHECKS insert.input %0d %m", input_uses);
      $display("GATING CHECKS insert.insert %0d %m", insert_uses);
    end
  end

endmodule

// RESOLVER
module hcm_resolver_gating_check (
  input logic        clk,
  input logic        item_valid,
  input logic        item_first,
  input logic [6:0]  item_wire,
  input logic [13:0] item_tick,
  input logic [48:0] merged,
  input logic [48:0] ranking,
  input logic [6:0]  hit_wire,
  input logic [13:0] hit_tick,
  input logic        result_valid
);

  typedef struct packed {
    logic        best_valid;
    logic [11:0] best_score;
    logic [9:0]  best_u_wire;
    logic [9:0]  best_v_wire;
    logic [2:0]  best_index;
    logic        second_valid;
    logic [11:0] second_score;
  } ranking_t;

  ranking_t    held;
  ranking_t    ranking_copy;
  logic [6:0]  hit_wire_copy;
  logic [13:0] hit_tick_copy;

  longint ranking_uses = 0;
  longint hit_uses = 0;
  bit report = $test$plusargs("gating_report");

  assign held = ranking;

  // A second score without its valid bit is not read
  function automatic ranking_t visible(ranking_t value);
    if (!value.second_valid) value.second_score = 12'd0;
    return value;
  endfunction

  // RANKING
  // The copy loads with every item, as the register did before its gate.
  // The first item only masks the valid bits, so the ranking is used by the
  // items after it and by the result.
  always @(posedge clk) begin
    if ((item_valid && !item_first) || result_valid) begin
      ranking_uses++;
      if (visible(held) !== visible(ranking_copy))
        $error("GATING CHECK FAIL: ranking is %0h, ungated copy %0h", held, ranking_copy);
    end
    if (item_valid) ranking_copy <= merged;
  end

  // HIT FIELDS
  // Every item of a hit carries the same wire and tick, so the copy takes
  // them from each item and the result compares against the last one.
  always @(posedge clk) begin
    if (result_valid) begin
      hit_uses++;
      `HCM_GATING_CHECK(hit_wire, hit_wire_copy);
      `HCM_GATING_CHECK(hit_tick, hit_tick_copy);
    end
    if (item_valid) begin
      hit_wire_copy <= item_wire;
      hit_tick_copy <= item_tick;
    end
  end

  // REPORT
  final begin
    if (report) begin
      $display("GATING CHECKS resolver.ranking %0d %m", ranking_uses);
      $display("GATING CHECKS resolver.hit %0d %m", hit_uses);
    end
  end

endmodule

// BANK READ DATA
module hcm_bank_ram_gating_check (
  input logic        clk,
  input logic        read_enable,
  input logic        bypass,
  input logic [31:0] bypass_entry,
  input logic [31:0] macro_dout,
  input logic [31:0] read_entry
);

  logic [31:0] read_entry_copy;
  logic        read_issued = 1'b0;  // read_enable one edge ago
  logic        read_used = 1'b0;    // two edges ago, when a lane compares the entry

  longint read_uses = 0;
  bit report = $test$plusargs("gating_report");

  // The lanes select this bank in their bank stage exactly when the
  // scheduler enabled its read two edges before, so the delay stands for
  // the lanes' use without reaching into them.
  always @(posedge clk) begin
    if (read_used) begin
      read_uses++;
      `HCM_GATING_CHECK(read_entry, read_entry_copy);
    end
    read_entry_copy <= bypass ? bypass_entry : macro_dout;
    read_issued <= read_enable;
    read_used <= read_issued;
  end

  // REPORT
  final begin
    if (report) $display("GATING CHECKS bank.read %0d %m", read_uses);
  end

endmodule

// PER-HIT FIELDS
module hcm_hit_fields_gating_check (
  input logic        clk,
  input logic [6:0]  probe_wire,
  input logic [13:0] probe_tick,
  input logic [13:0] probe_tick_high,
  input logic [11:0] probe_charge,
  input logic        bank_valid,
  input logic [6:0]  bank_wire,
  input logic [13:0] bank_tick,
  input logic [13:0] bank_tick_high,
  input logic [11:0] bank_charge,
  input logic        compare_valid,
  input logic [6:0]  compare_wire,
  input logic [13:0] compare_tick,
  input logic [11:0] compare_charge,
  input logic        distance_valid,
  input logic [6:0]  distance_wire,
  input logic [13:0] distance_tick,
  input logic [6:0]  score_wire,
  input logic [13:0] score_tick
);

  logic [6:0]  bank_wire_copy;
  logic [13:0] bank_tick_copy;
  logic [13:0] bank_tick_high_copy;
  logic [11:0] bank_charge_copy;
  logic [6:0]  compare_wire_copy;
  logic [13:0] compare_tick_copy;
  logic [11:0] compare_charge_copy;
  logic [6:0]  distance_wire_copy;
  logic [13:0] distance_tick_copy;
  logic [6:0]  score_wire_copy;
  logic [13:0] score_tick_copy;
  logic        score_valid = 1'b0;  // distance_valid one edge ago

  longint bank_uses = 0;
  longint compare_uses = 0;
  longint distance_uses = 0;
  longint score_uses = 0;
  bit report = $test$plusargs("gating_report");

  // Each stage holds the fields from the first word of a hit, and every
  // later word of that hit left the stage above one edge before. A copy
  // loaded every cycle therefore equals the held fields whenever the stage
  // holds a valid word, which covers the lanes' use of bank_tick_high and
  // compare_charge and the resolver's use of the score fields.

  // BANK DATA STAGE
  always @(posedge clk) begin
    if (bank_valid) begin
      bank_uses++;
      `HCM_GATING_CHECK(bank_wire, bank_wire_copy);
      `HCM_GATING_CHECK(bank_tick, bank_tick_copy);
      `HCM_GATING_CHECK(bank_tick_high, bank_tick_high_copy);
      `HCM_GATING_CHECK(bank_charge, bank_charge_copy);
    end
    bank_wire_copy <= probe_wire;
    bank_tick_copy <= probe_tick;
    bank_tick_high_copy <= probe_tick_high;
    bank_charge_copy <= probe_charge;
  end

  // COMPARE STAGE
  always @(posedge clk) begin
    if (compare_valid) begin
      compare_uses++;
      `HCM_GATING_CHECK(compare_wire, compare_wire_copy);
      `HCM_GATING_CHECK(compare_tick, compare_tick_copy);
      `HCM_GATING_CHECK(compare_charge, compare_charge_copy);
    end
    compare_wire_copy <= bank_wire;
    compare_tick_copy <= bank_tick;
    compare_charge_copy <= bank_charge;
  end

  // DISTANCE STAGE
  always @(posedge clk) begin
    if (distance_valid) begin
      distance_uses++;
      `HCM_GATING_CHECK(distance_wire, distance_wire_copy);
      `HCM_GATING_CHECK(distance_tick, distance_tick_copy);
    end
    distance_wire_copy <= compare_wire;
    distance_tick_copy <= compare_tick;
  end

  // SCORE STAGE
  always @(posedge clk) begin
    if (score_valid) begin
      score_uses++;
      `HCM_GATING_CHECK(score_wire, score_wire_copy);
      `HCM_GATING_CHECK(score_tick, score_tick_copy);
    end
    score_wire_copy <= distance_wire;
    score_tick_copy <= distance_tick;
    score_valid <= distance_valid;
  end

  // REPORT
  final begin
    if (report) begin
      $display("GATING CHECKS fields.bank %0d %m", bank_uses);
      $display("GATING CHECKS fields.compare %0d %m", compare_uses);
      $display("GATING CHECKS fields.distance %0d %m", distance_uses);
      $display("GATING CHECKS fields.score %0d %m", score_uses);
    end
  end

endmodule

// NORTH STATION
module hcm_north_station_gating_check (
  input logic        clk,
  input logic        rst_n,
  input logic        route_valid,
  input logic [38:0] route_data,
  input logic        cast_u_valid,
  input logic [35:0] cast_u_data,
  input logic        cast_v_valid,
  input logic [35:0] cast_v_data,
  input logic        col_valid,
  input logic [38:0] col_data,
  input logic        ind_u_valid,
  input logic [35:0] ind_u_data,
  input logic        ind_v_valid,
  input logic [35:0] ind_v_data
);

  logic [38:0] col_data_copy;
  logic [35:0] ind_u_data_copy;
  logic [35:0] ind_v_data_copy;

  longint col_uses = 0;
  longint ind_uses = 0;
  bit report = $test$plusargs("gating_report");

  // The partition reads each data word only beside its valid.
  always @(posedge clk) begin
    if (rst_n && col_valid) begin
      col_uses++;
      `HCM_GATING_CHECK(col_data, col_data_copy);
    end
    if (rst_n && ind_u_valid) begin
      ind_uses++;
      `HCM_GATING_CHECK(ind_u_data, ind_u_data_copy);
    end
    if (rst_n && ind_v_valid) begin
      ind_uses++;
      `HCM_GATING_CHECK(ind_v_data, ind_v_data_copy);
    end
    col_data_copy <= route_data;
    ind_u_data_copy <= cast_u_data;
    ind_v_data_copy <= cast_v_data;
  end

  // REPORT
  final begin
    if (report) begin
      $display("GATING CHECKS station.col %0d %m", col_uses);
      $display("GATING CHECKS station.ind %0d %m", ind_uses);
    end
  end

endmodule

`undef HCM_GATING_CHECK

// BINDS
// The netlists have none of these modules, so the binds fall away there.
bind hcm_lane hcm_lane_gating_check u_gating_check (.*);
bind hcm_probe_scheduler hcm_probe_scheduler_gating_check #(.LANES(LANES)) u_gating_check (.*);
bind hcm_table_sequencer hcm_table_sequencer_gating_check u_gating_check (.*);
bind hcm_insert hcm_insert_gating_check u_gating_check (.*);
bind hcm_resolver hcm_resolver_gating_check u_gating_check (.*);
bind hcm_bank_ram hcm_bank_ram_gating_check u_gating_check (.*);
bind hcm_hit_fields hcm_hit_fields_gating_check u_gating_check (.*);
bind hcm_north_station hcm_north_station_gating_check u_gating_check (.*);
