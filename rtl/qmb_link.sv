// Link memory quarter of a partition, four link macros with their port arbitration.
module qmb_link
  import qm_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic [1:0]       part_id,

  // SWEEP
  input  logic             sweep_valid,
  input  logic [6:0]       sweep_row,

  // LINK WRITE FROM THE TOP
  input  logic             lw_valid,
  input  logic [10:0]      lw_addr,
  input  logic [15:0]      lw_data,

  // WALKER READ
  input  logic             walk_valid,
  input  logic [10:0]      walk_cell,
  output logic [15:0]      walk_next,       // registered two edges after the request

  // FREE-LIST POP READ
  input  logic             pop_valid,
  input  logic [1:0]       pop_macro,
  input  logic [8:0]       pop_cell,
  output logic             pop_ret_valid,
  output logic [1:0]       pop_ret_macro,
  output logic [8:0]       pop_ret_next,

  // FREE-LIST PUSH WRITES
  input  logic [3:0]       push_valid,
  input  logic [3:0][6:0]  push_row,
  input  logic [3:0][1:0]  push_slot,
  input  logic [3:0][15:0] push_data,
  output logic [3:0]       push_accept
);

  localparam logic [15:0] NULL_POINTER = 16'hFFFF;
  localparam int FIRST_FREE = SPARES_PER_MACRO;
  localparam int LAST_FREE = SPARES_PER_MACRO + FREE_PER_MACRO - 1;

  // Threaded word of one sweep row. The free cells form three sub-lists,
  // each cell linked to the one three places on. Rows 0 and 1 hold the
  // initial spares and get a null link like the last cell of each sub-list.
  function automatic logic [63:0] sweep_word(input logic [1:0] part, input logic [1:0] macro, input logic [6:0] row);
    logic [8:0] this_cell;
    logic [8:0] next_cell;
    for (int slot = 0; slot < 4; slot++) begin
      this_cell = {row, 2'(slot)};
      next_cell = this_cell + 9'd3;
      if (int'(this_cell) < FIRST_FREE || int'(this_cell) > LAST_FREE - 3)
        sweep_word[16*slot +: 16] = NULL_POINTER;
      else
        sweep_word[16*slot +: 16] = {3'b000, part, macro, next_cell};
    end
  endfunction

  function automatic logic [63:0] slot_mask(input logic [1:0] slot);
    slot_mask = 64'hFFFF << (16 * slot);
  endfunction

  function automatic logic [15:0] slot_pick(input logic [63:0] word, input logic [1:0] slot);
    slot_pick = word[16*slot +: 16];
  endfunction

  // A free-list link stays in its macro, so a pop needs the low nine bits only.
  function automatic logic [8:0] slot_cell(input logic [63:0] word, input logic [1:0] slot);
    slot_cell = word[16*slot +: 9];
  endfunction

  logic [3:0][63:0] rd_data;

  // MACROS AND PORT ARBITRATION
  for (genvar m = 0; m < 4; m++) begin : g_macro
    logic        walk_hit;
    logic        pop_hit;
    logic        lw_hit;
    logic        rd_en;
    logic [6:0]  rd_addr;
    logic        wr_en;
    logic [6:0]  wr_addr;
    logic [63:0] wr_data;
    logic [63:0] wr_mask;

    // Walker first, then a pop. The free lists never pop a macro that the
    // walker reads in the same cycle.
    assign walk_hit = walk_valid & (walk_cell[10:9] == 2'(m));
    assign pop_hit = pop_valid & (pop_macro == 2'(m));
    assign rd_en = walk_hit | pop_hit;
    assign rd_addr = walk_hit ? walk_cell[8:2] : pop_cell[8:2];

    // Sweep, then the link write, then a push
    assign lw_hit = lw_valid & (lw_addr[10:9] == 2'(m));
    assign push_accept[m] = push_valid[m] & ~sweep_valid & ~lw_hit;
    assign wr_en = sweep_valid | lw_hit | push_valid[m];

    always_comb begin
      if (sweep_valid) begin
        wr_addr = sweep_row;
        wr_data = sweep_word(part_id, 2'(m), sweep_row);
        wr_mask = '1;
      end else if (lw_hit) begin
        wr_addr = lw_addr[8:2];
        wr_data = {4{lw_data}};
        wr_mask = slot_mask(lw_addr[1:0]);
      end else begin
        wr_addr = push_row[m];
        wr_data = {4{push_data[m]}};
        wr_mask = slot_mask(push_slot[m]);
      end
    end

    mem_1r1w_128x64 u_mem (
      .clk     (clk),
      .rd_en   (rd_en),
      .rd_addr (rd_addr),
      .rd_data (rd_data[m]),
      .wr_en   (wr_en),
      .wr_addr (wr_addr),
      .wr_data (wr_data),
      .wr_mask (wr_mask)
    );
  end

  // READ DATA SELECT
  logic [1:0] walk_macro_q;
  logic [1:0] walk_slot_q;
  logic       pop_valid_q;
  logic [1:0] pop_macro_q;
  logic [1:0] pop_slot_q;

  always_ff @(posedge clk) begin
    walk_macro_q <= walk_cell[10:9];
    walk_slot_q <= walk_cell[1:0];
    pop_macro_q <= pop_macro;
    pop_slot_q <= pop_cell[1:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_valid_q <= 1'b0;
      pop_ret_valid <= 1'b0;
    end else begin
      pop_valid_q <= pop_valid;
      pop_ret_valid <= pop_valid_q;
    end
  end

  // Only the slot select follows the macro before these registers.
  always_ff @(posedge clk) begin
    walk_next <= slot_pick(rd_data[walk_macro_q], walk_slot_q);
    pop_ret_macro <= pop_macro_q;
    pop_ret_next <= slot_cell(rd_data[pop_macro_q], pop_slot_q);
  end

endmodule
