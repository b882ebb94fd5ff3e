// Top-level testbench of the queue manager, checked against the reference model.
`timescale 1ns/1ps

module qm_tb;
  import qm_model_pkg::*;

  // RUN LENGTHS
  localparam int WORKLOAD_WINDOW = 3000;
  localparam int RATE_WINDOW = 1000;
  localparam real MIN_RESET_NS = 40.1;     // 4 pclk cycles, which also covers 4 clk cycles
  localparam real WATCHDOG_NS = 150000.0;
  localparam int TARGET_PER_KCYCLE = 1000;
  localparam int EVICT_PER_KCYCLE_MIN = 950;

  // TRAFFIC MODES
  localparam int ORDER_CELL = 0;
  localparam int ORDER_GROUP = 1;
  localparam int ORDER_RANDOM = 2;
  localparam int FLOW_PACKET = 0;
  localparam int FLOW_ROTATE = 1;
  localparam int FLOW_PICK = 2;
  localparam int PICK_AVAILABLE = 0;
  localparam int PICK_ANY = 1;
  localparam int PICK_RANDOM = 2;
  localparam int PICK_IDLE = 3;

  typedef enum int {CORE_RESET, CORE_SWEEP, CORE_RUN} core_state_t;

  typedef struct {
    longint start;
    longint finish;
    bit used;
  } window_t;

  // CLOCKS, RESETS AND PINS
  real period_ns = 1.067;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic ing_desc_valid = 1'b0;
  logic [47:0] ing_desc = '0;
  wire ing_desc_ready;
  wire ing_adm_valid;
  wire [23:0] ing_adm;
  logic [7:0] egr_deq_req = '0;
  wire egr_deq_credit;
  wire egr_cell_valid;
  wire [15:0] egr_cell;
  wire egr_evict_valid;
  wire [15:0] egr_evict;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [4:0] scan_in = '0;
  wire [4:0] scan_out;

  qm dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .pclk            (pclk),
    .presetn         (presetn),
    .ing_desc_valid  (ing_desc_valid),
    .ing_desc_ready  (ing_desc_ready),
    .ing_desc        (ing_desc),
    .ing_adm_valid   (ing_adm_valid),
    .ing_adm         (ing_adm),
    .egr_deq_req     (egr_deq_req),
    .egr_deq_credit  (egr_deq_credit),
    .egr_cell_valid  (egr_cell_valid),
    .egr_cell        (egr_cell),
    .egr_evict_valid (egr_evict_valid),
    .egr_evict       (egr_evict),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // core clock from the plusarg, pclk at 10 ns on a phase that never lines up with it
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.067;
    forever begin
      #(period_ns / 2.0) clk = 1'b1;
      #(period_ns - period_ns / 2.0) clk = 1'b0;
    end
  end

  initial begin
    #3.217;
    forever #5.0 pclk = ~pclk;
  end

  // BENCH STATE
  qm_model model = new();
  victim_judge judge = new(model);
  prng rng = new(64'd1);
  longint cycle = 0;
  longint pcycle = 0;
  core_state_t core_state = CORE_RESET;
  longint reset_seen = 0;
  longint release_seen = 0;
  longint ready_seen = 0;
  int sweep_length = 0;
  int core_resets = 0;
  int credits = 0;
  int grants = 0;
  longint grant_last = 0;
  longint credit_last = 0;
  int ready_drops = 0;
  int apb_accesses = 0;
  window_t indirect[$];
  string phase_name = "";
  int phase_errors = 0;

  // ingress generator
  bit ing_auto = 1'b0;
  int ing_rate = 1000;
  int ing_queues[$];
  int ing_order = ORDER_CELL;
  int ing_flow_mode = FLOW_PACKET;
  logic [31:0] ing_flows[$];
  int ing_packet_max = 1;
  int ing_turn = 0;
  logic [47:0] ing_script[$];
  bit pkt_open[QUEUES];
  int pkt_left[QUEUES];
  logic [31:0] pkt_hash[QUEUES];
  logic [47:0] held_desc = '0;
  bit held = 1'b0;
  bit held_script = 1'b0;

  // egress generator
  bit egr_auto = 1'b0;
  bit egr_hold = 1'b0;
  int egr_rate = 1000;
  int egr_queues[$];
  int egr_pick = PICK_AVAILABLE;
  int egr_turn = 0;
  int egr_script[$];
  int egr_force[$];
  int blind_queue = -1;          // empty queue requested without credit
  bit blind_drive = 1'b0;
  int blind_met = 0;
  logic req_counted = 1'b0;

  // answer log and admission trigger of the directed phases
  logic [15:0] answers[$];
  logic [23:0] admissions[$];
  int trigger_queue = -1;
  int trigger_skip = 0;
  bit trigger_repeat = 1'b0;
  logic [47:0] trigger_desc[$];
  int trigger_req[$];

  initial begin
    for (int q = 0; q < QUEUES; q++) begin
      pkt_open[q] = 1'b0;
      pkt_left[q] = 0;
      pkt_hash[q] = '0;
    end
  end

  function void fail(string why);
    model.fail(why);
  endfunction

  // TRAFFIC GENERATION
  function logic [47:0] next_auto();
    int q;
    int n;
    int index;
    bit first;
    bit last;
    logic [31:0] hash;
    n = ing_queues.size();
    index = model.takes;
    case (ing_order)
      ORDER_CELL: begin
        q = ing_queues[ing_turn % n];
        ing_turn++;
      end
      ORDER_GROUP: q = ing_queues[(index / 4) % n];
      default: q = ing_queues[rng.below(n)];
    endcase
    if (!pkt_open[q]) begin
      first = 1'b1;
      pkt_left[q] = 1 + rng.below(ing_packet_max);
      pkt_hash[q] = rng.next();
    end else begin
      first = 1'b0;
    end
    pkt_left[q]--;
    last = (pkt_left[q] == 0);
    pkt_open[q] = !last;
    case (ing_flow_mode)
      FLOW_ROTATE: hash = ing_flows[index % ing_flows.size()];
      FLOW_PICK: hash = ing_flows[rng.below(ing_flows.size())];
      default: hash = pkt_hash[q];
    endcase
    return make_descriptor(hash, q, first, last);
  endfunction

  function int next_request();
    int n;
    int q;
    n = egr_queues.size();
    case (egr_pick)
      PICK_AVAILABLE: begin
        for (int k = 0; k < n; k++) begin
          q = egr_queues[egr_turn % n];
          egr_turn++;
          if (model.occ[q] - model.asked[q] > 0) return q;
        end
        return -1;
      end
      PICK_ANY: begin
        q = egr_queues[egr_turn % n];
        egr_turn++;
        return q;
      end
      PICK_IDLE: begin
        for (int k = 0; k < n; k++) begin
          q = egr_queues[egr_turn % n];
          egr_turn++;
          if (model.occ[q] > 0 && model.asked[q] == 0) return q;
        end
        return -1;
      end
      default: return egr_queues[rng.below(n)];
    endcase
  endfunction

  // CREDITS AND INGRESS SLOTS
  function void credit_pulse();
    credits++;
    credit_last = cycle;
    if (credits > CREDITS) fail($sformatf("egress holds %0d credits, more than the request buffer", credits));
    if (grants < CREDITS) begin
      if (grants == 0 && cycle - ready_seen > 4)
        fail($sformatf("first credit %0d cycles after ing_desc_ready rose", cycle - ready_seen));
      if (grants > 0 && cycle != grant_last + 1) fail("the 16 credits after the sweep are not granted one per cycle");
      grant_last = cycle;
    end
    grants++;
  endfunction

  function int open_indirect();
    window_t w;
    w.start = cycle;
    w.finish = NEVER;
    w.used = 1'b0;
    indirect.push_back(w);
    return indirect.size() - 1;
  endfunction

  function void close_indirect(int i);
    indirect[i].finish = cycle + 40;
  endfunction

  function void ready_low();
    foreach (indirect[i]) begin
      if (!indirect[i].used && indirect[i].start <= cycle && cycle <= indirect[i].finish) begin
        indirect[i].used = 1'b1;
        ready_drops++;
        return;
      end
    end
    fail("ing_desc_ready low with no indirect register read to explain it");
  endfunction

  // CORE-SIDE MONITOR AND DRIVERS
  always @(posedge clk) begin
    bit taken;
    bit ignore;
    bit fresh_reset;
    logic [7:0] request;
    bit counted;
    int q;

    cycle = cycle + 1;
    model.now = cycle;
    model.begin_cycle();
    taken = ing_desc_valid && ing_desc_ready;
    fresh_reset = 1'b0;

    // reset tracking
    if (!rst_n) begin
      if (core_state != CORE_RESET || core_resets == 0) begin
        core_state = CORE_RESET;
        reset_seen = cycle;
        core_resets++;
        fresh_reset = 1'b1;
        model.core_reset();
        credits = 0;
        grants = 0;
      end
    end else if (core_state == CORE_RESET) begin
      core_state = CORE_SWEEP;
      release_seen = cycle;
      model.release_seen();
    end
    if (core_state == CORE_SWEEP && ing_desc_ready) begin
      core_state = CORE_RUN;
      ready_seen = cycle;
      sweep_length = int'(cycle - release_seen);
      if (sweep_length < SWEEP_CYCLES || sweep_length > SWEEP_CYCLES + 6)
        fail($sformatf("ing_desc_ready rose %0d cycles after rst_n, the sweep takes %0d", sweep_length, SWEEP_CYCLES));
    end

    // what no port may do while the core is in reset or sweeping
    // ready falls through the reset synchronizer, by the third edge after rst_n
    ignore = (cycle - reset_seen) <= 3;
    if (core_state == CORE_RESET && ing_desc_ready && !ignore)
      fail("ing_desc_ready high while rst_n is low");
    if (core_state != CORE_RUN && !ignore) begin
      if (ing_adm_valid) fail("ing_adm_valid during reset or sweep");
      if (egr_cell_valid) fail("egr_cell_valid during reset or sweep");
      if (egr_evict_valid) fail("egr_evict_valid during reset or sweep");
      if (egr_deq_credit) fail("egr_deq_credit before the sweep ended");
    end

    // scoreboard
    if (core_state == CORE_RUN) begin
      if (egr_evict_valid && egr_evict[15:13] == 0 && model.in_use[egr_evict[12:0]])
        judge.step(cycle, 1'b1, int'(model.owner[egr_evict[12:0]]));
      else
        judge.step(cycle, egr_evict_valid, -1);
      if (egr_cell_valid && blind_queue >= 0 && egr_cell == {3'b111, 6'd0, 7'(blind_queue)})
        fail($sformatf("a request for queue %0d sent without a credit was answered, although a request without a credit is lost",
                       blind_queue));
      if (egr_cell_valid) model.on_cell(egr_cell);
      if (egr_evict_valid) model.on_evict(egr_evict);
      if (ing_adm_valid) model.on_admission(ing_adm);
      if (taken) model.on_take(ing_desc);
      if (egr_deq_req[7] && req_counted) model.on_request(int'(egr_deq_req[6:0]));
      if (egr_deq_credit) credit_pulse();
      if (egr_deq_credit && egr_deq_req[7] && !req_counted && int'(egr_deq_req[6:0]) == blind_queue) blind_met++;
      if (!ing_desc_ready) ready_low();
      if (egr_cell_valid) answers.push_back(egr_cell);
      if (ing_adm_valid) admissions.push_back(ing_adm);
    end

    // An admission of the trigger queue releases descriptors and requests, which are then driven in
    // this cycle and so reach the pins in the cycle after the ing_adm pulse.
    if (core_state == CORE_RUN && ing_adm_valid && ing_adm[23] && int'(ing_adm[22:16]) == trigger_queue) begin
      if (trigger_skip > 0) begin
        trigger_skip--;
      end else begin
        foreach (trigger_desc[i]) ing_script.push_back(trigger_desc[i]);
        foreach (trigger_req[i]) egr_script.push_back(trigger_req[i]);
        if (!trigger_repeat) begin
          trigger_queue = -1;
          trigger_desc.delete();
          trigger_req.delete();
        end
      end
    end

    // ingress driver
    if (taken && core_state == CORE_RUN) begin
      if (held_script) void'(ing_script.pop_front());
      held = 1'b0;
    end
    if (fresh_reset) begin
      if (!held_script) held = 1'b0;
      for (int k = 0; k < QUEUES; k++) pkt_open[k] = 1'b0;
    end
    if (!held) begin
      if (ing_script.size() > 0) begin
        held_desc = ing_script[0];
        held = 1'b1;
        held_script = 1'b1;
      end else if (ing_auto && ing_queues.size() > 0 && rng.chance(ing_rate)) begin
        held_desc = next_auto();
        held = 1'b1;
        held_script = 1'b0;
      end
    end
    ing_desc_valid <= held;
    ing_desc <= held_desc;

    // egress driver
    request = 8'h00;
    counted = 1'b0;
    if (egr_force.size() > 0) begin
      q = egr_force.pop_front();
      request = {1'b1, q[6:0]};
    end else if (core_state == CORE_RUN && credits > 0 && !egr_hold) begin
      if (egr_script.size() > 0) begin
        q = egr_script.pop_front();
        request = {1'b1, q[6:0]};
        counted = 1'b1;
        credits--;
      end else if (egr_auto && egr_queues.size() > 0 && rng.chance(egr_rate)) begin
        q = next_request();
        if (q >= 0) begin
          request = {1'b1, q[6:0]};
          counted = 1'b1;
          credits--;
        end
      end
    end else if (core_state == CORE_RUN && credits == 0 && blind_drive) begin
      request = {1'b1, blind_queue[6:0]};
    end
    egr_deq_req <= request;
    req_counted <= counted;
  end

  // APB-SIDE MONITOR
  // The slave sees presetn through its synchronizer, so it may still answer
  // at the first three pclk edges after presetn falls.
  longint presetn_seen = 0;

  always @(posedge pclk) begin
    pcycle = pcycle + 1;
    if (presetn)
      presetn_seen = pcycle;
    if (!presetn && pcycle > 4 && pcycle - presetn_seen > 3 && (apb_pready || apb_pslverr))
      fail("apb_pready or apb_pslverr high while presetn is low");
  end

  // the APB master is reset with the slave
  always @(negedge presetn) begin
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  end

  // APB MASTER
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output int length, output bit aborted);
    int window;
    rdata = '0;
    error = 1'b0;
    length = 0;
    aborted = 1'b0;
    window = -1;
    while (!presetn) @(posedge pclk);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= addr;
    apb_pwdata <= wdata;
    if (write) begin
      model.config_begin(addr, wdata);
      if (addr == ADDR_QUEUE_SELECT || addr == ADDR_FLOW_SELECT) window = open_indirect();
    end
    @(posedge pclk);
    length = 1;
    if (!presetn) aborted = 1'b1;
    else apb_penable <= 1'b1;
    while (!aborted) begin
      @(posedge pclk);
      length++;
      if (!presetn) begin
        aborted = 1'b1;
      end else if (apb_pready) begin
        break;
      end else if (length > 40) begin
        fail($sformatf("APB access to %03h (write %0d) never completed", addr, write));
        aborted = 1'b1;
      end
    end
    if (!aborted) begin
      rdata = apb_prdata;
      error = apb_pslverr;
      if (length > APB_MAX_PCLK)
        fail($sformatf("APB access to %03h took %0d pclk cycles", addr, length));
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    if (write) model.config_end(addr, aborted ? 2 : (error ? 0 : 1));
    if (window >= 0) close_indirect(window);
    apb_accesses++;
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    bit error;
    int length;
    bit aborted;
    apb_access(1'b0, addr, '0, data, error, length, aborted);
    if (error || aborted) fail($sformatf("read of %03h ended with an error", addr));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] ignored;
    bit error;
    int length;
    bit aborted;
    apb_access(1'b1, addr, data, ignored, error, length, aborted);
    if (error || aborted) fail($sformatf("write of %03h ended with an error", addr));
  endtask

  task automatic reg_check(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %03h reads %h, expected %h (mask %h)", addr, data, expected, mask));
  endtask

  // An access while the core is in reset or sweeping must end at once with an error and read zero. One
  // registered wait state is taken as at once, since any handshake with the core takes longer.
  task automatic reg_refused(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    logic [31:0] data;
    bit error;
    int length;
    bit aborted;
    apb_access(write, addr, wdata, data, error, length, aborted);
    if (aborted || !error) fail($sformatf("APB access to %03h during core reset was not refused", addr));
    else if (length > 3) fail($sformatf("refused APB access to %03h took %0d pclk cycles", addr, length));
    if (!write && data != 0) fail($sformatf("refused APB read of %03h returned %h", addr, data));
  endtask

  task automatic read_queue(input int q, output logic [31:0] state, output logic [31:0] enq, output logic [31:0] deq,
                            output logic [31:0] share);
    reg_write(ADDR_QUEUE_SELECT, q);
    reg_read(ADDR_QUEUE_STATE, state);
    if (!state[31]) reg_read(ADDR_QUEUE_STATE, state);
    reg_read(ADDR_QUEUE_ENQUEUED, enq);
    reg_read(ADDR_QUEUE_DEQUEUED, deq);
    reg_read(ADDR_QUEUE_SHARE, share);
  endtask

  task automatic check_queue(input int q);
    logic [31:0] state;
    logic [31:0] enq;
    logic [31:0] deq;
    logic [31:0] share;
    read_queue(q, state, enq, deq, share);
    model.check_queue_state(q, state, enq, deq);
  endtask

  task automatic read_flow(input int index, output int count);
    logic [31:0] data;
    reg_write(ADDR_FLOW_SELECT, index);
    reg_read(ADDR_FLOW_COUNT, data);
    if (!data[31]) reg_read(ADDR_FLOW_COUNT, data);
    if (!data[31]) fail($sformatf("FLOW_COUNT of %03h without read done", index));
    count = int'(data[15:0]);
  endtask

  // WAITING
  task automatic wait_cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_ready();
    int n;
    n = 0;
    while (core_state != CORE_RUN) begin
      @(negedge clk);
      n++;
      if (n > 1000) begin
        fail("ing_desc_ready never rose after the reset");
        return;
      end
    end
  endtask

  // The end of the sweep reaches the APB side through a synchronizer, so an access in the first pclk
  // cycles after ing_desc_ready rises may still be refused.
  task automatic wait_ready_apb();
    wait_ready();
    repeat (4) @(posedge pclk);
  endtask

  task automatic wait_ingress(input int limit);
    int n;
    n = 0;
    while (ing_script.size() > 0 || held || model.arrivals.size() > 0) begin
      @(negedge clk);
      n++;
      if (n > limit) begin
        fail("descriptors not answered in time");
        return;
      end
    end
  endtask

  task automatic wait_egress(input int limit);
    int n;
    n = 0;
    while (egr_script.size() > 0 || egr_deq_req[7] || model.requests.size() > 0) begin
      @(negedge clk);
      n++;
      if (n > limit) begin
        fail("dequeue requests not answered in time");
        return;
      end
    end
  endtask

  task automatic wait_evictions_stop(input int quiet, input int limit);
    int n;
    int still;
    int unsigned last;
    n = 0;
    still = 0;
    last = model.evicted;
    while (still < quiet) begin
      @(negedge clk);
      n++;
      still++;
      if (model.evicted != last) begin
        last = model.evicted;
        still = 0;
      end
      if (n > limit) begin
        fail("evictions did not stop");
        return;
      end
    end
  endtask

  task automatic wait_first_eviction(input int limit);
    int n;
    n = 0;
    while (model.evicted == 0) begin
      @(negedge clk);
      n++;
      if (n > limit) begin
        fail("no eviction started");
        return;
      end
    end
  endtask

  task automatic stop_traffic();
    ing_auto = 1'b0;
    egr_auto = 1'b0;
  endtask

  task automatic quiesce();
    stop_traffic();
    wait_ingress(4000);
    wait_egress(8000);
    wait_cycles(100);
    if (credits != CREDITS) fail($sformatf("egress holds %0d credits once idle", credits));
  endtask

  // No cell is lost: once idle, the STATUS free count plus the cells in the queues is 8,192 less the 128 spares.
  task automatic status_identity();
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    if (!data[0]) fail("STATUS initialised bit low");
    if (data[1]) fail("STATUS protocol error set");
    if (int'(data[29:16]) != model.free_expected())
      fail($sformatf("STATUS free cells %0d, expected %0d (cells queued %0d)", data[29:16], model.free_expected(),
                     model.occ_total));
    $display("MEASURE free cells %0d, queued %0d", data[29:16], model.occ_total);
  endtask

  task automatic counters_check();
    reg_check(ADDR_ADMITTED, model.admitted, 32'hFFFF_FFFF);
    reg_check(ADDR_DROPPED, model.dropped, 32'hFFFF_FFFF);
    reg_check(ADDR_EVICTED, model.evicted, 32'hFFFF_FFFF);
  endtask

  // PHASES
  task automatic phase(input string name);
    if (phase_name != "") phase_done();
    phase_name = name;
    phase_errors = model.errors;
    model.kinds.delete();
  endtask

  task automatic phase_done();
    if (phase_name != "")
      $display("PHASE %s %s (cycle %0d)", phase_name, model.errors == phase_errors ? "PASS" : "FAIL", cycle);
    phase_name = "";
  endtask

  function void ingress_range(input int first, input int count);
    ing_queues.delete();
    for (int i = 0; i < count; i++) ing_queues.push_back(first + i);
  endfunction

  function void egress_range(input int first, input int count);
    egr_queues.delete();
    for (int i = 0; i < count; i++) egr_queues.push_back(first + i);
  endfunction

  function void one_cell_packets();
    ing_flow_mode = FLOW_PACKET;
    ing_packet_max = 1;
  endfunction

  function int fullest(input int first, input int count);
    int best;
    best = first;
    for (int q = first; q < first + count; q++) if (model.occ[q] > model.occ[best]) best = q;
    return best;
  endfunction

  task automatic power_on();
    rst_n = 1'b0;
    presetn = 1'b0;
    #60.0;
    presetn = 1'b1;
    #3.1;
    rst_n = 1'b1;
    wait_ready();
    wait_cycles(24);
    if (credits != CREDITS) fail($sformatf("%0d credits after the sweep", credits));
  endtask

  // WORKLOAD
  // One descriptor and one dequeue request every cycle over 32 queues, so that every queue
  // is asked at most once per 32 cycles and its unlink loop is hidden.
  task automatic test_workload();
    int unsigned admitted0;
    int unsigned unlinks0;
    int unsigned dropped0;
    longint start;
    int enqueue_rate;
    int unlink_rate;
    int span;

    phase("prefill");
    ingress_range(0, 32);
    ing_order = ORDER_CELL;
    ing_flow_mode = FLOW_PACKET;
    ing_packet_max = 4;
    ing_rate = 1000;
    ing_auto = 1'b1;
    wait_cycles(640);

    phase("steady");
    egress_range(0, 32);
    egr_pick = PICK_AVAILABLE;
    egr_rate = 1000;
    egr_auto = 1'b1;
    wait_cycles(400);
    admitted0 = model.admitted;
    unlinks0 = model.unlinks;
    dropped0 = model.dropped;
    start = cycle;
    wait_cycles(WORKLOAD_WINDOW);
    span = int'(cycle - start);
    enqueue_rate = int'((longint'(model.admitted - admitted0) * 1000) / span);
    unlink_rate = int'((longint'(model.unlinks - unlinks0) * 1000) / span);
    $display("MEASURE steady window %0d cycles: %0d admitted, %0d dropped, %0d unlinked, %0d queued", span,
             model.admitted - admitted0, model.dropped - dropped0, model.unlinks - unlinks0, model.occ_total);

    phase("back_to_back");
    quiesce();
    for (int i = 0; i < 40; i++) ing_script.push_back(make_descriptor(rng.next(), 100, 1'b1, 1'b1));
    wait_ingress(500);
    for (int i = 0; i < 30; i++) egr_script.push_back(100);
    wait_egress(1000);
    for (int i = 0; i < 20; i++) egr_script.push_back(101);
    wait_egress(500);

    phase("identity");
    quiesce();
    status_identity();
    counters_check();
    phase_done();

    $display("FIGURE enqueue_per_kcycle %0d", enqueue_rate);
    $display("FIGURE unlink_per_kcycle %0d", unlink_rate);
    $display("FIGURE admission_cycles %0d", model.latency_max);
    $display("FIGURE unlink_cycles %0d", model.spacing_max);
    if (enqueue_rate < TARGET_PER_KCYCLE) fail($sformatf("enqueue rate %0d per kcycle", enqueue_rate));
    if (unlink_rate < TARGET_PER_KCYCLE) fail($sformatf("unlink rate %0d per kcycle", unlink_rate));
    if (model.latency < 0) fail("no admission measured");
    if (model.latency_max > ADMISSION_MAX) fail($sformatf("admission took up to %0d cycles", model.latency_max));
    if (model.spacing_pairs == 0) fail("no back-to-back dequeue pair measured");
    if (model.spacing_max > UNLINK_MAX) fail($sformatf("head unlink spacing up to %0d cycles", model.spacing_max));
  endtask

  // CORE RESET IN MID-TRAFFIC
  task automatic test_core_reset();
    logic [31:0] data;
    bit error;
    int length;
    bit aborted;
    int tries;
    int busy_queue;
    int sum;
    int unsigned unlinks0;
    int unsigned empties0;
    longint start;
    int span;

    phase("traffic");
    ingress_range(0, 64);
    ing_order = ORDER_RANDOM;
    ing_flow_mode = FLOW_PACKET;
    ing_packet_max = 3;
    ing_rate = 900;
    ing_auto = 1'b1;
    egress_range(0, 64);
    egr_pick = PICK_RANDOM;
    egr_rate = 700;
    egr_auto = 1'b1;
    reg_write(ADDR_EVICT_THRESHOLD, 100);
    reg_write(ADDR_SHARE_TARGET, 300);
    wait_cycles(800);

    // Requests pile up behind one queue, so the reset finds the request buffer occupied.
    phase("reset_with_requests");
    egr_auto = 1'b0;
    busy_queue = fullest(0, 64);
    for (int i = 0; i < 16; i++) egr_script.push_back(busy_queue);
    wait_cycles(24);
    if (model.requests.size() < 4) fail("requests did not queue up ahead of the reset");
    @(posedge clk);
    #0.29;
    rst_n = 1'b0;
    egr_hold = 1'b1;
    egr_script.delete();
    egr_force.push_back(5);
    repeat (5) @(posedge pclk);
    reg_refused(1'b0, ADDR_CTRL, 0);
    reg_refused(1'b1, ADDR_EVICT_THRESHOLD, 200);
    reg_refused(1'b0, ADDR_ID, 0);
    @(posedge clk);
    #0.41;
    rst_n = 1'b1;
    egr_force.push_back(6);
    reg_refused(1'b0, ADDR_STATUS, 0);
    wait_ready_apb();
    if (credits != CREDITS) fail($sformatf("%0d credits after the sweep", credits));
    egr_hold = 1'b0;
    reg_check(ADDR_CTRL, 32'h3, 32'hFFFF_FFFF);
    reg_check(ADDR_EVICT_THRESHOLD, 32'd64, 32'hFFFF_FFFF);
    reg_check(ADDR_SHARE_TARGET, 32'd256, 32'hFFFF_FFFF);
    reg_check(ADDR_STATUS, 32'h1, 32'h0000_0007);
    egr_auto = 1'b1;
    wait_cycles(300);

    // Every queue must read empty after a reset in mid-traffic.
    phase("empty_after_reset");
    egr_pick = PICK_RANDOM;
    egress_range(0, 64);
    wait_cycles(100);
    @(posedge clk);
    #0.83;
    rst_n = 1'b0;
    ing_auto = 1'b0;
    egr_auto = 1'b0;
    #50.0;
    rst_n = 1'b1;
    wait_ready();
    wait_cycles(24);
    empties0 = model.empties;
    for (int q = 0; q < QUEUES; q++) egr_script.push_back(q);
    wait_egress(1000);
    if (model.empties - empties0 != QUEUES)
      fail($sformatf("%0d of 128 queues read empty after the reset", model.empties - empties0));
    check_queue(busy_queue);
    check_queue(busy_queue ^ 1);

    // Full dequeue throughput right after the sweep.
    phase("throughput_after_reset");
    for (int i = 0; i < 384; i++) ing_script.push_back(make_descriptor(rng.next(), 64 + i % 32, 1'b1, 1'b1));
    wait_ingress(1000);
    ingress_range(64, 32);
    ing_order = ORDER_CELL;
    one_cell_packets();
    ing_rate = 1000;
    ing_auto = 1'b1;
    egress_range(64, 32);
    egr_pick = PICK_AVAILABLE;
    egr_rate = 1000;
    egr_auto = 1'b1;
    wait_cycles(64);
    unlinks0 = model.unlinks;
    start = cycle;
    wait_cycles(256);
    span = int'(cycle - start);
    $display("MEASURE dequeues after reset %0d in %0d cycles", model.unlinks - unlinks0, span);
    if (model.unlinks - unlinks0 < span) fail($sformatf("only %0d dequeues in %0d cycles after the reset",
                                                        model.unlinks - unlinks0, span));

    phase("second_reset");
    ingress_range(64, 64);
    ing_order = ORDER_RANDOM;
    ing_packet_max = 4;
    egress_range(64, 64);
    egr_pick = PICK_RANDOM;
    egr_rate = 800;
    wait_cycles(600);
    @(posedge clk);
    #0.11;
    rst_n = 1'b0;
    #47.0;
    rst_n = 1'b1;
    ingress_range(0, 8);
    ing_order = ORDER_GROUP;
    egress_range(0, 8);
    wait_ready();
    wait_cycles(600);

    // The shadow buffer still holds the samples taken before the reset on queues 64 to 127, and none of them
    // may be retired, so those queues read zero.
    phase("shadow_after_reset");
    ing_auto = 1'b0;
    wait_ingress(200);
    while (model.takes % 4 != 0) begin
      ing_script.push_back(make_descriptor(rng.next(), 0, 1'b1, 1'b1));
      wait_ingress(100);
    end
    quiesce();
    sum = 0;
    for (int q = 0; q < 8; q++) begin
      logic [31:0] state;
      logic [31:0] enq;
      logic [31:0] deq;
      logic [31:0] share;
      read_queue(q, state, enq, deq, share);
      model.check_queue_state(q, state, enq, deq);
      sum += int'(state[27:16]);
    end
    if (sum != model.samples()) fail($sformatf("shadow counts add up to %0d after the reset, samples taken %0d", sum, model.samples()));
    for (int q = 64; q < 68; q++) check_queue(q);

    // A queue read started as soon as APB gets through after the sweep, with descriptors and dequeue
    // requests of the same queue waiting at the pins.
    phase("read_at_sweep_end");
    @(posedge clk);
    #0.23;
    rst_n = 1'b0;
    #50.0;
    rst_n = 1'b1;
    for (int i = 0; i < 24; i++) ing_script.push_back(make_descriptor(rng.next(), 3, 1'b1, 1'b1));
    for (int i = 0; i < 24; i++) egr_script.push_back(3);
    tries = 0;
    do begin
      apb_access(1'b1, ADDR_QUEUE_SELECT, 3, data, error, length, aborted);
      tries++;
    end while ((error || aborted) && tries < 400);
    if (error || aborted) fail("QUEUE_SELECT refused for 400 tries after the core reset");
    $display("MEASURE first QUEUE_SELECT taken %0d cycles after the sweep ended, at try %0d", cycle - ready_seen, tries);
    reg_read(ADDR_QUEUE_STATE, data);
    if (!data[31]) reg_read(ADDR_QUEUE_STATE, data);
    if (!data[31]) fail("QUEUE_STATE without read done after the first read of the sweep's end");
    wait_ingress(400);
    wait_egress(800);
    wait_cycles(40);
    check_queue(3);

    phase("identity");
    quiesce();
    status_identity();
    counters_check();
    phase_done();
  endtask

  // APB RESET IN MID-TRAFFIC
  task automatic test_apb_reset();
    logic [31:0] prior;
    logic [31:0] after;
    logic [31:0] value;
    bit error;
    int length;
    bit aborted;

    phase("traffic");
    ingress_range(0, 32);
    ing_order = ORDER_CELL;
    ing_flow_mode = FLOW_PACKET;
    ing_packet_max = 3;
    ing_rate = 1000;
    ing_auto = 1'b1;
    egress_range(0, 32);
    egr_pick = PICK_AVAILABLE;
    egr_rate = 1000;
    egr_auto = 1'b1;
    reg_write(ADDR_EVICT_THRESHOLD, 77);
    reg_write(ADDR_SHARE_TARGET, 123);
    wait_cycles(200);

    // The core keeps its configuration and counters, and the first access after the release completes.
    phase("apb_reset_alone");
    reg_read(ADDR_ADMITTED, prior);
    @(posedge pclk);
    #2.3;
    presetn = 1'b0;
    #61.7;
    presetn = 1'b1;
    apb_access(1'b0, ADDR_EVICT_THRESHOLD, '0, value, error, length, aborted);
    if (error || aborted || value != 77) fail($sformatf("first access after presetn read %h (error %0d)", value, error));
    reg_check(ADDR_SHARE_TARGET, 123, 32'hFFFF_FFFF);
    reg_read(ADDR_ADMITTED, after);
    if (after - prior < 100) fail($sformatf("ADMITTED went from %0d to %0d across the APB reset", prior, after));

    // A write in flight when presetn falls is done once or not at all.
    phase("write_in_flight");
    for (int k = 0; k < 10; k++) begin
      logic [31:0] old;
      logic [31:0] wanted;
      old = model.config_value[WORD_EVICT_THRESHOLD];
      wanted = 400 + k;
      fork
        apb_access(1'b1, ADDR_EVICT_THRESHOLD, wanted, value, error, length, aborted);
        begin
          @(posedge pclk);
          repeat (k) @(posedge pclk);
          #(1.7 + 0.9 * k);
          presetn = 1'b0;
          #MIN_RESET_NS;
          presetn = 1'b1;
        end
      join
      reg_read(ADDR_EVICT_THRESHOLD, value);
      if (value != old && value != wanted)
        fail($sformatf("EVICT_THRESHOLD %0d after a write of %0d cut by presetn (was %0d)", value, wanted, old));
      model.config_resolve(WORD_EVICT_THRESHOLD, value);
    end
    for (int k = 0; k < 6; k++) begin
      fork
        apb_access(1'b1, ADDR_QUEUE_SELECT, k, value, error, length, aborted);
        begin
          @(posedge pclk);
          repeat (k + 1) @(posedge pclk);
          #3.1;
          presetn = 1'b0;
          #MIN_RESET_NS;
          presetn = 1'b1;
        end
      join
      wait_cycles(60);
    end

    phase("identity");
    quiesce();
    status_identity();
    counters_check();
    phase_done();
  endtask

  // RESETS AT MINIMUM LENGTH
  task automatic random_traffic(input int cycles);
    ingress_range(0, 128);
    ing_order = ORDER_RANDOM;
    ing_flow_mode = FLOW_PACKET;
    ing_packet_max = 4;
    ing_rate = 900;
    ing_auto = 1'b1;
    egress_range(0, 128);
    egr_pick = PICK_RANDOM;
    egr_rate = 600;
    egr_auto = 1'b1;
    wait_cycles(cycles);
  endtask

  task automatic both_resets(input bit core_first, input bit core_released_first);
    @(posedge clk);
    #0.2;
    if (core_first) rst_n = 1'b0;
    else presetn = 1'b0;
    #3.3;
    if (core_first) presetn = 1'b0;
    else rst_n = 1'b0;
    #MIN_RESET_NS;
    if (core_released_first) rst_n = 1'b1;
    else presetn = 1'b1;
    #2.9;
    rst_n = 1'b1;
    presetn = 1'b1;
  endtask

  task automatic test_reset_min();
    logic [31:0] value;
    bit error;
    int length;
    bit aborted;

    phase("random_start");
    random_traffic(1000);

    phase("core_reset_minimum");
    @(posedge clk);
    #0.61;
    rst_n = 1'b0;
    #MIN_RESET_NS;
    rst_n = 1'b1;
    wait_ready();
    random_traffic(300);

    phase("apb_reset_minimum");
    reg_write(ADDR_SHARE_TARGET, 99);
    @(posedge pclk);
    #3.3;
    presetn = 1'b0;
    #MIN_RESET_NS;
    presetn = 1'b1;
    apb_access(1'b0, ADDR_SHARE_TARGET, '0, value, error, length, aborted);
    if (error || aborted || value != 99) fail($sformatf("first access after a minimum APB reset read %0d", value));
    random_traffic(200);

    phase("both_resets");
    for (int order = 0; order < 4; order++) begin
      random_traffic(150);
      both_resets(order[0], order[1]);
      wait_ready_apb();
      apb_access(1'b0, ADDR_EVICT_THRESHOLD, '0, value, error, length, aborted);
      if (error || aborted || value != 64) fail($sformatf("first access after both resets read %0d", value));
      random_traffic(150);
    end

    // The core reset lands in every pclk cycle of a register transfer, at a moving clk phase.
    phase("core_reset_in_transfer");
    for (int k = 0; k < 12; k++) begin
      bit write;
      write = k[0];
      random_traffic(80);
      fork
        apb_access(write, write ? ADDR_EVICT_THRESHOLD : ADDR_CTRL, 500 + k, value, error, length, aborted);
        begin
          @(posedge pclk);
          repeat (k) @(posedge pclk);
          #(0.5 + 0.37 * k);
          rst_n = 1'b0;
          #MIN_RESET_NS;
          rst_n = 1'b1;
        end
      join
      if (aborted) fail("register transfer cut by a core reset did not complete");
      if (!write && error && value != 0) fail($sformatf("refused read returned %h", value));
      if (!write && !error && value != 3)
        fail($sformatf("CTRL read %h without an error, core reset %0d pclk cycles into the transfer", value, k));
      wait_ready_apb();
      apb_access(1'b0, ADDR_EVICT_THRESHOLD, '0, value, error, length, aborted);
      if (error || aborted || value != 64) fail($sformatf("first access after the core reset read %0d", value));
    end

    phase("apb_reset_in_transfer");
    for (int k = 0; k < 12; k++) begin
      logic [31:0] old;
      logic [31:0] wanted;
      old = model.config_value[WORD_EVICT_THRESHOLD];
      wanted = 600 + k;
      random_traffic(40);
      fork
        apb_access(1'b1, ADDR_EVICT_THRESHOLD, wanted, value, error, length, aborted);
        begin
          @(posedge pclk);
          repeat (k) @(posedge pclk);
          #(0.4 + 0.71 * k);
          presetn = 1'b0;
          #MIN_RESET_NS;
          presetn = 1'b1;
        end
      join
      apb_access(1'b0, ADDR_EVICT_THRESHOLD, '0, value, error, length, aborted);
      if (error || aborted) fail("first access after an APB reset failed");
      if (value != old && value != wanted)
        fail($sformatf("EVICT_THRESHOLD %0d after a write of %0d cut by presetn (was %0d)", value, wanted, old));
      model.config_resolve(WORD_EVICT_THRESHOLD, value);
    end

    phase("identity");
    quiesce();
    status_identity();
    counters_check();
    phase_done();
  endtask

  // FOUR FLOWS IN ROTATION THROUGH ONE QUEUE
  // The four flows are in the four shards, so every partition's drop test must drop at the same rate.
  // Before the shadow buffer wraps, a flow's count after n arrivals is close to n / 16, so with the share
  // held at SHARE_INIT the mean drop rate over arrivals a to b is 1 - 16 * SHARE_INIT * ln(b / a) / (b - a).
  // Each flow's drop rate over 1,024 arrivals varies by about 0.014 from the draw and by about 0.014 from
  // the random sampling of its count, so the spread of four rates is held to 0.10, five standard deviations.
  task automatic test_afd_rotation();
    localparam int ROTATION = 6144;
    localparam int MEASURE_FROM = 2048;
    localparam int AFD_QUEUE = 9;
    int index[4];
    real rate[4];
    real low;
    real high;
    real mean;
    real expected;
    int sent;
    int total;
    int count;
    int unsigned dropped0;
    int unsigned admitted0;
    int unsigned cut0;
    logic [31:0] state;
    logic [31:0] enq;
    logic [31:0] deq;
    logic [31:0] share;

    // With a gain shift of 15 and a target of 8191, (8191 - occ) >>> 15 is zero, so the share stays put.
    phase("config");
    reg_write(ADDR_SHARE_TARGET, 8191);
    reg_write(ADDR_SHARE_CONFIG, 32'h0040_0A0F);
    ing_flows.delete();
    for (int f = 0; f < 4; f++) begin
      index[f] = (f << 10) | (37 << 3) | f;
      ing_flows.push_back({20'hA5A50 + f[19:0], index[f][11:0]});
    end

    phase("rotation");
    if (model.takes != 0) fail("rotation does not start on a group boundary");
    model.clear_flow_stats(MEASURE_FROM, ROTATION);
    egress_range(AFD_QUEUE, 1);
    egr_pick = PICK_ANY;
    egr_rate = 1000;
    egr_auto = 1'b1;
    sent = 0;
    while (sent < ROTATION) begin
      @(negedge clk);
      while (ing_script.size() < 32 && sent < ROTATION) begin
        ing_script.push_back(make_descriptor(ing_flows[sent % 4], AFD_QUEUE, 1'b1, 1'b1));
        sent++;
      end
    end
    wait_ingress(200);
    egr_auto = 1'b0;
    wait_egress(400);
    low = 1.0;
    high = 0.0;
    mean = 0.0;
    for (int f = 0; f < 4; f++) begin
      total = model.flow_admit[index[f]] + model.flow_drop[index[f]];
      rate[f] = total > 0 ? real'(model.flow_drop[index[f]]) / total : 0.0;
      if (rate[f] < low) low = rate[f];
      if (rate[f] > high) high = rate[f];
      mean += rate[f] / 4.0;
    end
    $display("MEASURE drop rates %0.3f %0.3f %0.3f %0.3f", rate[0], rate[1], rate[2], rate[3]);
    expected = 1.0 - 16.0 * SHARE_INIT * $ln(real'(ROTATION) / MEASURE_FROM) / (ROTATION - MEASURE_FROM);
    $display("MEASURE expected drop rate %0.3f", expected);
    if (mean < expected - 0.05 || mean > expected + 0.05)
      fail($sformatf("AFD dropped %0.3f of the rotation, expected %0.3f", mean, expected));
    if (high - low > 0.10) fail($sformatf("drop rates of equal flows differ by %0.3f, more than 0.10", high - low));

    // Before the shadow buffer wraps, every sample is still counted, so the four counts add up to the groups.
    phase("counts");
    wait_cycles(100);
    total = 0;
    for (int f = 0; f < 4; f++) begin
      read_flow(index[f], count);
      model.check_flow_count(index[f], count);
      total += count;
      $display("MEASURE flow %03h count %0d", index[f], count);
    end
    if (total != model.samples()) fail($sformatf("flow counts add up to %0d, samples taken %0d", total, model.samples()));
    read_queue(AFD_QUEUE, state, enq, deq, share);
    model.check_queue_state(AFD_QUEUE, state, enq, deq);
    if (share[15:0] != SHARE_INIT) fail($sformatf("share of queue %0d moved to %0d", AFD_QUEUE, share[15:0]));

    phase("afd_disabled");
    reg_write(ADDR_CTRL, 32'h2);
    wait_cycles(8);
    dropped0 = model.dropped;
    admitted0 = model.admitted;
    for (int i = 0; i < 1024; i++) ing_script.push_back(make_descriptor(ing_flows[i % 4], AFD_QUEUE, 1'b1, 1'b1));
    wait_ingress(1400);
    if (model.dropped != dropped0) fail($sformatf("%0d cells dropped with AFD disabled", model.dropped - dropped0));

    phase("afd_enabled");
    reg_write(ADDR_CTRL, 32'h3);
    wait_cycles(8);
    dropped0 = model.dropped;
    for (int i = 0; i < 1024; i++) ing_script.push_back(make_descriptor(ing_flows[i % 4], AFD_QUEUE, 1'b1, 1'b1));
    wait_ingress(1400);
    if (model.dropped - dropped0 < 512) fail($sformatf("only %0d of 1024 dropped with AFD enabled again", model.dropped - dropped0));

    // Packets of four cells, one flow a queue. A packet is cut at its first cell when AFD drops it.
    phase("packets");
    cut0 = model.dropped;
    for (int i = 0; i < 1024; i++) begin
      int f;
      f = (i / 4) % 4;
      ing_script.push_back(make_descriptor(ing_flows[f], 10 + f, i % 4 == 0, i % 4 == 3));
    end
    wait_ingress(1400);
    if ((model.dropped - cut0) % 4 != 0 || model.dropped == cut0)
      fail($sformatf("%0d cells of four-cell packets dropped, not whole packets", model.dropped - cut0));

    phase("identity");
    quiesce();
    status_identity();
    counters_check();
    phase_done();
  endtask

  // FLOW COUNTS IN EVERY SHARD
  // Eight flows on eight rows of shard 2 carry most of the traffic, more rows than the row window holds,
  // so decrements queue up there. Four light flows share those rows, and pairs of flows share a row in
  // the other shards, with column 1 in every shared row. Each flow goes to one queue only, so once the
  // traffic is quiet the flow counts of a queue add up to its shadow count exactly.
  localparam int HEAVY_FLOWS = 8;
  localparam int LIGHT_FLOWS = 4;
  localparam int OTHER_FLOWS = 9;
  localparam int COUNT_FLOWS = HEAVY_FLOWS + LIGHT_FLOWS + OTHER_FLOWS;
  localparam int COUNT_QUEUE = 40;

  task automatic test_heavy_flow();
    localparam int GROUPS = 2304;
    localparam int ORDER_GROUPS = 200;
    int index[COUNT_FLOWS];
    int owner[COUNT_FLOWS];
    logic [31:0] hash[COUNT_FLOWS];
    int queue_sum[8];
    int order[40];
    int sent;
    int sum;
    int count;
    int again;
    int drops0;
    logic [31:0] state;
    logic [31:0] enq;
    logic [31:0] deq;
    logic [31:0] share;

    // flow table
    for (int f = 0; f < HEAVY_FLOWS; f++) begin
      index[f] = (2 << 10) | ((3 + 13 * f) << 3) | f;
      owner[f] = COUNT_QUEUE + f;
    end
    index[HEAVY_FLOWS + 0] = (2 << 10) | (16 << 3) | 6;
    index[HEAVY_FLOWS + 1] = (2 << 10) | (29 << 3) | 1;
    index[HEAVY_FLOWS + 2] = (2 << 10) | (42 << 3) | 0;
    index[HEAVY_FLOWS + 3] = (2 << 10) | (55 << 3) | 7;
    for (int k = 0; k < LIGHT_FLOWS; k++) owner[HEAVY_FLOWS + k] = COUNT_QUEUE + 4 + k;
    for (int j = 0; j < OTHER_FLOWS; j++) begin
      int shard;
      int f;
      shard = j / 3 == 2 ? 3 : j / 3;
      f = HEAVY_FLOWS + LIGHT_FLOWS + j;
      case (j % 3)
        0: index[f] = (shard << 10) | ((20 + shard) << 3) | 1;
        1: index[f] = (shard << 10) | ((20 + shard) << 3) | ((shard + 4) % 8);
        default: index[f] = (shard << 10) | ((70 + shard) << 3) | (6 - shard);
      endcase
      owner[f] = COUNT_QUEUE + j % 8;
    end
    for (int f = 0; f < COUNT_FLOWS; f++) hash[f] = (rng.next() & 32'hFFFF_F000) | index[f];
    order = '{1, 8, 3, 5, 7, 2, 9, 4, 6, 1, 3, 10, 5, 7, 2, 4, 11, 6, 1, 3,
              6, 2, 7, 8, 5, 3, 6, 1, 9, 7, 4, 1, 5, 10, 6, 2, 7, 1, 11, 5};

    // The share is held at SHARE_INIT, as in the rotation run. A light flow stays below it, so it may only
    // be dropped on a wrong count. The light
    // flows come only in the last groups, after the shadow buffer has wrapped, in a fixed order over the
    // heavy rows in which no lookup hits the row window and decrements pile up. There a light flow comes
    // once right after the heavy flow of its row, to ride along with a decrement, and once three rows
    // later, to give its slot to a decrement.
    phase("traffic");
    reg_write(ADDR_SHARE_TARGET, 8191);
    reg_write(ADDR_SHARE_CONFIG, 32'h0040_0A0F);
    egress_range(COUNT_QUEUE, 8);
    egr_pick = PICK_AVAILABLE;
    egr_rate = 1000;
    egr_auto = 1'b1;
    drops0 = ready_drops;
    sent = 0;
    while (sent < GROUPS) begin
      @(negedge clk);
      while (ing_script.size() < 32 && sent < GROUPS) begin
        int kind;
        int pick;
        kind = rng.below(100);
        pick = 1 + rng.below(HEAVY_FLOWS - 1);
        for (int p = 0; p < 4; p++) begin
          int f;
          if (sent >= GROUPS - ORDER_GROUPS) f = order[(4 * sent + p) % 40];
          else if (kind < 30) f = 0;
          else if (kind < 56) f = pick;
          else if (kind < 86) f = rng.below(HEAVY_FLOWS);
          else f = HEAVY_FLOWS + LIGHT_FLOWS + rng.below(OTHER_FLOWS);
          ing_script.push_back(make_descriptor(hash[f], owner[f], 1'b1, 1'b1));
        end
        sent++;
      end
    end
    wait_ingress(200);
    if (ready_drops != drops0) fail("ing_desc_ready dropped during the count traffic");

    // A read that lost its slot to a decrement reads zero, so each count is read twice.
    phase("flow_counts");
    egr_auto = 1'b0;
    wait_egress(2000);
    wait_cycles(200);
    sum = 0;
    for (int q = 0; q < 8; q++) queue_sum[q] = 0;
    for (int f = 0; f < COUNT_FLOWS; f++) begin
      read_flow(index[f], count);
      read_flow(index[f], again);
      if (again != count) fail($sformatf("flow %03h count read %0d then %0d with traffic quiet", index[f], count, again));
      model.check_flow_count(index[f], count);
      sum += count;
      queue_sum[owner[f] - COUNT_QUEUE] += count;
      $display("MEASURE flow %03h count %0d (%0d..%0d)", index[f], count, model.count_all[index[f]], model.count_any[index[f]]);
    end
    if (sum != SHADOW_DEPTH) fail($sformatf("flow counts add up to %0d, not %0d", sum, SHADOW_DEPTH));

    phase("shadow_counts");
    sum = 0;
    for (int q = COUNT_QUEUE; q < COUNT_QUEUE + 8; q++) begin
      read_queue(q, state, enq, deq, share);
      model.check_queue_state(q, state, enq, deq);
      sum += int'(state[27:16]);
      if (int'(state[27:16]) != queue_sum[q - COUNT_QUEUE])
        fail($sformatf("queue %0d shadow count %0d, its flows count %0d", q, state[27:16], queue_sum[q - COUNT_QUEUE]));
    end
    if (sum != SHADOW_DEPTH) fail($sformatf("shadow counts add up to %0d, not %0d", sum, SHADOW_DEPTH));

    phase("identity");
    quiesce();
    status_identity();
    counters_check();
    phase_done();
  endtask

  // EVICTION RATE
  // Tier B holds 140 cells a queue, above the mean, so it is in the eviction set. Tier A holds the rest
  // of the buffer and has far more excess, and with 16 members it should take every eviction. The first
  // pass puts both tiers in low queue numbers. The second pass, after a core reset, gives each tier one
  // queue of every residue mod 16 and two in every block of 16 queues, so that every selection group and
  // every member position takes part.
  function automatic int tier_a(input int i, input bit spread);
    return spread ? 16 * ((21 - i) % 8) + i : i;
  endfunction

  function automatic int tier_b(input int i, input bit spread);
    return spread ? 16 * ((i + 2) % 8) + i : 32 + i;
  endfunction

  // the k-th block of queue offset i that neither tier uses
  function automatic int spread_empty(input int i, input int k);
    int n;
    n = 0;
    for (int b = 0; b < 8; b++) begin
      if (16 * b + i == tier_a(i, 1'b1) || 16 * b + i == tier_b(i, 1'b1)) continue;
      if (n == k) return 16 * b + i;
      n++;
    end
    return i;
  endfunction

  task automatic evict_pass(input bit spread);
    int unsigned evicted0;
    int unsigned tier_b0;
    int unsigned dropped0;
    int unsigned tier_b_evicted;
    int unsigned tier_a0[16];
    int evict_rate;
    longint start;
    int span;
    int unsigned empties0;

    phase(spread ? "spread_fill" : "fill");
    reg_write(ADDR_CTRL, 32'h2);
    for (int r = 0; r < 35; r++)
      for (int i = 0; i < 16; i++)
        for (int p = 0; p < 4; p++) ing_script.push_back(make_descriptor(rng.next(), tier_b(i, spread), 1'b1, 1'b1));
    ing_queues.delete();
    for (int i = 0; i < 16; i++) ing_queues.push_back(tier_a(i, spread));
    ing_order = ORDER_GROUP;
    one_cell_packets();
    ing_rate = 1000;
    ing_auto = 1'b1;
    wait_first_eviction(9000);

    phase(spread ? "spread_eviction_rate" : "eviction_rate");
    wait_cycles(300);
    evicted0 = model.evicted;
    dropped0 = model.dropped;
    tier_b0 = 0;
    for (int i = 0; i < 16; i++) tier_b0 += model.evicted_from[tier_b(i, spread)];
    for (int i = 0; i < 16; i++) tier_a0[i] = model.evicted_from[tier_a(i, spread)];
    start = cycle;
    wait_cycles(RATE_WINDOW);
    span = int'(cycle - start);
    tier_b_evicted = 0;
    for (int i = 0; i < 16; i++) tier_b_evicted += model.evicted_from[tier_b(i, spread)];
    tier_b_evicted -= tier_b0;
    evict_rate = int'((longint'(model.evicted - evicted0) * 1000) / span);
    $display("MEASURE evictions %0d per kcycle, tier B %0d, drops %0d", evict_rate, tier_b_evicted, model.dropped - dropped0);
    if (evict_rate < EVICT_PER_KCYCLE_MIN) fail($sformatf("eviction rate %0d per kcycle with the buffer full", evict_rate));
    if (tier_b_evicted * 50 > model.evicted - evicted0)
      fail($sformatf("%0d evictions from tier B while tier A had 16 members", tier_b_evicted));
    for (int i = 0; i < 16; i++)
      if (model.evicted_from[tier_a(i, spread)] == tier_a0[i])
        fail($sformatf("no eviction from tier A queue %0d in the window", tier_a(i, spread)));

    // Requests mixed over evicted queues, queues with cells and empty queues. In the spread pass the
    // empty queues are those of neither tier.
    phase(spread ? "spread_mixed_requests" : "mixed_requests");
    empties0 = model.empties;
    for (int i = 0; i < 600; i++) begin
      int pick;
      pick = rng.below(3);
      if (!spread) egr_script.push_back(pick == 0 ? rng.below(16) : (pick == 1 ? 32 + rng.below(16) : 64 + rng.below(16)));
      else if (pick == 0) egr_script.push_back(tier_a(rng.below(16), 1'b1));
      else if (pick == 1) egr_script.push_back(tier_b(rng.below(16), 1'b1));
      else egr_script.push_back(spread_empty(rng.below(16), rng.below(6)));
    end
    wait_egress(4000);
    $display("MEASURE mixed requests: %0d empty", model.empties - empties0);
    if (model.empties - empties0 < 100) fail("too few empty-queue requests answered");

    phase(spread ? "spread_identity" : "identity");
    ing_auto = 1'b0;
    wait_ingress(200);
    wait_evictions_stop(100, 3000);
    quiesce();
    status_identity();
    counters_check();
  endtask

  task automatic test_evict_rate();
    evict_pass(1'b0);

    phase("reset");
    core_reset_pulse();
    evict_pass(1'b1);
    phase_done();
  endtask

  task automatic core_reset_pulse();
    @(posedge clk);
    #0.37;
    rst_n = 1'b0;
    #50.0;
    rst_n = 1'b1;
    wait_ready_apb();
    wait_cycles(24);
  endtask

  // EVICTION ORDER
  // The queues are filled with eviction off, in groups of four descriptors of one queue, so that every
  // shadow count is exact, and some of their cells are dequeued, so that occupancy and samples part.
  // Eviction then drains the buffer with no other traffic and every cycle is held to the choice rule.
  // The threshold is at its top, so that only the mean ends the drain.
  task automatic order_drain(input string name, input int groups[QUEUES], input int takes_back[QUEUES], input int least);
    int order[$];
    int unsigned evicted0;
    int n;

    phase({name, "_fill"});
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_EVICT_THRESHOLD, 32'h3FFF);
    for (int q = 0; q < QUEUES; q++) repeat (groups[q]) order.push_back(q);
    for (int i = order.size() - 1; i > 0; i--) begin
      int j;
      int swap;
      j = rng.below(i + 1);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    foreach (order[i]) repeat (4) ing_script.push_back(make_descriptor(rng.next(), order[i], 1'b1, 1'b1));
    wait_ingress(order.size() * 4 + 400);
    order.delete();
    for (int q = 0; q < QUEUES; q++) repeat (takes_back[q]) order.push_back(q);
    for (int i = order.size() - 1; i > 0; i--) begin
      int j;
      int swap;
      j = rng.below(i + 1);
      swap = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    foreach (order[i]) egr_script.push_back(order[i]);
    wait_egress(order.size() * 4 + 2000);
    wait_cycles(100);

    phase({name, "_drain"});
    evicted0 = model.evicted;
    judge.arm();
    reg_write(ADDR_CTRL, 32'h2);
    n = 0;
    while (model.evicted == evicted0 && n < 2000) begin
      @(negedge clk);
      n++;
    end
    if (model.evicted == evicted0) fail("no eviction started with the threshold at its top");
    wait_evictions_stop(200, 20000);
    judge.finish(name, least);

    phase({name, "_identity"});
    reg_write(ADDR_CTRL, 32'h3);
    reg_write(ADDR_EVICT_THRESHOLD, 32'd64);
    quiesce();
    status_identity();
    counters_check();
  endtask

  // Random fill: up to 12 groups a queue and any part of it dequeued, so that some queues have many
  // samples and one cell. Tie fill: two queues in three hold the same score, so that the lowest number
  // decides within and across the search groups.
  task automatic test_victim_order();
    int groups[QUEUES];
    int takes_back[QUEUES];

    for (int q = 0; q < QUEUES; q++) begin
      groups[q] = rng.below(13);
      takes_back[q] = rng.below(4 * groups[q] + 1);
    end
    order_drain("random", groups, takes_back, 500);

    phase("reset");
    core_reset_pulse();
    for (int q = 0; q < QUEUES; q++) begin
      groups[q] = (q % 3 == 0) ? 0 : 5;
      takes_back[q] = 0;
    end
    order_drain("ties", groups, takes_back, 500);
    phase_done();
  endtask

  // ONE QUEUE FAR OVER ITS SHARE
  // The threshold is raised, so that queue 0 keeps the free cells below it with a part of the buffer.
  task automatic test_evict_hog();
    int unsigned evicted0;
    int sent;
    int c;

    phase("setup");
    reg_write(ADDR_CTRL, 32'h2);
    for (int q = 1; q < 14; q++)
      for (int i = 0; i < 10; i++) ing_script.push_back(make_descriptor(rng.next(), q, 1'b1, 1'b1));
    for (int i = 0; i < 2; i++) ing_script.push_back(make_descriptor(rng.next(), 0, 1'b1, 1'b1));
    wait_ingress(400);
    reg_write(ADDR_EVICT_THRESHOLD, 5000);

    phase("hog");
    ingress_range(0, 1);
    ing_order = ORDER_CELL;
    one_cell_packets();
    ing_rate = 1000;
    ing_auto = 1'b1;
    wait_first_eviction(6000);
    evicted0 = model.evicted;
    wait_cycles(1500);
    $display("MEASURE evictions from queue 0: %0d", model.evicted - evicted0);
    for (int q = 1; q < 14; q++)
      if (model.evicted_from[q] != 0 || model.occ[q] != 10) fail($sformatf("queue %0d lost cells to eviction", q));

    // Queues with a cell or two in the eviction set while dequeues aim at them.
    phase("race");
    ing_auto = 1'b0;
    wait_ingress(100);
    for (int i = 0; i < 1200; i++) begin
      int pick;
      pick = rng.below(8);
      egr_script.push_back(pick < 6 ? 20 + pick % 4 : 100 + rng.below(4));
    end
    sent = 0;
    c = 0;
    while (sent < 400) begin
      @(negedge clk);
      while (ing_script.size() < 32 && sent < 400) begin
        int q;
        if (sent % 2 == 0) begin
          q = 0;
        end else begin
          q = 20 + c % 4;
          c++;
        end
        for (int p = 0; p < 4; p++) ing_script.push_back(make_descriptor(rng.next(), q, 1'b1, 1'b1));
        sent++;
      end
    end
    wait_ingress(400);
    wait_egress(6000);

    phase("survivors");
    for (int q = 1; q < 14; q++)
      for (int i = 0; i < 11; i++) egr_script.push_back(q);
    wait_egress(3000);
    for (int q = 1; q < 14; q++)
      if (model.dequeued[q] != 10 || model.evicted_from[q] != 0)
        fail($sformatf("queue %0d gave %0d of its 10 cells to egress", q, model.dequeued[q]));

    phase("identity");
    reg_write(ADDR_EVICT_THRESHOLD, 64);
    wait_evictions_stop(200, 6000);
    quiesce();
    status_identity();
    counters_check();
    phase_done();
  endtask

  // EVERY EVICTION IN ONE PARTITION
  // The buffer is filled with eviction off. Heads are then dequeued in batches of one partition at a
  // time, and each batch is taken back by admissions before the next batch is freed, so the free cells
  // are always of one partition when a spare is drawn. Cells of PART go to the victims and the rest back
  // to the fillers. Dropped descriptors then move the shadow samples onto the victims, so that only the
  // victims have a positive excess when eviction is turned on.
  localparam int PART = 2;
  localparam int VICTIMS = 16;
  localparam int FILLER_FIRST = 20;
  localparam int SORT_TARGET = 256;
  localparam int BOOST_ROUNDS = 63;
  localparam int RECYCLE_CYCLES = 2000;

  task automatic absorb(input int heads[$], input bit to_victims);
    int need;
    int tries;
    foreach (heads[i]) egr_script.push_back(heads[i]);
    wait_egress(2000);
    wait_cycles(48);
    tries = 0;
    while (model.occ_total < USABLE_CELLS && tries < 6) begin
      need = USABLE_CELLS - model.occ_total;
      for (int g = 0; g < (need + 3) / 4; g++) begin
        int target;
        target = to_victims ? 0 : FILLER_FIRST;
        if (to_victims) begin
          for (int v = 0; v < VICTIMS; v++) if (model.occ[v] < model.occ[target]) target = v;
        end else begin
          for (int f = FILLER_FIRST; f < QUEUES; f++)
            if (model.occ[f] + 4 * model.shadow_any[f] < model.occ[target] + 4 * model.shadow_any[target]) target = f;
        end
        for (int p = 0; p < 4; p++) ing_script.push_back(make_descriptor(rng.next(), target, 1'b1, 1'b1));
        wait_ingress(200);
      end
      tries++;
      if (model.occ_total < USABLE_CELLS) wait_cycles(32);
    end
    if (model.occ_total != USABLE_CELLS) fail($sformatf("sort left %0d cells free", USABLE_CELLS - model.occ_total));
  endtask

  function int victim_cells_in_part();
    int n;
    n = 0;
    for (int v = 0; v < VICTIMS; v++)
      foreach (model.cells[v][k]) if (partition_of(model.cells[v][k]) == PART) n++;
    return n;
  endfunction

  task automatic test_evict_partition();
    int unsigned unlinks0;
    int unsigned dequeued0;
    int picked[$];
    int count;
    int heads[$];
    int rounds;
    int sent;
    int unsigned part0;
    int unsigned evicted0;
    int unsigned admitted0;
    int unsigned dropped0;
    logic [31:0] status;
    int part_rate;
    int worst;
    longint start;
    int span;

    phase("fill");
    reg_write(ADDR_CTRL, 32'h0);
    ingress_range(FILLER_FIRST, QUEUES - FILLER_FIRST);
    ing_order = ORDER_GROUP;
    one_cell_packets();
    ing_rate = 1000;
    ing_auto = 1'b1;
    while (model.occ_total < USABLE_CELLS && cycle < 12000) @(negedge clk);
    ing_auto = 1'b0;
    wait_ingress(100);
    while (model.takes % 4 != 0) begin
      ing_script.push_back(make_descriptor(rng.next(), FILLER_FIRST, 1'b1, 1'b1));
      wait_ingress(100);
    end
    if (model.occ_total != USABLE_CELLS) begin
      reg_read(ADDR_STATUS, status);
      fail($sformatf("fill stopped at %0d cells with STATUS showing %0d free", model.occ_total, status[29:16]));
    end

    phase("sort");
    rounds = 0;
    while (victim_cells_in_part() < SORT_TARGET && rounds < 30) begin
      heads.delete();
      for (int q = 0; q < QUEUES; q++)
        if ((q < VICTIMS || q >= FILLER_FIRST) && model.cells[q].size() > 0 && model.head_partition(q) != PART)
          heads.push_back(q);
      absorb(heads, 1'b0);
      heads.delete();
      for (int q = FILLER_FIRST; q < QUEUES; q++)
        if (model.cells[q].size() > 0 && model.head_partition(q) == PART) heads.push_back(q);
      absorb(heads, 1'b1);
      rounds++;
    end
    heads.delete();
    for (int v = 0; v < VICTIMS; v++) if (model.cells[v].size() > 0 && model.head_partition(v) != PART) heads.push_back(v);
    if (heads.size() > 0) absorb(heads, 1'b0);
    $display("MEASURE sort: %0d rounds, %0d victim cells in partition %0d", rounds, victim_cells_in_part(), PART);
    for (int v = 0; v < VICTIMS; v++)
      foreach (model.cells[v][k]) if (partition_of(model.cells[v][k]) != PART) fail($sformatf("victim %0d holds cell %h", v, model.cells[v][k]));

    phase("boost");
    admitted0 = model.admitted;
    sent = 0;
    while (sent < BOOST_ROUNDS * VICTIMS) begin
      @(negedge clk);
      while (ing_script.size() < 32 && sent < BOOST_ROUNDS * VICTIMS) begin
        int v;
        int r;
        v = sent % VICTIMS;
        r = sent / VICTIMS;
        for (int p = 0; p < 4; p++)
          ing_script.push_back(make_descriptor(32'h5EED_0000 | v, v, r == 0 && p == 0, r == BOOST_ROUNDS - 1 && p == 3));
        sent++;
      end
    end
    wait_ingress(200);
    if (model.admitted != admitted0) fail("a descriptor was admitted with the buffer full");
    worst = -1000;
    for (int f = FILLER_FIRST; f < QUEUES; f++) if (model.excess_max(f) > worst) worst = model.excess_max(f);
    $display("MEASURE highest filler excess bound %0d", worst);
    worst = 100000;
    for (int v = 0; v < VICTIMS; v++) if (model.excess_min(v) < worst) worst = model.excess_min(v);
    $display("MEASURE lowest victim excess bound %0d", worst);

    phase("evict");
    ingress_range(0, VICTIMS);
    ing_order = ORDER_GROUP;
    one_cell_packets();
    ing_auto = 1'b1;
    reg_write(ADDR_CTRL, 32'h2);
    wait_first_eviction(2000);
    wait_cycles(200);
    evicted0 = model.evicted;
    dropped0 = model.dropped;
    part0 = model.evicted_in_partition[PART];
    start = cycle;
    wait_cycles(RATE_WINDOW);
    span = int'(cycle - start);
    reg_read(ADDR_STATUS, status);
    part_rate = int'((longint'(model.evicted_in_partition[PART] - part0) * 1000) / span);
    $display("MEASURE STATUS free cells %0d at the end of the window, %0d arrivals dropped in it", status[29:16],
             model.dropped - dropped0);
    $display("MEASURE evictions into partition %0d: %0d per kcycle, %0d of %0d", PART, part_rate,
             model.evicted_in_partition[PART] - part0, model.evicted - evicted0);
    if (part_rate < EVICT_PER_KCYCLE_MIN) fail($sformatf("eviction rate into one partition %0d per kcycle", part_rate));
    if ((model.evicted - evicted0) - (model.evicted_in_partition[PART] - part0) > (model.evicted - evicted0) / 50)
      fail("evictions left the partition");

    // Requests for eight queues whose heads lie in the partition, in consecutive cycles every 16 cycles,
    // while every eviction goes there too.
    phase("dequeue_beside_evictions");
    picked.delete();
    for (int v = 0; v < VICTIMS && picked.size() < 8; v++)
      if (model.occ[v] >= 4 && model.head_partition(v) == PART) picked.push_back(v);
    if (picked.size() < 8) fail($sformatf("only %0d victims hold four cells", picked.size()));
    evicted0 = model.evicted;
    dequeued0 = 0;
    foreach (picked[i]) dequeued0 += model.dequeued[picked[i]];
    for (int round = 0; round < 13; round++) begin
      foreach (picked[i]) egr_script.push_back(picked[i]);
      wait_cycles(16);
    end
    wait_egress(1000);
    count = 0;
    foreach (picked[i]) count += model.dequeued[picked[i]];
    $display("MEASURE beside evictions: %0d cells dequeued, %0d evicted", count - dequeued0, model.evicted - evicted0);
    if (count - dequeued0 < 52) fail($sformatf("only %0d of 104 requests found a cell", count - dequeued0));
    protocol_clear();

    // One request every 8 cycles for a queue whose head lies in the partition.
    phase("dequeue_every_8_cycles");
    evicted0 = model.evicted;
    for (int k = 0; k < 60; k++) begin
      for (int n = 0; n < VICTIMS; n++) begin
        int v;
        v = (k + n) % VICTIMS;
        if (model.occ[v] - model.asked[v] > 0 && model.head_partition(v) == PART) begin
          egr_script.push_back(v);
          break;
        end
      end
      wait_cycles(8);
    end
    wait_egress(1000);
    $display("MEASURE evictions beside one request in 8 cycles: %0d", model.evicted - evicted0);
    if (model.evicted - evicted0 < 40) fail($sformatf("only %0d evictions while dequeues ran", model.evicted - evicted0));
    protocol_clear();

    phase("identity");
    ing_auto = 1'b0;
    wait_ingress(200);
    reg_write(ADDR_CTRL, 32'h0);
    wait_evictions_stop(100, 2000);
    quiesce();
    status_identity();
    counters_check();

    // With the buffer full, a few cells circulate through short queues, so a cell is unlinked again soon
    // after its earlier unlink has been released in the same partition.
    phase("recycle");
    for (int i = 0; i < USABLE_CELLS - model.occ_total + 16; i++)
      ing_script.push_back(make_descriptor(rng.next(), FILLER_FIRST, 1'b1, 1'b1));
    wait_ingress(400);
    for (int i = 0; i < 8; i++) egr_script.push_back(FILLER_FIRST);
    wait_egress(400);
    unlinks0 = model.unlinks;
    ingress_range(VICTIMS, FILLER_FIRST - VICTIMS);
    ing_order = ORDER_RANDOM;
    one_cell_packets();
    ing_rate = 300;
    ing_auto = 1'b1;
    egress_range(VICTIMS, FILLER_FIRST - VICTIMS);
    egr_pick = PICK_AVAILABLE;
    egr_rate = 1000;
    egr_auto = 1'b1;
    wait_cycles(RECYCLE_CYCLES);
    quiesce();
    $display("MEASURE recycle: %0d unlinks", model.unlinks - unlinks0);
    if (model.unlinks - unlinks0 < RECYCLE_CYCLES / 8) fail("too few unlinks while recycling");
    status_identity();
    counters_check();

    // Every queue is dequeued until it answers empty, and each queue's counters must then balance.
    phase("drain");
    count = 0;
    while (model.occ_total > 0 && count < 1000) begin
      for (int q = 0; q < QUEUES; q++) if (model.occ[q] > 0) egr_script.push_back(q);
      wait_egress(4000);
      count++;
    end
    for (int q = 0; q < QUEUES; q++) egr_script.push_back(q);
    wait_egress(1000);
    for (int q = 0; q < QUEUES; q++) if (model.occ[q] != 0) fail($sformatf("queue %0d still holds %0d cells", q, model.occ[q]));
    for (int q = 0; q < QUEUES; q++) begin
      logic [31:0] state;
      logic [31:0] enq;
      logic [31:0] deq;
      reg_write(ADDR_QUEUE_SELECT, q);
      reg_read(ADDR_QUEUE_STATE, state);
      if (!state[31]) reg_read(ADDR_QUEUE_STATE, state);
      reg_read(ADDR_QUEUE_ENQUEUED, enq);
      reg_read(ADDR_QUEUE_DEQUEUED, deq);
      if (int'(enq[27:0]) != int'(deq[23:0]) + model.evicted_from[q] || enq[27:0] != model.enqueued[q][27:0])
        fail($sformatf("queue %0d: %0d enqueued, %0d dequeued and %0d evicted", q, enq[27:0], deq[23:0], model.evicted_from[q]));
    end
    status_identity();
    counters_check();
    phase_done();
  endtask

  // REGISTERS
  localparam int SHARE_LOW = 50;
  localparam int SHARE_HIGH = 80;
  localparam int SHARE_CLAMP_QUEUE = 60;

  task automatic share_word(input int q, output logic [31:0] share);
    reg_write(ADDR_QUEUE_SELECT, q);
    reg_read(ADDR_QUEUE_SHARE, share);
  endtask

  localparam logic [11:0] ROW_FLOW = 12'hED0;   // shard 3, row 90, column 0
  localparam int DEEP_FIRST = 121;              // the last seven queues
  localparam int DEEP_QUEUES = 7;
  localparam int DEEP_CELLS = 1100;
  localparam int ROW_COUNTS[8] = '{1, 2, 5, 9, 4, 17, 8, 33};

  task automatic test_registers();
    logic [31:0] share;
    int expected_share;
    int count;
    bit stuck;

    // One queue stays below SHARE_TARGET and one in the upper half of the queues above it. Both fill in the
    // first epoch.
    phase("reset_values");
    for (int i = 0; i < 12; i++) ing_script.push_back(make_descriptor(rng.next(), SHARE_LOW, 1'b1, 1'b1));
    for (int i = 0; i < 300; i++) ing_script.push_back(make_descriptor(rng.next(), SHARE_HIGH, 1'b1, 1'b1));
    wait_ingress(400);
    if (cycle > release_seen + 900) fail("share setup ran late into the first epoch");
    reg_check(ADDR_ID, 32'h514D_0001, 32'hFFFF_FFFF);
    reg_check(12'h001, 32'h514D_0001, 32'hFFFF_FFFF);
    reg_check(ADDR_CTRL, 32'h3, 32'hFFFF_FFFF);
    reg_check(ADDR_STATUS, 32'h1, 32'hC000_FFFF);
    reg_check(ADDR_EVICT_THRESHOLD, 32'd64, 32'hFFFF_FFFF);
    reg_check(ADDR_SHARE_TARGET, 32'd256, 32'hFFFF_FFFF);
    reg_check(ADDR_SHARE_CONFIG, 32'h0040_0A03, 32'hFFFF_FFFF);
    reg_check(ADDR_QUEUE_SELECT, 32'h0, 32'hFFFF_FFFF);
    reg_check(ADDR_QUEUE_STATE, 32'h0, 32'hFFFF_FFFF);
    reg_check(ADDR_QUEUE_ENQUEUED, 32'h0, 32'hFFFF_FFFF);
    reg_check(ADDR_QUEUE_DEQUEUED, 32'h0, 32'hFFFF_FFFF);
    reg_check(ADDR_QUEUE_SHARE, 32'h0, 32'hFFFF_FFFF);
    reg_check(ADDR_FLOW_SELECT, 32'h0, 32'hFFFF_FFFF);
    reg_check(ADDR_FLOW_COUNT, 32'h0, 32'hFFFF_FFFF);
    reg_check(ADDR_DROPPED, 32'h0, 32'hFFFF_FFFF);
    reg_check(ADDR_EVICTED, 32'h0, 32'hFFFF_FFFF);
    reg_check(12'h040, 32'h0, 32'hFFFF_FFFF);
    reg_check(12'hFFC, 32'h0, 32'hFFFF_FFFF);

    // One arrival in each later epoch updates the share once, from the occupancy it meets.
    phase("share_epoch_1");
    while (cycle < release_seen + 1024 + 200) @(negedge clk);
    ing_script.push_back(make_descriptor(rng.next(), SHARE_LOW, 1'b1, 1'b1));
    ing_script.push_back(make_descriptor(rng.next(), SHARE_HIGH, 1'b1, 1'b1));
    wait_ingress(100);
    share_word(SHARE_LOW, share);
    expected_share = SHARE_INIT + ((256 - 12) >>> 3);
    if (share != {12'h0, 4'd1, 16'(expected_share)})
      fail($sformatf("queue %0d share word %h, expected share %0d in epoch 1", SHARE_LOW, share, expected_share));
    share_word(SHARE_HIGH, share);
    expected_share = SHARE_INIT + ((256 - 300) >>> 3);
    if (share != {12'h0, 4'd1, 16'(expected_share)})
      fail($sformatf("queue %0d share word %h, expected share %0d in epoch 1", SHARE_HIGH, share, expected_share));
    if (cycle > release_seen + 2048 - 100) fail("epoch 1 share reads ran into epoch 2");

    phase("share_epoch_2");
    while (cycle < release_seen + 2048 + 200) @(negedge clk);
    ing_script.push_back(make_descriptor(rng.next(), SHARE_LOW, 1'b1, 1'b1));
    wait_ingress(100);
    share_word(SHARE_LOW, share);
    expected_share = SHARE_INIT + ((256 - 12) >>> 3) + ((256 - 13) >>> 3);
    if (share != {12'h0, 4'd2, 16'(expected_share)})
      fail($sformatf("queue %0d share word %h, expected share %0d in epoch 2", SHARE_LOW, share, expected_share));
    check_queue(SHARE_LOW);
    check_queue(SHARE_HIGH);

    phase("read_write");
    reg_write(ADDR_CTRL, 32'hFFFF_FFFF);
    reg_check(ADDR_CTRL, 32'h3, 32'h3);
    reg_write(ADDR_CTRL, 32'h1);
    reg_check(ADDR_CTRL, 32'h1, 32'h3);
    reg_write(ADDR_EVICT_THRESHOLD, 32'hFFFF_FFFF);
    reg_check(ADDR_EVICT_THRESHOLD, 32'h3FFF, 32'h3FFF);
    reg_write(ADDR_EVICT_THRESHOLD, 32'h1234);
    reg_check(ADDR_EVICT_THRESHOLD, 32'h1234, 32'h3FFF);
    reg_write(ADDR_EVICT_THRESHOLD, 32'd64);
    reg_write(ADDR_CTRL, 32'h3);
    reg_write(ADDR_SHARE_TARGET, 32'hFFFF_FFFF);
    reg_check(ADDR_SHARE_TARGET, 32'h1FFF, 32'h1FFF);
    reg_write(ADDR_SHARE_TARGET, 32'd256);
    reg_write(ADDR_SHARE_CONFIG, 32'hFFFF_FFFF);
    reg_check(ADDR_SHARE_CONFIG, 32'hFFFF_0F0F, 32'hFFFF_0F0F);
    reg_write(ADDR_SHARE_CONFIG, 32'h0040_0A03);
    reg_write(ADDR_ID, 32'h0);
    reg_check(ADDR_ID, 32'h514D_0001, 32'hFFFF_FFFF);
    reg_write(ADDR_ADMITTED, 32'h0);
    reg_check(ADDR_ADMITTED, model.admitted, 32'hFFFF_FFFF);
    reg_write(12'h040, 32'hFFFF_FFFF);
    reg_check(12'h040, 32'h0, 32'hFFFF_FFFF);

    // A request beyond the credits is lost and sets the overflow bit, which a write of one clears. Requests
    // for one queue leave the buffer one unlink loop apart, so two cycles after a credit comes back and is
    // spent the buffer is full.
    phase("overflow");
    for (int i = 0; i < 24; i++) egr_script.push_back(SHARE_HIGH);
    while (egr_script.size() > 4) @(negedge clk);
    stuck = 1'b1;
    for (int n = 0; n < 100 && stuck; n++) begin
      @(negedge clk);
      if (credits == 0 && cycle == credit_last + 2) begin
        egr_force.push_back(SHARE_HIGH);
        stuck = 1'b0;
      end
    end
    if (stuck) fail("request buffer never filled");
    wait_egress(1000);
    wait_cycles(40);
    if (credits != CREDITS) fail($sformatf("egress holds %0d credits after a lost request", credits));
    reg_check(ADDR_STATUS, 32'h5, 32'h7);
    reg_write(ADDR_STATUS, 32'h4);
    reg_check(ADDR_STATUS, 32'h1, 32'h7);
    reg_write(ADDR_STATUS, 32'h3);
    reg_check(ADDR_STATUS, 32'h1, 32'h7);

    // Sixteen groups of one flow give it a count of exactly sixteen.
    phase("flow_count");
    while (model.takes % 4 != 0) begin
      ing_script.push_back(make_descriptor(rng.next(), 52, 1'b1, 1'b1));
      wait_ingress(100);
    end
    for (int i = 0; i < 64; i++) ing_script.push_back(make_descriptor(32'hCAFE_0123, 52, 1'b1, 1'b1));
    wait_ingress(200);
    wait_cycles(40);
    read_flow(12'h123, count);
    model.check_flow_count(12'h123, count);
    if (count != 16) fail($sformatf("FLOW_COUNT of a flow with 16 samples reads %0d", count));

    // One row of shard 3 with a different count in each column, read from the macro with traffic quiet.
    // Column 1 holds the only count with bit 1 set.
    phase("flow_row");
    for (int g = 0; g < 33; g++)
      for (int k = 0; k < 8; k++)
        if (g < ROW_COUNTS[k]) repeat (4) ing_script.push_back(make_descriptor({20'hF10A5, ROW_FLOW | 12'(k)}, 53, 1'b1, 1'b1));
    wait_ingress(600);
    wait_cycles(40);
    for (int k = 0; k < 8; k++) begin
      int again;
      read_flow(ROW_FLOW | k, count);
      read_flow(ROW_FLOW | k, again);
      if (again > count) count = again;
      model.check_flow_count(ROW_FLOW | k, count);
      if (count < ROW_COUNTS[k]) fail($sformatf("FLOW_COUNT of column %0d in shard 3 reads %0d, below its %0d groups", k, count, ROW_COUNTS[k]));
    end

    // With a gain shift of 0 and a target of 8191 each update adds about 8,190, so the share reaches its
    // upper clamp after eight epochs of 16 cycles.
    phase("share_clamp");
    reg_write(ADDR_SHARE_TARGET, 8191);
    reg_write(ADDR_SHARE_CONFIG, 32'h0040_0400);
    for (int i = 0; i < 40; i++) begin
      one_cell(SHARE_CLAMP_QUEUE);
      wait_cycles(12);
    end
    wait_ingress(100);
    reg_write(ADDR_SHARE_CONFIG, 32'h0040_0A03);
    reg_write(ADDR_SHARE_TARGET, 256);
    share_word(SHARE_CLAMP_QUEUE, share);
    if (share[15:0] != 16'hFFFF) fail($sformatf("queue %0d share %0d, expected the clamp at 65535", SHARE_CLAMP_QUEUE, share[15:0]));

    phase("traffic");
    ingress_range(0, 8);
    ing_order = ORDER_RANDOM;
    ing_flow_mode = FLOW_PACKET;
    ing_packet_max = 3;
    ing_rate = 1000;
    ing_auto = 1'b1;
    egress_range(0, 8);
    egr_pick = PICK_AVAILABLE;
    egr_rate = 500;
    egr_auto = 1'b1;
    wait_cycles(600);
    quiesce();
    for (int q = 0; q < 4; q++) check_queue(q);

    // Each deep queue passes 1,024 cells, so that QUEUE_STATE reads its occupancy with bit 10 set. The
    // core reset empties the buffer first, and AFD and eviction are off, so every cell is admitted.
    phase("deep_queues");
    core_reset_pulse();
    reg_write(ADDR_CTRL, 32'h0);
    ingress_range(DEEP_FIRST, DEEP_QUEUES);
    ing_order = ORDER_CELL;
    one_cell_packets();
    ing_rate = 1000;
    ing_auto = 1'b1;
    while (model.takes < DEEP_QUEUES * DEEP_CELLS) @(negedge clk);
    ing_auto = 1'b0;
    wait_ingress(200);
    for (int q = DEEP_FIRST; q < DEEP_FIRST + DEEP_QUEUES; q++) begin
      if (model.occ[q] < 1024) fail($sformatf("deep queue %0d holds only %0d cells", q, model.occ[q]));
      check_queue(q);
    end

    phase("identity");
    status_identity();
    counters_check();
    phase_done();
  endtask

  // UNLINK CASES FROM THE PROTOCOL MODELS
  // Each phase plays one counterexample of the protocol models, named after its case in tests/cases.
  function automatic logic [15:0] empty_code(input int q);
    return {3'b111, 6'd0, 7'(q)};
  endfunction

  task automatic wait_taken();
    int n;
    n = 0;
    while (ing_script.size() > 0 || held) begin
      @(negedge clk);
      n++;
      if (n > 200) begin
        fail("descriptors not taken in time");
        return;
      end
    end
  endtask

  task automatic one_cell(input int q);
    ing_script.push_back(make_descriptor(rng.next(), q, 1'b1, 1'b1));
  endtask

  task automatic expect_answer(input int index, input logic [15:0] expected, input string what);
    if (index >= answers.size()) fail($sformatf("%s: answer %0d missing", what, index));
    else if (answers[index] != expected) fail($sformatf("%s: answer %0d is %h, expected %h", what, index, answers[index], expected));
  endtask

  function automatic logic [15:0] admitted_cell(input int index);
    if (index >= admissions.size() || !admissions[index][23]) return 16'hFFFF;
    return admissions[index][15:0];
  endfunction

  task automatic protocol_clear();
    logic [31:0] data;
    reg_read(ADDR_STATUS, data);
    if (data[1]) fail($sformatf("STATUS protocol error set in phase %s", phase_name));
  endtask

  task automatic test_unlink_cases();
    int unsigned dequeued_before[QUEUES];
    int deep[QUEUES];
    int a0;
    int n0;
    int grants0;
    int count;
    logic [15:0] cells[$];
    logic [31:0] state;
    logic [31:0] enq;
    logic [31:0] deq;
    logic [31:0] share;

    // The first unlinks after the sweep name the cells that the tracker entries held before the reset.
    phase("first_unlinks");
    reg_write(ADDR_CTRL, 32'h0);
    for (int q = 0; q < 4; q++) one_cell(q);
    wait_ingress(200);
    for (int q = 0; q < 4; q++) egr_script.push_back(q);
    wait_egress(200);
    protocol_clear();

    phase("back_to_back_admission");
    a0 = admissions.size();
    for (int i = 0; i < 4; i++) one_cell(9);
    wait_taken();
    for (int i = 0; i < 4; i++) one_cell(9);
    wait_ingress(200);
    cells.delete();
    for (int i = 0; i < 8; i++) begin
      if (admitted_cell(a0 + i) == 16'hFFFF) fail($sformatf("descriptor %0d for queue 9 not admitted", i));
      foreach (cells[k]) if (cells[k] == admitted_cell(a0 + i)) fail($sformatf("cell %h given twice to queue 9", cells[k]));
      cells.push_back(admitted_cell(a0 + i));
    end
    n0 = answers.size();
    for (int i = 0; i < 9; i++) egr_script.push_back(9);
    wait_egress(400);
    for (int i = 0; i < 8; i++) expect_answer(n0 + i, cells[i], "back-to-back admissions");
    expect_answer(n0 + 8, empty_code(9), "back-to-back admissions");
    check_queue(9);
    status_identity();

    // The second time the requests reach the pins in the cycle after the fifth ing_adm pulse.
    phase("back_to_back_dequeue");
    for (int pass = 0; pass < 2; pass++) begin
      a0 = admissions.size();
      n0 = answers.size();
      if (pass == 1) begin
        trigger_queue = 17;
        trigger_skip = 4;
        for (int i = 0; i < 5; i++) trigger_req.push_back(17);
        for (int i = 0; i < 2; i++) trigger_req.push_back(18);
      end
      for (int i = 0; i < 5; i++) one_cell(17);
      wait_ingress(200);
      if (pass == 0) begin
        for (int i = 0; i < 5; i++) egr_script.push_back(17);
        for (int i = 0; i < 2; i++) egr_script.push_back(18);
      end
      wait_cycles(2);
      wait_egress(400);
      for (int i = 0; i < 5; i++) expect_answer(n0 + i, admitted_cell(a0 + i), "back-to-back dequeues");
      for (int i = 5; i < 7; i++) expect_answer(n0 + i, empty_code(18), "back-to-back dequeues");
    end
    if (model.spacing_pairs == 0) fail("no back-to-back pair measured");
    protocol_clear();

    // The request comes d cycles after the descriptor is taken, and the second cell right after the
    // first ing_adm pulse, so the unlink meets the link write of the admission at every offset.
    phase("first_cell_dequeued_at_once");
    for (int d = 0; d <= 16; d++) begin
      int q;
      int filled;
      q = 32 + d % 16;
      a0 = admissions.size();
      n0 = answers.size();
      trigger_queue = q;
      trigger_skip = 0;
      trigger_desc.push_back(make_descriptor(rng.next(), q, 1'b1, 1'b1));
      one_cell(q);
      repeat (d) @(negedge clk);
      egr_script.push_back(q);
      while (trigger_queue >= 0) @(negedge clk);
      trigger_queue = q;
      trigger_req.push_back(q);
      trigger_req.push_back(q);
      wait_ingress(200);
      wait_cycles(2);
      wait_egress(400);
      trigger_queue = -1;
      trigger_req.delete();
      while (model.occ[q] > 0) begin
        egr_script.push_back(q);
        wait_egress(400);
      end
      egr_script.push_back(q);
      wait_egress(400);
      filled = 0;
      for (int i = n0; i < answers.size(); i++) begin
        if (answers[i] == empty_code(q)) continue;
        if (filled < 2 && answers[i] != admitted_cell(a0 + filled))
          fail($sformatf("offset %0d: answer %h, expected cell %h", d, answers[i], admitted_cell(a0 + filled)));
        filled++;
      end
      if (filled != 2) fail($sformatf("offset %0d: %0d cells answered of 2 admitted", d, filled));
      expect_answer(answers.size() - 1, empty_code(q), "closing request");
    end
    protocol_clear();

    phase("request_order_behind_busy_queue");
    a0 = admissions.size();
    for (int i = 0; i < 2; i++) one_cell(40);
    wait_ingress(200);
    n0 = answers.size();
    grants0 = grants;
    egr_script.push_back(40);
    egr_script.push_back(40);
    egr_script.push_back(41);
    egr_script.push_back(40);
    egr_script.push_back(41);
    wait_egress(400);
    wait_cycles(20);
    expect_answer(n0, admitted_cell(a0), "requests behind a busy queue");
    expect_answer(n0 + 1, admitted_cell(a0 + 1), "requests behind a busy queue");
    expect_answer(n0 + 2, empty_code(41), "requests behind a busy queue");
    expect_answer(n0 + 3, empty_code(40), "requests behind a busy queue");
    expect_answer(n0 + 4, empty_code(41), "requests behind a busy queue");
    if (answers.size() != n0 + 5) fail($sformatf("%0d answers to 5 requests", answers.size() - n0));
    if (grants - grants0 != 5) fail($sformatf("%0d credits returned for 5 requests", grants - grants0));

    // Every admission of queue 50 is followed by three requests for it while eviction runs all along.
    phase("eviction_of_emptied_queue");
    reg_write(ADDR_EVICT_THRESHOLD, 8000);
    reg_write(ADDR_CTRL, 32'h2);
    trigger_queue = 50;
    trigger_repeat = 1'b1;
    for (int i = 0; i < 3; i++) trigger_req.push_back(50);
    fork
      for (int t = 0; t < 4000; t++) begin
        @(negedge clk);
        if (t % 16 == 0) one_cell(50);
        if (t % 64 >= 3 && t % 64 < 23) one_cell(51 + t % 64 - 3);
      end
      for (int k = 0; k < 12; k++) begin
        wait_cycles(200);
        read_queue(50, state, enq, deq, share);
        if (state[12:0] > 1) fail($sformatf("queue 50 holds %0d cells", state[12:0]));
      end
    join
    wait_ingress(400);
    trigger_repeat = 1'b0;
    trigger_queue = -1;
    trigger_req.delete();
    reg_write(ADDR_CTRL, 32'h0);
    reg_write(ADDR_EVICT_THRESHOLD, 64);
    $display("MEASURE queue 50: %0d dequeued, %0d evicted, %0d empty answers", model.dequeued[50], model.evicted_from[50],
             model.empties);
    if (model.dequeued[50] < 100) fail($sformatf("queue 50 dequeued only %0d times", model.dequeued[50]));
    quiesce();
    for (int q = 50; q <= 70; q++) while (model.occ[q] > 0) begin
      for (int i = 0; i < model.occ[q]; i++) egr_script.push_back(q);
      wait_egress(2000);
    end
    protocol_clear();

    // Every queue from 64 up holds the cells of its own sample groups while those samples retire, so
    // each of them sees shadow decrements alone, with no admission or unlink in the same cycle. Queues
    // 76 to 83 hold 300 cells, so that an occupancy above eight bits meets them too.
    phase("retire_with_cells");
    while (model.takes % 4 != 0) begin
      one_cell(0);
      wait_ingress(100);
    end
    count = model.groups;
    for (int q = 64; q < QUEUES; q++) begin
      deep[q] = (q >= 76 && q < 84) ? 300 : 4;
      for (int i = 0; i < deep[q]; i++) one_cell(q);
      count += deep[q] / 4;
    end
    wait_ingress(4000);
    ingress_range(0, 8);
    ing_order = ORDER_CELL;
    one_cell_packets();
    ing_rate = 1000;
    ing_auto = 1'b1;
    egress_range(0, 8);
    egr_pick = PICK_AVAILABLE;
    egr_rate = 1000;
    egr_auto = 1'b1;
    while (model.groups < count + SHADOW_DEPTH + 8) @(negedge clk);
    quiesce();
    for (int q = 64; q < 68; q++) check_queue(q);
    for (int q = 76; q < 84; q++) check_queue(q);
    for (int q = 64; q < QUEUES; q++) dequeued_before[q] = model.dequeued[q];
    for (int i = 0; i <= 300; i++)
      for (int q = 64; q < QUEUES; q++) if (i <= deep[q]) egr_script.push_back(q);
    wait_egress(8000);
    for (int q = 64; q < QUEUES; q++)
      if (model.dequeued[q] - dequeued_before[q] != deep[q])
        fail($sformatf("queue %0d gave %0d of its %0d cells", q, model.dequeued[q] - dequeued_before[q], deep[q]));

    phase("identity");
    quiesce();
    status_identity();
    counters_check();
    phase_done();
  endtask

  // FREE SUPPLY
  // With AFD off, every arrival must be admitted while a free cell remains, wherever the free cells lie.
  // The model judges these runs against every cell that has been free for RECYCLE_WINDOW cycles or more.
  localparam int SUPPLY_MACRO = 9;               // pointer bits 12:9, macro 1 of partition 2
  localparam int SUPPLY_VICTIMS = 16;            // queues 0 to 15, one in each search group
  localparam int SUPPLY_FILLERS = QUEUES - SUPPLY_VICTIMS;
  localparam int SUPPLY_TARGET = 369;
  localparam int SUPPLY_WINDOW = 300;
  localparam int FILL_QUEUES = 126;
  localparam int FILL_PASSES = 4;
  localparam int DRAIN_TO = 4000;

  int supply_turn = 0;
  int sort_macro = SUPPLY_MACRO;

  function automatic bit in_supply_macro(input logic [15:0] pointer);
    return int'(pointer[12:9]) == sort_macro;
  endfunction

  function automatic int victim_total();
    int n;
    n = 0;
    for (int v = 0; v < SUPPLY_VICTIMS; v++) n += model.occ[v];
    return n;
  endfunction

  // one arrival a cycle, each for a queue drawn from first to first + count - 1
  task automatic offer_cells(input int cells, input int first, input int count);
    int sent;
    sent = 0;
    while (sent < cells) begin
      @(negedge clk);
      while (ing_script.size() < 32 && sent < cells) begin
        one_cell(first + rng.below(count));
        sent++;
      end
    end
    wait_ingress(200);
  endtask

  // Arrivals in turn, at most one every gap cycles and never more than the cells surely free, until the
  // requests are answered and the buffer is full. A dropped arrival leaves its cell free, so it is offered
  // again.
  task automatic top_up(input int first, input int count, input int gap, input int limit);
    int n;
    n = 0;
    while ((model.occ_total < USABLE_CELLS || egr_script.size() > 0 || model.requests.size() > 0) && n < limit) begin
      @(negedge clk);
      n++;
      if (n % gap == 0 && model.free_settled() > ing_script.size() + model.arrivals.size()) begin
        one_cell(first + supply_turn % count);
        supply_turn++;
      end
    end
    wait_ingress(200);
    if (model.occ_total != USABLE_CELLS)
      fail($sformatf("buffer not full after %0d cycles, %0d cells free", n, USABLE_CELLS - model.occ_total));
  endtask

  // Requests for the head cells of every filler, either up to its first cell in the macro or those in the
  // macro, sent in turn across the fillers so that no request waits on an unlink of its own queue.
  function automatic void plan_heads(input bit in_macro);
    int run[QUEUES];
    int longest;
    longest = 0;
    for (int f = SUPPLY_VICTIMS; f < QUEUES; f++) begin
      bit reached;
      run[f] = 0;
      reached = 1'b0;
      foreach (model.cells[f][k]) begin
        if (in_supply_macro(model.cells[f][k]) != in_macro) begin
          reached = 1'b1;
          break;
        end
        run[f]++;
      end
      if (!in_macro && !reached) run[f] = 0;
      if (run[f] > longest) longest = run[f];
    end
    for (int r = 0; r < longest; r++)
      for (int f = SUPPLY_VICTIMS; f < QUEUES; f++) if (run[f] > r) egr_script.push_back(f);
  endfunction

  // Fills the buffer over the fillers and gathers cells of the sort macro in the victims until they hold
  // target cells. The buffer is full at the end, and every victim cell lies in the macro.
  task automatic sort_victims(input int target);
    int rounds;
    int outside;

    phase("fill");
    reg_write(ADDR_CTRL, 32'h0);
    top_up(SUPPLY_VICTIMS, SUPPLY_FILLERS, 1, 12000);

    // Filler heads outside the macro go back to the fillers, so that every filler then has its head in
    // the macro, and those heads go to the victims. The buffer is full, so the cell freed before a victim
    // arrival is the only free one, and the victim takes it as its new spare and hands it out at its next
    // arrival. Victim arrivals are spaced four cycles apart, because every free cell then lies in one free
    // list and the setup must not depend on how fast that list is drained.
    phase("sort");
    rounds = 0;
    while (victim_total() < target && rounds < 16) begin
      plan_heads(1'b0);
      top_up(SUPPLY_VICTIMS, SUPPLY_FILLERS, 1, 8000);
      plan_heads(1'b1);
      top_up(0, SUPPLY_VICTIMS, 4, 4000);
      rounds++;
    end
    $display("MEASURE sort: %0d rounds, victims hold %0d cells", rounds, victim_total());
    if (victim_total() < target) fail($sformatf("victims hold only %0d cells after the sort", victim_total()));

    // The first cell of each victim is the spare that it held before the sort.
    phase("victim_heads");
    for (int v = 0; v < SUPPLY_VICTIMS; v++) egr_script.push_back(v);
    top_up(SUPPLY_VICTIMS, SUPPLY_FILLERS, 1, 2000);
    outside = 0;
    for (int v = 0; v < SUPPLY_VICTIMS; v++)
      foreach (model.cells[v][k]) if (!in_supply_macro(model.cells[v][k])) outside++;
    if (outside > 0) fail($sformatf("victims hold %0d cells outside macro %0d", outside, sort_macro));
  endtask

  task automatic test_free_supply_macro();
    int in_macro;
    int unsigned admitted0;
    int unsigned dropped0;
    int unsigned unlinks0;
    int n0;
    logic [31:0] status;

    sort_victims(SUPPLY_TARGET);

    // Each cycle the egress asks for the next victim with no request outstanding, and the ingress offers
    // one arrival to the next filler. Every unlink then reads the macro, and every freed cell goes back to
    // its free list.
    phase("window");
    n0 = answers.size();
    admitted0 = model.admitted;
    dropped0 = model.dropped;
    unlinks0 = model.unlinks;
    egress_range(0, SUPPLY_VICTIMS);
    egr_pick = PICK_IDLE;
    egr_rate = 1000;
    egr_auto = 1'b1;
    ingress_range(SUPPLY_VICTIMS, SUPPLY_FILLERS);
    ing_order = ORDER_CELL;
    one_cell_packets();
    ing_rate = 1000;
    ing_auto = 1'b1;
    wait_cycles(SUPPLY_WINDOW);
    stop_traffic();
    reg_read(ADDR_STATUS, status);
    wait_ingress(200);
    wait_egress(1000);
    in_macro = 0;
    for (int i = n0; i < answers.size(); i++) if (answers[i][15:13] == 0 && in_supply_macro(answers[i])) in_macro++;
    $display("MEASURE window of %0d cycles: %0d cells unlinked, %0d of them in macro %0d, %0d admitted, %0d dropped, STATUS free cells %0d",
             SUPPLY_WINDOW, model.unlinks - unlinks0, in_macro, SUPPLY_MACRO, model.admitted - admitted0,
             model.dropped - dropped0, status[29:16]);
    if (in_macro < SUPPLY_WINDOW * 3 / 4)
      fail($sformatf("only %0d cells of macro %0d unlinked in the window, too few to hold its read port", in_macro, SUPPLY_MACRO));

    phase("identity");
    quiesce();
    status_identity();
    counters_check();
    phase_done();
  endtask

  // Each pass fills the buffer at one arrival a cycle up to one free cell, and the buffer is drained round
  // robin between passes. The queues are drawn at random, so the free lists are left uneven and the last
  // free cells of a refill lie in a few of them.
  task automatic test_free_supply_fill();
    int unsigned dropped0;
    int offered;
    string name;

    phase("config");
    reg_write(ADDR_CTRL, 32'h0);
    wait_cycles(8);

    for (int pass = 0; pass <= FILL_PASSES; pass++) begin
      name = pass == 0 ? "fill" : $sformatf("refill_%0d", pass);
      phase(name);
      dropped0 = model.dropped;
      offered = USABLE_CELLS - 1 - model.occ_total;
      offer_cells(offered, 0, FILL_QUEUES);
      $display("MEASURE %s: %0d offered, %0d dropped, %0d cells free", name, offered, model.dropped - dropped0,
               USABLE_CELLS - model.occ_total);
      if (pass < FILL_PASSES) begin
        egress_range(0, FILL_QUEUES);
        egr_pick = PICK_AVAILABLE;
        egr_rate = 1000;
        egr_auto = 1'b1;
        while (model.occ_total > DRAIN_TO) @(negedge clk);
        egr_auto = 1'b0;
        wait_egress(1000);
      end
    end

    phase("identity");
    quiesce();
    status_identity();
    counters_check();
    phase_done();
  endtask

  // ONE MACRO'S PORTS HELD
  // The runs below gather the free cells in macro 2 of partition 3, the partition that the pool picks last
  // among equals. Each is set up from the sort above with the victims' cells dequeued, so that every free
  // cell then lies in that macro.
  localparam int LINK_MACRO = 14;                // pointer bits 12:9
  localparam int LINKS_TARGET = 410;
  localparam int LINKS_ROUNDS = 3;
  localparam int OUTAGE_KEEP = 4;                // victim cells left for the walker
  localparam int OUTAGE_LEAD = 48;
  localparam int OUTAGE_WINDOW = 64;
  localparam int EMPTY_FREE = 32;
  localparam int EMPTY_HIGH = 25;
  localparam int EMPTY_LOW = 21;
  localparam int EMPTY_STEP = 1600;

  // Requests for the first wanted[q] cells of each queue, sent in turn across the queues.
  function automatic void request_in_turn(input int wanted[QUEUES]);
    int longest;
    longest = 0;
    for (int q = 0; q < QUEUES; q++) if (wanted[q] > longest) longest = wanted[q];
    for (int r = 0; r < longest; r++)
      for (int q = 0; q < QUEUES; q++) if (wanted[q] > r) egr_script.push_back(q);
  endfunction

  // Dequeues all but keep cells of every victim and waits until the freed cells count as settled.
  task automatic free_victims(input int keep);
    int wanted[QUEUES];
    for (int q = 0; q < QUEUES; q++) wanted[q] = 0;
    for (int v = 0; v < SUPPLY_VICTIMS; v++) wanted[v] = model.occ[v] > keep ? model.occ[v] - keep : 0;
    request_in_turn(wanted);
    wait_egress(4000);
    wait_cycles(RECYCLE_WINDOW + 16);
  endtask

  // An admitted cell is the old spare, whose link the admission writes.
  function automatic int links_in_macro(input int from);
    int n;
    n = 0;
    for (int i = from; i < admissions.size(); i++) if (admissions[i][23] && in_supply_macro(admissions[i][15:0])) n++;
    return n;
  endfunction

  function automatic int unlinks_in_macro(input int from);
    int n;
    n = 0;
    for (int i = from; i < answers.size(); i++) if (answers[i][15:13] == 0 && in_supply_macro(answers[i])) n++;
    return n;
  endfunction

  // Every queue gets two head cells and its spare in the macro, and the other partitions fill the pool.
  // Arrivals and dequeues then go over the 128 queues in turn, so the link writes hold the macro's write
  // port while every unlink frees a cell of it, and its push queue drains only through the pool's takes.
  task automatic test_free_supply_links();
    int wanted[QUEUES];
    int misplaced;
    int a0;
    int n0;
    int links;
    int unlinked;
    logic [31:0] status;

    sort_macro = LINK_MACRO;
    sort_victims(LINKS_TARGET);

    phase("free_macro");
    free_victims(0);
    if (model.free_settled() < 3 * QUEUES)
      fail($sformatf("only %0d settled free cells in macro %0d, the spares need %0d", model.free_settled(), sort_macro,
                     3 * QUEUES));

    // Three arrivals a queue, each of which takes its new spare from the macro.
    phase("spares");
    for (int r = 0; r < 3; r++)
      for (int q = 0; q < QUEUES; q++) one_cell(q);
    wait_ingress(1000);

    // Every cell ahead of the last two goes, which frees cells of all four partitions.
    phase("older_cells");
    for (int q = 0; q < QUEUES; q++) wanted[q] = model.occ[q] > 2 ? model.occ[q] - 2 : 0;
    request_in_turn(wanted);
    wait_egress(12000);
    wait_cycles(100);
    misplaced = 0;
    for (int q = 0; q < QUEUES; q++) begin
      if (model.cells[q].size() != 2) misplaced++;
      else if (!in_supply_macro(model.cells[q][0]) || !in_supply_macro(model.cells[q][1])) misplaced++;
    end
    if (misplaced > 0) fail($sformatf("%0d queues do not hold exactly two cells of macro %0d", misplaced, sort_macro));

    phase("window");
    a0 = admissions.size();
    n0 = answers.size();
    ing_turn = 0;
    ingress_range(0, QUEUES);
    ing_order = ORDER_CELL;
    one_cell_packets();
    ing_rate = 1000;
    egr_turn = 0;
    egress_range(0, QUEUES);
    egr_pick = PICK_ANY;
    egr_rate = 1000;
    ing_auto = 1'b1;
    egr_auto = 1'b1;
    wait_cycles(LINKS_ROUNDS * QUEUES);
    stop_traffic();
    reg_read(ADDR_STATUS, status);
    wait_ingress(200);
    wait_egress(2000);

    links = links_in_macro(a0);
    unlinked = unlinks_in_macro(n0);
    $display("MEASURE window of %0d cycles: %0d link writes and %0d unlinks in macro %0d, STATUS %h",
             LINKS_ROUNDS * QUEUES, links, unlinked, sort_macro, status);
    if (links < QUEUES || unlinked < 2 * QUEUES)
      fail($sformatf("only %0d link writes and %0d unlinks in macro %0d, too few to hold its ports", links, unlinked,
                     sort_macro));

    phase("identity");
    quiesce();
    status_identity();
    counters_check();
    phase_done();
  endtask

  // The macro holds every free cell, all settled, and arrivals take one a cycle. The dequeues then read
  // victim heads in the macro in every cycle, so its free lists cannot be popped until the first cell
  // that the walker freed comes back, and the pool alone must feed the arrivals meanwhile.
  task automatic test_free_supply_outage();
    int n0;
    int unsigned admitted0;
    int unsigned dropped0;
    int settled;
    int unlinked;

    sort_macro = LINK_MACRO;
    sort_victims(SUPPLY_TARGET);

    phase("free_macro");
    free_victims(OUTAGE_KEEP);
    settled = model.free_settled();

    phase("outage");
    admitted0 = model.admitted;
    dropped0 = model.dropped;
    ingress_range(SUPPLY_VICTIMS, SUPPLY_FILLERS);
    ing_order = ORDER_CELL;
    one_cell_packets();
    ing_rate = 1000;
    ing_auto = 1'b1;
    wait_cycles(OUTAGE_LEAD);
    n0 = answers.size();
    egress_range(0, SUPPLY_VICTIMS);
    egr_pick = PICK_IDLE;
    egr_rate = 1000;
    egr_auto = 1'b1;
    wait_cycles(OUTAGE_WINDOW);
    stop_traffic();
    wait_ingress(200);
    wait_egress(1000);
    unlinked = unlinks_in_macro(n0);
    $display("MEASURE %0d settled free cells in macro %0d, %0d unlinks from it in %0d cycles, %0d admitted, %0d dropped",
             settled, sort_macro, unlinked, OUTAGE_WINDOW, model.admitted - admitted0, model.dropped - dropped0);
    if (unlinked < OUTAGE_WINDOW - 8)
      fail($sformatf("only %0d unlinks from macro %0d in %0d cycles, too few to hold its read port", unlinked, sort_macro,
                     OUTAGE_WINDOW));

    phase("identity");
    quiesce();
    status_identity();
    counters_check();
    phase_done();
  endtask

  // Only victim cells move, all in the macro. Arrivals and dequeues of the victims come at random, steered
  // towards 25 to 21 free cells. With the pool's 24 slots nearly full, the macro's sub-lists then hold only
  // a few cells, and the last cell of a sub-list is often popped while a released cell is pushed into it
  // before the pop's link word is back. The buffer is then filled, which hands out every free pointer once.
  task automatic test_free_supply_empty();
    int wanted[QUEUES];
    int free_now;
    int n0;
    int unlinked;
    int unsigned admitted0;
    int unsigned dropped0;

    sort_macro = LINK_MACRO;
    sort_victims(SUPPLY_TARGET);

    phase("free_macro");
    for (int q = 0; q < QUEUES; q++) wanted[q] = q < SUPPLY_VICTIMS ? EMPTY_FREE / SUPPLY_VICTIMS : 0;
    request_in_turn(wanted);
    wait_egress(1000);
    wait_cycles(RECYCLE_WINDOW + 16);

    phase("near_empty");
    n0 = answers.size();
    admitted0 = model.admitted;
    dropped0 = model.dropped;
    ingress_range(0, SUPPLY_VICTIMS);
    ing_order = ORDER_RANDOM;
    one_cell_packets();
    egress_range(0, SUPPLY_VICTIMS);
    egr_pick = PICK_IDLE;
    ing_auto = 1'b1;
    egr_auto = 1'b1;
    for (int target = EMPTY_HIGH; target >= EMPTY_LOW; target--) begin
      repeat (EMPTY_STEP) begin
        free_now = USABLE_CELLS - model.occ_total - model.arrivals.size();
        ing_rate = free_now > target ? 700 : 300;
        egr_rate = free_now > target ? 300 : 700;
        @(negedge clk);
      end
    end
    stop_traffic();
    wait_ingress(200);
    wait_egress(1000);
    unlinked = unlinks_in_macro(n0);
    $display("MEASURE %0d cycles: %0d admitted, %0d dropped, %0d unlinks in macro %0d",
             (EMPTY_HIGH - EMPTY_LOW + 1) * EMPTY_STEP, model.admitted - admitted0, model.dropped - dropped0, unlinked,
             sort_macro);
    if (unlinked < (EMPTY_HIGH - EMPTY_LOW + 1) * EMPTY_STEP / 3)
      fail($sformatf("only %0d unlinks from macro %0d, too few to keep its free list moving", unlinked, sort_macro));

    phase("refill");
    wait_cycles(RECYCLE_WINDOW + 16);
    top_up(SUPPLY_VICTIMS, SUPPLY_FILLERS, 1, 2000);

    phase("identity");
    quiesce();
    status_identity();
    counters_check();
    phase_done();
  endtask

  // REQUEST WITHOUT CREDIT IN THE CYCLE OF A CREDIT PULSE
  // Requests for one queue keep the request buffer full, so the egress holds no credit. It then drives a
  // request for an empty queue in every cycle up to and including that of the next credit pulse, and
  // spends the credit in the cycle after. Only that later request may take the credit.
  localparam int CREDIT_QUEUE = 21;
  localparam int BLIND_QUEUE = 22;

  task automatic test_credit_same_cycle();
    int n0;
    int n;
    int sent;
    int tries;
    int grants0;
    int cells;
    int blind_answers;

    phase("fill");
    reg_write(ADDR_CTRL, 32'h0);
    repeat (48) one_cell(CREDIT_QUEUE);
    wait_ingress(200);

    phase("request_in_credit_cycle");
    blind_queue = BLIND_QUEUE;
    n0 = answers.size();
    repeat (36) egr_script.push_back(CREDIT_QUEUE);
    sent = 36;
    tries = 0;
    while (blind_met == 0 && tries < 4) begin
      n = 0;
      while ((egr_script.size() > 0 || credits > 0) && n < 1000) begin
        @(negedge clk);
        n++;
        if (egr_script.size() == 0 && credits > 0) begin
          egr_script.push_back(CREDIT_QUEUE);
          sent++;
        end
      end
      egr_script.push_back(CREDIT_QUEUE);
      sent++;
      blind_drive = 1'b1;
      grants0 = grants;
      n = 0;
      while (grants == grants0 && n < 200) begin
        @(negedge clk);
        n++;
      end
      blind_drive = 1'b0;
      tries++;
    end
    if (blind_met != 1) fail($sformatf("%0d requests without credit met a credit pulse, the case needs one", blind_met));
    wait_egress(1000);
    wait_cycles(40);
    cells = 0;
    blind_answers = 0;
    for (int i = n0; i < answers.size(); i++) begin
      if (answers[i] == empty_code(BLIND_QUEUE)) blind_answers++;
      else if (answers[i][15:13] == 0) cells++;
    end
    $display("MEASURE %0d of %0d credited requests answered with a cell, %0d answers for queue %0d, requested without credit",
             cells, sent, blind_answers, BLIND_QUEUE);
    if (cells != sent) fail($sformatf("%0d of %0d credited requests answered with a cell", cells, sent));
    reg_check(ADDR_STATUS, 32'h5, 32'h7);
    reg_write(ADDR_STATUS, 32'h4);
    blind_queue = -1;

    phase("identity");
    quiesce();
    status_identity();
    counters_check();
    phase_done();
  endtask

  // RUN CONTROL
  task automatic finish_run();
    phase_done();
    $display("MEASURE %0d cycles, %0d APB accesses, %0d ready drops, sweep %0d cycles", cycle, apb_accesses, ready_drops,
             sweep_length);
    if (model.errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d checks failed", model.errors);
    $finish;
  endtask

  initial begin
    string test;
    int seed;
    seed = 1;
    if (!$value$plusargs("test=%s", test)) test = "workload";
    void'($value$plusargs("seed=%d", seed));
    rng = new(64'(seed));
    fork
      begin
        #WATCHDOG_NS;
        fail($sformatf("watchdog expired in phase %s", phase_name));
        finish_run();
      end
    join_none
    power_on();
    case (test)
      "workload": test_workload();
      "core_reset": test_core_reset();
      "apb_reset": test_apb_reset();
      "reset_min": test_reset_min();
      "afd_rotation": test_afd_rotation();
      "heavy_flow": test_heavy_flow();
      "evict_rate": test_evict_rate();
      "victim_order": test_victim_order();
      "evict_hog": test_evict_hog();
      "evict_partition": test_evict_partition();
      "registers": test_registers();
      "unlink_cases": test_unlink_cases();
      "free_supply_macro": test_free_supply_macro();
      "free_supply_fill": test_free_supply_fill();
      "free_supply_links": test_free_supply_links();
      "free_supply_outage": test_free_supply_outage();
      "free_supply_empty": test_free_supply_empty();
      "credit_same_cycle": test_credit_same_cycle();
      default: fail($sformatf("unknown test %s", test));
    endcase
    finish_run();
  end

endmodule
