// Unlink tracker, which holds every unlinked cell until it is safe to recycle and returns eviction credits.
module qmb_tracker
  import qm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        init_done,

  // UNLINK REQUEST AT CAPTURE
  input  logic        ul_valid,
  input  logic [10:0] ul_cell,
  input  logic        ul_evict,

  // RESPONSES AND ACKNOWLEDGEMENTS
  input  logic        resp_valid,
  input  logic        ack,

  // RELEASE TO THE FREE LISTS
  input  logic [3:0]  push_room,
  output logic        rel_valid,
  output logic [10:0] rel_cell,

  output logic        ec_credit,
  output logic        error
);

  localparam int PTR_BITS = $clog2(ENTRIES);
  localparam int COUNT_BITS = $clog2(ENTRIES + 1);
  localparam logic [PTR_BITS-1:0] LAST_ENTRY = PTR_BITS'(ENTRIES - 1);
  localparam logic [COUNT_BITS-1:0] ALL_ENTRIES = COUNT_BITS'(ENTRIES);

  logic [ENTRIES-1:0]        held;
  logic [ENTRIES-1:0][10:0]  entry_cell;
  logic [ENTRIES-1:0]        entry_evict;
  logic [PTR_BITS-1:0]       head;
  logic [PTR_BITS-1:0]       tail;
  logic [COUNT_BITS-1:0]     occupancy;
  logic                      full;
  logic                      alloc;
  logic                      release_cell;

  // COLLISION CHECK
  logic match;

  always_comb begin
    match = 1'b0;
    for (int i = 0; i < ENTRIES; i++)
      match = match | (held[i] & (entry_cell[i] == ul_cell));
  end

  assign full = (occupancy == ALL_ENTRIES);
  assign alloc = ul_valid & ~full;

  // ENTRIES
  // Entries are taken and freed in request order, because responses and
  // their acknowledgements keep that order.
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic        entry_write;
    logic [10:0] stored_cell;
    logic        stored_evict;

    assign entry_write = alloc & (tail == PTR_BITS'(i));

    cg_icg u_cg_entry (
      .clk     (clk),
      .en      (entry_write),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_cell <= ul_cell;
      stored_evict <= ul_evict;
    end

    assign entry_cell[i] = stored_cell;
    assign entry_evict[i] = stored_evict;

    always_ff @(posedge clk) begin
      if (rst)
        held[i] <= 1'b0;
      else if (entry_write)
        held[i] <= 1'b1;
      else if (release_cell & (head == PTR_BITS'(i)))
        held[i] <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head <= '0;
      tail <= '0;
      occupancy <= '0;
    end else begin
      if (alloc)
        tail <= (tail == LAST_ENTRY) ? '0 : tail + 1'b1;
      if (release_cell)
        head <= (head == LAST_ENTRY) ? '0 : head + 1'b1;
      occupancy <= occupancy + COUNT_BITS'(alloc) - COUNT_BITS'(release_cell);
    end
  end

  // ACKNOWLEDGEMENT AND DRAIN
  logic [COUNT_BITS-1:0]   unacked;
  logic                    ack_orphan;
  logic                    ack_taken;
  logic [DRAIN_CYCLES-1:0] drain;
  logic [COUNT_BITS-1:0]   drained;
  logic                    release_ready;

  assign ack_orphan = ack & ~resp_valid & (unacked == '0);
  assign ack_taken = ack & ~ack_orphan;

  always_ff @(posedge clk) begin
    if (rst)
      unacked <= '0;
    else
      unacked <= unacked + COUNT_BITS'(resp_valid) - COUNT_BITS'(ack_taken);
  end

  // An acknowledged cell stays held DRAIN_CYCLES more, to cover a head-table
  // read that began before the new head was written.
  always_ff @(posedge clk) begin
    if (rst)
      drain <= '0;
    else
      drain <= {drain[DRAIN_CYCLES-2:0], ack_taken};
  end

  // The release is registered on its way to the push queues, which counts
  // it in their room already.
  logic [10:0] head_cell;

  assign release_ready = (drained != '0) | drain[DRAIN_CYCLES-1];
  assign head_cell = entry_cell[head];
  assign release_cell = release_ready & held[head] & push_room[head_cell[10:9]];

  always_ff @(posedge clk) begin
    if (rst)
      rel_valid <= 1'b0;
    else
      rel_valid <= release_cell;
  end

  always_ff @(posedge clk) begin
    rel_cell <= head_cell;
  end

  always_ff @(posedge clk) begin
    if (rst)
      drained <= '0;
    else
      drained <= drained + COUNT_BITS'(drain[DRAIN_CYCLES-1]) - COUNT_BITS'(release_cell);
  end

  // EVICTION CREDITS
  // Pending credits start at ENTRIES and are sent one a cycle after the
  // sweep. The top holds the ones sent and not yet used.
  logic [COUNT_BITS-1:0] credit_pending;
  logic [COUNT_BITS-1:0] credit_held;
  logic                  credit_send;
  logic                  credit_back;
  logic                  credit_missing;
  logic                  evict_taken;

  assign credit_send = init_done & (credit_pending != '0);
  assign credit_back = release_cell & entry_evict[head];
  assign credit_missing = ul_valid & ul_evict & (credit_held == '0);
  assign evict_taken = ul_valid & ul_evict & ~credit_missing;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_pending <= ALL_ENTRIES;
      credit_held <= '0;
      ec_credit <= 1'b0;
    end else begin
      credit_pending <= credit_pending + COUNT_BITS'(credit_back) - COUNT_BITS'(credit_send);
      credit_held <= credit_held + COUNT_BITS'(credit_send) - COUNT_BITS'(evict_taken);
      ec_credit <= credit_send;
    end
  end

  // PROTOCOL ERRORS
  assign error = (ul_valid & (match | full | credit_missing)) | ack_orphan;

endmodule
