// Shadow buffer of the last 2,048 samples, kept as a circular FIFO in one single-port SRAM.
module qm_shadow
  import qm_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  // NEW SAMPLE
  input  logic        sample_valid,
  input  logic [31:0] sample_hash,
  input  logic [6:0]  sample_queue,

  // RETIRED SAMPLE
  output logic        retire_valid,
  output logic [11:0] retire_index,   // shard and count index of its flow

  // SHADOW COUNT CHANGES, AT MOST ONE A CYCLE
  output logic        count_valid,
  output logic        count_up,
  output logic [6:0]  count_queue,

  output logic [11:0] samples
);

  localparam int ADDR_BITS = $clog2(SHADOW_DEPTH);
  localparam logic [ADDR_BITS-1:0] LAST = ADDR_BITS'(SHADOW_DEPTH - 1);

  logic [38:0] in_word;
  logic        buffer_valid;
  logic [38:0] buffer_word;
  logic        read_pending;
  logic [38:0] current_word;
  logic        start;
  logic        start_buffer;
  logic        to_buffer;

  assign in_word = {sample_queue, sample_hash};

  // SEQUENCE
  // Each sample reads the old word at the write pointer and writes itself
  // in the next cycle. A sample that finds the RAM busy waits in the buffer.
  assign start_buffer = ~read_pending & buffer_valid;
  assign start = ~read_pending & (buffer_valid | sample_valid);
  assign to_buffer = sample_valid & (read_pending | buffer_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
      buffer_valid <= 1'b0;
    end else begin
      read_pending <= start;
      buffer_valid <= to_buffer | (buffer_valid & ~start_buffer);
    end
  end

  logic buffer_clk;
  logic current_clk;

  cg_icg u_cg_buffer (
    .clk     (clk),
    .en      (to_buffer),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    buffer_word <= in_word;
  end

  cg_icg u_cg_current (
    .clk     (clk),
    .en      (start),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (current_clk)
  );

  always_ff @(posedge current_clk) begin
    current_word <= start_buffer ? buffer_word : in_word;
  end

  // WRITE POINTER
  // Nothing retires until the pointer has wrapped once after reset, because
  // the RAM keeps the words of earlier runs.
  logic [ADDR_BITS-1:0] write_ptr;
  logic                 wrapped;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_ptr <= '0;
      wrapped <= 1'b0;
      samples <= 12'd0;
    end else if (read_pending) begin
      write_ptr <= write_ptr + 1'b1;
      wrapped <= wrapped | (write_ptr == LAST);
      if (!wrapped)
        samples <= samples + 12'd1;
    end
  end

  // RAM
  /* verilator lint_off UNUSEDSIGNAL */
  logic [38:0] old_word;              // hash bits 31:12 are not needed to retire
  /* verilator lint_on UNUSEDSIGNAL */

  mem_1rw_2048x39 u_mem (
    .clk     (clk),
    .en      (start | read_pending),
    .wr_en   (read_pending),
    .addr    (write_ptr),
    .wr_data (current_word),
    .rd_data (old_word)
  );

  // RETIREMENT
  logic retire_clk;
  logic retire_now;

  assign retire_now = read_pending & wrapped;

  always_ff @(posedge clk) begin
    if (rst)
      retire_valid <= 1'b0;
    else
      retire_valid <= retire_now;
  end

  cg_icg u_cg_retire (
    .clk     (clk),
    .en      (retire_now),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (retire_clk)
  );

  logic [6:0] retire_queue;

  always_ff @(posedge retire_clk) begin
    retire_queue <= old_word[38:32];
    retire_index <= old_word[11:0];
  end

  // SHADOW COUNTS
  // A sample counts when it is written and the old one when it retires,
  // in the next cycle. A write never follows a write, so the two never meet.
  assign count_valid = read_pending | retire_valid;
  assign count_up = read_pending;
  assign count_queue = read_pending ? current_word[38:32] : retire_queue;

endmodule
