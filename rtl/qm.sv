// Queue manager of one switch pipeline, with its four partitions.
module qm
  import qm_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,

  // WEST
  input  logic        ing_desc_valid,
  output logic        ing_desc_ready,
  input  logic [47:0] ing_desc,
  output logic        ing_adm_valid,
  output logic [23:0] ing_adm,

  // EAST
  input  logic [7:0]  egr_deq_req,
  output logic        egr_deq_credit,
  output logic        egr_cell_valid,
  output logic [15:0] egr_cell,
  output logic        egr_evict_valid,
  output logic [15:0] egr_evict,

  // SOUTH
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // TEST
  input  logic        scan_en,
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [4:0]  scan_in,        // chain 0 is stitched by the flow
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [4:0]  scan_out
);

  // RESET AND INITIALISATION
  logic        rst;
  logic        rst_n_core;
  logic        core_rst_pclk;
  logic        init_done;
  logic        sweep_valid;
  logic [6:0]  sweep_row;
  logic [63:0] sweep_head_word;
  logic [63:0] sweep_tail_word;
  logic [3:0]  st_init_done;
  logic [15:0] share_init;

  qm_init u_init (
    .clk             (clk),
    .pclk            (pclk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .rst             (rst),
    .rst_n_core      (rst_n_core),
    .core_rst_pclk   (core_rst_pclk),
    .share_init      (share_init),
    .sweep_valid     (sweep_valid),
    .sweep_row       (sweep_row),
    .sweep_head_word (sweep_head_word),
    .sweep_tail_word (sweep_tail_word),
    .part_init_done  (st_init_done),
    .init_done       (init_done)
  );

  // REGISTERS
  logic        cfg_afd_enable;
  logic        cfg_evict_enable;
  logic [13:0] evict_threshold;
  logic [12:0] share_target;
  logic [3:0]  share_gain;
  logic [3:0]  epoch_log2;
  logic [6:0]  queue_select;
  logic        queue_read_start;
  logic [11:0] flow_select;
  logic        flow_read_start;
  logic [3:0]  st_error;
  logic        overflow;
  logic [13:0] free_cells;
  logic [31:0] admitted_count;
  logic [31:0] dropped_count;
  logic [31:0] evicted_count;
  logic        queue_capture;
  logic        state_capture;
  logic [12:0] cap_occupancy;
  logic [11:0] cap_shadow;
  logic [27:0] cap_enqueued;
  logic [15:0] cap_share;
  logic [3:0]  cap_epoch;
  logic        head_capture;
  logic [23:0] cap_dequeued;
  logic        flow_capture;
  logic [15:0] cap_flow_count;

  qm_apb u_apb (
    .pclk             (pclk),
    .presetn          (presetn),
    .clk              (clk),
    .rst              (rst),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .core_rst_pclk    (core_rst_pclk),
    .init_done        (init_done),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_paddr        (apb_paddr),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .cfg_afd_enable   (cfg_afd_enable),
    .cfg_evict_enable (cfg_evict_enable),
    .evict_threshold  (evict_threshold),
    .share_target     (share_target),
    .share_gain       (share_gain),
    .epoch_log2       (epoch_log2),
    .share_init       (share_init),
    .queue_select     (queue_select),
    .queue_read_start (queue_read_start),
    .flow_select      (flow_select),
    .flow_read_start  (flow_read_start),
    .part_error       (st_error),
    .overflow         (overflow),
    .free_cells       (free_cells),
    .admitted_count   (admitted_count),
    .dropped_count    (dropped_count),
    .evicted_count    (evicted_count),
    .queue_capture    (queue_capture),
    .state_capture    (state_capture),
    .cap_occupancy    (cap_occupancy),
    .cap_shadow       (cap_shadow),
    .cap_enqueued     (cap_enqueued),
    .cap_share        (cap_share),
    .cap_epoch        (cap_epoch),
    .head_capture     (head_capture),
    .cap_dequeued     (cap_dequeued),
    .flow_capture     (flow_capture),
    .cap_flow_count   (cap_flow_count)
  );

  // TAIL TABLE
  logic        tail_rd_en;
  logic [6:0]  tail_rd_addr;
  logic [63:0] tail_rd_data;
  logic        admit_wr_en;
  logic [6:0]  admit_wr_addr;
  logic [63:0] admit_wr_data;

  mem_1r1w_128x64 u_tail (
    .clk     (clk),
    .rd_en   (tail_rd_en),
    .rd_addr (tail_rd_addr),
    .rd_data (tail_rd_data),
    .wr_en   (sweep_valid | admit_wr_en),
    .wr_addr (sweep_valid ? sweep_row : admit_wr_addr),
    .wr_data (sweep_valid ? sweep_tail_word : admit_wr_data),
    .wr_mask ('1)
  );

  // HEAD TABLE
  logic        head_rd_en;
  logic [6:0]  head_rd_addr;
  logic [63:0] head_rd_data;
  logic        unlink_wr_en;
  logic [6:0]  unlink_wr_addr;
  logic [63:0] unlink_wr_data;
  logic [63:0] unlink_wr_mask;

  mem_1r1w_128x64 u_head (
    .clk     (clk),
    .rd_en   (head_rd_en),
    .rd_addr (head_rd_addr),
    .rd_data (head_rd_data),
    .wr_en   (sweep_valid | unlink_wr_en),
    .wr_addr (sweep_valid ? sweep_row : unlink_wr_addr),
    .wr_data (sweep_valid ? sweep_head_word : unlink_wr_data),
    .wr_mask (sweep_valid ? '1 : unlink_wr_mask)
  );

  // STATION BUSES, TOP SIDE
  logic [3:0]       lk_valid;
  logic [9:0]       lk_index;
  logic             lk_inc;
  logic [15:0]      lk_share;
  logic [3:0]       dc_valid;
  logic [9:0]       dc_index;
  logic [3:0]       ul_valid;
  logic [10:0]      ul_cell;
  logic             ul_evict;
  logic [6:0]       ul_queue;
  logic [3:0]       lw_valid;
  logic [10:0]      lw_addr;
  logic [15:0]      lw_data;
  logic [3:0]       fp_take;
  logic [3:0]       ud_ack;
  logic [3:0]       rs_drop;
  logic [3:0][15:0] rs_count;
  logic [3:0]       ur_evict;
  logic [3:0][6:0]  ur_queue;
  logic [3:0][15:0] ur_cell;
  logic [3:0][15:0] ur_next;
  logic [3:0]       fp_valid;
  logic [3:0][15:0] fp_cell;
  logic [3:0]       ec_credit;
  logic [3:0][11:0] st_free;
  logic [3:0]       st_backlog;

  // STATION BUSES, PARTITION SIDE
  logic [3:0]       part_rst_n;
  logic [3:0]       part_lk_valid;
  logic [3:0][9:0]  part_lk_index;
  logic [3:0]       part_lk_inc;
  logic [3:0][15:0] part_lk_share;
  logic [3:0]       part_dc_valid;
  logic [3:0][9:0]  part_dc_index;
  logic [3:0]       part_ul_valid;
  logic [3:0][10:0] part_ul_cell;
  logic [3:0]       part_ul_evict;
  logic [3:0][6:0]  part_ul_queue;
  logic [3:0]       part_lw_valid;
  logic [3:0][10:0] part_lw_addr;
  logic [3:0][15:0] part_lw_data;
  logic [3:0]       part_fp_take;
  logic [3:0]       part_ud_ack;
  logic [3:0]       part_cfg_afd_enable;
  logic [3:0]       part_rs_valid;
  logic [3:0]       part_rs_drop;
  logic [3:0][15:0] part_rs_count;
  logic [3:0]       part_ur_valid;
  logic [3:0]       part_ur_evict;
  logic [3:0][6:0]  part_ur_queue;
  logic [3:0][15:0] part_ur_cell;
  logic [3:0][15:0] part_ur_next;
  logic [3:0]       part_fp_valid;
  logic [3:0][15:0] part_fp_cell;
  logic [3:0]       part_ec_credit;
  logic [3:0][11:0] part_st_free;
  logic [3:0]       part_st_init_done;
  logic [3:0]       part_st_error;
  logic [3:0]       part_st_backlog;

  // INGRESS
  logic        sample_valid;
  logic [31:0] sample_hash;
  logic [6:0]  sample_queue;
  logic        a1_valid;
  logic        a1_flow_read;
  logic        a1_queue_read;
  logic [6:0]  a1_queue;
  logic        a1_first;
  logic [1:0]  a1_shard;
  logic        retire_valid;
  logic [11:0] retire_index;
  logic        count_valid;
  logic        count_up;
  logic [6:0]  count_queue;
  logic [11:0] samples;

  qm_ingress u_ingress (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .init_done        (init_done),
    .ing_desc_valid   (ing_desc_valid),
    .ing_desc         (ing_desc),
    .ing_desc_ready   (ing_desc_ready),
    .flow_read_start  (flow_read_start),
    .flow_select      (flow_select),
    .queue_read_start (queue_read_start),
    .queue_select     (queue_select),
    .tail_rd_en       (tail_rd_en),
    .tail_rd_addr     (tail_rd_addr),
    .tail_rd_share    (tail_rd_data[31:16]),
    .sample_valid     (sample_valid),
    .sample_hash      (sample_hash),
    .sample_queue     (sample_queue),
    .a1_valid         (a1_valid),
    .a1_flow_read     (a1_flow_read),
    .a1_queue_read    (a1_queue_read),
    .a1_queue         (a1_queue),
    .a1_first         (a1_first),
    .a1_shard         (a1_shard),
    .lk_valid         (lk_valid),
    .lk_index         (lk_index),
    .lk_inc           (lk_inc),
    .lk_share         (lk_share),
    .retire_valid     (retire_valid),
    .retire_index     (retire_index),
    .dc_valid         (dc_valid),
    .dc_index         (dc_index)
  );

  // SHADOW BUFFER
  qm_shadow u_shadow (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .sample_hash  (sample_hash),
    .sample_queue (sample_queue),
    .retire_valid (retire_valid),
    .retire_index (retire_index),
    .count_valid  (count_valid),
    .count_up     (count_up),
    .count_queue  (count_queue),
    .samples      (samples)
  );

  // POOL
  logic        pick_valid;
  logic [15:0] pick_cell;
  logic        pick_take;

  qm_pool u_pool (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .fp_valid       (fp_valid),
    .fp_cell        (fp_cell),
    .fp_take        (fp_take),
    .part_init_done (st_init_done),
    .part_free      (st_free),
    .part_backlog   (st_backlog),
    .pick_valid     (pick_valid),
    .pick_cell      (pick_cell),
    .pick_take      (pick_take),
    .free_cells     (free_cells)
  );

  // WRITE-BACK
  logic        admit_valid;
  logic [6:0]  admit_queue;
  logic [6:0]  occ_rd_queue;
  logic [12:0] occ_rd_count;
  logic [12:0] admit_count;
  logic [13:0] admit_score;

  qm_admit u_admit (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .cfg_afd_enable (cfg_afd_enable),
    .share_target   (share_target),
    .share_gain     (share_gain),
    .epoch_log2     (epoch_log2),
    .a1_valid       (a1_valid),
    .a1_flow_read   (a1_flow_read),
    .a1_queue_read  (a1_queue_read),
    .a1_queue       (a1_queue),
    .a1_first       (a1_first),
    .a1_shard       (a1_shard),
    .tail_rd_data   (tail_rd_data),
    .rs_drop        (rs_drop),
    .rs_count       (rs_count),
    .pick_valid     (pick_valid),
    .pick_cell      (pick_cell),
    .pick_take      (pick_take),
    .occ_rd_queue   (occ_rd_queue),
    .occ_rd_count   (occ_rd_count),
    .admit_count    (admit_count),
    .admit_score    (admit_score),
    .tail_wr_en     (admit_wr_en),
    .tail_wr_addr   (admit_wr_addr),
    .tail_wr_data   (admit_wr_data),
    .admit_valid    (admit_valid),
    .admit_queue    (admit_queue),
    .lw_valid       (lw_valid),
    .lw_addr        (lw_addr),
    .lw_data        (lw_data),
    .ing_adm_valid  (ing_adm_valid),
    .ing_adm        (ing_adm),
    .admitted_count (admitted_count),
    .dropped_count  (dropped_count),
    .queue_capture  (queue_capture),
    .state_capture  (state_capture),
    .cap_occupancy  (cap_occupancy),
    .cap_shadow     (cap_shadow),
    .cap_enqueued   (cap_enqueued),
    .cap_share      (cap_share),
    .cap_epoch      (cap_epoch),
    .flow_capture   (flow_capture),
    .cap_flow_count (cap_flow_count)
  );

  // VICTIM SEARCH
  logic              unlink_valid;
  logic [6:0]        unlink_queue;
  logic [QUEUES-1:0] busy;
  logic              issue_head;
  logic [6:0]        head_queue;
  logic              issue_cand;
  logic [QUEUES-1:0] nonempty;
  logic              cand_ready;
  logic [6:0]        cand_queue;

  qm_victim u_victim (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .admit_valid  (admit_valid),
    .admit_queue  (admit_queue),
    .unlink_valid (unlink_valid),
    .unlink_queue (unlink_queue),
    .shadow_valid (count_valid),
    .shadow_up    (count_up),
    .shadow_queue (count_queue),
    .samples      (samples),
    .busy         (busy),
    .issue_head   (issue_head),
    .head_queue   (head_queue),
    .issue_cand   (issue_cand),
    .nonempty     (nonempty),
    .cand_ready   (cand_ready),
    .cand_queue   (cand_queue),
    .admit_count  (admit_count),
    .admit_score  (admit_score),
    .rd_queue     (occ_rd_queue),
    .rd_count     (occ_rd_count)
  );

  // DEQUEUE AND EVICTION
  qm_dequeue u_dequeue (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .init_done        (init_done),
    .cfg_evict_enable (cfg_evict_enable),
    .evict_threshold  (evict_threshold),
    .free_cells       (free_cells),
    .egr_deq_req      (egr_deq_req),
    .egr_deq_credit   (egr_deq_credit),
    .egr_cell_valid   (egr_cell_valid),
    .egr_cell         (egr_cell),
    .egr_evict_valid  (egr_evict_valid),
    .egr_evict        (egr_evict),
    .nonempty         (nonempty),
    .cand_ready       (cand_ready),
    .cand_queue       (cand_queue),
    .busy             (busy),
    .issue_head       (issue_head),
    .head_queue       (head_queue),
    .issue_cand       (issue_cand),
    .unlink_valid     (unlink_valid),
    .unlink_queue     (unlink_queue),
    .head_rd_en       (head_rd_en),
    .head_rd_addr     (head_rd_addr),
    .head_rd_data     (head_rd_data),
    .head_wr_en       (unlink_wr_en),
    .head_wr_addr     (unlink_wr_addr),
    .head_wr_data     (unlink_wr_data),
    .head_wr_mask     (unlink_wr_mask),
    .ul_valid         (ul_valid),
    .ul_cell          (ul_cell),
    .ul_evict         (ul_evict),
    .ul_queue         (ul_queue),
    .ur_evict         (ur_evict),
    .ur_queue         (ur_queue),
    .ur_cell          (ur_cell),
    .ur_next          (ur_next),
    .ud_ack           (ud_ack),
    .ec_credit        (ec_credit),
    .head_read_start  (queue_read_start),
    .queue_select     (queue_select),
    .head_capture     (head_capture),
    .cap_dequeued     (cap_dequeued),
    .overflow         (overflow),
    .evicted_count    (evicted_count)
  );

  // STATIONS
  for (genvar p = 0; p < PARTITIONS; p++) begin : g_station
    qm_station u_station (
      .clk                 (clk),
      .rst                 (rst),
      .rst_n_core          (rst_n_core),
      .scan_en             (scan_en),
      .lk_valid            (lk_valid[p]),
      .lk_index            (lk_index),
      .lk_inc              (lk_inc),
      .lk_share            (lk_share),
      .dc_valid            (dc_valid[p]),
      .dc_index            (dc_index),
      .ul_valid            (ul_valid[p]),
      .ul_cell             (ul_cell),
      .ul_evict            (ul_evict),
      .ul_queue            (ul_queue),
      .lw_valid            (lw_valid[p]),
      .lw_addr             (lw_addr),
      .lw_data             (lw_data),
      .fp_take             (fp_take[p]),
      .ud_ack              (ud_ack[p]),
      .cfg_afd_enable      (cfg_afd_enable),
      .part_rst_n          (part_rst_n[p]),
      .part_lk_valid       (part_lk_valid[p]),
      .part_lk_index       (part_lk_index[p]),
      .part_lk_inc         (part_lk_inc[p]),
      .part_lk_share       (part_lk_share[p]),
      .part_dc_valid       (part_dc_valid[p]),
      .part_dc_index       (part_dc_index[p]),
      .part_ul_valid       (part_ul_valid[p]),
      .part_ul_cell        (part_ul_cell[p]),
      .part_ul_evict       (part_ul_evict[p]),
      .part_ul_queue       (part_ul_queue[p]),
      .part_lw_valid       (part_lw_valid[p]),
      .part_lw_addr        (part_lw_addr[p]),
      .part_lw_data        (part_lw_data[p]),
      .part_fp_take        (part_fp_take[p]),
      .part_ud_ack         (part_ud_ack[p]),
      .part_cfg_afd_enable (part_cfg_afd_enable[p]),
      .part_rs_valid       (part_rs_valid[p]),
      .part_rs_drop        (part_rs_drop[p]),
      .part_rs_count       (part_rs_count[p]),
      .part_ur_valid       (part_ur_valid[p]),
      .part_ur_evict       (part_ur_evict[p]),
      .part_ur_queue       (part_ur_queue[p]),
      .part_ur_cell        (part_ur_cell[p]),
      .part_ur_next        (part_ur_next[p]),
      .part_fp_valid       (part_fp_valid[p]),
      .part_fp_cell        (part_fp_cell[p]),
      .part_ec_credit      (part_ec_credit[p]),
      .part_st_free        (part_st_free[p]),
      .part_st_init_done   (part_st_init_done[p]),
      .part_st_error       (part_st_error[p]),
      .part_st_backlog     (part_st_backlog[p]),
      .rs_drop             (rs_drop[p]),
      .rs_count            (rs_count[p]),
      .ur_evict            (ur_evict[p]),
      .ur_queue            (ur_queue[p]),
      .ur_cell             (ur_cell[p]),
      .ur_next             (ur_next[p]),
      .fp_valid            (fp_valid[p]),
      .fp_cell             (fp_cell[p]),
      .ec_credit           (ec_credit[p]),
      .st_free             (st_free[p]),
      .st_init_done        (st_init_done[p]),
      .st_error            (st_error[p]),
      .st_backlog          (st_backlog[p])
    );
  end

  // PARTITIONS
  assign scan_out[0] = 1'b0;

  qmb u_qmb0 (
    .clk            (clk),
    .rst_n          (part_rst_n[0]),
    .part_id        (2'd0),
    .lk_valid       (part_lk_valid[0]),
    .lk_index       (part_lk_index[0]),
    .lk_inc         (part_lk_inc[0]),
    .lk_share       (part_lk_share[0]),
    .rs_valid       (part_rs_valid[0]),
    .rs_drop        (part_rs_drop[0]),
    .rs_count       (part_rs_count[0]),
    .dc_valid       (part_dc_valid[0]),
    .dc_index       (part_dc_index[0]),
    .ul_valid       (part_ul_valid[0]),
    .ul_cell        (part_ul_cell[0]),
    .ul_evict       (part_ul_evict[0]),
    .ul_queue       (part_ul_queue[0]),
    .ur_valid       (part_ur_valid[0]),
    .ur_evict       (part_ur_evict[0]),
    .ur_queue       (part_ur_queue[0]),
    .ur_cell        (part_ur_cell[0]),
    .ur_next        (part_ur_next[0]),
    .lw_valid       (part_lw_valid[0]),
    .lw_addr        (part_lw_addr[0]),
    .lw_data        (part_lw_data[0]),
    .fp_valid       (part_fp_valid[0]),
    .fp_cell        (part_fp_cell[0]),
    .fp_take        (part_fp_take[0]),
    .ud_ack         (part_ud_ack[0]),
    .ec_credit      (part_ec_credit[0]),
    .st_free        (part_st_free[0]),
    .st_init_done   (part_st_init_done[0]),
    .st_error       (part_st_error[0]),
    .st_backlog     (part_st_backlog[0]),
    .cfg_afd_enable (part_cfg_afd_enable[0]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[1]),
    .scan_out       (scan_out[1])
  );

  qmb u_qmb1 (
    .clk            (clk),
    .rst_n          (part_rst_n[1]),
    .part_id        (2'd1),
    .lk_valid       (part_lk_valid[1]),
    .lk_index       (part_lk_index[1]),
    .lk_inc         (part_lk_inc[1]),
    .lk_share       (part_lk_share[1]),
    .rs_valid       (part_rs_valid[1]),
    .rs_drop        (part_rs_drop[1]),
    .rs_count       (part_rs_count[1]),
    .dc_valid       (part_dc_valid[1]),
    .dc_index       (part_dc_index[1]),
    .ul_valid       (part_ul_valid[1]),
    .ul_cell        (part_ul_cell[1]),
    .ul_evict       (part_ul_evict[1]),
    .ul_queue       (part_ul_queue[1]),
    .ur_valid       (part_ur_valid[1]),
    .ur_evict       (part_ur_evict[1]),
    .ur_queue       (part_ur_queue[1]),
    .ur_cell        (part_ur_cell[1]),
    .ur_next        (part_ur_next[1]),
    .lw_valid       (part_lw_valid[1]),
    .lw_addr        (part_lw_addr[1]),
    .lw_data        (part_lw_data[1]),
    .fp_valid       (part_fp_valid[1]),
    .fp_cell        (part_fp_cell[1]),
    .fp_take        (part_fp_take[1]),
    .ud_ack         (part_ud_ack[1]),
    .ec_credit      (part_ec_credit[1]),
    .st_free        (part_st_free[1]),
    .st_init_done   (part_st_init_done[1]),
    .st_error       (part_st_error[1]),
    .st_backlog     (part_st_backlog[1]),
    .cfg_afd_enable (part_cfg_afd_enable[1]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[2]),
    .scan_out       (scan_out[2])
  );

  qmb u_qmb2 (
    .clk            (clk),
    .rst_n          (part_rst_n[2]),
    .part_id        (2'd2),
    .lk_valid       (part_lk_valid[2]),
    .lk_index       (part_lk_index[2]),
    .lk_inc         (part_lk_inc[2]),
    .lk_share       (part_lk_share[2]),
    .rs_valid       (part_rs_valid[2]),
    .rs_drop        (part_rs_drop[2]),
    .rs_count       (part_rs_count[2]),
    .dc_valid       (part_dc_valid[2]),
    .dc_index       (part_dc_index[2]),
    .ul_valid       (part_ul_valid[2]),
    .ul_cell        (part_ul_cell[2]),
    .ul_evict       (part_ul_evict[2]),
    .ul_queue       (part_ul_queue[2]),
    .ur_valid       (part_ur_valid[2]),
    .ur_evict       (part_ur_evict[2]),
    .ur_queue       (part_ur_queue[2]),
    .ur_cell        (part_ur_cell[2]),
    .ur_next        (part_ur_next[2]),
    .lw_valid       (part_lw_valid[2]),
    .lw_addr        (part_lw_addr[2]),
    .lw_data        (part_lw_data[2]),
    .fp_valid       (part_fp_valid[2]),
    .fp_cell        (part_fp_cell[2]),
    .fp_take        (part_fp_take[2]),
    .ud_ack         (part_ud_ack[2]),
    .ec_credit      (part_ec_credit[2]),
    .st_free        (part_st_free[2]),
    .st_init_done   (part_st_init_done[2]),
    .st_error       (part_st_error[2]),
    .st_backlog     (part_st_backlog[2]),
    .cfg_afd_enable (part_cfg_afd_enable[2]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[3]),
    .scan_out       (scan_out[3])
  );

  qmb u_qmb3 (
    .clk            (clk),
    .rst_n          (part_rst_n[3]),
    .part_id        (2'd3),
    .lk_valid       (part_lk_valid[3]),
    .lk_index       (part_lk_index[3]),
    .lk_inc         (part_lk_inc[3]),
    .lk_share       (part_lk_share[3]),
    .rs_valid       (part_rs_valid[3]),
    .rs_drop        (part_rs_drop[3]),
    .rs_count       (part_rs_count[3]),
    .dc_valid       (part_dc_valid[3]),
    .dc_index       (part_dc_index[3]),
    .ul_valid       (part_ul_valid[3]),
    .ul_cell        (part_ul_cell[3]),
    .ul_evict       (part_ul_evict[3]),
    .ul_queue       (part_ul_queue[3]),
    .ur_valid       (part_ur_valid[3]),
    .ur_evict       (part_ur_evict[3]),
    .ur_queue       (part_ur_queue[3]),
    .ur_cell        (part_ur_cell[3]),
    .ur_next        (part_ur_next[3]),
    .lw_valid       (part_lw_valid[3]),
    .lw_addr        (part_lw_addr[3]),
    .lw_data        (part_lw_data[3]),
    .fp_valid       (part_fp_valid[3]),
    .fp_cell        (part_fp_cell[3]),
    .fp_take        (part_fp_take[3]),
    .ud_ack         (part_ud_ack[3]),
    .ec_credit      (part_ec_credit[3]),
    .st_free        (part_st_free[3]),
    .st_init_done   (part_st_init_done[3]),
    .st_error       (part_st_error[3]),
    .st_backlog     (part_st_backlog[3]),
    .cfg_afd_enable (part_cfg_afd_enable[3]),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in[4]),
    .scan_out       (scan_out[4])
  );

endmodule
