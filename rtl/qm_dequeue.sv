// Dequeue requests and credits, unlink issue for dequeues and evictions, and unlink completion.
module qm_dequeue
  import qm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  init_done,

  // CONFIGURATION AND FREE CELLS
  input  logic                  cfg_evict_enable,
  input  logic [13:0]           evict_threshold,
  input  logic [13:0]           free_cells,

  // EAST PORT
  input  logic [7:0]            egr_deq_req,
  output logic                  egr_deq_credit,
  output logic                  egr_cell_valid,
  output logic [15:0]           egr_cell,
  output logic                  egr_evict_valid,
  output logic [15:0]           egr_evict,

  // VICTIM SEARCH
  input  logic [QUEUES-1:0]     nonempty,
  input  logic                  cand_ready,
  input  logic [6:0]            cand_queue,
  output logic [QUEUES-1:0]     busy,
  output logic                  issue_head,
  output logic [6:0]            head_queue,
  output logic                  issue_cand,

  // OCCUPANCY
  output logic                  unlink_valid,
  output logic [6:0]            unlink_queue,

  // HEAD TABLE
  output logic                  head_rd_en,
  output logic [6:0]            head_rd_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]           head_rd_data,   // pointer bits 15:13 are zero
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                  head_wr_en,
  output logic [6:0]            head_wr_addr,
  output logic [63:0]           head_wr_data,
  output logic [63:0]           head_wr_mask,

  // PARTITIONS
  output logic [3:0]            ul_valid,
  output logic [10:0]           ul_cell,
  output logic                  ul_evict,
  output logic [6:0]            ul_queue,
  input  logic [3:0]            ur_evict,
  input  logic [3:0][6:0]       ur_queue,
  input  logic [3:0][15:0]      ur_cell,
  input  logic [3:0][15:0]      ur_next,
  output logic [3:0]            ud_ack,
  input  logic [3:0]            ec_credit,

  // REGISTERS
  input  logic                  head_read_start,
  input  logic [6:0]            queue_select,
  output logic                  head_capture,
  output logic [23:0]           cap_dequeued,
  output logic                  overflow,
  output logic [31:0]           evicted_count
);

  // The response to an unlink issued into stage 0 is captured at the top
  // in the cycle that the unlink spends in the last stage.
  localparam int LAST = QMB_UNLINK_LAT + 4;
  localparam int HOLD = REQ_DEPTH - 1;
  localparam int PTR_BITS = $clog2(HOLD);
  localparam int COUNT_BITS = $clog2(REQ_DEPTH + 1);
  localparam logic [PTR_BITS-1:0] LAST_SLOT = PTR_BITS'(HOLD - 1);

  // REQUEST INPUT REGISTER
  logic       req_valid;
  logic [6:0] req_queue;

  always_ff @(posedge clk) begin
    if (rst)
      req_valid <= 1'b0;
    else
      req_valid <= egr_deq_req[7];
  end

  always_ff @(posedge clk) begin
    req_queue <= egr_deq_req[6:0];
  end

  // CREDITS
  // The egress side holds the credits granted less the requests sent. A
  // request that arrives while it holds none is lost. A pulse is counted one
  // cycle late, because the egress sees it at the edge that ends its cycle
  // and the first request that can spend it is taken at the next edge.
  logic [COUNT_BITS-1:0] egress_credits;
  logic [COUNT_BITS-1:0] grants_owed;
  logic                  credit_seen;
  logic                  accept;
  logic                  pop;

  assign accept = req_valid & (egress_credits != '0);
  assign overflow = req_valid & (egress_credits == '0);

  always_ff @(posedge clk) begin
    if (rst) begin
      egress_credits <= '0;
      grants_owed <= COUNT_BITS'(REQ_DEPTH);
      credit_seen <= 1'b0;
      egr_deq_credit <= 1'b0;
    end else begin
      credit_seen <= egr_deq_credit;
      egress_credits <= egress_credits + COUNT_BITS'(credit_seen) - COUNT_BITS'(accept);
      grants_owed <= grants_owed + COUNT_BITS'(pop) - COUNT_BITS'(init_done & (grants_owed != '0));
      egr_deq_credit <= init_done & (grants_owed != '0);
    end
  end

  // REQUEST BUFFER
  // A head register in front of REQ_DEPTH - 1 held requests, so that the
  // issue stage starts from a register.
  logic [HOLD-1:0][6:0]  slot;
  logic [PTR_BITS-1:0]   rd_ptr;
  logic [PTR_BITS-1:0]   wr_ptr;
  logic [PTR_BITS:0]     held;
  logic                  head_valid;
  logic                  head_load;
  logic                  from_slot;
  logic                  bypass;
  logic                  store;

  assign head_load = ~head_valid | pop;
  assign from_slot = head_load & (held != '0);
  assign bypass = head_load & (held == '0) & accept;
  assign store = accept & ~bypass;

  for (genvar e = 0; e < HOLD; e++) begin : g_slot
    logic       slot_clk;
    logic       slot_write;
    logic [6:0] slot_queue;

    assign slot_write = store & (wr_ptr == PTR_BITS'(e));

    cg_icg u_cg_slot (
      .clk     (clk),
      .en      (slot_write),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      slot_queue <= req_queue;
    end

    assign slot[e] = slot_queue;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rd_ptr <= '0;
      wr_ptr <= '0;
      held <= '0;
      head_valid <= 1'b0;
    end else begin
      if (store)
        wr_ptr <= (wr_ptr == LAST_SLOT) ? '0 : wr_ptr + 1'b1;
      if (from_slot)
        rd_ptr <= (rd_ptr == LAST_SLOT) ? '0 : rd_ptr + 1'b1;
      held <= held + (PTR_BITS+1)'(store) - (PTR_BITS+1)'(from_slot);
      if (head_load)
        head_valid <= from_slot | bypass;
    end
  end

  always_ff @(posedge clk) begin
    if (from_slot)
      head_queue <= slot[rd_ptr];
    else if (bypass)
      head_queue <= req_queue;
  end

  // ISSUE
  // A register read of the head table takes the slot first, then the
  // request at the head of the buffer, then an eviction. A register read
  // can start only after the sweep, so its flag is never held.
  logic read_pending;
  logic dequeue_go;
  logic unlink_go;
  logic evict_go;
  logic head_busy;
  logic evict_mode;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      evict_mode <= 1'b0;
    end else begin
      read_pending <= head_read_start;
      evict_mode <= init_done & cfg_evict_enable & (free_cells < evict_threshold);
    end
  end

  // One-hot reads of the busy and occupancy bits, cheaper than indexing.
  logic [QUEUES-1:0] head_select;
  logic              head_nonempty;

  always_comb begin
    for (int q = 0; q < QUEUES; q++)
      head_select[q] = (head_queue == 7'(q));
  end

  assign head_busy = |(head_select & busy);
  assign head_nonempty = |(head_select & nonempty);
  assign dequeue_go = init_done & ~read_pending & head_valid & ~head_busy;
  assign evict_go = init_done & ~read_pending & ~dequeue_go & evict_mode & cand_ready;
  assign unlink_go = (dequeue_go & head_nonempty) | evict_go;
  assign pop = dequeue_go;

  // STAGES 0 TO LAST
  // Stage 0 is the issue register. An empty-queue request passes down the
  // same stages, so every answer leaves in request order.
  logic [LAST:0]       st_unlink;
  logic [LAST:0]       st_empty;
  logic [6:0]          i0_queue;
  logic [6:0]          i1_queue;
  logic                i0_evict;
  logic                i0_read;
  logic                i1_evict;
  logic                i1_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      st_unlink[0] <= 1'b0;
      st_empty[0] <= 1'b0;
      i0_evict <= 1'b0;
      i0_read <= 1'b0;
    end else begin
      st_unlink[0] <= unlink_go;
      st_empty[0] <= dequeue_go & ~head_nonempty;
      i0_evict <= evict_go;
      i0_read <= read_pending;
    end
  end

  logic [6:0] issue_queue;

  assign issue_head = dequeue_go & head_nonempty;
  assign issue_cand = evict_go;
  assign issue_queue = dequeue_go ? head_queue : cand_queue;

  always_ff @(posedge clk) begin
    i0_queue <= read_pending ? queue_select : issue_queue;
  end

  assign head_rd_en = st_unlink[0] | i0_read;
  assign head_rd_addr = i0_queue;

  always_ff @(posedge clk) begin
    if (rst) begin
      st_unlink[1] <= 1'b0;
      st_empty[1] <= 1'b0;
      i1_evict <= 1'b0;
      i1_read <= 1'b0;
    end else begin
      st_unlink[1] <= st_unlink[0];
      st_empty[1] <= st_empty[0];
      i1_evict <= i0_evict;
      i1_read <= i0_read;
    end
  end

  always_ff @(posedge clk) begin
    i1_queue <= i0_queue;
  end

  // BUSY BITS
  // Set at issue, cleared when the new head is written or the eviction is
  // cancelled.
  logic       clear_valid;
  logic [6:0] clear_queue;
  logic       cancel_valid;
  logic [6:0] cancel_queue;

  for (genvar q = 0; q < QUEUES; q++) begin : g_busy
    logic set;
    logic clear;

    assign set = unlink_go & (issue_queue == 7'(q));
    assign clear = (clear_valid & (clear_queue == 7'(q))) | (cancel_valid & (cancel_queue == 7'(q)));

    always_ff @(posedge clk) begin
      if (rst)
        busy[q] <= 1'b0;
      else if (set)
        busy[q] <= 1'b1;
      else if (clear)
        busy[q] <= 1'b0;
    end
  end

  // EVICTION CREDITS
  // The count is lowered one cycle after a send, so a send in the last
  // cycle is taken off before the check.
  logic [3:0][5:0] credit;
  logic [3:0]      credit_ok;
  logic [3:0]      sent;

  for (genvar p = 0; p < 4; p++) begin : g_credit
    assign credit_ok[p] = (credit[p] > 6'(sent[p]));

    always_ff @(posedge clk) begin
      if (rst)
        credit[p] <= 6'd0;
      else
        credit[p] <= credit[p] + 6'(ec_credit[p]) - 6'(sent[p]);
    end
  end

  // STAGE 1, HEAD WORD OUT OF THE MACRO
  // The owner is known only now. An eviction to an owner without credit is
  // cancelled, and its queue keeps its cell.
  logic [1:0]  owner;
  logic        cancel;
  logic        launch;

  assign owner = head_rd_data[12:11];
  assign cancel = st_unlink[1] & i1_evict & ~credit_ok[owner];
  assign launch = st_unlink[1] & ~cancel;

  for (genvar p = 0; p < 4; p++) begin : g_launch
    assign ul_valid[p] = launch & (owner == 2'(p));
  end

  assign ul_cell = head_rd_data[10:0];
  assign ul_evict = i1_evict;
  assign ul_queue = i1_queue;

  // STAGE 2
  logic        i2_read;
  logic [6:0]  i2_queue;
  logic [23:0] i2_count;
  logic [1:0]  i2_owner;
  logic        i2_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      st_unlink[2] <= 1'b0;
      st_empty[2] <= 1'b0;
      i2_read <= 1'b0;
      cancel_valid <= 1'b0;
      sent <= 4'b0000;
    end else begin
      st_unlink[2] <= launch;
      st_empty[2] <= st_empty[1];
      i2_read <= i1_read;
      cancel_valid <= cancel;
      sent <= (launch & i1_evict) ? ul_valid : 4'b0000;
    end
  end

  cg_icg u_cg_i2 (
    .clk     (clk),
    .en      (st_unlink[1] | st_empty[1] | i1_read),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (i2_clk)
  );

  always_ff @(posedge i2_clk) begin
    i2_queue <= i1_queue;
    i2_count <= i1_evict ? head_rd_data[63:40] : head_rd_data[39:16];
    i2_owner <= owner;
  end

  assign cancel_queue = i2_queue;
  assign unlink_valid = st_unlink[2];
  assign unlink_queue = i2_queue;
  assign head_capture = i2_read;
  assign cap_dequeued = i2_count;

  // STAGES 3 TO LAST
  // The dequeue or eviction count rides with the unlink, already counted up.
  logic [LAST:2][6:0]  st_queue;
  logic [LAST:2][23:0] st_count;
  logic [LAST:2][1:0]  st_owner;

  assign st_queue[2] = i2_queue;
  assign st_count[2] = i2_count + 24'd1;
  assign st_owner[2] = i2_owner;

  for (genvar k = 3; k <= LAST; k++) begin : g_stage
    logic        stage_clk;
    logic [6:0]  stage_queue;
    logic [23:0] stage_count;
    logic [1:0]  stage_owner;

    always_ff @(posedge clk) begin
      if (rst) begin
        st_unlink[k] <= 1'b0;
        st_empty[k] <= 1'b0;
      end else begin
        st_unlink[k] <= st_unlink[k-1];
        st_empty[k] <= st_empty[k-1];
      end
    end

    cg_icg u_cg_stage (
      .clk     (clk),
      .en      (st_unlink[k-1] | st_empty[k-1]),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      stage_queue <= st_queue[k-1];
      stage_count <= st_count[k-1];
      stage_owner <= st_owner[k-1];
    end

    assign st_queue[k] = stage_queue;
    assign st_count[k] = stage_count;
    assign st_owner[k] = stage_owner;
  end

  // COMPLETION
  // The response comes from the owner's station in this cycle. The new head
  // is written, the queue is released and the owner is acknowledged.
  logic        done;
  logic [1:0]  done_owner;
  logic        done_evict;
  logic [6:0]  done_queue;
  logic [15:0] done_cell;
  logic [15:0] done_next;

  assign done = st_unlink[LAST];
  assign done_owner = st_owner[LAST];
  assign done_evict = ur_evict[done_owner];
  assign done_queue = ur_queue[done_owner];
  assign done_cell = ur_cell[done_owner];
  assign done_next = ur_next[done_owner];

  assign head_wr_en = done;
  assign head_wr_addr = done_queue;
  assign head_wr_data = {st_count[LAST], st_count[LAST], done_next};
  assign head_wr_mask = done_evict ? {24'hFFFFFF, 24'd0, 16'hFFFF} : {24'd0, 24'hFFFFFF, 16'hFFFF};

  assign clear_valid = done;
  assign clear_queue = done_queue;

  for (genvar p = 0; p < 4; p++) begin : g_ack
    assign ud_ack[p] = done & (done_owner == 2'(p));
  end

  // EAST OUTPUT REGISTERS
  logic cell_clk;
  logic evict_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      egr_cell_valid <= 1'b0;
      egr_evict_valid <= 1'b0;
    end else begin
      egr_cell_valid <= (done & ~done_evict) | st_empty[LAST];
      egr_evict_valid <= done & done_evict;
    end
  end

  cg_icg u_cg_cell (
    .clk     (clk),
    .en      ((done & ~done_evict) | st_empty[LAST]),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (cell_clk)
  );

  always_ff @(posedge cell_clk) begin
    if (st_empty[LAST])
      egr_cell <= {EMPTY_CODE, 6'd0, st_queue[LAST]};
    else
      egr_cell <= done_cell;
  end

  cg_icg u_cg_evict (
    .clk     (clk),
    .en      (done & done_evict),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (evict_clk)
  );

  always_ff @(posedge evict_clk) begin
    egr_evict <= done_cell;
  end

  // EVICTION COUNTER
  logic evicted_clk;

  cg_icg u_cg_evicted (
    .clk     (clk),
    .en      (done & done_evict),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (evicted_clk)
  );

  always_ff @(posedge evicted_clk) begin
    if (rst)
      evicted_count <= 32'd0;
    else
      evicted_count <= evicted_count + 32'd1;
  end

endmodule
