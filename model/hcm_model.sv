package hcm_model;

  localparam int PARTITIONS = 4;
  localparam int COUNTER_MAX = 65535;

  localparam logic [1:0] PLANE_U = 2'd0;
  localparam logic [1:0] PLANE_V = 2'd1;
  localparam logic [1:0] PLANE_C = 2'd2;
  localparam logic [1:0] PLANE_CFG = 2'd3;

  localparam logic [3:0] OP_REG_WRITE = 4'd1;
  localparam logic [3:0] OP_REG_READ = 4'd2;
  localparam logic [3:0] OP_TABLE_WRITE = 4'd3;
  localparam logic [3:0] OP_TABLE_READ = 4'd4;

  localparam logic [2:0] TARGET_TOP = 3'd4;
  localparam logic [2:0] TARGET_ALL = 3'd7;

  // TOP ADDRESSES
  localparam logic [8:0] TOP_STATUS = 9'h000;
  localparam logic [8:0] TOP_DROP_COUNT = 9'h001;
  localparam logic [8:0] TOP_CONFIG_ERROR_COUNT = 9'h002;
  localparam logic [8:0] TOP_RANGE_BASE = 9'h010;

  // PARTITION ADDRESSES
  localparam logic [8:0] PART_STATUS = 9'h000;
  localparam logic [8:0] PART_GAIN_U = 9'h001;
  localparam logic [8:0] PART_GAIN_V = 9'h002;
  localparam logic [8:0] PART_WINDOW_LO = 9'h003;
  localparam logic [8:0] PART_WINDOW_HI = 9'h004;
  localparam logic [8:0] PART_THRESHOLD = 9'h005;
  localparam logic [8:0] PART_STAGE0 = 9'h008;
  localparam logic [8:0] PART_REPLAY_COUNT = 9'h00C;
  localparam logic [8:0] PART_CONFIG_ERROR_COUNT = 9'h00D;

  // RESULT FIELDS
  localparam logic [63:0] RESULT_KEY_MASK = {2'b11, 2'b00, 24'hFFFFFF, 36'd0};
  localparam logic [63:0] READBACK_KEY_MASK = {32'hFFFFFFFF, 32'd0};

  function automatic int saturate(int value);
    return (value > COUNTER_MAX) ? COUNTER_MAX : value;
  endfunction

  // HASH PLACEMENT
  function automatic int bank_of(logic [9:0] wire_number, logic [7:0] bucket);
    return int'(wire_number[0] ^ bucket[0]);
  endfunction

  function automatic int slot_of(logic [9:0] wire_number, logic [7:0] bucket);
    return int'({wire_number[5] ^ bucket[0], wire_number[4:1], bucket[3:1]});
  endfunction

  // TIME BASE
  localparam int SILENCE_EDGES = 7680;
  localparam int BASE_EXPIRY = 128;        // buckets of forward movement after which an entry is gone

  localparam int ORDER_C = 0;
  localparam int ORDER_U = 1;
  localparam int ORDER_V = 2;

  typedef struct {
    logic [7:0] bucket;                    // B
    bit set;
    int since_hit;                         // edges since the last edge with a hit
    int quiet;                             // open edges since then
  } time_base_t;

  function automatic bit base_takes(time_base_t base, logic [13:0] tick);
    logic [7:0] forward = tick[13:6] - base.bucket;
    return !base.set || int'(forward) < 128;
  endfunction

  // One edge of B: the hits in the order collection, U, V, then the step limit of the edge. An edge is open when
  // hit_u_ready is high at it. Forward returns how far a set B moved.
  function automatic time_base_t base_edge(time_base_t base, bit open, bit c_valid, logic [13:0] c_tick, bit u_valid,
                                           logic [13:0] u_tick, bit v_valid, logic [13:0] v_tick, output int forward);
    time_base_t next = base;
    int limit = 3 + base.since_hit / 64;
    logic [7:0] step;

    if (c_valid && base_takes(next, c_tick)) next = '{c_tick[13:6], 1, next.since_hit, next.quiet};
    if (u_valid && base_takes(next, u_tick)) next = '{u_tick[13:6], 1, next.since_hit, next.quiet};
    if (v_valid && base_takes(next, v_tick)) next = '{v_tick[13:6], 1, next.since_hit, next.quiet};

    forward = 0;
    if (base.set) begin
      step = next.bucket - base.bucket;
      if (int'(step) > limit) next.bucket = base.bucket + 8'(limit);
      step = next.bucket - base.bucket;
      forward = int'(step);
    end

    if (c_valid || u_valid || v_valid) begin
      next.since_hit = 0;
      next.quiet = 0;
    end else begin
      if (next.since_hit < 65536) next.since_hit++;
      if (open) next.quiet++;
      if (next.quiet >= SILENCE_EDGES) next.set = 0;
    end
    return next;
  endfunction

  function automatic logic [2:0] epoch_of(time_base_t base);
    return base.set ? base.bucket[7:5] : base.bucket[7:5] + 3'd4;
  endfunction

  function automatic logic [39:0] hit_word(logic [1:0] plane, logic [9:0] wire_number, logic [13:0] tick,
                                           logic [11:0] charge, logic [1:0] reserved = 2'b00);
    return {plane, wire_number, tick, charge, reserved};
  endfunction

  function automatic logic [39:0] packet_word(logic [3:0] opcode, logic [2:0] target, logic [8:0] address,
                                              logic [15:0] data = 16'h0000, logic [5:0] high = 6'd0);
    return {PLANE_CFG, opcode, target, high, address, data};
  endfunction

  // One expected output word, filled in when its probes are done
  class hcm_expect;
    longint seq;
    longint accepted;
    int partition;
    bit readback;
    bit ready;
    bit full_list;
    bit conflict;
    int replays;
    int start_delay;
    logic [63:0] word;
    logic [63:0] mask;

    function new(longint seq, longint accepted, int partition, bit readback);
      this.seq = seq;
      this.accepted = accepted;
      this.partition = partition;
      this.readback = readback;
      this.ready = 0;
      this.full_list = 0;
      this.conflict = 0;
      this.replays = 0;
      this.start_delay = 0;
      this.word = '0;
      this.mask = '1;
    endfunction
  endclass

  // Bank entry with what the scrub rule and the time-order check need
  typedef struct {
    logic [31:0] entry;
    longint moved;                         // forward total of B when written
    int generation;                        // unsets of B before the write
    longint accepted;                      // acceptance edge of the hit
    longint open_mark;                     // open edges up to the acceptance
    longint true_tick;                     // tick against T without the wrap
    bit timed;                             // T was known at the acceptance
  } bank_entry_t;

  // A collection hit between its start and its last probe
  class hcm_job;
    int partition;
    logic [9:0] wire_number;
    logic [13:0] tick;
    logic [11:0] charge;
    logic [7:0] gain_u;
    logic [7:0] gain_v;
    logic [5:0] window_lo;
    logic [5:0] window_hi;
    logic [11:0] threshold;
    bit cand_valid[8];
    logic [9:0] cand_u[8];
    logic [9:0] cand_v[8];
    longint probe_edge[8];
    bit probed[8];
    bank_entry_t entry_u[8];
    bank_entry_t entry_v[8];
    bit live_u[8];
    bit live_v[8];
    longint accepted;
    longint open_mark;
    longint true_tick;
    bit timed;
    longint start;
    bit started;
    bit free;
    hcm_expect expect_word;
  endclass

  typedef struct {
    longint at;
    int partition;
    int plane;
    int bank;
    int slot;
    logic [31:0] entry;
    longint accepted;
    longint open_mark;
    longint true_tick;
    bit timed;
  } bank_write_t;

  typedef struct {
    longint at;
    int order;
    logic [13:0] tick;
  } counted_hit_t;

  class hcm_ref;
    int lanes;
    int violations;
    string last_violation;

    // TOP REGISTERS
    logic [9:0] range_lo[2][PARTITIONS];
    logic [9:0] range_hi[2][PARTITIONS];
    int drop_count;
    int top_errors;

    // PARTITION REGISTERS
    logic [7:0] gain[2][PARTITIONS];
    logic [5:0] window_lo[PARTITIONS];
    logic [5:0] window_hi[PARTITIONS];
    logic [11:0] threshold[PARTITIONS];
    logic [15:0] stage[PARTITIONS][4];
    int replay_count[PARTITIONS];
    bit replay_count_free[PARTITIONS];   // a hit read a table word never written
    int partition_errors[PARTITIONS];

    // TABLE AND BANKS
    logic [63:0] table_data[PARTITIONS][512];
    bit table_known[PARTITIONS][512];
    bank_entry_t bank[PARTITIONS][2][2][256];

    // TIME BASE OF THE TOP
    time_base_t base;
    longint base_moved;                    // forward steps of B, summed
    int base_generation;                   // every unset of B adds one
    bit edge_open;                         // hit_u_ready at the edges being stepped
    longint open_edges;                    // open edges so far
    counted_hit_t counted[$];
    bit allow_late_fits;                   // a test breaks the 7,680-edge rule on purpose
    int late_fits;

    // START SCHEDULE
    longint last_start[PARTITIONS];
    int last_gap[PARTITIONS];
    bit have_start[PARTITIONS];

    // PENDING WORK
    bank_write_t writes[$];
    hcm_job jobs[$];
    longint now;

    // EXPECTED OUTPUT
    longint seq;
    hcm_expect results[PARTITIONS][$];
    hcm_expect readbacks[$];

    // TIME-ORDER RULE
    longint induction_edges[PARTITIONS][2][$];
    longint time_base;                     // hit finder's T, never wraps
    bit time_known;

    function new(int lanes);
      this.lanes = lanes;
      this.violations = 0;
      this.allow_late_fits = 0;
      this.late_fits = 0;
      this.base_generation = 0;
      this.open_edges = 0;
      this.edge_open = 0;
      this.seq = 0;
      this.now = -1;
      foreach (table_known[p, a]) begin
        table_known[p][a] = 0;
        table_data[p][a] = '0;
      end
      reset();
    endfunction

    // RESET
    function void reset();
      for (int p = 0; p < PARTITIONS; p++) begin
        for (int plane = 0; plane < 2; plane++) begin
          range_lo[plane][p] = 10'd0;
          range_hi[plane][p] = 10'd1023;
          gain[plane][p] = 8'd64;
          induction_edges[p][plane].delete();
        end
        window_lo[p] = 6'd16;
        window_hi[p] = 6'd16;
        threshold[p] = 12'd8;
        for (int s = 0; s < 4; s++) stage[p][s] = 16'h0000;
        replay_count[p] = 0;
        replay_count_free[p] = 0;
        partition_errors[p] = 0;
        have_start[p] = 0;
        last_start[p] = 0;
        last_gap[p] = 0;
        results[p].delete();
      end
      foreach (bank[p, plane, b, s]) bank[p][plane][b][s] = '{'0, 0, 0, 0, 0, 0, 0};
      base = '{8'd0, 0, 0, 0};
      base_moved = 0;
      base_generation++;
      counted.delete();
      time_known = 0;
      drop_count = 0;
      top_errors = 0;
      writes.delete();
      jobs.delete();
      readbacks.delete();
    endfunction

    // A table word whose load was cut by reset
    function void forget_table_word(int partition, int address);
      table_known[partition][address] = 0;
    endfunction

    function void violation(string text);
      violations++;
      last_violation = text;
      if (violations <= 5) $display("time-order rule broken at edge %0d: %s", now + 1, text);
    endfunction

    function void count_drop();
      drop_count = saturate(drop_count + 1);
    endfunction

    function bit in_range(int plane, int partition, logic [9:0] wire_number);
      return wire_number >= range_lo[plane][partition] && wire_number <= range_hi[plane][partition];
    endfunction

    // Partitions that would take an induction hit now
    function int route_mask(int plane, logic [9:0] wire_number);
      int mask = 0;
      for (int p = 0; p < PARTITIONS; p++)
        if (in_range(plane, p, wire_number)) mask |= 1 << p;
      return mask;
    endfunction

    // Induction hits that partition p took in the 63 edges before at
    function int induction_load(int plane, int partition, longint at);
      int count = 0;
      foreach (induction_edges[partition][plane][i])
        if (induction_edges[partition][plane][i] > at - 64) count++;
      return count;
    endfunction

    function void set_time(longint value);
      time_base = value;
      time_known = 1;
    endfunction

    // hit_u_ready at the next edge to be stepped
    function void set_open(bit open);
      edge_open = open;
    endfunction

    function void check_tick(string what, logic [13:0] tick);
      logic [13:0] distance = tick - 14'(time_base);
      if (time_known && int'(distance) > 32 && int'(distance) < 16384 - 32)
        violation($sformatf("%s tick %0d is over 32 ticks from T = %0d", what, tick, 14'(time_base)));
    endfunction

    function longint true_tick(logic [13:0] tick);
      logic [13:0] distance = tick - 14'(time_base);
      return time_base + (distance[13] ? longint'(distance) - 16384 : longint'(distance));
    endfunction

    // A hit that the top takes and does not drop; the bench calls it for hits sent to other partitions
    function void count_hit(longint at, int order, logic [13:0] tick);
      counted.push_back('{at, order, tick});
    endfunction

    // INDUCTION HITS
    function void accept_induction(int plane, longint at, logic [39:0] word);
      logic [9:0] wire_number = word[37:28];
      logic [13:0] tick = word[27:14];
      logic [11:0] charge = word[13:2];
      logic [7:0] bucket = tick[13:6];
      logic [7:0] next_bucket = bucket + 8'd1;
      logic [31:0] entry = {1'b1, wire_number[9:6], wire_number[0], tick, charge};
      longint unwrapped = true_tick(tick);

      if (word[39:38] != 2'(plane)) begin
        count_drop();
        return;
      end
      check_tick((plane == 0) ? "U hit" : "V hit", tick);
      count_hit(at, (plane == 0) ? ORDER_U : ORDER_V, tick);

      for (int p = 0; p < PARTITIONS; p++) begin
        if (!in_range(plane, p, wire_number)) continue;

        while (induction_edges[p][plane].size() > 0 && induction_edges[p][plane][0] <= at - 64)
          void'(induction_edges[p][plane].pop_front());
        induction_edges[p][plane].push_back(at);
        if (induction_edges[p][plane].size() > 32)
          violation($sformatf("partition %0d took over 32 hits of plane %0d in 64 cycles", p, plane));

        writes.push_back('{at + 5, p, plane, bank_of(wire_number, bucket), slot_of(wire_number, bucket), entry, at, 0,
                           unwrapped, time_known});
        if (int'(tick[5:0]) + int'(window_lo[p]) + int'(window_hi[p]) >= 64)
          writes.push_back('{at + 5, p, plane, bank_of(wire_number, next_bucket), slot_of(wire_number, next_bucket), entry,
                             at, 0, unwrapped, time_known});
      end
    endfunction

    function void accept_u(longint at, logic [39:0] word);
      accept_induction(0, at, word);
    endfunction

    function void accept_v(longint at, logic [39:0] word);
      accept_induction(1, at, word);
    endfunction

    // COLLECTION STREAM
    function void accept_c(longint at, logic [39:0] word);
      if (word[39:38] == PLANE_CFG) begin
        seq++;
        execute_packet(at, word);
      end else if (word[39:38] != PLANE_C || word[37]) begin
        count_drop();
      end else begin
        seq++;
        accept_collection(at, word);
      end
    endfunction

    function void accept_collection(longint at, logic [39:0] word);
      hcm_job job = new();
      int p = int'(word[36:35]);
      int local_wire = int'(word[34:28]);
      int replays = 0;
      bit all_valid = 1;

      job.partition = p;
      job.wire_number = word[37:28];
      job.tick = word[27:14];
      job.charge = word[13:2];
      job.gain_u = gain[0][p];
      job.gain_v = gain[1][p];
      job.window_lo = window_lo[p];
      job.window_hi = window_hi[p];
      job.threshold = threshold[p];
      job.free = 0;
      job.accepted = at;
      job.true_tick = true_tick(job.tick);
      job.timed = time_known;

      check_tick("collection hit", job.tick);
      count_hit(at, ORDER_C, job.tick);

      for (int j = 0; j < 4; j++) begin
        logic [63:0] table_word = table_data[p][4 * local_wire + j];
        if (!table_known[p][4 * local_wire + j]) job.free = 1;
        job.cand_valid[2 * j] = table_word[20];
        job.cand_u[2 * j] = table_word[19:10];
        job.cand_v[2 * j] = table_word[9:0];
        job.cand_valid[2 * j + 1] = table_word[52];
        job.cand_u[2 * j + 1] = table_word[51:42];
        job.cand_v[2 * j + 1] = table_word[41:32];
      end

      // Start edge of this hit
      job.start = at + 4;
      if (have_start[p] && last_start[p] + last_gap[p] > job.start) job.start = last_start[p] + last_gap[p];
      job.started = 0;

      // Probe edges by lane count
      for (int j = 0; j < 4; j++) begin
        int first = 2 * j;
        int second = 2 * j + 1;
        bit replay = 0;
        if (lanes == 1) begin
          job.probe_edge[first] = job.start + 2 + 2 * j;
          job.probe_edge[second] = job.start + 3 + 2 * j;
        end else begin
          replay = job.cand_valid[first] && job.cand_valid[second] &&
                   (job.cand_u[first][0] == job.cand_u[second][0] || job.cand_v[first][0] == job.cand_v[second][0]);
          job.probe_edge[first] = job.start + 2 + j + replays;
          job.probe_edge[second] = job.probe_edge[first] + (replay ? 1 : 0);
          if (replay) replays++;
        end
      end
      for (int i = 0; i < 8; i++) begin
        job.probed[i] = !job.cand_valid[i];
        if (!job.cand_valid[i]) all_valid = 0;
      end

      last_start[p] = job.start;
      last_gap[p] = (lanes == 1) ? 8 : 4 + replays;
      have_start[p] = 1;
      replay_count[p] = saturate(replay_count[p] + replays);
      if (job.free) replay_count_free[p] = 1;

      job.expect_word = new(seq, at, p, 0);
      job.expect_word.full_list = all_valid;
      job.expect_word.conflict = replays > 0;
      job.expect_word.replays = replays;
      job.expect_word.start_delay = int'(job.start - (at + 4));
      results[p].push_back(job.expect_word);
      jobs.push_back(job);
    endfunction

    // CONFIGURATION
    function void execute_packet(longint at, logic [39:0] word);
      logic [3:0] opcode = word[37:34];
      logic [2:0] target = word[33:31];
      logic [5:0] high = word[30:25];
      logic [8:0] address = word[24:16];
      logic [15:0] data = word[15:0];

      if (!(opcode inside {OP_REG_WRITE, OP_REG_READ, OP_TABLE_WRITE, OP_TABLE_READ}) ||
          target inside {3'd5, 3'd6} ||
          (target == TARGET_ALL && opcode != OP_REG_WRITE) ||
          (target == TARGET_TOP && opcode inside {OP_TABLE_WRITE, OP_TABLE_READ})) begin
        top_errors = saturate(top_errors + 1);
      end else if (target == TARGET_TOP) begin
        top_packet(at, opcode, high, address, data);
      end else if (target == TARGET_ALL) begin
        for (int p = 0; p < PARTITIONS; p++) partition_packet(at, p, opcode, high, address, data);
      end else begin
        partition_packet(at, int'(target), opcode, high, address, data);
      end
    endfunction

    function bit top_readable(logic [8:0] address);
      return address <= TOP_CONFIG_ERROR_COUNT || (address >= TOP_RANGE_BASE && address < TOP_RANGE_BASE + 16);
    endfunction

    function logic [15:0] top_value(logic [8:0] address);
      int p = int'(address[3:2]);
      case (address)
        TOP_STATUS: return 16'd1;
        TOP_DROP_COUNT: return 16'(drop_count);
        TOP_CONFIG_ERROR_COUNT: return 16'(top_errors);
        default: begin
          case (address[1:0])
            2'd0: return 16'(range_lo[0][p]);
            2'd1: return 16'(range_hi[0][p]);
            2'd2: return 16'(range_lo[1][p]);
            default: return 16'(range_hi[1][p]);
          endcase
        end
      endcase
    endfunction

    function void top_packet(longint at, logic [3:0] opcode, logic [5:0] high, logic [8:0] address, logic [15:0] data);
      int p = int'(address[3:2]);
      if (high != 0 || !top_readable(address)) begin
        top_errors = saturate(top_errors + 1);
        return;
      end
      if (opcode == OP_REG_READ) begin
        push_register_readback(at, TARGET_TOP, address, top_value(address));
      end else if (address < TOP_RANGE_BASE) begin
        top_errors = saturate(top_errors + 1);
      end else begin
        case (address[1:0])
          2'd0: range_lo[0][p] = data[9:0];
          2'd1: range_hi[0][p] = data[9:0];
          2'd2: range_lo[1][p] = data[9:0];
          default: range_hi[1][p] = data[9:0];
        endcase
      end
    endfunction

    function bit partition_known(logic [8:0] address);
      return address <= PART_THRESHOLD || (address >= PART_STAGE0 && address <= PART_CONFIG_ERROR_COUNT);
    endfunction

    function bit partition_writable(logic [8:0] address);
      return partition_known(address) && !(address inside {PART_STATUS, PART_REPLAY_COUNT, PART_CONFIG_ERROR_COUNT});
    endfunction

    function logic [15:0] partition_value(int p, logic [8:0] address);
      case (address)
        PART_STATUS: return {13'd0, 1'b1, 2'(lanes)};
        PART_GAIN_U: return 16'(gain[0][p]);
        PART_GAIN_V: return 16'(gain[1][p]);
        PART_WINDOW_LO: return 16'(window_lo[p]);
        PART_WINDOW_HI: return 16'(window_hi[p]);
        PART_THRESHOLD: return 16'(threshold[p]);
        PART_REPLAY_COUNT: return 16'(replay_count[p]);
        PART_CONFIG_ERROR_COUNT: return 16'(partition_errors[p]);
        default: return stage[p][address - PART_STAGE0];
      endcase
    endfunction

    function void partition_packet(longint at, int p, logic [3:0] opcode, logic [5:0] high, logic [8:0] address,
                                   logic [15:0] data);
      if (high != 0) begin
        partition_errors[p] = saturate(partition_errors[p] + 1);
        return;
      end
      case (opcode)
        OP_REG_WRITE: begin
          if (!partition_writable(address)) begin
            partition_errors[p] = saturate(partition_errors[p] + 1);
          end else begin
            case (address)
              PART_GAIN_U: gain[0][p] = data[7:0];
              PART_GAIN_V: gain[1][p] = data[7:0];
              PART_WINDOW_LO: window_lo[p] = data[5:0];
              PART_WINDOW_HI: window_hi[p] = data[5:0];
              PART_THRESHOLD: threshold[p] = data[11:0];
              default: stage[p][address - PART_STAGE0] = data;
            endcase
          end
        end
        OP_REG_READ: begin
          if (!partition_known(address)) partition_errors[p] = saturate(partition_errors[p] + 1);
          else begin
            push_register_readback(at, 3'(p), address, partition_value(p, address));
            // Replays of an undefined table word are undefined too
            if (address == PART_REPLAY_COUNT && replay_count_free[p]) readbacks[$].mask = {48'hFFFF_FFFF_FFFF, 16'h0000};
          end
        end
        OP_TABLE_WRITE: begin
          table_data[p][address] = {stage[p][3], stage[p][2], stage[p][1], stage[p][0]};
          table_known[p][address] = 1;
        end
        default: begin
          for (int half = 0; half < 2; half++) begin
            hcm_expect item = new(seq, at, p, 1);
            logic [31:0] value = half ? table_data[p][address][63:32] : table_data[p][address][31:0];
            item.word = {2'b10, 1'(half), 2'(p), address, 18'd0, value};
            item.mask = table_known[p][address] ? '1 : READBACK_KEY_MASK;
            item.ready = 1;
            readbacks.push_back(item);
          end
        end
      endcase
    endfunction

    function void push_register_readback(longint at, logic [2:0] target, logic [8:0] address, logic [15:0] value);
      hcm_expect item = new(seq, at, (target == TARGET_TOP) ? -1 : int'(target), 1);
      item.word = {2'b01, target, address, 34'd0, value};
      item.ready = 1;
      readbacks.push_back(item);
    endfunction

    // BANK TIMELINE
    // The scrub as one rule: gone once B has moved 128 buckets forward or been unset since the write
    function bit live(bank_entry_t item);
      return item.generation == base_generation && base_moved - item.moved < BASE_EXPIRY;
    endfunction

    function bit fits(logic [31:0] entry, logic [9:0] wire_number, logic [13:0] tick, logic [5:0] low, logic [5:0] high);
      logic [13:0] distance = tick + 14'(high) - entry[25:12];
      return entry[31] && entry[30:26] == {wire_number[9:6], wire_number[0]} && int'(distance) <= int'(low) + int'(high);
    endfunction

    // Fit against the ticks without the wrap, for the time-order rule
    function bit fits_in_time(bank_entry_t item, logic [9:0] wire_number, hcm_job job);
      longint distance = job.true_tick + longint'(job.window_hi) - item.true_tick;
      return item.entry[31] && item.entry[30:26] == {wire_number[9:6], wire_number[0]} && item.timed && job.timed &&
             distance >= 0 && distance <= longint'(job.window_lo) + longint'(job.window_hi);
    endfunction

    function void check_late_fit(hcm_job job, bank_entry_t item, logic [9:0] wire_number);
      if (!fits_in_time(item, wire_number, job) || job.open_mark - item.open_mark < SILENCE_EDGES) return;
      if (allow_late_fits) late_fits++;
      else violation($sformatf("collection hit on wire %0d accepted %0d open edges after an induction hit that fits it",
                               job.wire_number, job.open_mark - item.open_mark));
    endfunction

    function void probe(hcm_job job, int i);
      logic [13:0] probe_tick = job.tick + 14'(job.window_hi);
      logic [7:0] bucket = probe_tick[13:6];
      logic [9:0] u_wire = job.cand_u[i];
      logic [9:0] v_wire = job.cand_v[i];
      job.entry_u[i] = bank[job.partition][0][bank_of(u_wire, bucket)][slot_of(u_wire, bucket)];
      job.entry_v[i] = bank[job.partition][1][bank_of(v_wire, bucket)][slot_of(v_wire, bucket)];
      job.live_u[i] = live(job.entry_u[i]);
      job.live_v[i] = live(job.entry_v[i]);
      check_late_fit(job, job.entry_u[i], u_wire);
      check_late_fit(job, job.entry_v[i], v_wire);
      job.probed[i] = 1;
    endfunction

    function void resolve(hcm_job job);
      int score[8];
      bit matched[8];
      int count = 0;
      int best = -1;
      int second = -1;
      logic [1:0] status;
      hcm_expect item = job.expect_word;

      for (int i = 0; i < 8; i++) begin
        matched[i] = job.cand_valid[i] &&
                     job.live_u[i] && fits(job.entry_u[i].entry, job.cand_u[i], job.tick, job.window_lo, job.window_hi) &&
                     job.live_v[i] && fits(job.entry_v[i].entry, job.cand_v[i], job.tick, job.window_lo, job.window_hi);
        if (matched[i]) begin
          int du = int'(job.gain_u) * int'(job.entry_u[i].entry[11:0]) - 64 * int'(job.charge);
          int dv = int'(job.gain_v) * int'(job.entry_v[i].entry[11:0]) - 64 * int'(job.charge);
          if (du < 0) du = -du;
          if (dv < 0) dv = -dv;
          score[i] = (du + dv) >> 6;
          if (score[i] > 4095) score[i] = 4095;
          count++;
          if (best < 0 || score[i] < score[best]) best = i;
        end
      end
      for (int i = 0; i < 8; i++)
        if (matched[i] && i != best && (second < 0 || score[i] < score[second])) second = i;

      if (count == 0) status = 2'd0;
      else if (count == 1 || score[second] - score[best] > int'(job.threshold)) status = 2'd1;
      else status = 2'd2;

      if (count == 0) item.word = {2'b00, status, job.wire_number, job.tick, 36'd0};
      else item.word = {2'b00, status, job.wire_number, job.tick, job.cand_u[best], job.cand_v[best], 3'(best),
                        12'(score[best]), 1'b0};
      item.mask = job.free ? RESULT_KEY_MASK : '1;
      item.ready = 1;
    endfunction

    function void move_base(longint at);
      bit valid[3] = '{0, 0, 0};
      logic [13:0] tick[3];
      int forward;
      time_base_t next;

      foreach (counted[k]) begin
        if (counted[k].at > at) continue;
        if (valid[counted[k].order]) violation($sformatf("two hits of one stream counted at edge %0d", at));
        valid[counted[k].order] = 1;
        tick[counted[k].order] = counted[k].tick;
      end
      counted = counted.find(item) with (item.at > at);

      next = base_edge(base, edge_open, valid[ORDER_C], tick[ORDER_C], valid[ORDER_U], tick[ORDER_U], valid[ORDER_V],
                       tick[ORDER_V], forward);
      if (base.set && !next.set) base_generation++;
      base_moved += forward;
      base = next;

      // Open edges up to each acceptance of this edge, for the 7,680-edge rule
      if (edge_open) open_edges++;
      foreach (writes[k]) if (writes[k].accepted == at) writes[k].open_mark = open_edges;
      foreach (jobs[k]) if (jobs[k].accepted == at) jobs[k].open_mark = open_edges;
    endfunction

    // Apply everything that happens at one edge: the time base, inserts, then probes
    function void step(longint at);
      hcm_job job;
      int i;

      move_base(at);
      foreach (jobs[k]) if (!jobs[k].started && jobs[k].start == at) jobs[k].started = 1;

      while (writes.size() > 0 && writes[0].at <= at) begin
        bank_write_t w = writes.pop_front();
        bank[w.partition][w.plane][w.bank][w.slot] = '{w.entry, base_moved, base_generation, w.accepted, w.open_mark,
                                                       w.true_tick, w.timed};
      end

      i = 0;
      while (i < jobs.size()) begin
        bit done = jobs[i].started;
        job = jobs[i];
        for (int c = 0; c < 8; c++) begin
          if (!job.probed[c] && job.probe_edge[c] == at) probe(job, c);
          if (!job.probed[c]) done = 0;
        end
        if (done) begin
          resolve(job);
          jobs.delete(i);
        end else begin
          i++;
        end
      end
    endfunction

    function void advance(longint at);
      while (now < at) begin
        now++;
        step(now);
      end
    endfunction

    // SCOREBOARD VIEW
    function int pending_results();
      int count = readbacks.size();
      for (int p = 0; p < PARTITIONS; p++) count += results[p].size();
      return count;
    endfunction

    function longint oldest_pending_seq();
      longint oldest = -1;
      for (int p = 0; p < PARTITIONS; p++)
        if (results[p].size() > 0 && (oldest < 0 || results[p][0].seq < oldest)) oldest = results[p][0].seq;
      return oldest;
    endfunction
  endclass

endpackage
