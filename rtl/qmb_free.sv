// Free lists of a partition, one per link macro, and the supply of free pointers to the pool.
module qmb_free
  import qm_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,
  input  logic [1:0]        part_id,
  input  logic              init_done,

  // SUPPLY TO THE POOL
  input  logic              take,
  output logic              fp_valid,
  output logic [15:0]       fp_cell,
  output logic [11:0]       st_free,

  // LINK READ PORTS
  input  logic              walk_valid,
  input  logic [1:0]        walk_macro,
  output logic              pop_valid,
  output logic [1:0]        pop_macro,
  output logic [8:0]        pop_cell,
  input  logic              pop_ret_valid,
  input  logic [1:0]        pop_ret_macro,
  input  logic [8:0]        pop_ret_next,

  // CELLS RELEASED BY THE TRACKER
  input  logic              rel_valid,
  input  logic [10:0]       rel_cell,
  output logic [3:0]        push_room,

  // LINK WRITE PORTS
  output logic [3:0]        push_valid,
  output logic [3:0][6:0]   push_row,
  output logic [3:0][1:0]   push_slot,
  output logic [3:0][15:0]  push_data,
  input  logic [3:0]        push_accept,

  output logic              error
);

  localparam int PUSH_DEPTH = 4;
  localparam int QUEUE_BITS = $clog2(PUSH_DEPTH);
  localparam int TAKE_BITS = 4;
  localparam logic [8:0] FIRST_FREE = 9'(SPARES_PER_MACRO);
  localparam logic [8:0] LAST_FREE = 9'(SPARES_PER_MACRO + FREE_PER_MACRO - 1);
  localparam logic [9:0] INITIAL_LENGTH = 10'(FREE_PER_MACRO);
  localparam logic [11:0] INITIAL_FREE = 12'(4 * FREE_PER_MACRO);

  logic [3:0]       pop_issue;
  logic [3:0][8:0]  head;
  logic [3:0]       busy;
  logic [3:0]       ready;

  // LISTS
  // A list is a FIFO threaded through its macro. A push writes the link of
  // the tail and a pop reads the link of the head. The last cell is popped
  // without using the link read, and a push into an empty list writes no
  // link. The last cell is not popped while a push for its list waits, so a
  // pop never reads a link that a push is still writing.
  for (genvar m = 0; m < 4; m++) begin : g_list
    logic                  list_clk;
    logic                  pop_return;
    logic                  push_write;
    logic                  push_direct;
    logic                  push_done;
    logic                  queue_waiting;
    logic [8:0]            list_head;
    logic [8:0]            list_tail;
    logic [9:0]            list_length;
    logic                  list_busy;
    logic                  list_ready;
    logic                  list_single;
    logic                  pop_last;
    logic [QUEUE_BITS-1:0] queue_rd;
    logic [QUEUE_BITS-1:0] queue_wr;
    logic [QUEUE_BITS:0]   queue_count;
    logic [PUSH_DEPTH-1:0][8:0] queue_cell;
    logic                  queue_clk;
    logic                  queue_write;

    assign pop_return = pop_ret_valid & (pop_ret_macro == 2'(m));
    assign queue_waiting = (queue_count != '0);
    assign push_write = queue_waiting & list_ready;
    assign push_direct = queue_waiting & ~list_ready;
    assign push_done = push_accept[m] | push_direct;

    cg_icg u_cg_list (
      .clk     (clk),
      .en      (pop_issue[m] | pop_return | push_done),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (list_clk)
    );

    // The flags hold length >= 1 and length == 1, kept beside the length so
    // that the pop arbitration starts from registers.
    always_ff @(posedge list_clk) begin
      if (rst) begin
        list_head <= FIRST_FREE;
        list_tail <= LAST_FREE;
        list_length <= INITIAL_LENGTH;
        list_ready <= 1'b1;
        list_single <= 1'b0;
      end else begin
        if (pop_return & ~pop_last)
          list_head <= pop_ret_next;
        if (push_direct)
          list_head <= queue_cell[queue_rd];
        if (push_done)
          list_tail <= queue_cell[queue_rd];
        if (push_done & ~pop_issue[m]) begin
          list_length <= list_length + 10'd1;
          list_ready <= 1'b1;
          list_single <= (list_length == 10'd0);
        end
        if (pop_issue[m] & ~push_done) begin
          list_length <= list_length - 10'd1;
          list_ready <= (list_length >= 10'd2);
          list_single <= (list_length == 10'd2);
        end
      end
    end

    // A pop keeps its list busy until the word read is back from the macro.
    // The word read for the last cell is dropped.
    always_ff @(posedge clk) begin
      if (rst) begin
        list_busy <= 1'b0;
        pop_last <= 1'b0;
      end else if (pop_issue[m]) begin
        list_busy <= 1'b1;
        pop_last <= list_single;
      end else if (pop_return) begin
        list_busy <= 1'b0;
      end
    end

    assign head[m] = list_head;
    assign busy[m] = list_busy;
    assign ready[m] = list_ready & ~(list_single & queue_waiting);

    // PUSH QUEUE
    // Released cells wait here while the top's link write holds the port.
    assign queue_write = rel_valid & (rel_cell[10:9] == 2'(m));
    assign push_room[m] = ((queue_count + (QUEUE_BITS+1)'(queue_write)) < (QUEUE_BITS+1)'(PUSH_DEPTH));
    assign push_valid[m] = push_write;
    assign push_row[m] = list_tail[8:2];
    assign push_slot[m] = list_tail[1:0];
    assign push_data[m] = {3'b000, part_id, 2'(m), queue_cell[queue_rd]};

    cg_icg u_cg_queue (
      .clk     (clk),
      .en      (queue_write),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      if (queue_write)
        queue_cell[queue_wr] <= rel_cell[8:0];
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        queue_rd <= '0;
        queue_wr <= '0;
        queue_count <= '0;
      end else begin
        if (queue_write)
          queue_wr <= queue_wr + 1'b1;
        if (push_done)
          queue_rd <= queue_rd + 1'b1;
        queue_count <= queue_count + (QUEUE_BITS+1)'(queue_write) - (QUEUE_BITS+1)'(push_done);
      end
    end
  end

  // POP ARBITRATION
  // The list is chosen from registered state and the take just captured,
  // so a pointer leaves one cycle after its take. A choice is made for each
  // macro that the walker may read, and the walker's capture register only
  // selects among them at the end of the path.
  logic [TAKE_BITS-1:0] takes;
  logic [3:0]           eligible;
  logic [1:0]           next_list;
  logic [3:0]           grant_free;
  logic [3:0][3:0]      grant_beside;
  logic [3:0]           grant;

  for (genvar m = 0; m < 4; m++) begin : g_eligible
    assign eligible[m] = init_done & ((takes != '0) | take) & ~busy[m] & ready[m];
  end

  // Round robin from the list after the last one popped: the lowest
  // candidate at or above the pointer, else the lowest candidate.
  function automatic logic [3:0] round_robin(input logic [3:0] candidate, input logic [1:0] pointer);
    logic [3:0] upper;
    upper = candidate & ~((4'b0001 << pointer) - 4'b0001);
    if (upper != 4'b0000)
      round_robin = upper & (~upper + 4'b0001);
    else
      round_robin = candidate & (~candidate + 4'b0001);
  endfunction

  assign grant_free = round_robin(eligible, next_list);

  for (genvar w = 0; w < 4; w++) begin : g_beside
    assign grant_beside[w] = round_robin(eligible & ~(4'b0001 << w), next_list);
  end

  assign grant = walk_valid ? grant_beside[walk_macro] : grant_free;
  assign pop_valid = (grant != 4'b0000);
  assign pop_issue = grant;

  always_comb begin
    pop_macro = 2'd0;
    for (int m = 1; m < 4; m++) begin
      if (grant[m])
        pop_macro = 2'(m);
    end
  end

  assign pop_cell = head[pop_macro];

  always_ff @(posedge clk) begin
    if (rst)
      next_list <= 2'd0;
    else if (pop_valid)
      next_list <= pop_macro + 2'd1;
  end

  // TAKES
  always_ff @(posedge clk) begin
    if (rst)
      takes <= '0;
    else
      takes <= takes + TAKE_BITS'(take) - TAKE_BITS'(pop_valid);
  end

  assign error = take & ~pop_valid & (takes == '1);

  // SUPPLY AND FREE COUNT
  // The count covers the lists and the push queues.
  logic [11:0] free_count;

  always_ff @(posedge clk) begin
    if (rst)
      free_count <= INITIAL_FREE;
    else if (rel_valid & ~pop_valid)
      free_count <= free_count + 12'd1;
    else if (pop_valid & ~rel_valid)
      free_count <= free_count - 12'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fp_valid <= 1'b0;
      st_free <= 12'd0;
    end else begin
      fp_valid <= pop_valid;
      st_free <= init_done ? free_count : 12'd0;
    end
  end

  always_ff @(posedge clk) begin
    fp_cell <= {3'b000, part_id, pop_macro, pop_cell};
  end

endmodule
