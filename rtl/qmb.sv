// Partition of the queue manager with a quarter of the link memory, its free lists, a flow-count shard and the unlink tracker.
module qmb (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  part_id,

  // LOOKUP AND DROP RESULT
  input  logic        lk_valid,
  input  logic [9:0]  lk_index,
  input  logic        lk_inc,
  input  logic [15:0] lk_share,
  output logic        rs_valid,
  output logic        rs_drop,
  output logic [15:0] rs_count,

  // DECREMENT
  input  logic        dc_valid,
  input  logic [9:0]  dc_index,

  // UNLINK REQUEST AND RESPONSE
  input  logic        ul_valid,
  input  logic [10:0] ul_cell,
  input  logic        ul_evict,
  input  logic [6:0]  ul_queue,
  output logic        ur_valid,
  output logic        ur_evict,
  output logic [6:0]  ur_queue,
  output logic [15:0] ur_cell,
  output logic [15:0] ur_next,

  // LINK WRITE
  input  logic        lw_valid,
  input  logic [10:0] lw_addr,
  input  logic [15:0] lw_data,

  // FREE POINTER SUPPLY
  output logic        fp_valid,
  output logic [15:0] fp_cell,
  input  logic        fp_take,

  // UNLINK DONE AND EVICTION CREDIT
  input  logic        ud_ack,
  output logic        ec_credit,

  // STATUS AND CONFIGURATION
  output logic [11:0] st_free,
  output logic        st_init_done,
  output logic        st_error,
  output logic        st_backlog,
  input  logic        cfg_afd_enable,

  // TEST
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        test_mode,      // no synchronizer in the partition
  input  logic        scan_in,        // chain stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        scan_out
);

  assign scan_out = 1'b0;

  // INPUT CAPTURE
  logic        rst;
  logic [1:0]  part_id_q;
  logic        afd_enable_q;

  logic        lk_valid_q;
  logic [9:0]  lk_index_q;
  logic        lk_inc_q;
  logic [15:0] lk_share_q;
  logic        dc_valid_q;
  logic [9:0]  dc_index_q;
  logic        ul_valid_q;
  logic [10:0] ul_cell_q;
  logic        ul_evict_q;
  logic [6:0]  ul_queue_q;
  logic        lw_valid_q;
  logic [10:0] lw_addr_q;
  logic [15:0] lw_data_q;
  logic        take_q;
  logic        ack_q;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
    part_id_q <= part_id;
    afd_enable_q <= cfg_afd_enable;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lk_valid_q <= 1'b0;
      dc_valid_q <= 1'b0;
      ul_valid_q <= 1'b0;
      lw_valid_q <= 1'b0;
      take_q <= 1'b0;
      ack_q <= 1'b0;
    end else begin
      lk_valid_q <= lk_valid;
      dc_valid_q <= dc_valid;
      ul_valid_q <= ul_valid;
      lw_valid_q <= lw_valid;
      take_q <= fp_take;
      ack_q <= ud_ack;
    end
  end

  always_ff @(posedge clk) begin
    lk_index_q <= lk_index;
    lk_inc_q <= lk_inc;
    lk_share_q <= lk_share;
    dc_index_q <= dc_index;
    ul_cell_q <= ul_cell;
    ul_evict_q <= ul_evict;
    ul_queue_q <= ul_queue;
    lw_addr_q <= lw_addr;
    lw_data_q <= lw_data;
  end

  // SWEEP
  // One row of all six macros a cycle. The sweep flag is set by reset and
  // rewrites row 0 while reset lasts, which keeps the reset net off the
  // write ports of the macros.
  logic [6:0] sweep_row;
  logic       sweep_valid;
  logic       init_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_valid <= 1'b1;
      sweep_row <= 7'd0;
      init_done <= 1'b0;
    end else if (sweep_valid) begin
      sweep_valid <= (sweep_row != 7'd127);
      sweep_row <= sweep_row + 7'd1;
      init_done <= (sweep_row == 7'd127);
    end
  end

  // UNITS
  logic        cnt_valid;
  logic        cnt_skip;
  logic [15:0] cnt_count;
  logic [15:0] cnt_share;
  logic        count_error;

  qmb_count u_count (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .sweep_valid (sweep_valid),
    .sweep_row   (sweep_row),
    .lk_valid    (lk_valid_q),
    .lk_index    (lk_index_q),
    .lk_inc      (lk_inc_q),
    .lk_share    (lk_share_q),
    .dc_valid    (dc_valid_q),
    .dc_index    (dc_index_q),
    .cnt_valid   (cnt_valid),
    .cnt_skip    (cnt_skip),
    .cnt_count   (cnt_count),
    .cnt_share   (cnt_share),
    .error       (count_error)
  );

  qmb_drop u_drop (
    .clk        (clk),
    .rst        (rst),
    .part_id    (part_id_q),
    .afd_enable (afd_enable_q),
    .cnt_valid  (cnt_valid),
    .cnt_skip   (cnt_skip),
    .cnt_count  (cnt_count),
    .cnt_share  (cnt_share),
    .rs_valid   (rs_valid),
    .rs_drop    (rs_drop),
    .rs_count   (rs_count)
  );

  logic        walk_valid;
  logic [10:0] walk_cell;
  logic [15:0] walk_next;

  qmb_walker u_walker (
    .clk      (clk),
    .rst      (rst),
    .part_id  (part_id_q),
    .ul_valid (ul_valid_q),
    .ul_cell  (ul_cell_q),
    .ul_evict (ul_evict_q),
    .ul_queue (ul_queue_q),
    .rd_valid (walk_valid),
    .rd_cell  (walk_cell),
    .rd_next  (walk_next),
    .lw_valid (lw_valid_q),
    .lw_addr  (lw_addr_q),
    .lw_data  (lw_data_q),
    .ur_valid (ur_valid),
    .ur_evict (ur_evict),
    .ur_queue (ur_queue),
    .ur_cell  (ur_cell),
    .ur_next  (ur_next)
  );

  logic        rel_valid;
  logic [10:0] rel_cell;
  logic [3:0]  push_room;
  logic        tracker_error;

  qmb_tracker u_tracker (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .init_done  (init_done),
    .ul_valid   (ul_valid_q),
    .ul_cell    (ul_cell_q),
    .ul_evict   (ul_evict_q),
    .resp_valid (ur_valid),
    .ack        (ack_q),
    .push_room  (push_room),
    .rel_valid  (rel_valid),
    .rel_cell   (rel_cell),
    .ec_credit  (ec_credit),
    .error      (tracker_error)
  );

  logic              pop_valid;
  logic [1:0]        pop_macro;
  logic [8:0]        pop_cell;
  logic              pop_ret_valid;
  logic [1:0]        pop_ret_macro;
  logic [8:0]        pop_ret_next;
  logic [3:0]        push_valid;
  logic [3:0][6:0]   push_row;
  logic [3:0][1:0]   push_slot;
  logic [3:0][15:0]  push_data;
  logic [3:0]        push_accept;
  logic              free_error;

  qmb_free u_free (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .part_id       (part_id_q),
    .init_done     (init_done),
    .take          (take_q),
    .fp_valid      (fp_valid),
    .fp_cell       (fp_cell),
    .st_free       (st_free),
    .st_backlog    (st_backlog),
    .walk_valid    (walk_valid),
    .walk_macro    (walk_cell[10:9]),
    .pop_valid     (pop_valid),
    .pop_macro     (pop_macro),
    .pop_cell      (pop_cell),
    .pop_ret_valid (pop_ret_valid),
    .pop_ret_macro (pop_ret_macro),
    .pop_ret_next  (pop_ret_next),
    .rel_valid     (rel_valid),
    .rel_cell      (rel_cell),
    .push_room     (push_room),
    .push_valid    (push_valid),
    .push_row      (push_row),
    .push_slot     (push_slot),
    .push_data     (push_data),
    .push_accept   (push_accept),
    .error         (free_error)
  );

  qmb_link u_link (
    .clk           (clk),
    .rst           (rst),
    .part_id       (part_id_q),
    .sweep_valid   (sweep_valid),
    .sweep_row     (sweep_row),
    .lw_valid      (lw_valid_q),
    .lw_addr       (lw_addr_q),
    .lw_data       (lw_data_q),
    .walk_valid    (walk_valid),
    .walk_cell     (walk_cell),
    .walk_next     (walk_next),
    .pop_valid     (pop_valid),
    .pop_macro     (pop_macro),
    .pop_cell      (pop_cell),
    .pop_ret_valid (pop_ret_valid),
    .pop_ret_macro (pop_ret_macro),
    .pop_ret_next  (pop_ret_next),
    .push_valid    (push_valid),
    .push_row      (push_row),
    .push_slot     (push_slot),
    .push_data     (push_data),
    .push_accept   (push_accept)
  );

  // STATUS
  // A request before the sweep ends is a protocol error like the others.
  logic early;

  assign early = ~init_done & (lk_valid_q | dc_valid_q | ul_valid_q | lw_valid_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      st_init_done <= 1'b0;
      st_error <= 1'b0;
    end else begin
      st_init_done <= init_done;
      if (early | count_error | tracker_error | free_error)
        st_error <= 1'b1;
    end
  end

endmodule
