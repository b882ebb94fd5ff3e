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
  input  logic              evict_mode,     // registered, evictions wanted
  input  logic              evict_taken,    // the candidate is issued in this cycle
  output logic [QUEUES-1:0] nonempty,
  output logic              cand_ready,
  output logic [6:0]        cand_queue,

  // READS
  output logic [12:0]       admit_count,    // queue at admit_queue, before the event
  output logic [13:0]       admit_score,
  input  logic [6:0]        rd_queue,
  output logic [12:0]       rd_count        // registered
);

  // Queue q is member q / 16 of group q % 16, so neighbouring queues fall in
  // different groups and keep the search supplied when they are busy.
  localparam int GROUPS = 16;
  localparam int MEMBERS = QUEUES / GROUPS;

  // STATE
  // The score is occupancy plus four times the shadow count, kept whole so
  // that the search needs no adders. Each array is updated through shared
  // read-modify-write ports, one per event source.
  logic [QUEUES-1:0][12:0] occupancy;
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

  logic [QUEUES-1:0][13:0] count_wide;
  logic [QUEUES-1:0][13:0] score_high;
  logic [12:0]             unlink_count;
  logic [13:0]             unlink_score;
  logic [11:0]             shadow_high;

  for (genvar q = 0; q < QUEUES; q++) begin : g_wide
    assign count_wide[q] = {1'b0, occupancy[q]};
    assign score_high[q] = {2'b00, score[q][13:2]};
  end

  assign admit_count = 13'(pick(count_wide, admit_queue));
  assign unlink_count = 13'(pick(count_wide, unlink_queue));
  assign admit_score = pick(score, admit_queue);
  assign unlink_score = pick(score, unlink_queue);
  assign shadow_high = 12'(pick(score_high, shadow_queue));

  // DECODED SELECTS
  logic [QUEUES-1:0] admit_select;
  logic [QUEUES-1:0] unlink_select;
  logic [QUEUES-1:0] shadow_select;
  logic [QUEUES-1:0] cand_select;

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

  assign admit_select = decode(admit_queue);
  assign unlink_select = decode(unlink_queue);
  assign shadow_select = decode(shadow_queue);
  assign cand_select = decode(cand_queue);

  // PORT UPDATES
  // Events on one queue in one cycle are summed into the admission or the
  // unlink port. The shadow port writes alone, so it moves only the bits
  // above the occupancy's lowest two.
  logic       admit_unlink;
  logic       admit_shadow;
  logic       unlink_shadow;
  logic [3:0] shadow_step;
  logic [3:0] admit_step;
  logic [3:0] unlink_step;
  logic [12:0] admit_count_new;
  logic [12:0] unlink_count_new;
  logic [13:0] admit_score_new;
  logic [13:0] unlink_score_new;
  logic [11:0] shadow_high_new;

  assign admit_unlink = admit_valid & unlink_valid & (admit_queue == unlink_queue);
  assign admit_shadow = admit_valid & shadow_valid & (admit_queue == shadow_queue);
  assign unlink_shadow = unlink_valid & shadow_valid & (unlink_queue == shadow_queue);
  assign shadow_step = shadow_up ? 4'd4 : 4'b1100;

  assign admit_count_new = admit_count + 13'd1 - 13'(admit_unlink);
  assign unlink_count_new = unlink_count - 13'd1 + 13'(admit_unlink);

  assign admit_step = 4'd1 - 4'(admit_unlink) + (admit_shadow ? shadow_step : 4'd0);
  assign unlink_step = 4'b1111 + 4'(admit_unlink) + (unlink_shadow ? shadow_step : 4'd0);

  assign admit_score_new = admit_score + {{10{admit_step[3]}}, admit_step};
  assign unlink_score_new = unlink_score + {{10{unlink_step[3]}}, unlink_step};
  assign shadow_high_new = shadow_up ? shadow_high + 12'd1 : shadow_high - 12'd1;

  // ENTRIES
  // The selects are one-hot and all low in reset, so that each bit is a
  // single AND-OR and needs no reset gate of its own.
  logic admit_filled;
  logic unlink_filled;

  assign admit_filled = (admit_count_new != 13'd0);
  assign unlink_filled = (unlink_count_new != 13'd0);

  for (genvar q = 0; q < QUEUES; q++) begin : g_queue
    logic        take_admit;
    logic        take_unlink;
    logic        take_shadow;
    logic        keep_count;
    logic        queue_clk;
    logic [12:0] count;
    logic [13:0] value;
    logic        filled;

    assign take_admit = ~rst & admit_valid & admit_select[q];
    assign take_unlink = ~rst & unlink_valid & unlink_select[q] & ~take_admit;
    assign take_shadow = ~rst & shadow_valid & shadow_select[q] & ~take_admit & ~take_unlink;
    assign keep_count = ~rst & ~take_admit & ~take_unlink;

    cg_icg u_cg_queue (
      .clk     (clk),
      .en      (take_admit | take_unlink | take_shadow),
      .rst     (rst),
      .test_en (scan_en),
      .gclk    (queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      count <= ({13{take_admit}} & admit_count_new) | ({13{take_unlink}} & unlink_count_new) | ({13{keep_count}} & count);
      filled <= (take_admit & admit_filled) | (take_unlink & unlink_filled) | (keep_count & filled);
      value <= ({14{take_admit}} & admit_score_new) | ({14{take_unlink}} & unlink_score_new) | ({14{take_shadow}} & {shadow_high_new, value[1:0]});
    end

    assign occupancy[q] = count;
    assign score[q] = value;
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

  // CANDIDATE REGISTER
  logic        cand_valid;
  logic [13:0] cand_score;

  // STAGE 1, BEST OF EACH GROUP
  // The candidate that may leave in this cycle is left out, so its group
  // offers the next member in time.
  logic [QUEUES-1:0] ready;

  for (genvar q = 0; q < QUEUES; q++) begin : g_ready
    logic spec_hit;

    assign spec_hit = evict_mode & cand_valid & (cand_queue == 7'(q));
    assign ready[q] = nonempty[q] & ~busy[q] & ~spec_hit;
  end

  logic [GROUPS-1:0]       s1_valid;
  logic [GROUPS-1:0][13:0] s1_score;
  logic [GROUPS-1:0][2:0]  s1_member;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [7:0]       l0_valid;
    logic [7:0][13:0] l0_score;
    logic [3:0]       l1_valid;
    logic [3:0][13:0] l1_score;
    logic [3:0][2:0]  l1_member;
    logic [1:0]       l2_valid;
    logic [1:0][13:0] l2_score;
    logic [1:0][2:0]  l2_member;
    logic             l3_valid;
    logic [13:0]      l3_score;
    logic [2:0]       l3_member;

    // The lower member wins a tie, being the lower queue.
    always_comb begin
      for (int m = 0; m < MEMBERS; m++) begin
        l0_valid[m] = ready[m*GROUPS + g];
        l0_score[m] = score[m*GROUPS + g];
      end
      for (int n = 0; n < 4; n++) begin
        if (l0_valid[2*n] & (~l0_valid[2*n+1] | (l0_score[2*n] >= l0_score[2*n+1]))) begin
          l1_score[n] = l0_score[2*n];
          l1_member[n] = 3'(2*n);
        end else begin
          l1_score[n] = l0_score[2*n+1];
          l1_member[n] = 3'(2*n+1);
        end
        l1_valid[n] = l0_valid[2*n] | l0_valid[2*n+1];
      end
      for (int n = 0; n < 2; n++) begin
        if (l1_valid[2*n] & (~l1_valid[2*n+1] | (l1_score[2*n] >= l1_score[2*n+1]))) begin
          l2_score[n] = l1_score[2*n];
          l2_member[n] = l1_member[2*n];
        end else begin
          l2_score[n] = l1_score[2*n+1];
          l2_member[n] = l1_member[2*n+1];
        end
        l2_valid[n] = l1_valid[2*n] | l1_valid[2*n+1];
      end
      if (l2_valid[0] & (~l2_valid[1] | (l2_score[0] >= l2_score[1]))) begin
        l3_score = l2_score[0];
        l3_member = l2_member[0];
      end else begin
        l3_score = l2_score[1];
        l3_member = l2_member[1];
      end
      l3_valid = l2_valid[0] | l2_valid[1];
    end

    always_ff @(posedge clk) begin
      if (rst)
        s1_valid[g] <= 1'b0;
      else
        s1_valid[g] <= l3_valid;
    end

    always_ff @(posedge clk) begin
      s1_score[g] <= l3_score;
      s1_member[g] <= l3_member;
    end
  end

  // STAGE 2, BEST OF EACH FOUR GROUPS
  // The key puts the member below the score, inverted, so that among equal
  // scores the lower queue wins, and the left group wins a full tie.
  logic [3:0]       s2_valid;
  logic [3:0][16:0] s2_key;
  logic [3:0][1:0]  s2_group;

  for (genvar j = 0; j < 4; j++) begin : g_quad
    logic [3:0]       in_valid;
    logic [3:0][16:0] in_key;
    logic [1:0]       l1_valid;
    logic [1:0][16:0] l1_key;
    logic [1:0][1:0]  l1_group;
    logic             l2_valid;
    logic [16:0]      l2_key;
    logic [1:0]       l2_group;

    for (genvar k = 0; k < 4; k++) begin : g_in
      localparam int G = 4*j + k;
      logic [MEMBERS-1:0] group_busy;
      logic [6:0]         queue;

      for (genvar m = 0; m < MEMBERS; m++) begin : g_busy
        assign group_busy[m] = busy[m*GROUPS + G];
      end

      assign queue = {s1_member[G], 4'(G)};
      assign in_valid[k] = s1_valid[G] & ~group_busy[s1_member[G]] & ~(evict_mode & cand_valid & (cand_queue == queue));
      assign in_key[k] = {s1_score[G], ~s1_member[G]};
    end

    always_comb begin
      for (int n = 0; n < 2; n++) begin
        if (in_valid[2*n] & (~in_valid[2*n+1] | (in_key[2*n] >= in_key[2*n+1]))) begin
          l1_key[n] = in_key[2*n];
          l1_group[n] = 2'(2*n);
        end else begin
          l1_key[n] = in_key[2*n+1];
          l1_group[n] = 2'(2*n+1);
        end
        l1_valid[n] = in_valid[2*n] | in_valid[2*n+1];
      end
      if (l1_valid[0] & (~l1_valid[1] | (l1_key[0] >= l1_key[1]))) begin
        l2_key = l1_key[0];
        l2_group = l1_group[0];
      end else begin
        l2_key = l1_key[1];
        l2_group = l1_group[1];
      end
      l2_valid = l1_valid[0] | l1_valid[1];
    end

    always_ff @(posedge clk) begin
      if (rst)
        s2_valid[j] <= 1'b0;
      else
        s2_valid[j] <= l2_valid;
    end

    always_ff @(posedge clk) begin
      s2_key[j] <= l2_key;
      s2_group[j] <= l2_group;
    end
  end

  // STAGE 3, BEST OF THE FOUR
  // Masked with the newest busy bits and with the candidate being issued now.
  logic [3:0]       s3_valid;
  logic [3:0][6:0]  s3_queue;
  logic [1:0]       l1_valid;
  logic [1:0][16:0] l1_key;
  logic [1:0][6:0]  l1_queue;
  logic             best_valid;
  logic [16:0]      best_key;
  logic [6:0]       best_queue;

  for (genvar j = 0; j < 4; j++) begin : g_last
    assign s3_queue[j] = {~s2_key[j][2:0], j[1:0], s2_group[j]};
    assign s3_valid[j] = s2_valid[j] & ~busy[s3_queue[j]] & ~(evict_taken & cand_valid & (cand_queue == s3_queue[j]));
  end

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      if (s3_valid[2*n] & (~s3_valid[2*n+1] | (s2_key[2*n] >= s2_key[2*n+1]))) begin
        l1_key[n] = s2_key[2*n];
        l1_queue[n] = s3_queue[2*n];
      end else begin
        l1_key[n] = s2_key[2*n+1];
        l1_queue[n] = s3_queue[2*n+1];
      end
      l1_valid[n] = s3_valid[2*n] | s3_valid[2*n+1];
    end
    if (l1_valid[0] & (~l1_valid[1] | (l1_key[0] >= l1_key[1]))) begin
      best_key = l1_key[0];
      best_queue = l1_queue[0];
    end else begin
      best_key = l1_key[1];
      best_queue = l1_queue[1];
    end
    best_valid = l1_valid[0] | l1_valid[1];
  end

  always_ff @(posedge clk) begin
    if (rst)
      cand_valid <= 1'b0;
    else
      cand_valid <= best_valid;
  end

  always_ff @(posedge clk) begin
    cand_queue <= best_queue;
    cand_score <= 14'(best_key >> 3);
  end

  // ISSUE CHECK
  // A member has a score above the mean. The busy and occupancy checks
  // catch a dequeue of the candidate's queue issued in the last cycle.
  assign cand_ready = cand_valid & ~(|(cand_select & busy)) & (|(cand_select & nonempty)) & (cand_score > 14'(mean));

  // OCCUPANCY READ FOR THE SHARE UPDATE
  always_ff @(posedge clk) begin
    rd_count <= 13'(pick(count_wide, rd_queue));
  end

endmodule
