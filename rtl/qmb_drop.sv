// Drop test of approximate fair dropping, the flow count against the fair share with a random draw.
module qmb_drop (
  input  logic        clk,
  input  logic        rst,
  input  logic [1:0]  part_id,
  input  logic        afd_enable,

  // COUNT SEEN BY THE LOOKUP
  input  logic        cnt_valid,
  input  logic        cnt_skip,
  input  logic [15:0] cnt_count,
  input  logic [15:0] cnt_share,

  // RESULT
  output logic        rs_valid,
  output logic        rs_drop,
  output logic [15:0] rs_count
);

  // Galois form of x^16 + x^14 + x^13 + x^11 + 1. The seed differs in its
  // top two bits between partitions and is never zero.
  localparam logic [15:0] TAPS = 16'hB400;
  localparam logic [15:0] SEED = 16'h2CE1;

  logic [15:0] draw;
  logic [15:0] next_draw;
  logic [17:0] draw_triple;

  assign next_draw = {1'b0, draw[15:1]} ^ (draw[0] ? TAPS : 16'd0);

  always_ff @(posedge clk) begin
    if (rst)
      draw <= SEED ^ {part_id, 14'd0};
    else
      draw <= next_draw;
  end

  // Three times the draw is prepared a cycle ahead for the radix-4 rows.
  always_ff @(posedge clk) begin
    if (rst)
      draw_triple <= 18'd3 * 18'(SEED ^ {part_id, 14'd0});
    else
      draw_triple <= 18'(next_draw) + {1'b0, next_draw, 1'b0};
  end

  // STAGE 1, PARTIAL PRODUCTS IN CARRY-SAVE FORM
  // Drop when r * c < (c - s) * 65536, which compares the upper half of
  // the product with c - s. The eight radix-4 rows are reduced to a sum
  // and a carry word by four levels of full adders, and the carry-propagate
  // add waits for stage 2, because a complete multiplier does not fit one
  // cycle at the slow corner.
  function automatic logic [31:0] radix4_row(input logic [1:0] digit, input logic [15:0] single, input logic [17:0] triple, input int position);
    logic [17:0] multiple;
    case (digit)
      2'd0: multiple = 18'd0;
      2'd1: multiple = {2'b00, single};
      2'd2: multiple = {1'b0, single, 1'b0};
      default: multiple = triple;
    endcase
    radix4_row = 32'(multiple) << (2 * position);
  endfunction

  function automatic logic [63:0] full_add(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    full_add[31:0] = a ^ b ^ c;
    full_add[63:32] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [7:0][31:0] row;
  logic [63:0]      level1_a;
  logic [63:0]      level1_b;
  logic [63:0]      level2_a;
  logic [63:0]      level2_b;
  logic [63:0]      level3;
  logic [63:0]      level4;

  for (genvar k = 0; k < 8; k++) begin : g_row
    assign row[k] = radix4_row(cnt_count[2*k +: 2], draw, draw_triple, k);
  end

  assign level1_a = full_add(row[0], row[1], row[2]);
  assign level1_b = full_add(row[3], row[4], row[5]);
  assign level2_a = full_add(level1_a[31:0], level1_a[63:32], level1_b[31:0]);
  assign level2_b = full_add(level1_b[63:32], row[6], row[7]);
  assign level3 = full_add(level2_a[31:0], level2_a[63:32], level2_b[31:0]);
  assign level4 = full_add(level3[31:0], level3[63:32], level2_b[63:32]);

  logic        mul_valid;
  logic        mul_test;
  logic [31:0] mul_sum;
  logic [31:0] mul_carry;
  logic [15:0] mul_excess;
  logic [15:0] mul_count;

  always_ff @(posedge clk) begin
    if (rst)
      mul_valid <= 1'b0;
    else
      mul_valid <= cnt_valid;
  end

  always_ff @(posedge clk) begin
    mul_test <= afd_enable & ~cnt_skip & (cnt_count > cnt_share);
    mul_sum <= level4[31:0];
    mul_carry <= level4[63:32];
    mul_excess <= cnt_count - cnt_share;
    mul_count <= cnt_count;
  end

  // STAGE 2, PRODUCT, COMPARE AND RESULT REGISTER
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] product;               // lower half unused
  /* verilator lint_on UNUSEDSIGNAL */

  assign product = mul_sum + mul_carry;

  always_ff @(posedge clk) begin
    if (rst) begin
      rs_valid <= 1'b0;
      rs_drop <= 1'b0;
    end else begin
      rs_valid <= mul_valid;
      rs_drop <= mul_valid & mul_test & (product[31:16] < mul_excess);
    end
  end

  always_ff @(posedge clk) begin
    rs_count <= mul_count;
  end

endmodule
