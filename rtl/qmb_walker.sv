// Unlink walker, which reads the link of an unlinked cell and answers with the next pointer.
module qmb_walker (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  part_id,

  // UNLINK REQUEST AT CAPTURE
  input  logic        ul_valid,
  input  logic [10:0] ul_cell,
  input  logic        ul_evict,
  input  logic [6:0]  ul_queue,

  // LINK READ
  output logic        rd_valid,
  output logic [10:0] rd_cell,
  input  logic [15:0] rd_next,        // two edges after the read

  // LINK WRITE FROM THE TOP
  input  logic        lw_valid,
  input  logic [10:0] lw_addr,
  input  logic [15:0] lw_data,

  // RESPONSE
  output logic        ur_valid,
  output logic        ur_evict,
  output logic [6:0]  ur_queue,
  output logic [15:0] ur_cell,
  output logic [15:0] ur_next
);

  assign rd_valid = ul_valid;
  assign rd_cell = ul_cell;

  // PIPELINE
  // A link write to the cell, captured from the request's own edge up to
  // the edge before the response, replaces the word read. The newest wins.
  logic        s1_valid;
  logic [10:0] s1_cell;
  logic        s1_evict;
  logic [6:0]  s1_queue;
  logic        s1_forward;
  logic [15:0] s1_data;

  logic        s2_valid;
  logic [10:0] s2_cell;
  logic        s2_evict;
  logic [6:0]  s2_queue;
  logic        s2_forward;
  logic [15:0] s2_data;

  logic        s3_valid;
  logic [10:0] s3_cell;
  logic        s3_evict;
  logic [6:0]  s3_queue;
  logic [15:0] s3_next;

  logic        s0_match;
  logic        s1_match;
  logic        s2_match;
  logic        s3_match;

  assign s0_match = lw_valid & (lw_addr == ul_cell);
  assign s1_match = lw_valid & (lw_addr == s1_cell);
  assign s2_match = lw_valid & (lw_addr == s2_cell);
  assign s3_match = lw_valid & (lw_addr == s3_cell);

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
      ur_valid <= 1'b0;
    end else begin
      s1_valid <= ul_valid;
      s2_valid <= s1_valid;
      s3_valid <= s2_valid;
      ur_valid <= s3_valid;
    end
  end

  // Request to read
  always_ff @(posedge clk) begin
    s1_cell <= ul_cell;
    s1_evict <= ul_evict;
    s1_queue <= ul_queue;
    s1_forward <= s0_match;
    s1_data <= lw_data;
  end

  // Read to data register
  always_ff @(posedge clk) begin
    s2_cell <= s1_cell;
    s2_evict <= s1_evict;
    s2_queue <= s1_queue;
    s2_forward <= s1_match | s1_forward;
    s2_data <= s1_match ? lw_data : s1_data;
  end

  // Merge with the word read
  always_ff @(posedge clk) begin
    s3_cell <= s2_cell;
    s3_evict <= s2_evict;
    s3_queue <= s2_queue;
    if (s2_match)
      s3_next <= lw_data;
    else if (s2_forward)
      s3_next <= s2_data;
    else
      s3_next <= rd_next;
  end

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    ur_evict <= s3_evict;
    ur_queue <= s3_queue;
    ur_cell <= {3'b000, part_id, s3_cell};
    ur_next <= s3_match ? lw_data : s3_next;
  end

endmodule
