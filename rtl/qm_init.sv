// Core reset synchronizers and the table sweep that follows every core reset.
module qm_init (
  input  logic        clk,
  input  logic        pclk,
  input  logic        rst_n,
  input  logic        test_mode,

  // RESETS
  output logic        rst,            // core domain, active high
  output logic        rst_n_core,     // the same, active low, for the stations
  output logic        core_rst_pclk,  // core reset seen in the pclk domain

  // SWEEP OF THE HEAD AND TAIL TABLES
  input  logic [15:0] share_init,
  output logic        sweep_valid,
  output logic [6:0]  sweep_row,
  output logic [63:0] sweep_head_word,
  output logic [63:0] sweep_tail_word,

  // END OF INITIALISATION
  input  logic [3:0]  part_init_done,
  output logic        init_done
);

  // SYNCHRONIZERS
  // In test mode the pin drives the resets directly, so that scan controls them.
  logic rst_n_clk;
  logic rst_n_pclk;

  sync_2ff u_sync_clk (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_clk)
  );

  sync_2ff u_sync_pclk (
    .clk (pclk),
    .d   (rst_n),
    .q   (rst_n_pclk)
  );

  assign rst_n_core = test_mode ? rst_n : rst_n_clk;
  assign rst = ~rst_n_core;
  assign core_rst_pclk = test_mode ? ~rst_n : ~rst_n_pclk;

  // SWEEP
  logic       sweep_done;
  logic [6:0] queue;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_row <= 7'd0;
      sweep_done <= 1'b0;
    end else if (sweep_valid) begin
      sweep_row <= sweep_row + 7'd1;
      sweep_done <= (sweep_row == 7'd127);
    end
  end

  assign sweep_valid = ~rst & ~sweep_done;

  // Queue q starts with the spare in partition q[1:0], macro q[3:2], row
  // q[6] and slot q[5:4], the cells that the partitions leave off their
  // free lists.
  logic [15:0] spare;

  assign queue = sweep_row;
  assign spare = {3'b000, queue[1:0], queue[3:2], 6'd0, queue[6], queue[5:4]};
  assign sweep_head_word = {48'd0, spare};
  assign sweep_tail_word = {28'd0, 4'd0, share_init, spare};

  // READY
  // Ingress opens without waiting for the pool. Its first pointers arrive
  // about seven cycles after the partitions report, and an arrival needs
  // ten to reach write-back.
  always_ff @(posedge clk) begin
    if (rst)
      init_done <= 1'b0;
    else if (sweep_done & (&part_init_done))
      init_done <= 1'b1;
  end

endmodule
