// Flow-count shard, read and updated once a cycle, with a three-row window and a decrement queue.
module qmb_count
  import qm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // SWEEP
  input  logic        sweep_valid,
  input  logic [6:0]  sweep_row,

  // LOOKUP AND DECREMENT AT CAPTURE
  input  logic        lk_valid,
  input  logic [9:0]  lk_index,
  input  logic        lk_inc,
  input  logic [15:0] lk_share,
  input  logic        dc_valid,
  input  logic [9:0]  dc_index,

  // COUNT SEEN BY THE LOOKUP, THREE EDGES AFTER CAPTURE
  output logic        cnt_valid,
  output logic        cnt_skip,
  output logic [15:0] cnt_count,
  output logic [15:0] cnt_share,

  output logic        error
);

  localparam int QUEUE_BITS = $clog2(DEC_QUEUE_DEPTH);

  function automatic logic [15:0] column(input logic [127:0] row, input logic [2:0] col);
    column = row[16*col +: 16];
  endfunction

  // Column select with a one-hot column, an AND-OR of eight words.
  function automatic logic [15:0] column_onehot(input logic [127:0] row, input logic [7:0] select);
    column_onehot = '0;
    for (int k = 0; k < 8; k++)
      column_onehot = column_onehot | (row[16*k +: 16] & {16{select[k]}});
  endfunction

  // DECREMENT QUEUE
  logic [DEC_QUEUE_DEPTH-1:0][9:0] queue_index;
  logic [QUEUE_BITS-1:0]           queue_rd;
  logic [QUEUE_BITS-1:0]           queue_wr;
  logic [QUEUE_BITS:0]             queue_count;
  logic                            queue_full;
  logic                            queue_push;
  logic                            queue_overflow;
  logic                            queue_clk;
  logic [9:0]                      dec_index;
  logic                            dec_go;

  assign queue_full = (queue_count == (QUEUE_BITS+1)'(DEC_QUEUE_DEPTH));
  assign queue_push = dc_valid & (~queue_full | dec_go);
  assign queue_overflow = dc_valid & queue_full & ~dec_go;
  assign dec_index = queue_index[queue_rd];

  cg_icg u_cg_queue (
    .clk     (clk),
    .en      (queue_push),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (queue_push)
      queue_index[queue_wr] <= dc_index;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_rd <= '0;
      queue_wr <= '0;
      queue_count <= '0;
    end else begin
      if (queue_push)
        queue_wr <= queue_wr + 1'b1;
      if (dec_go)
        queue_rd <= queue_rd + 1'b1;
      queue_count <= queue_count + (QUEUE_BITS+1)'(queue_push) - (QUEUE_BITS+1)'(dec_go);
    end
  end

  // SLOT CHOICE
  // Each cycle has one primary operation, which owns the write port and
  // whose row enters the window. A decrement is primary when no lookup
  // comes, when the lookup is unsampled and hits the window (the lookup
  // then rides along and reads the window), or when two or more wait and an
  // unsampled lookup misses the window. That last lookup skips the test.
  logic        s1_valid;
  logic [6:0]  s1_row;
  logic        s2_valid;
  logic [6:0]  s2_row;
  logic        s3_valid;
  logic [6:0]  s3_row;
  logic        w1_valid;
  logic [6:0]  w1_row;

  logic [6:0]  lk_row;
  logic        lk_hit;
  logic        steal;
  logic        rider;
  logic        primary;
  logic [6:0]  primary_row;
  logic [2:0]  primary_col;
  logic        read_en;

  assign lk_row = lk_index[9:3];
  assign lk_hit = (s1_valid & (s1_row == lk_row)) | (s2_valid & (s2_row == lk_row)) | (s3_valid & (s3_row == lk_row));
  assign steal = lk_valid & ~lk_inc & ~lk_hit & (queue_count >= (QUEUE_BITS+1)'(2));
  assign dec_go = (queue_count != '0) & (~lk_valid | (~lk_inc & lk_hit) | steal);
  assign rider = lk_valid & dec_go & ~steal;
  assign primary = lk_valid | dec_go;
  assign primary_row = dec_go ? dec_index[9:3] : lk_row;
  assign primary_col = dec_go ? dec_index[2:0] : lk_index[2:0];
  assign read_en = dec_go | (lk_valid & ~lk_hit);

  // MACROS
  // Macro 0 holds columns 0 to 3, macro 1 columns 4 to 7.
  logic [127:0] rd_word;
  logic [2:0]   s3_col;
  logic         s3_write;
  logic [15:0]  s3_value;

  for (genvar m = 0; m < 2; m++) begin : g_macro
    logic        wr_en;
    logic [6:0]  wr_addr;
    logic [63:0] wr_data;
    logic [63:0] wr_mask;

    assign wr_en = sweep_valid | (s3_valid & s3_write & (s3_col[2] == 1'(m)));
    assign wr_addr = sweep_valid ? sweep_row : s3_row;
    assign wr_data = sweep_valid ? 64'd0 : {4{s3_value}};
    assign wr_mask = sweep_valid ? '1 : (64'hFFFF << (16 * s3_col[1:0]));

    mem_1r1w_128x64 u_mem (
      .clk     (clk),
      .rd_en   (read_en),
      .rd_addr (primary_row),
      .rd_data (rd_word[64*m +: 64]),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .wr_mask (wr_mask)
    );
  end

  // STAGE 1, MACRO READ
  logic        s1_inc;
  logic        s1_dec;
  logic        s1_lookup;
  logic        s1_skip;
  logic        s1_rider;
  logic [6:0]  s1_lk_row;
  logic [2:0]  s1_lk_col;
  logic [2:0]  s1_col;
  logic [15:0] s1_share;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s1_lookup <= 1'b0;
    end else begin
      s1_valid <= primary;
      s1_lookup <= lk_valid;
    end
  end

  always_ff @(posedge clk) begin
    s1_row <= primary_row;
    s1_col <= primary_col;
    s1_inc <= ~dec_go & lk_inc;
    s1_dec <= dec_go;
    s1_skip <= steal;
    s1_rider <= rider;
    s1_lk_row <= lk_row;
    s1_lk_col <= lk_index[2:0];
    s1_share <= lk_share;
  end

  // Window matches for stage 2, newest first: the rows now in stage 2,
  // stage 3 and the first window register. A rider always hits, so its
  // oldest source needs no match.
  logic [2:0] s1_primary_hit;
  logic [1:0] s1_rider_hit;

  assign s1_primary_hit[0] = s2_valid & (s2_row == s1_row);
  assign s1_primary_hit[1] = s3_valid & (s3_row == s1_row);
  assign s1_primary_hit[2] = w1_valid & (w1_row == s1_row);
  assign s1_rider_hit[0] = s2_valid & (s2_row == s1_lk_row);
  assign s1_rider_hit[1] = s3_valid & (s3_row == s1_lk_row);

  // STAGE 2, MERGE AND UPDATE
  logic          s2_inc;
  logic          s2_dec;
  logic          s2_lookup;
  logic          s2_skip;
  logic          s2_rider;
  logic [2:0]    s2_col;
  logic [7:0]    s2_col_onehot;
  logic [2:0]    s2_lk_col;
  logic [15:0]   s2_share;
  logic [2:0]    s2_primary_hit;
  logic [1:0]    s2_rider_hit;
  logic [127:0]  s2_word;
  logic          read_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
      s2_lookup <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
      s2_lookup <= s1_lookup;
    end
  end

  always_ff @(posedge clk) begin
    s2_row <= s1_row;
    s2_col <= s1_col;
    s2_col_onehot <= 8'b1 << s1_col;
    s2_inc <= s1_inc;
    s2_dec <= s1_dec;
    s2_skip <= s1_skip;
    s2_rider <= s1_rider;
    s2_lk_col <= s1_lk_col;
    s2_share <= s1_share;
    s2_primary_hit <= s1_primary_hit;
    s2_rider_hit <= s1_rider_hit;
  end

  cg_icg u_cg_read (
    .clk     (clk),
    .en      (s1_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    s2_word <= rd_word;
  end

  logic [127:0] s3_word;
  logic [127:0] w1_word;
  logic [127:0] w2_word;
  logic [127:0] merged;
  logic [15:0]  s3_column;
  logic [15:0]  w1_column;
  logic [15:0]  w2_column;
  logic [15:0]  read_column;
  logic [15:0]  old_count;
  logic [15:0]  stepped;
  logic         saturated;
  logic [15:0]  new_count;
  logic [127:0] updated;
  logic [127:0] rider_word;
  logic [15:0]  rider_count;
  logic         underflow;

  always_comb begin
    if (s2_primary_hit[0])
      merged = s3_word;
    else if (s2_primary_hit[1])
      merged = w1_word;
    else if (s2_primary_hit[2])
      merged = w2_word;
    else
      merged = s2_word;
  end

  // The count is picked from each source before the source select, which
  // keeps the row mux off the path into the adder. The column comes one-hot
  // from stage 1 for the same reason.
  assign s3_column = column_onehot(s3_word, s2_col_onehot);
  assign w1_column = column_onehot(w1_word, s2_col_onehot);
  assign w2_column = column_onehot(w2_word, s2_col_onehot);
  assign read_column = column_onehot(s2_word, s2_col_onehot);

  always_comb begin
    if (s2_primary_hit[0])
      old_count = s3_column;
    else if (s2_primary_hit[1])
      old_count = w1_column;
    else if (s2_primary_hit[2])
      old_count = w2_column;
    else
      old_count = read_column;
  end

  // Increments saturate at 65535 and decrements at zero.
  assign stepped = old_count + (s2_dec ? 16'hFFFF : 16'd1);
  assign saturated = s2_dec ? (old_count == 16'd0) : (old_count == 16'hFFFF);
  assign new_count = ((s2_inc | s2_dec) & ~saturated) ? stepped : old_count;

  for (genvar k = 0; k < 8; k++) begin : g_update
    assign updated[16*k +: 16] = s2_col_onehot[k] ? new_count : merged[16*k +: 16];
  end

  always_comb begin
    if (s2_rider_hit[0])
      rider_word = s3_word;
    else if (s2_rider_hit[1])
      rider_word = w1_word;
    else
      rider_word = w2_word;
  end

  assign rider_count = column(rider_word, s2_lk_col);

  assign underflow = s2_valid & s2_dec & (old_count == 16'd0);

  // STAGE 3, MACRO WRITE AND WINDOW
  logic s3_clk;
  logic w1_clk;
  logic w2_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
      w1_valid <= 1'b0;
      cnt_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      w1_valid <= s3_valid;
      cnt_valid <= s2_lookup;
    end
  end

  always_ff @(posedge clk) begin
    s3_row <= s2_row;
    s3_col <= s2_col;
    s3_write <= s2_inc | s2_dec;
    s3_value <= new_count;
    w1_row <= s3_row;
  end

  cg_icg u_cg_s3 (
    .clk     (clk),
    .en      (s2_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (s3_clk)
  );

  cg_icg u_cg_w1 (
    .clk     (clk),
    .en      (s3_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (w1_clk)
  );

  cg_icg u_cg_w2 (
    .clk     (clk),
    .en      (w1_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (w2_clk)
  );

  always_ff @(posedge s3_clk) begin
    s3_word <= updated;
  end

  always_ff @(posedge w1_clk) begin
    w1_word <= s3_word;
  end

  always_ff @(posedge w2_clk) begin
    w2_word <= w1_word;
  end

  // COUNT TO THE DROP TEST
  // A rider sees the row before the decrement of its own slot.
  always_ff @(posedge clk) begin
    cnt_skip <= s2_skip;
    cnt_share <= s2_share;
    if (s2_rider)
      cnt_count <= rider_count;
    else if (s2_skip)
      cnt_count <= 16'd0;
    else
      cnt_count <= old_count;
  end

  assign error = underflow | queue_overflow;

endmodule
