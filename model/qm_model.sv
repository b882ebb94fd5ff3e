// Reference model of the queue manager at its pins and registers, used by the testbench as its scoreboard.
package qm_model_pkg;

  // SPECIFICATION
  localparam int QUEUES = 128;
  localparam int CELLS = 8192;
  localparam int USABLE_CELLS = CELLS - QUEUES;   // every queue keeps one spare
  localparam int ADMISSION_MAX = 14;
  localparam int UNLINK_MAX = 14;
  localparam int REUSE_MIN = 12;
  localparam int SCORE_LAG = 4;
  localparam int SHADOW_DEPTH = 2048;
  localparam int CREDITS = 16;
  localparam int SWEEP_CYCLES = 136;
  localparam int APB_MAX_PCLK = 12;
  localparam int FLOW_INDEXES = 4096;
  localparam int SHARE_INIT = 64;

  // REGISTER OFFSETS
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_EVICT_THRESHOLD = 12'h00C;
  localparam logic [11:0] ADDR_SHARE_TARGET = 12'h010;
  localparam logic [11:0] ADDR_SHARE_CONFIG = 12'h014;
  localparam logic [11:0] ADDR_QUEUE_SELECT = 12'h018;
  localparam logic [11:0] ADDR_QUEUE_STATE = 12'h01C;
  localparam logic [11:0] ADDR_QUEUE_ENQUEUED = 12'h020;
  localparam logic [11:0] ADDR_QUEUE_DEQUEUED = 12'h024;
  localparam logic [11:0] ADDR_QUEUE_SHARE = 12'h028;
  localparam logic [11:0] ADDR_FLOW_SELECT = 12'h02C;
  localparam logic [11:0] ADDR_FLOW_COUNT = 12'h030;
  localparam logic [11:0] ADDR_ADMITTED = 12'h034;
  localparam logic [11:0] ADDR_DROPPED = 12'h038;
  localparam logic [11:0] ADDR_EVICTED = 12'h03C;

  localparam int WORD_CTRL = 1;
  localparam int WORD_STATUS = 2;
  localparam int WORD_EVICT_THRESHOLD = 3;
  localparam int WORD_SHARE_TARGET = 4;
  localparam int WORD_SHARE_CONFIG = 5;

  // ALLOWANCES OF THE BENCH
  // The specification gives no upper bound on recycling, so a cell that left less than
  // RECYCLE_WINDOW cycles ago is taken as possibly not yet free.
  localparam int RECYCLE_WINDOW = 64;
  localparam int SCORE_WINDOW = SCORE_LAG + UNLINK_MAX + 12;
  localparam int SAMPLE_SLACK = 12;
  localparam int APPEND_SLACK = 2;
  localparam int ISSUE_SLACK = 16;
  localparam int CONFIG_SETTLE = 4;
  localparam int HISTORY = 128;
  localparam int TOTAL_HISTORY = 512;
  localparam longint NEVER = 64'sh3FFF_FFFF_FFFF_FFFF;

  function automatic logic [31:0] reset_value(int word);
    case (word)
      0: return 32'h514D_0001;
      1: return 32'h0000_0003;
      3: return 32'd64;
      4: return 32'd256;
      5: return 32'h0040_0A03;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] write_mask(int word);
    case (word)
      1: return 32'h0000_0003;
      3: return 32'h0000_3FFF;
      4: return 32'h0000_1FFF;
      5: return 32'hFFFF_0F0F;
      6: return 32'h0000_007F;
      11: return 32'h0000_0FFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [47:0] make_descriptor(logic [31:0] hash, int queue, bit first, bit last);
    logic [6:0] q;
    q = queue[6:0];
    return {hash, q, first, last, 7'd0};
  endfunction

  function automatic int flow_index(logic [31:0] hash);
    return int'(hash[11:0]);
  endfunction

  function automatic int partition_of(logic [15:0] pointer);
    return int'(pointer[12:11]);
  endfunction

  typedef struct {
    logic [47:0] desc;
    longint taken;
    int index;
    int count_max;
    int share_low;
  } arrival_t;

  typedef struct {
    int queue;
    longint sent;
  } request_t;

  typedef struct {
    int queue;
    longint due;
  } append_t;

  typedef struct {
    int word;
    longint start;
    longint settled;
    logic [31:0] prior;
    logic [31:0] after;
  } change_t;

  // PSEUDO-RANDOM SOURCE
  // The bench draws from its own generator, so a run does not depend on the simulator's seed.
  class prng;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0) state = 64'h1;
    endfunction

    function logic [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 7);
      state = state ^ (state << 17);
      return state[63:32];
    endfunction

    function int below(int n);
      if (n <= 1) return 0;
      return int'(next() % n);
    endfunction

    function bit chance(int per_mille);
      return below(1000) < per_mille;
    endfunction
  endclass

  class qm_model;

    longint now;
    int errors;
    int shown;
    int kinds[string];

    // INGRESS
    arrival_t arrivals[$];
    int latency;
    int latency_max;
    int takes;
    int stats_from;
    int stats_to;
    int flow_admit[FLOW_INDEXES];
    int flow_drop[FLOW_INDEXES];

    // QUEUES
    logic [15:0] cells[QUEUES][$];
    int occ[QUEUES];
    int occ_total;
    int waiting[QUEUES];
    int waiting_total;
    bit in_use[CELLS];
    byte unsigned owner[CELLS];
    longint left_at[CELLS];
    bit prev_known[QUEUES];
    bit prev_admit[QUEUES];
    longint removals[$];
    logic [12:0] removed[$];        // cell of each entry of removals
    longint removed_at[CELLS];
    longint last_unlink[QUEUES];
    longint last_asked[QUEUES];

    // EGRESS
    request_t requests[$];
    int asked[QUEUES];
    int lenient[QUEUES];
    longint zero_until[QUEUES];
    append_t appends[$];
    bit last_valid;
    int last_queue;
    longint last_sent;
    longint last_answer;
    bit last_cell;
    int spacing_max;
    int spacing_pairs;

    // SAMPLES
    byte unsigned group_queue[4096][4];
    shortint unsigned group_flow[4096][4];
    longint group_time[4096];
    int groups;
    int shadow_any[QUEUES];
    int shadow_all[QUEUES];
    int count_any[FLOW_INDEXES];
    int count_all[FLOW_INDEXES];
    real count_mean[FLOW_INDEXES];
    real count_var[FLOW_INDEXES];
    int flow_groups[FLOW_INDEXES];

    // COUNTERS
    int unsigned admitted;
    int unsigned dropped;
    int unsigned evicted;
    int unsigned enqueued[QUEUES];
    int unsigned dequeued[QUEUES];
    int unsigned evicted_from[QUEUES];
    int unsigned empties;
    int unsigned unlinks;
    int unsigned evicted_in_partition[4];

    // CONFIGURATION
    logic [31:0] config_value[16];
    change_t changes[$];
    longint release_at;
    int epoch_log2_min;
    bit share_hold;

    // HISTORY FOR THE EXCESS BOUNDS
    longint queue_time[QUEUES][HISTORY];
    int queue_occ[QUEUES][HISTORY];
    int queue_wait[QUEUES][HISTORY];
    int queue_head[QUEUES];
    longint total_time[TOTAL_HISTORY];
    int total_occ[TOTAL_HISTORY];
    int total_wait[TOTAL_HISTORY];
    int total_recent[TOTAL_HISTORY];
    int total_head;

    function new();
      now = 0;
      errors = 0;
      shown = 0;
      latency = -1;
      latency_max = 0;
      spacing_max = 0;
      spacing_pairs = 0;
      reset_state();
    endfunction

    // Each kind of failure, its text without figures, is printed three times at most in a phase.
    function void fail(string why);
      string kind;
      kind = "";
      for (int i = 0; i < why.len(); i++) if (why[i] < "0" || why[i] > "9") kind = {kind, why.substr(i, i)};
      errors++;
      if (!kinds.exists(kind)) kinds[kind] = 0;
      kinds[kind]++;
      if (kinds[kind] <= 3 && shown < 200) begin
        $display("BENCH FAIL %s (cycle %0d)", why, now);
        shown++;
      end else if (kinds[kind] == 4) begin
        $display("BENCH FAIL repeats not shown: %s", why);
      end
    endfunction

    // CORE RESET
    // Everything in the core domain clears, and the sweep empties every queue.
    function void reset_state();
      arrivals.delete();
      requests.delete();
      appends.delete();
      removals.delete();
      removed.delete();
      changes.delete();
      for (int q = 0; q < QUEUES; q++) begin
        cells[q].delete();
        occ[q] = 0;
        waiting[q] = 0;
        prev_known[q] = 0;
        prev_admit[q] = 0;
        asked[q] = 0;
        lenient[q] = 0;
        zero_until[q] = now;
        shadow_any[q] = 0;
        shadow_all[q] = 0;
        enqueued[q] = 0;
        dequeued[q] = 0;
        evicted_from[q] = 0;
        last_unlink[q] = -1000;
        last_asked[q] = -1000;
        queue_head[q] = 0;
        for (int k = 0; k < HISTORY; k++) queue_time[q][k] = -1;
      end
      for (int c = 0; c < CELLS; c++) begin
        in_use[c] = 0;
        owner[c] = 0;
        left_at[c] = -1000;
        removed_at[c] = -1000;
      end
      for (int f = 0; f < FLOW_INDEXES; f++) begin
        count_any[f] = 0;
        count_all[f] = 0;
        count_mean[f] = 0.0;
        count_var[f] = 0.0;
        flow_groups[f] = 0;
      end
      for (int g = 0; g < 4096; g++) group_time[g] = -1;
      for (int k = 0; k < TOTAL_HISTORY; k++) total_time[k] = -1;
      total_head = 0;
      for (int p = 0; p < 4; p++) evicted_in_partition[p] = 0;
      occ_total = 0;
      waiting_total = 0;
      takes = 0;
      groups = 0;
      admitted = 0;
      dropped = 0;
      evicted = 0;
      empties = 0;
      unlinks = 0;
      last_valid = 0;
      for (int w = 0; w < 16; w++) config_value[w] = reset_value(w);
      release_at = now;
      epoch_log2_min = 10;
      share_hold = 0;
      clear_flow_stats(0, 32'h7FFF_FFFF);
    endfunction

    function void core_reset();
      reset_state();
    endfunction

    function void release_seen();
      release_at = now;
    endfunction

    function void clear_flow_stats(int from, int to);
      stats_from = from;
      stats_to = to;
      for (int f = 0; f < FLOW_INDEXES; f++) begin
        flow_admit[f] = 0;
        flow_drop[f] = 0;
      end
    endfunction

    // HISTORY
    function int recent_removals();
      while (removals.size() > 0 && removals[0] < now - RECYCLE_WINDOW) begin
        void'(removals.pop_front());
        void'(removed.pop_front());
      end
      return removals.size();
    endfunction

    // Cells that never left a queue, or left RECYCLE_WINDOW cycles ago or more, and are in none now.
    // A recent cell that is already a queue's spare cannot be told apart at the pins, so it is left out too.
    function int free_settled();
      int n;
      void'(recent_removals());
      n = USABLE_CELLS - occ_total;
      foreach (removed[k]) if (!in_use[removed[k]] && removed_at[removed[k]] == removals[k]) n--;
      return n;
    endfunction

    function void record(int q);
      int i;
      i = (queue_head[q] + 1) % HISTORY;
      queue_head[q] = i;
      queue_time[q][i] = now;
      queue_occ[q][i] = occ[q];
      queue_wait[q][i] = waiting[q];
      i = (total_head + 1) % TOTAL_HISTORY;
      total_head = i;
      total_time[i] = now;
      total_occ[i] = occ_total;
      total_wait[i] = waiting_total;
      total_recent[i] = recent_removals();
    endfunction

    function void queue_window(int q, longint from, output int upper, output int lower);
      upper = occ[q] + waiting[q];
      lower = occ[q];
      for (int k = 0; k < HISTORY; k++) begin
        int i;
        i = (queue_head[q] - k + HISTORY) % HISTORY;
        if (queue_time[q][i] < 0) break;
        if (queue_occ[q][i] + queue_wait[q][i] > upper) upper = queue_occ[q][i] + queue_wait[q][i];
        if (queue_occ[q][i] < lower) lower = queue_occ[q][i];
        if (queue_time[q][i] < from) break;
      end
    endfunction

    function void total_window(longint from, output int upper, output int lower, output int free_floor);
      int recent;
      recent = recent_removals();
      upper = occ_total + waiting_total;
      lower = occ_total;
      free_floor = USABLE_CELLS - occ_total - waiting_total - recent;
      for (int k = 0; k < TOTAL_HISTORY; k++) begin
        int i;
        int f;
        i = (total_head - k + TOTAL_HISTORY) % TOTAL_HISTORY;
        if (total_time[i] < 0) break;
        if (total_occ[i] + total_wait[i] > upper) upper = total_occ[i] + total_wait[i];
        if (total_occ[i] < lower) lower = total_occ[i];
        f = USABLE_CELLS - total_occ[i] - total_wait[i] - total_recent[i];
        if (f < free_floor) free_floor = f;
        if (total_time[i] < from) break;
      end
      free_floor = free_floor - ISSUE_SLACK;
    endfunction

    // GROUPS OF FOUR
    function int groups_by(longint t);
      int g;
      g = groups;
      while (g > 0 && groups - g < 4000 && group_time[(g - 1) % 4096] > t) g--;
      return g;
    endfunction

    function bit group_has(int g, int q);
      for (int p = 0; p < 4; p++) if (int'(group_queue[g % 4096][p]) == q) return 1;
      return 0;
    endfunction

    function bit group_pure(int g, int q);
      for (int p = 0; p < 4; p++) if (int'(group_queue[g % 4096][p]) != q) return 0;
      return 1;
    endfunction

    function void add_group(int g, int sign);
      int slot;
      int q0;
      bit single;
      slot = g % 4096;
      q0 = group_queue[slot][0];
      single = 1;
      for (int p = 1; p < 4; p++) if (int'(group_queue[slot][p]) != q0) single = 0;
      for (int p = 0; p < 4; p++) begin
        bit repeat_queue;
        bit repeat_flow;
        int n;
        int f;
        repeat_queue = 0;
        repeat_flow = 0;
        for (int r = 0; r < p; r++) begin
          if (group_queue[slot][r] == group_queue[slot][p]) repeat_queue = 1;
          if (group_flow[slot][r] == group_flow[slot][p]) repeat_flow = 1;
        end
        if (!repeat_queue) begin
          shadow_any[group_queue[slot][p]] += sign;
          if (single) shadow_all[group_queue[slot][p]] += sign;
        end
        if (!repeat_flow) begin
          f = group_flow[slot][p];
          n = 0;
          for (int r = 0; r < 4; r++) if (group_flow[slot][r] == group_flow[slot][p]) n++;
          count_any[f] += sign;
          if (n == 4) count_all[f] += sign;
          count_mean[f] += sign * (n / 4.0);
          count_var[f] += sign * (n / 4.0) * (1.0 - n / 4.0);
        end
      end
    endfunction

    function void complete_group(int g);
      group_time[g % 4096] = now;
      groups = g + 1;
      add_group(g, 1);
      if (g >= SHADOW_DEPTH) add_group(g - SHADOW_DEPTH, -1);
    endfunction

    // EXCESS BOUNDS
    // The excess is bounded from what the pins have shown over the last SCORE_WINDOW cycles, which
    // covers SCORE_LAG, the unlink loop and the sampling pipeline.
    function int shadow_max(int q, longint from);
      int s;
      int g_old;
      s = shadow_any[q] + 1;
      g_old = groups_by(from - SAMPLE_SLACK);
      for (int g = (g_old > SHADOW_DEPTH ? g_old : SHADOW_DEPTH); g < groups; g++)
        if (group_has(g - SHADOW_DEPTH, q)) s++;
      return s;
    endfunction

    function int shadow_min(int q, longint from);
      int s;
      int g_old;
      s = shadow_all[q];
      g_old = groups_by(from - SAMPLE_SLACK);
      for (int g = g_old; g < groups; g++) if (group_pure(g, q)) s--;
      if (groups >= SHADOW_DEPTH && takes % 4 != 0 && group_pure(groups - SHADOW_DEPTH, q)) s--;
      return s < 0 ? 0 : s;
    endfunction

    function int excess_max(int q);
      longint from;
      int upper;
      int lower;
      int total_upper;
      int total_lower;
      int free_floor;
      int samples;
      int mean;
      from = now - SCORE_WINDOW;
      queue_window(q, from, upper, lower);
      total_window(from, total_upper, total_lower, free_floor);
      samples = groups_by(from - SAMPLE_SLACK);
      if (samples > SHADOW_DEPTH) samples = SHADOW_DEPTH;
      mean = total_lower - ISSUE_SLACK + 4 * samples;
      mean = mean < 0 ? 0 : mean / QUEUES;
      return upper + 4 * shadow_max(q, from) - mean;
    endfunction

    function int excess_min(int q);
      longint from;
      int upper;
      int lower;
      int total_upper;
      int total_lower;
      int free_floor;
      int samples;
      from = now - SCORE_WINDOW;
      queue_window(q, from, upper, lower);
      total_window(from, total_upper, total_lower, free_floor);
      samples = groups + 1;
      if (samples > SHADOW_DEPTH) samples = SHADOW_DEPTH;
      return (lower - 1) + 4 * shadow_min(q, from) - ((total_upper + 4 * samples) / QUEUES + 1);
    endfunction

    // CONFIGURATION SEEN BY THE CORE
    function void config_begin(logic [11:0] addr, logic [31:0] data);
      change_t c;
      int word;
      word = int'(addr[5:2]);
      if (addr[11:6] != 0 || write_mask(word) == 0 || word == 6 || word == 11) return;
      c.word = word;
      c.start = now;
      c.settled = NEVER;
      c.prior = config_value[word];
      c.after = data & write_mask(word);
      changes.push_back(c);
    endfunction

    // An outcome of 0 means not written, 1 written, and 2 unknown until read back.
    function void config_end(logic [11:0] addr, int outcome);
      int word;
      int i;
      word = int'(addr[5:2]);
      i = -1;
      for (int k = changes.size() - 1; k >= 0; k--) if (changes[k].word == word && changes[k].settled == NEVER) begin
        i = k;
        break;
      end
      if (i < 0) return;
      if (outcome == 0) begin
        changes[i].after = changes[i].prior;
        changes[i].settled = now + CONFIG_SETTLE;
      end else if (outcome == 1) begin
        changes[i].settled = now + CONFIG_SETTLE;
        config_value[word] = changes[i].after;
        if (word == WORD_SHARE_CONFIG && int'(changes[i].after[11:8]) < epoch_log2_min)
          epoch_log2_min = int'(changes[i].after[11:8]);
        share_hold_check();
      end
    endfunction

    function void config_resolve(int word, logic [31:0] value);
      for (int k = changes.size() - 1; k >= 0; k--) if (changes[k].word == word && changes[k].settled == NEVER) begin
        changes[k].after = value;
        changes[k].settled = now + CONFIG_SETTLE;
        break;
      end
      config_value[word] = value;
      if (word == WORD_SHARE_CONFIG && int'(value[11:8]) < epoch_log2_min) epoch_log2_min = int'(value[11:8]);
      share_hold_check();
    endfunction

    function bit config_stable(int word, longint t0, longint t1, output logic [31:0] value);
      value = reset_value(word);
      foreach (changes[k]) if (changes[k].word == word) begin
        if (changes[k].start > t1) return 1;
        if (changes[k].settled >= t0) return 0;
        value = changes[k].after;
      end
      return 1;
    endfunction

    // With SHARE_TARGET at 8191 and a gain shift of 15 every update adds (8191 - q) >>> 15 = 0, so once
    // both are set inside the first epoch every share stays at SHARE_INIT.
    function void share_hold_check();
      bit hold;
      hold = config_value[WORD_SHARE_TARGET][12:0] == 13'h1FFF && config_value[WORD_SHARE_CONFIG][3:0] == 4'hF &&
             int'(config_value[WORD_SHARE_CONFIG][31:16]) == SHARE_INIT;
      if (!hold) share_hold = 0;
      else if (now + CONFIG_SETTLE + 16 < release_at + (longint'(1) << epoch_log2_min)) share_hold = 1;
    endfunction

    function int share_low(int q);
      if (share_hold) return SHARE_INIT;
      if (now < release_at + (longint'(1) << epoch_log2_min)) return SHARE_INIT;
      return 1;
    endfunction

    // CYCLE BOUNDARIES
    function void begin_cycle();
      while (appends.size() > 0 && appends[0].due <= now) begin
        append_t a;
        a = appends.pop_front();
        if (lenient[a.queue] <= 0) zero_until[a.queue] = now;
        lenient[a.queue]++;
      end
    endfunction

    // INGRESS EVENTS
    function void on_take(logic [47:0] desc);
      arrival_t a;
      int q;
      int flow;
      int pos;
      int slot;
      bit seen;
      q = int'(desc[15:9]);
      flow = flow_index(desc[47:16]);
      pos = takes % 4;
      slot = (takes / 4) % 4096;
      seen = 0;
      for (int p = 0; p < pos; p++) if (int'(group_flow[slot][p]) == flow) seen = 1;
      if (!seen) flow_groups[flow]++;
      group_queue[slot][pos] = q[7:0];
      group_flow[slot][pos] = flow[15:0];
      a.desc = desc;
      a.taken = now;
      a.index = takes;
      a.count_max = flow_groups[flow];
      a.share_low = share_low(q);
      arrivals.push_back(a);
      waiting[q]++;
      waiting_total++;
      takes++;
      if (pos == 3) complete_group(takes / 4 - 1);
      record(q);
    endfunction

    function void on_admission(logic [23:0] word);
      arrival_t a;
      int q;
      int flow;
      int lat;
      int free_high;
      int free_sure;
      bit admit;
      bit first;
      logic [15:0] pointer;
      logic [31:0] ctrl;
      if (arrivals.size() == 0) begin
        fail("ing_adm_valid with no descriptor taken");
        return;
      end
      a = arrivals.pop_front();
      q = int'(a.desc[15:9]);
      first = a.desc[8];
      flow = flow_index(a.desc[47:16]);
      waiting[q]--;
      waiting_total--;

      // latency
      lat = int'(now - a.taken);
      if (latency < 0) latency = lat;
      if (lat > latency_max) latency_max = lat;
      if (lat > ADMISSION_MAX) fail($sformatf("admission took %0d cycles", lat));
      if (lat != latency) fail($sformatf("admission latency %0d differs from the earlier %0d", lat, latency));
      if (int'(word[22:16]) != q) fail($sformatf("ing_adm names queue %0d for a descriptor of queue %0d", word[22:16], q));

      admit = word[23];
      pointer = word[15:0];
      free_high = USABLE_CELLS - occ_total;

      // A drop for want of a cell is judged against the cells surely free.
      free_sure = free_settled();

      // admission rule
      if (!first && prev_known[q]) begin
        if (!prev_admit[q] && admit)
          fail($sformatf("queue %0d: cell admitted after its packet was cut", q));
        if (prev_admit[q] && !admit && free_sure > 0)
          fail($sformatf("queue %0d: packet cut with %0d free cells", q, free_sure));
      end
      if (first && !admit && free_sure > 0 && config_stable(WORD_CTRL, a.taken - 2, now, ctrl)) begin
        if (!ctrl[0])
          fail($sformatf("queue %0d: arrival dropped with AFD off while the cells free for %0d cycles or more numbered %0d (admitted while a free cell remains)",
                         q, RECYCLE_WINDOW, free_sure));
        else if (a.count_max <= a.share_low)
          fail($sformatf("queue %0d: first cell dropped although its flow count (at most %0d) cannot exceed the share (%0d)",
                         q, a.count_max, a.share_low));
      end
      prev_known[q] = 1;
      prev_admit[q] = admit;
      if (first && a.index >= stats_from && a.index < stats_to) begin
        if (admit) flow_admit[flow]++;
        else flow_drop[flow]++;
      end

      if (admit) begin
        admitted++;
        if (free_high <= 0) fail($sformatf("queue %0d: cell admitted with no free cell", q));
        if (pointer[15:13] != 0) begin
          fail($sformatf("admitted cell pointer %h has bits 15:13 set", pointer));
        end else if (in_use[pointer]) begin
          fail($sformatf("cell %h handed out to queue %0d while queue %0d holds it", pointer, q, owner[pointer]));
        end else begin
          if (now - left_at[pointer] < REUSE_MIN)
            fail($sformatf("cell %h handed out %0d cycles after it was dequeued or evicted", pointer, now - left_at[pointer]));
          in_use[pointer] = 1;
          owner[pointer] = q[7:0];
          cells[q].push_back(pointer);
          occ[q]++;
          occ_total++;
          enqueued[q]++;
          appends.push_back('{q, now + APPEND_SLACK});
        end
      end else begin
        dropped++;
        if (pointer != 0) fail($sformatf("dropped descriptor carries cell pointer %h", pointer));
      end
      record(q);
    endfunction

    // EGRESS EVENTS
    function void on_request(int q);
      request_t r;
      r.queue = q;
      r.sent = now;
      requests.push_back(r);
      asked[q]++;
      last_asked[q] = now;
    endfunction

    function void take_out(int q, logic [15:0] pointer);
      int n;
      n = -1;
      foreach (cells[q][k]) if (cells[q][k] == pointer) begin
        n = k;
        break;
      end
      if (n < 0) return;
      cells[q].delete(n);
      in_use[pointer] = 0;
      occ[q]--;
      occ_total--;
      lenient[q]--;
      if (lenient[q] <= 0) zero_until[q] = now;
      unlinks++;
      removals.push_back(now);
      removed.push_back(pointer[12:0]);
      removed_at[pointer[12:0]] = now;
      last_unlink[q] = now;
      record(q);
    endfunction

    function void on_cell(logic [15:0] word);
      request_t r;
      int q;
      if (requests.size() == 0) begin
        fail($sformatf("egr_cell_valid (%h) with no request outstanding", word));
        return;
      end
      r = requests.pop_front();
      q = r.queue;
      asked[q]--;
      // The empty code is legal if the queue was empty at some moment after the request was sent,
      // counting an admitted cell from APPEND_SLACK cycles after its ing_adm, since issue time is internal.
      if (word[15:13] == 3'b111) begin
        empties++;
        if (word[12:7] != 0 || int'(word[6:0]) != q)
          fail($sformatf("empty code %h does not name queue %0d", word, q));
        if (lenient[q] > 0 && zero_until[q] < r.sent)
          fail($sformatf("queue %0d answered empty although it held a cell from the request (cycle %0d) on", q, r.sent));
        last_cell = 0;
      end else begin
        if (word[15:13] != 0) begin
          fail($sformatf("egr_cell %h is neither a cell pointer nor the empty code", word));
        end else if (cells[q].size() == 0) begin
          fail($sformatf("queue %0d answered with cell %h although it holds no cell", q, word));
          if (in_use[word]) take_out(int'(owner[word]), word);
        end else if (cells[q][0] != word) begin
          fail($sformatf("queue %0d answered with cell %h, its head is %h", q, word, cells[q][0]));
          if (in_use[word]) take_out(int'(owner[word]), word);
        end else begin
          take_out(q, word);
          left_at[word] = now;
          dequeued[q]++;
        end
        if (last_valid && last_cell && last_queue == q && r.sent == last_sent + 1) begin
          int spacing;
          spacing = int'(now - last_answer);
          spacing_pairs++;
          if (spacing > spacing_max) spacing_max = spacing;
          if (spacing > UNLINK_MAX)
            fail($sformatf("queue %0d requested back to back answered %0d cycles apart", q, spacing));
        end
        last_cell = 1;
      end
      last_valid = 1;
      last_queue = q;
      last_sent = r.sent;
      last_answer = now;
    endfunction

    function void on_evict(logic [15:0] pointer);
      int q;
      int emax;
      int total_upper;
      int total_lower;
      int free_floor;
      logic [31:0] ctrl;
      logic [31:0] threshold;
      if (pointer[15:13] != 0 || !in_use[pointer]) begin
        fail($sformatf("evicted cell %h is not in any queue", pointer));
        return;
      end
      q = owner[pointer];
      left_at[pointer] = now;
      if (cells[q][0] != pointer) begin
        fail($sformatf("evicted cell %h is not the head of queue %0d (head %h)", pointer, q, cells[q][0]));
        take_out(q, pointer);
        return;
      end

      // eviction rule
      emax = excess_max(q);
      if (emax <= 0) fail($sformatf("eviction from queue %0d, whose excess is at most %0d", q, emax));
      if (config_stable(WORD_CTRL, now - SCORE_WINDOW - 8, now, ctrl) && !ctrl[1])
        fail("eviction while eviction is disabled");
      total_window(now - SCORE_WINDOW - 8, total_upper, total_lower, free_floor);
      if (config_stable(WORD_EVICT_THRESHOLD, now - SCORE_WINDOW - 8, now, threshold) &&
          free_floor >= int'(threshold[13:0]) + 16)
        fail($sformatf("eviction with at least %0d free cells against a threshold of %0d", free_floor, threshold[13:0]));

      take_out(q, pointer);
      evicted++;
      evicted_from[q]++;
      evicted_in_partition[partition_of(pointer)]++;
    endfunction

    // QUERIES
    function bit idle();
      return arrivals.size() == 0 && requests.size() == 0;
    endfunction

    function int head_partition(int q);
      if (cells[q].size() == 0) return -1;
      return partition_of(cells[q][0]);
    endfunction

    function int samples();
      return groups > SHADOW_DEPTH ? SHADOW_DEPTH : groups;
    endfunction

    // Once the traffic has stopped and every unlinked cell is back, each cell is a spare, in a queue
    // or free, so the STATUS free count equals 8,192 - 128 spares - the cells held in queues.
    function int free_expected();
      return USABLE_CELLS - occ_total;
    endfunction

    // A group still open may already have its sample counted.
    function int open_group_has(bit by_flow, int key);
      int slot;
      slot = (takes / 4) % 4096;
      for (int p = 0; p < takes % 4; p++)
        if ((by_flow ? int'(group_flow[slot][p]) : int'(group_queue[slot][p])) == key) return 1;
      return 0;
    endfunction

    function void check_flow_count(int flow, int value);
      real sd;
      int high;
      high = count_any[flow] + open_group_has(1, flow);
      if (value < count_all[flow] || value > high)
        fail($sformatf("flow %03h count %0d outside %0d..%0d", flow, value, count_all[flow], high));
      sd = $sqrt(count_var[flow]);
      if (value - count_mean[flow] > 4.0 * sd + 2.0 || count_mean[flow] - value > 4.0 * sd + 2.0)
        fail($sformatf("flow %03h count %0d is far from its expected %0.1f (sd %0.1f)", flow, value, count_mean[flow], sd));
    endfunction

    function void check_queue_state(int q, logic [31:0] state, logic [31:0] enq, logic [31:0] deq);
      int high;
      high = shadow_any[q] + open_group_has(0, q);
      if (!state[31]) fail($sformatf("QUEUE_STATE of queue %0d without read done", q));
      if (int'(state[12:0]) != occ[q])
        fail($sformatf("QUEUE_STATE occupancy %0d of queue %0d, model %0d", state[12:0], q, occ[q]));
      if (int'(state[27:16]) < shadow_all[q] || int'(state[27:16]) > high)
        fail($sformatf("QUEUE_STATE shadow count %0d of queue %0d outside %0d..%0d", state[27:16], q, shadow_all[q], high));
      if (enq[27:0] != enqueued[q][27:0])
        fail($sformatf("QUEUE_ENQUEUED %0d of queue %0d, model %0d", enq[27:0], q, enqueued[q]));
      if (deq[23:0] != dequeued[q][23:0])
        fail($sformatf("QUEUE_DEQUEUED %0d of queue %0d, model %0d", deq[23:0], q, dequeued[q]));
    endfunction

  endclass

  // EVICTION ORDER
  // The choice rule of the interface note (Eviction) is played cycle by cycle on a buffer that only
  // evictions change. Report cycles stand in for issue cycles, which shifts every time by the same
  // report latency. How long an unlink stays in flight is not seen at the pins, so every length from
  // 1 to FLIGHT_MAX cycles is played at once, and a length is struck out at its first choice that
  // differs from the pins.
  localparam int FLIGHT_MAX = 24;
  localparam int NAME_AGE = 3;                // names come from the state of cycle t - 3
  localparam int SCORE_AGE = SCORE_LAG + 3;   // an unlink counts two cycles after its issue
  localparam int TOTAL_AGE = 6;               // OCC_TOTAL counts the events of cycle t - 4 and earlier

  class victim_judge;
    qm_model model;
    int base_occ[QUEUES];
    int base_score[QUEUES];
    int base_total;
    int samples;
    longint issued[QUEUES][$];
    longint issues[$];
    bit alive[FLIGHT_MAX + 1];
    longint miss_at[FLIGHT_MAX + 1];
    string miss[FLIGHT_MAX + 1];
    bit armed;
    bit started;
    longint first_cycle;
    longint last_cycle;
    int unsigned evictions;

    // A flight length struck out in one drain stays out for the rest of the run.
    function new(qm_model m);
      model = m;
      armed = 0;
      for (int d = 1; d <= FLIGHT_MAX; d++) begin
        alive[d] = 1;
        miss_at[d] = NEVER;
        miss[d] = "";
      end
    endfunction

    // The scores must be exact, so every sample group holds one queue and no group is open.
    function void arm();
      armed = 1;
      started = 0;
      evictions = 0;
      issues.delete();
      base_total = model.occ_total;
      samples = model.samples();
      if (model.takes % 4 != 0) model.fail($sformatf("victim order armed with a sample group open (%0d taken)", model.takes));
      for (int q = 0; q < QUEUES; q++) begin
        issued[q].delete();
        base_occ[q] = model.occ[q];
        base_score[q] = model.occ[q] + 4 * model.shadow_all[q];
        if (model.shadow_all[q] != model.shadow_any[q])
          model.fail($sformatf("victim order armed with the shadow count of queue %0d unknown (%0d..%0d)",
                               q, model.shadow_all[q], model.shadow_any[q]));
      end
    endfunction

    function int issued_by(int q, longint t);
      int n;
      n = issued[q].size();
      while (n > 0 && issued[q][n - 1] > t) n--;
      return n;
    endfunction

    function int score_at(int q, longint t);
      return base_score[q] - issued_by(q, t - SCORE_AGE);
    endfunction

    function int mean_at(longint t);
      int n;
      n = issues.size();
      while (n > 0 && issues[n - 1] > t - TOTAL_AGE) n--;
      return (base_total - n + 4 * samples) / QUEUES;
    endfunction

    // queue evicted in cycle t for a given flight length, or -1
    function int choice(longint t, int flight);
      int name[16];
      int name_score[16];
      int best;
      int best_score;
      for (int g = 0; g < 16; g++) name[g] = -1;

      // Group names come from the state that cycle t - 3 starts with, so an issue in t - 3 itself is
      // not seen there. It drops the name instead, as the drop rule for cycle t - 3 requires.
      for (int q = 0; q < QUEUES; q++) begin
        int g;
        int n;
        int score;
        g = q % 16;
        n = issued_by(q, t - NAME_AGE - 1);
        if (base_occ[q] - n <= 0) continue;
        if (n > 0 && issued[q][n - 1] + flight > t - NAME_AGE) continue;
        score = score_at(q, t);
        if (name[g] < 0 || score > name_score[g]) begin
          name[g] = q;
          name_score[g] = score;
        end
      end

      // names dropped by an issue in t - 3 to t - 1, then the best name against the mean
      best = -1;
      best_score = 0;
      for (int g = 0; g < 16; g++) begin
        if (name[g] < 0) continue;
        if (issued_by(name[g], t - 1) != issued_by(name[g], t - NAME_AGE - 1)) continue;
        if (best < 0 || name_score[g] > best_score || (name_score[g] == best_score && name[g] < best)) begin
          best = name[g];
          best_score = name_score[g];
        end
      end
      if (best >= 0 && best_score > mean_at(t)) return best;
      return -1;
    endfunction

    function string describe(int q, longint t);
      string h;
      if (q < 0) return "no queue";
      h = "";
      foreach (issued[q][k]) if (k + 4 >= issued[q].size()) h = {h, $sformatf(" %0d", issued[q][k] - first_cycle)};
      return $sformatf("queue %0d (score %0d of %0d, %0d cells, last issues%s)", q, score_at(q, t), base_score[q], base_occ[q], h);
    endfunction

    // Judging starts with the first eviction, since the cycle in which CTRL takes effect is not seen.
    function void step(longint t, bit valid, int victim);
      int seen;
      if (!armed) return;
      if (!started) begin
        if (!valid) return;
        started = 1;
        first_cycle = t;
      end
      seen = valid ? victim : -1;
      for (int d = 1; d <= FLIGHT_MAX; d++) begin
        int want;
        if (!alive[d]) continue;
        want = choice(t, d);
        if (want != seen) begin
          alive[d] = 0;
          miss_at[d] = t;
          miss[d] = $sformatf("cycle %0d of the drain evicted %s, the rule gives %s over a mean of %0d",
                              t - first_cycle, valid ? describe(victim, t) : "no queue", describe(want, t), mean_at(t));
        end
      end
      if (valid) begin
        if (victim >= 0) issued[victim].push_back(t);
        issues.push_back(t);
        evictions++;
      end
      last_cycle = t;
    endfunction

    function void finish(string name, int least);
      string lengths;
      int longest;
      armed = 0;
      lengths = "";
      longest = 1;
      for (int d = 1; d <= FLIGHT_MAX; d++) begin
        if (alive[d]) lengths = {lengths, $sformatf(" %0d", d)};
        if (miss_at[d] > miss_at[longest]) longest = d;
      end
      $display("MEASURE victim order %s: %0d evictions over %0d cycles, flight lengths that match the rule in every drain:%s",
               name, evictions, last_cycle - first_cycle + 1, lengths == "" ? " none" : lengths);
      if (lengths == "")
        model.fail($sformatf("victim order %s: no flight length of 1 to %0d cycles gives the evictions seen; with %0d cycles, %s",
                             name, FLIGHT_MAX, longest, miss[longest]));
      if (evictions < least)
        model.fail($sformatf("victim order %s: %0d evictions judged, fewer than %0d", name, evictions, least));
    endfunction
  endclass

endpackage
