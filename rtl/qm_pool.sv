// Pool of free cell pointers supplied by the four partitions.
module qm_pool
  import qm_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // SUPPLY FROM THE PARTITIONS
  input  logic [3:0]            fp_valid,
  input  logic [3:0][15:0]      fp_cell,
  output logic [3:0]            fp_take,
  input  logic [3:0]            part_init_done,
  input  logic [3:0][11:0]      part_free,
  input  logic [3:0]            part_backlog,

  // PICK FOR WRITE-BACK
  output logic                  pick_valid,
  output logic [15:0]           pick_cell,
  input  logic                  pick_take,

  output logic [13:0]           free_cells
);

  localparam int PTR_BITS = $clog2(POOL_DEPTH);
  localparam int COUNT_BITS = $clog2(POOL_DEPTH + 1);
  localparam logic [COUNT_BITS-1:0] DEPTH = COUNT_BITS'(POOL_DEPTH);

  logic [3:0][COUNT_BITS-1:0] count;
  logic [3:0][15:0]           head_cell;
  logic [3:0]                 pick_part;
  logic [3:0]                 used;

  // FIFOS
  // A pointer slot comes back in five cycles: the take leaves in the cycle
  // that the pointer is used, and the new pointer is in the FIFO four
  // cycles later. POOL_DEPTH also covers the 15 cycles in which a partition
  // that alone holds the free cells cannot answer a take, when the walker
  // reads the macro that holds them until the first cell it unlinked comes
  // back.
  localparam logic [PTR_BITS-1:0] LAST_ENTRY = PTR_BITS'(POOL_DEPTH - 1);

  for (genvar p = 0; p < 4; p++) begin : g_part
    logic [POOL_DEPTH-1:0][15:0] entry;
    logic [PTR_BITS-1:0]         rd_ptr;
    logic [PTR_BITS-1:0]         wr_ptr;
    logic [COUNT_BITS-1:0]       takes;
    logic                        started;

    for (genvar e = 0; e < POOL_DEPTH; e++) begin : g_entry
      logic        entry_clk;
      logic        entry_write;
      logic [15:0] stored;

      assign entry_write = fp_valid[p] & (wr_ptr == PTR_BITS'(e));

      cg_icg u_cg_entry (
        .clk     (clk),
        .en      (entry_write),
        .rst     (rst),
        .test_en (scan_en),
        .gclk    (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= fp_cell[p];
      end

      assign entry[e] = stored;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        rd_ptr <= '0;
        wr_ptr <= '0;
        count[p] <= '0;
      end else begin
        if (fp_valid[p])
          wr_ptr <= (wr_ptr == LAST_ENTRY) ? '0 : wr_ptr + 1'b1;
        if (used[p])
          rd_ptr <= (rd_ptr == LAST_ENTRY) ? '0 : rd_ptr + 1'b1;
        count[p] <= count[p] + COUNT_BITS'(fp_valid[p]) - COUNT_BITS'(used[p]);
      end
    end

    assign head_cell[p] = entry[rd_ptr];

    // Takes owed to the partition: a full FIFO's worth once its sweep has
    // ended, then one for each pointer used. A use sends its take at once.
    always_ff @(posedge clk) begin
      if (rst) begin
        started <= 1'b0;
        takes <= '0;
      end else begin
        started <= started | part_init_done[p];
        takes <= takes + (part_init_done[p] & ~started ? DEPTH : '0) + COUNT_BITS'(used[p]) - COUNT_BITS'(fp_take[p]);
      end
    end

    assign fp_take[p] = used[p] | (takes != '0);
  end

  // PICK
  // The fullest FIFO gives the pointer, the lowest partition among equals.
  // A partition with a backlog of released cells goes before the others,
  // because its takes are the only way out for cells whose macro cannot be
  // written.
  logic [3:0] filled;
  logic [3:0] candidate;

  always_comb begin
    for (int p = 0; p < 4; p++)
      filled[p] = (count[p] != '0);
  end

  assign candidate = ((filled & part_backlog) != 4'b0000) ? (filled & part_backlog) : filled;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      pick_part[p] = candidate[p];
      for (int other = 0; other < 4; other++) begin
        if (other < p && candidate[other] && count[other] >= count[p])
          pick_part[p] = 1'b0;
        if (other > p && candidate[other] && count[other] > count[p])
          pick_part[p] = 1'b0;
      end
    end
  end

  always_comb begin
    pick_cell = 16'd0;
    for (int p = 0; p < 4; p++) begin
      if (pick_part[p])
        pick_cell = pick_cell | head_cell[p];
    end
  end

  assign pick_valid = |pick_part;
  assign used = pick_take ? pick_part : 4'b0000;

  // FREE CELLS
  logic [13:0] sum;

  always_comb begin
    sum = 14'd0;
    for (int p = 0; p < 4; p++)
      sum = sum + 14'(count[p]) + 14'(part_free[p]);
  end

  always_ff @(posedge clk) begin
    if (rst)
      free_cells <= 14'd0;
    else
      free_cells <= sum;
  end

endmodule
