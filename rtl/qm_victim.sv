// Per-queue occupancy and excess scores, and the search for the best ready eviction member.
module qm_victim
  import qm_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              scan_en,

  // EVENTS, ALL FROM REGISTERS
  input  logic              admit_valid,
  input  logic [6:0]        admit_queue,    // also the register read address
  input  logic              unlink_valid,
  input  logic [6:0]        unlink_queue,
  input  logic              shadow_valid,
  input  logic              shadow_up,
  input  logic [6:0]        shadow_queue,
  input  logic [11:0]       samples,

  // ISSUE STAGE
  input  logic [QUEUES-1:0] busy,
  input  logic              issue_head,     // the dequeue at the head of the buffer is issued
  input  logic [6:0]        head_queue,
  input  logic              issue_cand,     // the candidate is issued
  output logic [QUEUES-1:0] nonempty,
  output logic              cand_ready,
  output logic [6:0]        cand_queue,

  // READS
  output logic [12:0]       admit_count,    // registered, admit_queue of the last cycle before its event
  output logic [13:0]       admit_score,
  input  logic [6:0]        rd_queue,
  output logic [12:0]       rd_count        // registered
);

  // Queue q is member q / 16 of group q % 16, so neighbouring queues fall in
  // different groups and keep the search supplied when they are busy.
  localparam int GROUPS = 16;
  localparam int MEMBERS = QUEUES / GROUPS;

  // STATE
  // The score is occupancy plus four times the shadow count, so its lowest
  // two bits are those of the occupancy and only the bits above them are
  // stored. The search then needs no adders. Each array is updated through
  // shared read-modify-write ports, one per event source.
  logic [QUEUES-1:0][12:0] occupancy;
  logic [QUEUES-1:0][11:0] score_high;
  logic [QUEUES-1:0][13:0] score;

  // PORT READS
  // A read selects within rows of eight and then among the sixteen rows,
  // as AND-OR trees under decoded selects. An indexed read maps to a
  // multiplexer tree about twice the size.
  function automatic logic [13:0] pick(input logic [QUEUES-1:0][13:0] values, input logic [6:0] queue);
    logic [13:0] row;
    pick = 14'd0;
    for (int j = 0; j < QUEUES / 8; j++) begin
      row = 14'd0;
      for (int i = 0; i < 8; i++)
        row = row | ({14{queue[2:0] == 3'(i)}} & values[8*j + i]);
      pick = pick | ({14{queue[6:3] == 4'(j)}} & row);
    end
  endfunction

  function automatic logic [QUEUES-1:0] decode(input logic [6:0] queue);
    logic [7:0]  low;
    logic [15:0] high;
    for (int i = 0; i < 8; i++)
      low[i] = (queue[2:0] == 3'(i));
    for (int j = 0; j < 16; j++)
      high[j] = (queue[6:3] == 4'(j));
    for (int q = 0; q < QUEUES; q++)
      decode[q] = low[q % 8] & high[q / 8];
  endfunction

  logic [QUEUES-1:0][13:0] count_wide;
  logic [QUEUES-1:0][13:0] high_wide;

  for (genvar q = 0; q < QUEUES; q++) begin : g_wide
    assign count_wide[q] = {1'b0, occupancy[q]};
    assign high_wide[q] = {2'b00, score_high[q]};
  end

  // WRITE STAGE
  // Every port reads its entry in the event cycle and writes the sum one
  // cycle later, so that the read tree and the adder sit in different
  // cycles. An entry read while the write stage still holds its update
  // takes the update's result instead.
  logic        w_admit;
  logic [6:0]  w_admit_queue;
  logic [12:0] w_admit_count;           // before the event
  logic [13:0] w_admit_score;
  logic        w_admit_unlink;
  logic [3:0]  w_admit_step;
  logic        w_unlink;                // alone on its queue
  logic [6:0]  w_unlink_queue;
  logic [12:0] w_unlink_count;
  logic [13:0] w_unlink_score;
  logic [3:0]  w_unlink_step;
  logic        w_shadow;                // alone on its queue
  logic [6:0]  w_shadow_queue;
  logic [11:0] w_shadow_high;
  logic        w_shadow_up;

  logic [12:0] admit_count_new;
  logic [12:0] unlink_count_new;
  logic [11:0] admit_high_new;
  logic [11:0] unlink_high_new;
  logic [11:0] shadow_high_new;

  assign admit_count_new = w_admit_count + 13'd1 - 13'(w_admit_unlink);
  assign unlink_count_new = w_unlink_count - 13'd1;
  assign admit_high_new = 12'((w_admit_score + {{10{w_admit_step[3]}}, w_admit_step}) >> 2);
  assign unlink_high_new = 12'((w_unlink_score + {{10{w_unlink_step[3]}}, w_unlink_step}) >> 2);
  assign shadow_high_new = w_shadow_up ? w_shadow_high + 12'd1 : w_shadow_high - 12'd1;

  // FORWARDING
  // Bit 0 marks the admission port's write, bit 1 the unlink port's and
  // bit 2 the shadow port's. The three never write one queue together.
  function automatic logic [2:0] hits(input logic [6:0] queue,
                                      input logic admit, input logic [6:0] admit_at,
                                      input logic unlink, input logic [6:0] unlink_at,
                                      input logic shadow, input logic [6:0] shadow_at);
    hits = {shadow & (shadow_at == queue), unlink & (unlink_at == queue), admit & (admit_at == queue)};
  endfunction

  function automatic logic [12:0] merge_count(input logic [1:0] hit, input logic [12:0] stored,
                                              input logic [12:0] from_admit, input logic [12:0] from_unlink);
    if (hit[0])
      merge_count = from_admit;
    else if (hit[1])
      merge_count = from_unlink;
    else
      merge_count = stored;
  endfunction

  function automatic logic [11:0] merge_high(input logic [2:0] hit, input logic [11:0] stored,
                                             input logic [11:0] from_admit, input logic [11:0] from_unlink,
                                             input logic [11:0] from_shadow);
    if (hit[0])
      merge_high = from_admit;
    else if (hit[1])
      merge_high = from_unlink;
    else if (hit[2])
      merge_high = from_shadow;
    else
      merge_high = stored;
  endfunction

  logic [2:0]  admit_hit;
  logic [2:0]  unlink_hit;
  logic [2:0]  shadow_hit;
  logic [1:0]  read_hit;
  logic [12:0] admit_count_now;
  logic [12:0] unlink_count_now;
  logic [11:0] admit_high_now;
  logic [11:0] unlink_high_now;
  logic [11:0] shadow_high_now;

  assign admit_hit = hits(admit_queue, w_admit, w_admit_queue, w_unlink, w_unlink_queue, w_shadow, w_shadow_queue);
  assign unlink_hit = hits(unlink_queue, w_admit, w_admit_queue, w_unlink, w_unlink_queue, w_shadow, w_shadow_queue);
  assign shadow_hit = hits(shadow_queue, w_admit, w_admit_queue, w_unlink, w_unlink_queue, w_shadow, w_shadow_queue);
  assign read_hit = {w_unlink & (w_unlink_queue == rd_queue), w_admit & (w_admit_queue == rd_queue)};

  assign admit_count_now = merge_count(admit_hit[1:0], 13'(pick(count_wide, admit_queue)), admit_count_new, unlink_count_new);
  assign unlink_count_now = merge_count(unlink_hit[1:0], 13'(pick(count_wide, unlink_queue)), admit_count_new, unlink_count_new);
  assign admit_high_now = merge_high(admit_hit, 12'(pick(high_wide, admit_queue)), admit_high_new, unlink_high_new, shadow_high_new);
  assign unlink_high_now = merge_high(unlink_hit, 12'(pick(high_wide, unlink_queue)), admit_high_new, unlink_high_new, shadow_high_new);
  assign shadow_high_now = merge_high(shadow_hit, 12'(pick(high_wide, shadow_queue)), admit_high_new, unlink_high_new, shadow_high_new);

  // EVENT STAGE
  // Events on one queue in one cycle are summed into the admission or the
  // unlink port. The shadow port writes alone, so it moves only the bits
  // above the occupancy's lowest two.
  logic       admit_unlink;
  logic       admit_shadow;
  logic       unlink_shadow;
  logic [3:0] shadow_step;

  assign admit_unlink = admit_valid & unlink_valid & (admit_queue == unlink_queue);
  assign admit_shadow = admit_valid & shadow_valid & (admit_queue == shadow_queue);
  assign unlink_shadow = unlink_valid & shadow_valid & (unlink_queue == shadow_queue);
  assign shadow_step = shadow_up ? 4'd4 : 4'b1100;

  always_ff @(posedge clk) begin
    if (rst) begin
      w_admit <= 1'b0;
      w_unlink <= 1'b0;
      w_shadow <= 1'b0;
    end else begin
      w_admit <= admit_valid;
      w_unlink <= unlink_valid & ~admit_unlink;
      w_shadow <= shadow_valid & ~admit_shadow & ~unlink_shadow;
    end
  end

  // The admission port registers its read in every cycle, because a
  // register read of the queue state uses the same address.
  always_ff @(posedge clk) begin
    w_admit_queue <= admit_queue;
    w_admit_count <= admit_count_now;
    w_admit_score <= {admit_high_now, admit_count_now[1:0]};
    w_admit_unlink <= admit_unlink;
    w_admit_step <= 4'd1 - 4'(admit_unlink) + (admit_shadow ? shadow_step : 4'd0);
  end

  logic unlink_clk;
  logic shadow_clk;

  cg_icg u_cg_unlink (
    .clk     (clk),
    .en      (unlink_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (unlink_clk)
  );

  always_ff @(posedge unlink_clk) begin
    w_unlink_queue <= unlink_queue;
    w_unlink_count <= unlink_count_now;
    w_unlink_score <= {unlink_high_now, unlink_count_now[1:0]};
    w_unlink_step <= 4'b1111 + (unlink_shadow ? shadow_step : 4'd0);
  end

  cg_icg u_cg_shadow (
    .clk     (clk),
    .en      (shadow_valid),
    .rst     (rst),
    .test_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    w_shadow_queue <= shadow_queue;
    w_shadow_high <= shadow_high_now;
    w_shadow_up <= shadow_up;
  end

  assign admit_count = w_admit_count;
  assign admit_score = w_admit_score;

  // ENTRIES
  // The selects are one-hot and all low in reset, so that each bit is a
  // single AND-OR and needs no reset gate of its own. An admission marks
  // its queue non-empty in the event cycle, so a dequeue sees it in the
  // next cycle. An unlink clears the mark with its write, which is never
  // seen because the queue is busy until the unlink completes.
  logic [QUEUES-1:0] admit_select;
  logic [QUEUES-1:0] w_admit_select;
  logic [QUEUES-1:0] w_unlink_select;
  logic [QUEUES-1:0] w_shadow_select;
  logic              unlink_filled;

  assign admit_select = decode(admit_queue);
  assign w_admit_select = decode(w_admit_queue);
  assign w_unlink_select = decode(w_unlink_queue);
  assign w_shadow_select = decode(w_shadow_queue);
  assign unlink_filled = (unlink_count_new != 13'd0);

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic        fill;
    logic        take_admit;
    logic        take_unlink;
    logic        take_shadow;
    logic        keep_count;
    logic        keep_high;
    logic        queue_clk;
    logic [12:0] count;
    logic [11:0] high;
    logic        filled;

    assign fill = ~rst & admit_valid & admit_select[q] & ~admit_unlink;
    assign take_admit = ~rst & w_admit & w_admit_select[q];
    assign take_unlink = ~rst & w_unlink & w_unlink_select[q] & ~take_admit;
    assign take_shadow = ~rst & w_shadow & w_shadow_select[q] & ~take_admit & ~take_unlink;
    assign keep_count = ~rst & ~take_admit & ~take_unlink;
    assign keep_high = keep_count & ~take_shadow;

    cg_icg u_cg_queue (
      .clk     (clk),
      .en      (fill | take_admit | take_unlink | take_shadow),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      count <= ({13{take_admit}} & admit_count_new) | ({13{take_unlink}} & unlink_count_new) | ({13{keep_count}} & count);
      filled <= fill | (take_unlink & unlink_filled) | ((keep_count | take_admit) & filled);
      high <= ({12{take_admit}} & admit_high_new) | ({12{take_unlink}} & unlink_high_new) | ({12{take_shadow}} & shadow_high_new) | ({12{keep_high}} & high);
    end

    assign occupancy[q] = count;
    assign score_high[q] = high;
    assign score[q] = {high, count[1:0]};
    assign nonempty[q] = filled;
  end

  // MEAN
  // A member's excess is its score less the mean of the scores.
  logic [13:0] occupancy_total;
  logic [14:0] total;
  logic [7:0]  mean;

  always_ff @(posedge clk) begin
    if (rst)
      occupancy_total <= 14'd0;
    else
      occupancy_total <= occupancy_total + 14'(admit_valid) - 14'(unlink_valid);
  end

  assign total = 15'(occupancy_total) + {1'b0, samples, 2'b00};

  always_ff @(posedge clk) begin
    if (rst)
      mean <= 8'd0;
    else
      mean <= 8'(total >> 7);
  end

  // SEARCH
  // Stage A takes the ready state of one cycle and names the best member of
  // each half group. Stage B names each group's best and orders the sixteen
  // names pairwise. Stage S drops every name whose queue has had an unlink
  // issued since stage A, and takes the best of the rest by the stored
  // order, so no comparison waits for the busy bits or the issue. A group whose name was
  // dropped offers nothing in that cycle. A key puts the member under the
  // score, inverted, so that the lower queue wins among equal scores.
  function automatic logic wins(input logic valid_a, input logic [16:0] key_a, input logic valid_b, input logic [16:0] key_b);
    wins = valid_a & (~valid_b | (key_a >= key_b));
  endfunction

  // STAGE A, BEST OF EACH HALF GROUP
  logic [QUEUES-1:0] ready;

  assign ready = nonempty & ~busy;

  logic [GROUPS-1:0][1:0]       a_valid;
  logic [GROUPS-1:0][1:0][13:0] a_score;
  logic [GROUPS-1:0][1:0][2:0]  a_member;

  for (genvar g = 0; g < GROUPS; g++) begin : g_stage_a
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic [3:0]       in_valid;
      logic [3:0][16:0] in_key;
      logic [1:0]       l1_valid;
      logic [1:0][16:0] l1_key;
      logic [16:0]      best_key;

      for (genvar k = 0; k < 4; k++) begin : g_in
        assign in_valid[k] = ready[(4*h + k)*GROUPS + g];
        assign in_key[k] = {score[(4*h + k)*GROUPS + g], ~3'(4*h + k)};
      end

      always_comb begin
        for (int n = 0; n < 2; n++) begin
          l1_key[n] = wins(in_valid[2*n], in_key[2*n], in_valid[2*n+1], in_key[2*n+1]) ? in_key[2*n] : in_key[2*n+1];
          l1_valid[n] = in_valid[2*n] | in_valid[2*n+1];
        end
        best_key = wins(l1_valid[0], l1_key[0], l1_valid[1], l1_key[1]) ? l1_key[0] : l1_key[1];
      end

      always_ff @(posedge clk) begin
        if (rst)
          a_valid[g][h] <= 1'b0;
        else
          a_valid[g][h] <= l1_valid[0] | l1_valid[1];
      end

      always_ff @(posedge clk) begin
        a_score[g][h] <= best_key[16:3];
        a_member[g][h] <= ~best_key[2:0];
      end
    end
  end

  // STAGE B, GROUP NAMES AND THEIR ORDER
  // Names compare on score and then on member. Equal keys go to the lower
  // group, which holds the lower queue, so the group bits need no comparator.
  logic [GROUPS-1:0]             b_valid;
  logic [GROUPS-1:0][2:0]        b_member;
  logic [GROUPS-1:0]             b_above;   // score above the mean
  logic [GROUPS-1:0][GROUPS-1:0] b_before;  // i < j only, name i beats name j

  logic [GROUPS-1:0]             name_valid;
  logic [GROUPS-1:0][13:0]       name_score;
  logic [GROUPS-1:0][2:0]        name_member;
  logic [GROUPS-1:0][16:0]       name_key;

  for (genvar g = 0; g < GROUPS; g++) begin : g_name
    logic low_half;

    assign low_half = wins(a_valid[g][0], {a_score[g][0], ~a_member[g][0]}, a_valid[g][1], {a_score[g][1], ~a_member[g][1]});
    assign name_valid[g] = a_valid[g][0] | a_valid[g][1];
    assign name_score[g] = low_half ? a_score[g][0] : a_score[g][1];
    assign name_member[g] = low_half ? a_member[g][0] : a_member[g][1];
    assign name_key[g] = {name_score[g], ~name_member[g]};

    always_ff @(posedge clk) begin
      if (rst)
        b_valid[g] <= 1'b0;
      else
        b_valid[g] <= name_valid[g];
    end

    always_ff @(posedge clk) begin
      b_member[g] <= name_member[g];
      b_above[g] <= (name_score[g] > 14'(mean));
    end
  end

  for (genvar i = 0; i < GROUPS; i++) begin : g_order
    for (genvar j = 0; j < GROUPS; j++) begin : g_pair
      if (i < j) begin : g_compare
        always_ff @(posedge clk) begin
          b_before[i][j] <= (name_key[i] >= name_key[j]);
        end
      end
    end
  end

  // STAGE S, THE CANDIDATE
  // The pick is made three times, for no issue, for the issue of the head
  // request and for the issue of the candidate, and the issue selects one
  // at the register. The issue decision waits on the head request's busy
  // lookup, so it must not pass through the pick.
  logic [2:0]       pick_valid;
  logic [2:0][6:0]  pick_queue;
  logic [2:0]       pick_above;
  logic             cand_valid;
  logic             cand_above;
  logic [6:0]       next_queue;
  logic             next_above;
  logic             next_valid;

  for (genvar c = 0; c < 3; c++) begin : g_pick
    logic [GROUPS-1:0] standing;
    logic [GROUPS-1:0] first;

    for (genvar g = 0; g < GROUPS; g++) begin : g_stand
      logic [MEMBERS-1:0] group_busy;
      logic               removed;
      logic [GROUPS-1:0]  beaten;

      for (genvar m = 0; m < MEMBERS; m++) begin : g_busy
        assign group_busy[m] = busy[m*GROUPS + g];
      end

      if (c == 0) begin : g_none
        assign removed = 1'b0;
      end else if (c == 1) begin : g_head
        assign removed = (head_queue == {b_member[g], 4'(g)});
      end else begin : g_cand
        assign removed = (cand_queue == {b_member[g], 4'(g)});
      end

      assign standing[g] = b_valid[g] & ~group_busy[b_member[g]] & ~removed;

      for (genvar j = 0; j < GROUPS; j++) begin : g_other
        if (j < g) begin : g_lower
          assign beaten[j] = standing[j] & b_before[j][g];
        end else if (j > g) begin : g_higher
          assign beaten[j] = standing[j] & ~b_before[g][j];
        end else begin : g_self
          assign beaten[j] = 1'b0;
        end
      end

      assign first[g] = standing[g] & ~(|beaten);
    end

    always_comb begin
      pick_queue[c] = 7'd0;
      pick_above[c] = 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        pick_queue[c] = pick_queue[c] | ({7{first[g]}} & {b_member[g], 4'(g)});
        pick_above[c] = pick_above[c] | (first[g] & b_above[g]);
      end
    end

    assign pick_valid[c] = |standing;
  end

  always_comb begin
    if (issue_head) begin
      next_valid = pick_valid[1];
      next_queue = pick_queue[1];
      next_above = pick_above[1];
    end else if (issue_cand) begin
      next_valid = pick_valid[2];
      next_queue = pick_queue[2];
      next_above = pick_above[2];
    end else begin
      next_valid = pick_valid[0];
      next_queue = pick_queue[0];
      next_above = pick_above[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      cand_valid <= 1'b0;
    else
      cand_valid <= next_valid;
  end

  always_ff @(posedge clk) begin
    cand_queue <= next_queue;
    cand_above <= next_above;
  end

  // ISSUE CHECK
  // A standing name is never busy nor empty in the next cycle, because stage
  // S has already dropped the queues of every issued unlink. Only the check
  // against the mean remains.
  assign cand_ready = cand_valid & cand_above;

  // OCCUPANCY READ FOR THE SHARE UPDATE
  always_ff @(posedge clk) begin
    rd_count <= merge_count(read_hit, 13'(pick(count_wide, rd_queue)), admit_count_new, unlink_count_new);
  end

endmodule
