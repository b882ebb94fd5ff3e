// West input register, sampler, tail-table read and dispatch of lookups and decrements.
module qm_ingress (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        init_done,

  // WEST PORT
  input  logic        ing_desc_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [47:0] ing_desc,       // last-cell and reserved bits unused
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        ing_desc_ready,

  // REGISTER READS THAT TAKE AN INGRESS SLOT
  input  logic        flow_read_start,
  input  logic [11:0] flow_select,
  input  logic        queue_read_start,
  input  logic [6:0]  queue_select,

  // TAIL TABLE READ
  output logic        tail_rd_en,
  output logic [6:0]  tail_rd_addr,
  input  logic [15:0] tail_rd_share,  // valid in the cycle after the read

  // SAMPLE
  output logic        sample_valid,
  output logic [31:0] sample_hash,
  output logic [6:0]  sample_queue,

  // STAGE 1, TO WRITE-BACK
  output logic        a1_valid,
  output logic        a1_flow_read,
  output logic        a1_queue_read,
  output logic [6:0]  a1_queue,
  output logic        a1_first,
  output logic [1:0]  a1_shard,

  // LOOKUP TO THE SHARD PARTITION
  output logic [3:0]  lk_valid,
  output logic [9:0]  lk_index,
  output logic        lk_inc,
  output logic [15:0] lk_share,

  // DECREMENT OF A RETIRED SAMPLE
  input  logic        retire_valid,
  input  logic [11:0] retire_index,
  output logic [3:0]  dc_valid,
  output logic [9:0]  dc_index
);

  // REGISTER READ SLOT
  // A register read rides in a cycle without a descriptor. If none comes,
  // ready drops for one cycle to make one.
  logic take;
  logic flow_pending;
  logic queue_pending;
  logic insert;

  assign take = ing_desc_valid & ing_desc_ready;
  assign insert = (flow_pending | queue_pending) & ~take;

  always_ff @(posedge clk) begin
    if (rst) begin
      flow_pending <= 1'b0;
      queue_pending <= 1'b0;
      ing_desc_ready <= 1'b0;
    end else begin
      flow_pending <= flow_read_start | (flow_pending & ~insert);
      queue_pending <= queue_read_start | (queue_pending & ~insert);
      ing_desc_ready <= init_done & ~((flow_pending | queue_pending) & ~insert);
    end
  end

  // SAMPLER
  // One sample in each group of four taken descriptors, at a position
  // drawn from the LFSR when the group starts. The LFSR steps two bits a
  // group.
  localparam logic [15:0] SEED = 16'hACE1;

  logic [1:0]  position;
  logic [1:0]  draw;
  logic [15:0] lfsr;
  logic [15:0] lfsr_next;
  logic        sampled;

  function automatic logic [15:0] lfsr_step(input logic [15:0] state);
    lfsr_step = {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  assign lfsr_next = lfsr_step(lfsr_step(lfsr));
  assign sampled = (position == draw);

  always_ff @(posedge clk) begin
    if (rst) begin
      position <= 2'd0;
      draw <= SEED[1:0];
      lfsr <= SEED;
    end else if (take) begin
      position <= position + 2'd1;
      if (position == 2'd3) begin
        draw <= lfsr_next[1:0];
        lfsr <= lfsr_next;
      end
    end
  end

  // STAGE 0, INPUT REGISTER
  logic        a0_valid;
  logic        a0_flow_read;
  logic        a0_queue_read;
  logic        a0_sampled;
  logic [6:0]  a0_queue;
  logic [31:0] a0_hash;
  logic        a0_first;
  logic        a0_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      a0_valid <= 1'b0;
      a0_flow_read <= 1'b0;
      a0_queue_read <= 1'b0;
      a0_sampled <= 1'b0;
    end else begin
      a0_valid <= take;
      a0_flow_read <= insert & flow_pending;
      a0_queue_read <= insert & queue_pending;
      a0_sampled <= take & sampled;
    end
  end

  cg_icg u_cg_a0 (
    .clk     (clk),
    .en      (take | insert),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (a0_clk)
  );

  always_ff @(posedge a0_clk) begin
    if (take) begin
      a0_queue <= ing_desc[15:9];
      a0_hash <= ing_desc[47:16];
      a0_first <= ing_desc[8];
    end else begin
      a0_queue <= queue_select;
      a0_hash <= {20'd0, flow_select};
      a0_first <= 1'b0;
    end
  end

  assign tail_rd_en = a0_valid | a0_queue_read;
  assign tail_rd_addr = a0_queue;

  assign sample_valid = a0_sampled;
  assign sample_hash = a0_hash;
  assign sample_queue = a0_queue;

  // STAGE 1, TAIL WORD OUT OF THE MACRO
  logic        a1_inc;
  logic [9:0]  a1_index;
  logic        a1_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      a1_valid <= 1'b0;
      a1_flow_read <= 1'b0;
      a1_queue_read <= 1'b0;
      a1_inc <= 1'b0;
    end else begin
      a1_valid <= a0_valid;
      a1_flow_read <= a0_flow_read;
      a1_queue_read <= a0_queue_read;
      a1_inc <= a0_sampled;
    end
  end

  cg_icg u_cg_a1 (
    .clk     (clk),
    .en      (a0_valid | a0_flow_read | a0_queue_read),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (a1_clk)
  );

  always_ff @(posedge a1_clk) begin
    a1_queue <= a0_queue;
    a1_first <= a0_first;
    a1_shard <= a0_hash[11:10];
    a1_index <= a0_hash[9:0];
  end

  // LOOKUP
  // The share goes from the macro straight to the station's launch
  // register, which is the data register of the tail read.
  for (genvar p = 0; p < 4; p++) begin : g_lookup
    assign lk_valid[p] = (a1_valid | a1_flow_read) & (a1_shard == 2'(p));
  end

  assign lk_index = a1_index;
  assign lk_inc = a1_inc;
  assign lk_share = tail_rd_share;

  // DECREMENT
  for (genvar p = 0; p < 4; p++) begin : g_decrement
    assign dc_valid[p] = retire_valid & (retire_index[11:10] == 2'(p));
  end

  assign dc_index = retire_index[9:0];

endmodule
