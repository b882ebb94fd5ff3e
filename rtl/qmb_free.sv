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
  output logic              st_backlog,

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
  localparam int TAKE_BITS = $clog2(POOL_DEPTH + 1);
  localparam int SUBLISTS = 3;
  localparam logic [7:0] INITIAL_LENGTH = 8'(FREE_PER_MACRO / SUBLISTS);
  localparam logic [11:0] INITIAL_FREE = 12'(4 * FREE_PER_MACRO);

  logic [TAKE_BITS-1:0] takes;
  logic                 owed;
  logic [3:0]           grant;
  logic [3:0]           waiting;
  logic [3:0]           crowded;
  logic [3:0]           pop_ready;
  logic [3:0][8:0]      pop_head;
  logic [3:0][8:0]      supply_cell;
  logic [1:0]           pop_sub;
  logic [1:0]           pop_sub_q;
  logic [1:0]           pop_sub_return;
  logic [3:0][1:0]      pop_sub_macro;

  assign owed = init_done & ((takes != '0) | take);

  // Sub-list of each pop, kept until its link word is back from the macro
  always_ff @(posedge clk) begin
    pop_sub_q <= pop_sub;
    pop_sub_return <= pop_sub_q;
  end

  // LISTS
  // Each macro threads three sub-lists through its words, and together they
  // form one first-in, first-out list: pushes and pops each take the three
  // in turn. A pop waits two cycles for its link word, and a sub-list is
  // popped again only after its two neighbours, so a macro can supply a
  // pointer every cycle. The last cell of a sub-list is popped without
  // using its link word, and a push into an empty sub-list writes no link.
  for (genvar m = 0; m < 4; m++) begin : g_list
    logic                       bypass;
    logic                       list_pop;
    logic                       push_write;
    logic                       push_direct;
    logic                       push_done;
    logic                       queue_clk;
    logic                       queue_write;
    logic [QUEUE_BITS-1:0]      queue_rd;
    logic [QUEUE_BITS-1:0]      queue_wr;
    logic [QUEUE_BITS:0]        queue_count;
    logic [PUSH_DEPTH-1:0][8:0] queue_cell;
    logic [1:0]                 push_sel;
    logic [1:0]                 pop_sel;
    logic [SUBLISTS-1:0]        sub_ready;
    logic [SUBLISTS-1:0][8:0]   sub_head;
    logic [SUBLISTS-1:0][8:0]   sub_tail;

    // A macro whose push queue holds a cell hands that cell out, without a
    // link read or write, and does not pop its sub-lists in that cycle. So
    // cells freed from the macro that the walker reads every cycle still
    // reach the pool, and a pop never meets a push on its macro.
    assign waiting[m] = (queue_count != '0);
    assign crowded[m] = (queue_count >= (QUEUE_BITS+1)'(2));
    assign bypass = grant[m] & waiting[m];
    assign list_pop = grant[m] & ~waiting[m];
    assign push_write = waiting[m] & ~bypass & sub_ready[push_sel];
    assign push_direct = waiting[m] & ~bypass & ~sub_ready[push_sel];
    assign push_done = push_accept[m] | push_direct;

    assign pop_ready[m] = sub_ready[pop_sel];
    assign pop_head[m] = sub_head[pop_sel];
    assign supply_cell[m] = waiting[m] ? queue_cell[queue_rd] : sub_head[pop_sel];

    for (genvar s = 0; s < SUBLISTS; s++) begin : g_sub
      logic       sub_clk;
      logic       sub_pop;
      logic       sub_return;
      logic       sub_push;
      logic       pop_last;
      logic [8:0] head;
      logic [8:0] tail;
      logic [7:0] length;
      logic       ready;
      logic       single;

      assign sub_pop = list_pop & (pop_sel == 2'(s));
      assign sub_return = pop_ret_valid & (pop_ret_macro == 2'(m)) & (pop_sub_return == 2'(s));
      assign sub_push = push_done & (push_sel == 2'(s));

      cg_icg u_cg_sub (
        .clk     (clk),
        .en      (sub_pop | sub_return | sub_push),
        .rst     (rst),
        .test_en (scan_en),
        .gclk    (sub_clk)
      );

      // The flags hold length >= 1 and length == 1, kept beside the length
      // so that the pop arbitration starts from registers.
      always_ff @(posedge sub_clk) begin
        if (rst) begin
          head <= 9'(SPARES_PER_MACRO + s);
          tail <= 9'(SPARES_PER_MACRO + FREE_PER_MACRO - SUBLISTS + s);
          length <= INITIAL_LENGTH;
          ready <= 1'b1;
          single <= 1'b0;
        end else begin
          if (sub_return & ~pop_last)
            head <= pop_ret_next;
          if (sub_push & push_direct)
            head <= queue_cell[queue_rd];
          if (sub_push)
            tail <= queue_cell[queue_rd];
          if (sub_push) begin
            length <= length + 8'd1;
            ready <= 1'b1;
            single <= (length == 8'd0);
          end
          if (sub_pop) begin
            length <= length - 8'd1;
            ready <= (length >= 8'd2);
            single <= (length == 8'd2);
          end
        end
      end

      // The word read for the last cell is dropped.
      always_ff @(posedge clk) begin
        if (rst)
          pop_last <= 1'b0;
        else if (sub_pop)
          pop_last <= single;
      end

      assign sub_head[s] = head;
      assign sub_tail[s] = tail;
      assign sub_ready[s] = ready;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        push_sel <= 2'd0;
        pop_sel <= 2'd0;
      end else begin
        if (push_done)
          push_sel <= (push_sel == 2'(SUBLISTS - 1)) ? 2'd0 : push_sel + 2'd1;
        if (list_pop)
          pop_sel <= (pop_sel == 2'(SUBLISTS - 1)) ? 2'd0 : pop_sel + 2'd1;
      end
    end

    // PUSH QUEUE
    // Released cells wait here while the top's link write holds the port.
    assign queue_write = rel_valid & (rel_cell[10:9] == 2'(m));
    assign push_room[m] = ((queue_count + (QUEUE_BITS+1)'(queue_write)) < (QUEUE_BITS+1)'(PUSH_DEPTH));
    assign push_valid[m] = push_write;
    assign push_row[m] = sub_tail[push_sel][8:2];
    assign push_slot[m] = sub_tail[push_sel][1:0];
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
        if (push_done | bypass)
          queue_rd <= queue_rd + 1'b1;
        queue_count <= queue_count + (QUEUE_BITS+1)'(queue_write) - (QUEUE_BITS+1)'(push_done | bypass);
      end
    end

    assign pop_sub_macro[m] = pop_sel;
  end

  // SUPPLY ARBITRATION
  // The macro is chosen from registered state and the take just captured,
  // so a pointer leaves one cycle after its take. Push queues go first,
  // because a macro whose write port the top's link writes hold can empty
  // its queue only this way. A choice is made for each macro that the walker
  // may read, and the walker's capture register only selects among them at
  // the end of the path. The walker's macro can still give a cell from its
  // push queue.
  logic [3:0]      eligible_queue;
  logic [3:0]      eligible_list;
  logic [1:0]      next_list;
  logic [3:0]      grant_free;
  logic [3:0][3:0] grant_beside;
  logic            supply;
  logic [1:0]      supply_macro;

  assign eligible_queue = owed ? waiting : 4'b0000;
  assign eligible_list = owed ? (~waiting & pop_ready) : 4'b0000;

  // Round robin from the macro after the last one chosen: the lowest
  // candidate at or above the pointer, else the lowest candidate.
  function automatic logic [3:0] round_robin(input logic [3:0] candidate, input logic [1:0] pointer);
    logic [3:0] upper;
    upper = candidate & ~((4'b0001 << pointer) - 4'b0001);
    if (upper != 4'b0000)
      round_robin = upper & (~upper + 4'b0001);
    else
      round_robin = candidate & (~candidate + 4'b0001);
  endfunction

  logic [3:0] queue_first;

  assign queue_first = round_robin(eligible_queue, next_list);
  assign grant_free = (eligible_queue != 4'b0000) ? queue_first : round_robin(eligible_list, next_list);

  for (genvar w = 0; w < 4; w++) begin : g_beside
    assign grant_beside[w] = (eligible_queue != 4'b0000) ? queue_first : round_robin(eligible_list & ~(4'b0001 << w), next_list);
  end

  assign grant = walk_valid ? grant_beside[walk_macro] : grant_free;
  assign supply = (grant != 4'b0000);

  always_comb begin
    supply_macro = 2'd0;
    for (int m = 1; m < 4; m++) begin
      if (grant[m])
        supply_macro = 2'(m);
    end
  end

  // Link read of a sub-list pop
  assign pop_valid = supply & ~waiting[supply_macro];
  assign pop_macro = supply_macro;
  assign pop_cell = pop_head[supply_macro];
  assign pop_sub = pop_sub_macro[supply_macro];

  always_ff @(posedge clk) begin
    if (rst)
      next_list <= 2'd0;
    else if (supply)
      next_list <= supply_macro + 2'd1;
  end

  // TAKES
  always_ff @(posedge clk) begin
    if (rst)
      takes <= '0;
    else
      takes <= takes + TAKE_BITS'(take) - TAKE_BITS'(supply);
  end

  assign error = (take & ~supply & (takes == '1));

  // SUPPLY, FREE COUNT AND BACKLOG
  // The count covers the lists and the push queues. The backlog asks the
  // pool to take from this partition first, so that a push queue whose
  // macro's write port the top's link writes hold keeps draining.
  logic [11:0] free_count;

  always_ff @(posedge clk) begin
    if (rst)
      free_count <= INITIAL_FREE;
    else if (rel_valid & ~supply)
      free_count <= free_count + 12'd1;
    else if (supply & ~rel_valid)
      free_count <= free_count - 12'd1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fp_valid <= 1'b0;
      st_free <= 12'd0;
      st_backlog <= 1'b0;
    end else begin
      fp_valid <= supply;
      st_free <= init_done ? free_count : 12'd0;
      st_backlog <= |crowded;
    end
  end

  always_ff @(posedge clk) begin
    fp_cell <= {3'b000, part_id, supply_macro, supply_cell[supply_macro]};
  end

endmodule
