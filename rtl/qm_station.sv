// Launch and capture registers of the buses between the top and one partition.
module qm_station (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_n_core,     // reset as the top's logic sees it
  input  logic        scan_en,

  // TOP TO PARTITION, BEFORE LAUNCH
  input  logic        lk_valid,
  input  logic [9:0]  lk_index,
  input  logic        lk_inc,
  input  logic [15:0] lk_share,
  input  logic        dc_valid,
  input  logic [9:0]  dc_index,
  input  logic        ul_valid,
  input  logic [10:0] ul_cell,
  input  logic        ul_evict,
  input  logic [6:0]  ul_queue,
  input  logic        lw_valid,
  input  logic [10:0] lw_addr,
  input  logic [15:0] lw_data,
  input  logic        fp_take,
  input  logic        ud_ack,
  input  logic        cfg_afd_enable,

  // TOP TO PARTITION, LAUNCHED
  output logic        part_rst_n,
  output logic        part_lk_valid,
  output logic [9:0]  part_lk_index,
  output logic        part_lk_inc,
  output logic [15:0] part_lk_share,
  output logic        part_dc_valid,
  output logic [9:0]  part_dc_index,
  output logic        part_ul_valid,
  output logic [10:0] part_ul_cell,
  output logic        part_ul_evict,
  output logic [6:0]  part_ul_queue,
  output logic        part_lw_valid,
  output logic [10:0] part_lw_addr,
  output logic [15:0] part_lw_data,
  output logic        part_fp_take,
  output logic        part_ud_ack,
  output logic        part_cfg_afd_enable,

  // PARTITION TO TOP, BEFORE CAPTURE
  input  logic        part_rs_valid,
  input  logic        part_rs_drop,
  input  logic [15:0] part_rs_count,
  input  logic        part_ur_valid,
  input  logic        part_ur_evict,
  input  logic [6:0]  part_ur_queue,
  input  logic [15:0] part_ur_cell,
  input  logic [15:0] part_ur_next,
  input  logic        part_fp_valid,
  input  logic [15:0] part_fp_cell,
  input  logic        part_ec_credit,
  input  logic [11:0] part_st_free,
  input  logic        part_st_init_done,
  input  logic        part_st_error,
  input  logic        part_st_backlog,

  // PARTITION TO TOP, CAPTURED
  output logic        rs_drop,
  output logic [15:0] rs_count,
  output logic        ur_evict,
  output logic [6:0]  ur_queue,
  output logic [15:0] ur_cell,
  output logic [15:0] ur_next,
  output logic        fp_valid,
  output logic [15:0] fp_cell,
  output logic        ec_credit,
  output logic [11:0] st_free,
  output logic        st_init_done,
  output logic        st_error,
  output logic        st_backlog
);

  // PARTITION RESET
  always_ff @(posedge clk) begin
    part_rst_n <= rst_n_core;
  end

  // LAUNCH, CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      part_lk_valid <= 1'b0;
      part_dc_valid <= 1'b0;
      part_ul_valid <= 1'b0;
      part_lw_valid <= 1'b0;
      part_fp_take <= 1'b0;
      part_ud_ack <= 1'b0;
      part_cfg_afd_enable <= 1'b0;
    end else begin
      part_lk_valid <= lk_valid;
      part_dc_valid <= dc_valid;
      part_ul_valid <= ul_valid;
      part_lw_valid <= lw_valid;
      part_fp_take <= fp_take;
      part_ud_ack <= ud_ack;
      part_cfg_afd_enable <= cfg_afd_enable;
    end
  end

  // LAUNCH, DATA
  logic lk_clk;
  logic dc_clk;
  logic ul_clk;
  logic lw_clk;

  cg_icg u_cg_lk (
    .clk     (clk),
    .en      (lk_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (lk_clk)
  );

  cg_icg u_cg_dc (
    .clk     (clk),
    .en      (dc_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (dc_clk)
  );

  cg_icg u_cg_ul (
    .clk     (clk),
    .en      (ul_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (ul_clk)
  );

  cg_icg u_cg_lw (
    .clk     (clk),
    .en      (lw_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (lw_clk)
  );

  always_ff @(posedge lk_clk) begin
    part_lk_index <= lk_index;
    part_lk_inc <= lk_inc;
    part_lk_share <= lk_share;
  end

  always_ff @(posedge dc_clk) begin
    part_dc_index <= dc_index;
  end

  always_ff @(posedge ul_clk) begin
    part_ul_cell <= ul_cell;
    part_ul_evict <= ul_evict;
    part_ul_queue <= ul_queue;
  end

  always_ff @(posedge lw_clk) begin
    part_lw_addr <= lw_addr;
    part_lw_data <= lw_data;
  end

  // CAPTURE, CONTROL AND STATUS
  always_ff @(posedge clk) begin
    if (rst) begin
      fp_valid <= 1'b0;
      ec_credit <= 1'b0;
      st_free <= 12'd0;
      st_init_done <= 1'b0;
      st_error <= 1'b0;
      st_backlog <= 1'b0;
    end else begin
      fp_valid <= part_fp_valid;
      ec_credit <= part_ec_credit;
      st_free <= part_st_free;
      st_init_done <= part_st_init_done;
      st_error <= part_st_error;
      st_backlog <= part_st_backlog;
    end
  end

  // CAPTURE, DATA
  // The valid of a result or a response only opens its data register. The
  // top expects each one in a fixed cycle and reads the data then.
  logic rs_clk;
  logic ur_clk;
  logic fp_clk;

  cg_icg u_cg_rs (
    .clk     (clk),
    .en      (part_rs_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (rs_clk)
  );

  cg_icg u_cg_ur (
    .clk     (clk),
    .en      (part_ur_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (ur_clk)
  );

  cg_icg u_cg_fp (
    .clk     (clk),
    .en      (part_fp_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (fp_clk)
  );

  always_ff @(posedge rs_clk) begin
    rs_drop <= part_rs_drop;
    rs_count <= part_rs_count;
  end

  always_ff @(posedge ur_clk) begin
    ur_evict <= part_ur_evict;
    ur_queue <= part_ur_queue;
    ur_cell <= part_ur_cell;
    ur_next <= part_ur_next;
  end

  always_ff @(posedge fp_clk) begin
    fp_cell <= part_fp_cell;
  end

endmodule
