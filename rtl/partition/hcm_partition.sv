// Hardened partition: wire-pair table, hash banks, lanes and resolver.
module hcm_partition #(
  parameter int LANES = hcm_pkg::LANES
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]                scan_in,     // chains are stitched in the layout
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]                scan_out,
  input  logic                      col_valid,
  input  logic [hcm_pkg::COL_W-1:0] col_data,    // hit word [38:0]
  output logic                      col_ready,
  input  logic [2:0]                time_epoch,
  input  logic                      ind_u_valid,
  input  logic [hcm_pkg::IND_W-1:0] ind_u_data,  // hit word [37:2]
  output logic                      ind_u_ready,
  input  logic                      ind_v_valid,
  input  logic [hcm_pkg::IND_W-1:0] ind_v_data,
  output logic                      ind_v_ready,
  output logic                      res_valid,
  output logic [63:0]               res_data,
  input  logic                      res_ready
);

  import hcm_pkg::*;

  logic        reset_n;

  // collection input and FIFO
  logic             col_word_valid;
  logic [COL_W-1:0] col_word;
  logic             input_empty;
  logic [COL_W-1:0] input_head;
  logic             next_present;
  logic [COL_W-1:0] next_word;
  logic             next_hit;
  logic             next_packet;
  logic             consume;

  // configuration
  logic        packet_done;
  logic        packet_credit;
  logic        drained;
  logic        output_free;
  logic        config_table_enable;
  logic        config_table_write;
  logic [63:0] config_table_data;
  logic        config_table_load;
  logic        readback_valid;
  logic [63:0] readback_word;
  logic        readback_last;
  logic [7:0]  gain_u;
  logic [7:0]  gain_v;
  logic [5:0]  window_lo;
  logic [5:0]  window_hi;
  logic [11:0] threshold;
  logic [6:0]  window_span;

  // table and sequencer
  logic        start;
  logic        sequence_read;
  logic [8:0]  sequence_address;
  logic        read_valid;
  logic [1:0]  read_word;
  logic [6:0]  hit_wire;
  logic [13:0] hit_tick;
  logic [13:0] hit_tick_high;
  logic [11:0] hit_charge;
  logic        sequencer_busy;
  logic [63:0] table_word;

  // probe scheduler
  logic                  stall;
  logic                  replay;
  logic                  probe_load;
  logic [1:0]            u_read_enable;
  logic [1:0][7:0]       u_read_slot;
  logic [1:0]            v_read_enable;
  logic [1:0][7:0]       v_read_slot;
  logic                  probe_valid;
  logic                  probe_first;
  logic                  probe_last;
  logic [6:0]            probe_wire;
  logic [13:0]           probe_tick;
  logic [13:0]           probe_tick_high;
  logic [11:0]           probe_charge;
  logic [LANES-1:0]      lane_valid;
  logic [LANES-1:0][9:0] lane_u_wire;
  logic [LANES-1:0][9:0] lane_v_wire;
  logic [LANES-1:0][2:0] lane_index;
  logic [LANES-1:0]      lane_u_bank;
  logic [LANES-1:0]      lane_v_bank;
  logic                  probe_busy;

  // banks, in the order U0, U1, V0, V1
  logic [2:0]            epoch;
  logic                  cleared;
  logic                  clear_done;
  logic [1:0]            u_insert_enable;
  logic [1:0][7:0]       u_insert_slot;
  logic [30:0]           u_insert_fields;
  logic [1:0]            v_insert_enable;
  logic [1:0][7:0]       v_insert_slot;
  logic [30:0]           v_insert_fields;
  logic [3:0]            insert_enable;
  logic [3:0][7:0]       insert_slot;
  logic [3:0]            scrub_read;
  logic [3:0]            scrub_enable;
  logic [3:0][7:0]       scrub_slot;
  logic [3:0][3:0]       scrub_fields;
  logic [3:0]            bank_read_enable;
  logic [3:0][7:0]       bank_read_slot;
  logic [3:0][31:0]      bank_entry;

  // hit pipeline
  logic        bank_valid;
  logic        bank_first;
  logic        bank_last;
  logic [13:0] bank_tick_high;
  logic        compare_valid;
  logic        compare_first;
  logic        compare_last;
  logic [11:0] compare_charge;
  logic        distance_valid;
  logic        distance_first;
  logic        distance_last;
  logic        score_valid;
  logic        score_first;
  logic        score_last;
  logic [6:0]  score_wire;
  logic [13:0] score_tick;

  logic [LANES-1:0]       score_matched;
  logic [LANES-1:0][11:0] score;
  logic [LANES-1:0][9:0]  score_u_wire;
  logic [LANES-1:0][9:0]  score_v_wire;
  logic [LANES-1:0][2:0]  score_index;

  // results and output
  logic        result_valid;
  logic [57:0] result;
  logic        resolver_busy;
  logic        result_empty;
  logic [57:0] result_head;
  logic        result_pop;
  logic        res_last;
  logic        credit_out;
  logic [3:0]  credits_owed;
  logic [3:0]  credits_due;
  logic        col_clk;
  logic        res_clk;

  // RESET
  hcm_reset_stage u_reset_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (reset_n)
  );

  // COLLECTION INPUT REGISTER
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      col_word_valid <= 1'b0;
    end else begin
      col_word_valid <= col_valid;
    end
  end

  // The word is read only while col_word_valid is set, so the register
  // loads only with a valid word.
  hcm_clock_gate u_col_gate (
    .clk         (clk),
    .enable      (col_valid),
    .test_enable (scan_en),
    .gated_clk   (col_clk)
  );

  always_ff @(posedge col_clk) begin
    col_word <= col_data;
  end

  // INPUT FIFO
  // A word that can start at once goes past the FIFO, so an idle partition
  // reads the table at the edge after the input register. Every word is
  // stored, to keep the start logic off the entry clock gates, and only the
  // pointer tells whether it stays.
  assign next_present = input_empty ? col_word_valid : 1'b1;
  assign next_word = input_empty ? col_word : input_head;
  assign next_hit = next_present && !next_word[PLANE_LO];
  assign next_packet = next_present && next_word[PLANE_LO];
  assign consume = start || packet_done;

  hcm_fifo #(.WIDTH(COL_W), .DEPTH(CREDITS)) u_input_fifo (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .store     (col_word_valid),
    .push      (col_word_valid && !(input_empty && consume)),
    .push_data (col_word),
    .pop       (consume && !input_empty),
    .empty     (input_empty),
    .head      (input_head)
  );

  // CONFIGURATION
  assign drained = !sequencer_busy && !probe_busy && !bank_valid && !compare_valid
                   && !distance_valid && !score_valid && !resolver_busy
                   && result_empty && !res_valid;

  hcm_config #(.LANES(LANES)) u_config (
    .clk              (clk),
    .rst_n            (reset_n),
    .scan_en          (scan_en),
    .packet_valid     (next_packet),
    .packet_opcode    (next_word[37:34]),
    .packet_bad       (next_word[30:25] != 6'd0),
    .packet_address   (next_word[24:16]),
    .packet_data      (next_word[15:0]),
    .drained          (drained),
    .output_free      (output_free),
    .cleared          (cleared),
    .replay           (replay),
    .table_word       (table_word),
    .packet_done      (packet_done),
    .credit           (packet_credit),
    .table_enable     (config_table_enable),
    .table_write      (config_table_write),
    .table_write_data (config_table_data),
    .table_load       (config_table_load),
    .readback_valid   (readback_valid),
    .readback_word    (readback_word),
    .readback_last    (readback_last),
    .gain_u           (gain_u),
    .gain_v           (gain_v),
    .window_lo        (window_lo),
    .window_hi        (window_hi),
    .threshold        (threshold)
  );

  assign window_span = {1'b0, window_lo} + {1'b0, window_hi};

  // TABLE
  hcm_table_sequencer #(.LANES(LANES)) u_sequencer (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .next_valid    (next_hit),
    .next_wire     (next_word[WIRE_LO+6:WIRE_LO]),
    .next_tick     (next_word[TICK_HI:TICK_LO]),
    .next_charge   (next_word[CHARGE_HI:CHARGE_LO]),
    .window_hi     (window_hi),
    .stall         (stall),
    .start         (start),
    .read_enable   (sequence_read),
    .read_address  (sequence_address),
    .read_valid    (read_valid),
    .read_word     (read_word),
    .hit_wire      (hit_wire),
    .hit_tick      (hit_tick),
    .hit_tick_high (hit_tick_high),
    .hit_charge    (hit_charge),
    .busy          (sequencer_busy)
  );

  hcm_table_ram u_table (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (sequence_read || config_table_enable),
    .write      (config_table_write),
    .address    (sequence_read ? sequence_address : next_word[24:16]),
    .write_data (config_table_data),
    .load       (probe_load || config_table_load),
    .read_data  (table_word)
  );

  // PROBE SCHEDULER
  hcm_probe_scheduler #(.LANES(LANES)) u_probe (
    .clk             (clk),
    .rst_n           (reset_n),
    .scan_en         (scan_en),
    .read_valid      (read_valid),
    .read_word       (read_word),
    .hit_wire        (hit_wire),
    .hit_tick        (hit_tick),
    .hit_tick_high   (hit_tick_high),
    .hit_charge      (hit_charge),
    .table_word      (table_word),
    .stall           (stall),
    .replay          (replay),
    .load            (probe_load),
    .u_read_enable   (u_read_enable),
    .u_read_slot     (u_read_slot),
    .v_read_enable   (v_read_enable),
    .v_read_slot     (v_read_slot),
    .probe_valid     (probe_valid),
    .probe_first     (probe_first),
    .probe_last      (probe_last),
    .probe_wire      (probe_wire),
    .probe_tick      (probe_tick),
    .probe_tick_high (probe_tick_high),
    .probe_charge    (probe_charge),
    .lane_valid      (lane_valid),
    .lane_u_wire     (lane_u_wire),
    .lane_v_wire     (lane_v_wire),
    .lane_index      (lane_index),
    .lane_u_bank     (lane_u_bank),
    .lane_v_bank     (lane_v_bank),
    .busy            (probe_busy)
  );

  // INSERT UNITS
  hcm_insert u_insert_u (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .hit_valid    (ind_u_valid && ind_u_ready),
    .hit_wire     (ind_u_data[IND_WIRE_HI:IND_WIRE_LO]),
    .hit_tick     (ind_u_data[IND_TICK_HI:IND_TICK_LO]),
    .hit_charge   (ind_u_data[IND_CHARGE_HI:IND_CHARGE_LO]),
    .window_span  (window_span),
    .write_enable (u_insert_enable),
    .write_slot   (u_insert_slot),
    .write_fields (u_insert_fields)
  );

  hcm_insert u_insert_v (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .hit_valid    (ind_v_valid && ind_v_ready),
    .hit_wire     (ind_v_data[IND_WIRE_HI:IND_WIRE_LO]),
    .hit_tick     (ind_v_data[IND_TICK_HI:IND_TICK_LO]),
    .hit_charge   (ind_v_data[IND_CHARGE_HI:IND_CHARGE_LO]),
    .window_span  (window_span),
    .write_enable (v_insert_enable),
    .write_slot   (v_insert_slot),
    .write_fields (v_insert_fields)
  );

  assign insert_enable = {v_insert_enable, u_insert_enable};
  assign insert_slot = {v_insert_slot, u_insert_slot};

  // CLEAR AND SCRUB
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      epoch <= 3'd0;
    end else begin
      epoch <= time_epoch;
    end
  end

  hcm_scrub u_scrub (
    .clk          (clk),
    .rst_n        (reset_n),
    .epoch        (epoch),
    .insert_busy  (insert_enable),
    .insert_slot  (insert_slot),
    .read_fields  (scrub_fields),
    .read_enable  (scrub_read),
    .write_enable (scrub_enable),
    .slot         (scrub_slot),
    .clear_done   (clear_done),
    .cleared      (cleared)
  );

  assign ind_u_ready = cleared;
  assign ind_v_ready = cleared;

  // BANKS
  assign bank_read_enable = {v_read_enable, u_read_enable};
  assign bank_read_slot = {v_read_slot, u_read_slot};

  // Clear and scrub writes only drop the valid bit and leave the other
  // fields as the insert register holds them, which saves the zeroing.
  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    logic [30:0] plane_fields;

    assign plane_fields = (bank < 2) ? u_insert_fields : v_insert_fields;

    hcm_bank_ram u_bank (
      .clk          (clk),
      .scan_en      (scan_en),
      .write_enable (insert_enable[bank] || scrub_enable[bank]),
      .scrub_read   (scrub_read[bank]),
      .port_a_slot  (insert_enable[bank] ? insert_slot[bank] : scrub_slot[bank]),
      .write_entry  ({insert_enable[bank], plane_fields}),
      .scrub_fields (scrub_fields[bank]),
      .read_enable  (bank_read_enable[bank]),
      .read_slot    (bank_read_slot[bank]),
      .read_entry   (bank_entry[bank])
    );
  end

  // HIT PIPELINE
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      bank_valid <= 1'b0;
      compare_valid <= 1'b0;
      distance_valid <= 1'b0;
      score_valid <= 1'b0;
    end else begin
      bank_valid <= probe_valid;
      compare_valid <= bank_valid;
      distance_valid <= compare_valid;
      score_valid <= distance_valid;
    end
  end

  always_ff @(posedge clk) begin
    bank_first <= probe_first;
    bank_last <= probe_last;
    compare_first <= bank_first;
    compare_last <= bank_last;
    distance_first <= compare_first;
    distance_last <= compare_last;
    score_first <= distance_first;
    score_last <= distance_last;
  end

  hcm_hit_fields u_hit_fields (
    .clk             (clk),
    .scan_en         (scan_en),
    .probe_valid     (probe_valid),
    .probe_first     (probe_first),
    .probe_wire      (probe_wire),
    .probe_tick      (probe_tick),
    .probe_tick_high (probe_tick_high),
    .probe_charge    (probe_charge),
    .bank_valid      (bank_valid),
    .bank_first      (bank_first),
    .compare_valid   (compare_valid),
    .compare_first   (compare_first),
    .distance_valid  (distance_valid),
    .distance_first  (distance_first),
    .bank_tick_high  (bank_tick_high),
    .compare_charge  (compare_charge),
    .score_wire      (score_wire),
    .score_tick      (score_tick)
  );

  // LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    hcm_lane u_lane (
      .clk            (clk),
      .rst_n          (reset_n),
      .scan_en        (scan_en),
      .probe_valid    (lane_valid[lane]),
      .probe_u_wire   (lane_u_wire[lane]),
      .probe_v_wire   (lane_v_wire[lane]),
      .probe_index    (lane_index[lane]),
      .probe_u_bank   (lane_u_bank[lane]),
      .probe_v_bank   (lane_v_bank[lane]),
      .bank_tick_high (bank_tick_high),
      .window_span    (window_span),
      .u_entry        (bank_entry[1:0]),
      .v_entry        (bank_entry[3:2]),
      .compare_charge (compare_charge),
      .gain_u         (gain_u),
      .gain_v         (gain_v),
      .score_matched  (score_matched[lane]),
      .score          (score[lane]),
      .score_u_wire   (score_u_wire[lane]),
      .score_v_wire   (score_v_wire[lane]),
      .score_index    (score_index[lane])
    );
  end

  // RESOLVER
  hcm_resolver #(.LANES(LANES)) u_resolver (
    .clk          (clk),
    .rst_n        (reset_n),
    .scan_en      (scan_en),
    .item_valid   (score_valid),
    .item_first   (score_first),
    .item_last    (score_last),
    .item_wire    (score_wire),
    .item_tick    (score_tick),
    .lane_matched (score_matched),
    .lane_score   (score),
    .lane_u_wire  (score_u_wire),
    .lane_v_wire  (score_v_wire),
    .lane_index   (score_index),
    .threshold    (threshold),
    .result_valid (result_valid),
    .result       (result),
    .busy         (resolver_busy)
  );

  // RESULT FIFO
  hcm_fifo #(.WIDTH(58), .DEPTH(CREDITS)) u_result_fifo (
    .clk       (clk),
    .rst_n     (reset_n),
    .scan_en   (scan_en),
    .store     (result_valid),
    .push      (result_valid),
    .push_data (result),
    .pop       (result_pop),
    .empty     (result_empty),
    .head      (result_head)
  );

  // OUTPUT REGISTER
  assign output_free = !res_valid || res_ready;
  assign result_pop = output_free && !result_empty;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
    end else if (readback_valid) begin
      res_valid <= 1'b1;
      res_last <= readback_last;
    end else if (result_pop) begin
      res_valid <= 1'b1;
      res_last <= 1'b1;
    end else if (res_ready) begin
      res_valid <= 1'b0;
    end
  end

  // The gate is held open in reset, as in the settings, so that the data
  // also resets where the reset gives no edge at time zero.
  hcm_clock_gate u_res_gate (
    .clk         (clk),
    .enable      (readback_valid || result_pop || !reset_n),
    .test_enable (scan_en),
    .gated_clk   (res_clk)
  );

  always_ff @(posedge res_clk or negedge reset_n) begin
    if (!reset_n) begin
      res_data <= '0;
    end else if (readback_valid) begin
      res_data <= readback_word;
    end else begin
      res_data <= {KIND_RESULT, result_head[57:56], 3'd0, result_head[55:0], 1'b0};
    end
  end

  // CREDIT RETURN
  // Credits can come back from several sources in one cycle, so they are
  // counted and returned one per cycle.
  assign credit_out = res_valid && res_ready && res_last;
  assign credits_due = credits_owed
                       + (clear_done ? 4'(CREDITS) : 4'd0)
                       + {3'd0, credit_out}
                       + {3'd0, packet_credit};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      credits_owed <= 4'd0;
      col_ready <= 1'b0;
    end else begin
      col_ready <= (credits_due != 4'd0);
      credits_owed <= (credits_due != 4'd0) ? credits_due - 4'd1 : 4'd0;
    end
  end

  // SCAN
  assign scan_out = 4'd0;

endmodule
