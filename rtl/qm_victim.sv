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

  logic [QUEUES-1:0][13:0] count_wide;
  logic [QUEUES-1:0][13:0] high_wide;
  logic [12:0]             unlink_count;
  logic [13:0]             unlink_score;
  logic [11:0]             shadow_high;

  for (genvar q = 0; q < QUEUES; q++) begin : g_wide
    assign count_wide[q] = {1'b0, occupancy[q]};
    assign high_wide[q] = {2'b00, score_high[q]};
  end

  assign admit_count = 13'(pick(count_wide, admit_queue));
  assign unlink_count = 13'(pick(count_wide, unlink_queue));
  assign admit_score = {12'(pick(high_wide, admit_queue)), admit_count[1:0]};
  assign unlink_score = {12'(pick(high_wide, unlink_queue)), unlink_count[1:0]};
  assign shadow_high = 12'(pick(high_wide, shadow_queue));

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
  logic [11:0] admit_high_new;
  logic [11:0] unlink_high_new;
  logic [11:0] shadow_high_new;

  assign admit_unlink = admit_valid & unlink_valid & (admit_queue == unlink_queue);
  assign admit_shadow = admit_valid & shadow_valid & (admit_queue == shadow_queue);
  assign unlink_shadow = unlink_valid & shadow_valid & (unlink_queue == shadow_queue);
  assign shadow_step = shadow_up ? 4'd4 : 4'b1100;

  assign admit_count_new = admit_count + 13'd1 - 13'(admit_unlink);
  assign unlink_count_new = unlink_count - 13'd1 + 13'(admit_unlink);

  assign admit_step = 4'd1 - 4'(admit_unlink) + (admit_shadow ? shadow_step : 4'd0);
  assign unlink_step = 4'b1111 + 4'(admit_unlink) + (unlink_shadow ? shadow_step : 4'd0);

  assign admit_high_new = 12'((admit_score + {{10{admit_step[3]}}, admit_step}) >> 2);
  assign unlink_high_new = 12'((unlink_score + {{10{unlink_step[3]}}, unlink_step}) >> 2);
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
    logic [11:0] high;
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
      high <= ({12{take_admit}} & admit_high_new) | ({12{take_unlink}} & unlink_high_new) | ({12{take_shadow}} & shadow_high_new);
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
  // Four stages of at most two comparison levels each. Every stage masks
  // its candidates with the newest busy bits, and the first three also
  // with the candidate that may leave in this cycle, so that its group
  // offers the next member in time. The last stage masks the candidate
  // only when it is actually issued. A key puts the member under the
  // score, inverted, so that the lower queue wins among equal scores.
  logic        cand_valid;
  logic [13:0] cand_score;

  function automatic logic wins(input logic valid_a, input logic [16:0] key_a, input logic valid_b, input logic [16:0] key_b);
    wins = valid_a & (~valid_b | (key_a >= key_b));
  endfunction

  // STAGE A, BEST OF EACH HALF GROUP
  logic [QUEUES-1:0] ready;

  assign ready = nonempty & ~busy & ~({QUEUES{evict_mode & cand_valid}} & cand_select);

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

  // STAGE B, BEST OF EACH PAIR OF GROUPS
  logic [7:0]       b_valid;
  logic [7:0][16:0] b_key;
  logic [7:0]       b_odd;              // the odd group of the pair won

  for (genvar p = 0; p < 8; p++) begin : g_stage_b
    logic [3:0]       in_valid;
    logic [3:0][16:0] in_key;
    logic [1:0]       l1_valid;
    logic [1:0][16:0] l1_key;

    for (genvar k = 0; k < 4; k++) begin : g_in
      localparam int G = 2*p + k/2;
      localparam int H = k % 2;
      logic [MEMBERS-1:0] group_busy;
      logic [6:0]         queue;

      for (genvar m = 0; m < MEMBERS; m++) begin : g_busy
        assign group_busy[m] = busy[m*GROUPS + G];
      end

      assign queue = {a_member[G][H], 4'(G)};
      assign in_valid[k] = a_valid[G][H] & ~group_busy[a_member[G][H]] & ~(evict_mode & cand_valid & (cand_queue == queue));
      assign in_key[k] = {a_score[G][H], ~a_member[G][H]};
    end

    always_comb begin
      for (int n = 0; n < 2; n++) begin
        l1_key[n] = wins(in_valid[2*n], in_key[2*n], in_valid[2*n+1], in_key[2*n+1]) ? in_key[2*n] : in_key[2*n+1];
        l1_valid[n] = in_valid[2*n] | in_valid[2*n+1];
      end
    end

    always_ff @(posedge clk) begin
      if (rst)
        b_valid[p] <= 1'b0;
      else
        b_valid[p] <= l1_valid[0] | l1_valid[1];
    end

    always_ff @(posedge clk) begin
      b_key[p] <= wins(l1_valid[0], l1_key[0], l1_valid[1], l1_key[1]) ? l1_key[0] : l1_key[1];
      b_odd[p] <= ~wins(l1_valid[0], l1_key[0], l1_valid[1], l1_key[1]);
    end
  end

  // STAGE C, BEST OF EACH FOUR PAIRS
  logic [1:0]       c_valid;
  logic [1:0][16:0] c_key;
  logic [1:0][6:0]  c_queue;

  for (genvar r = 0; r < 2; r++) begin : g_stage_c
    logic [3:0]       in_valid;
    logic [3:0][16:0] in_key;
    logic [3:0][6:0]  in_queue;
    logic [1:0]       l1_valid;
    logic [1:0][16:0] l1_key;
    logic [1:0][6:0]  l1_queue;
    logic             pick_first;

    for (genvar k = 0; k < 4; k++) begin : g_in
      localparam int P = 4*r + k;

      assign in_queue[k] = {~b_key[P][2:0], 3'(P), b_odd[P]};
      assign in_valid[k] = b_valid[P] & ~(|(busy & decode(in_queue[k]))) & ~(evict_mode & cand_valid & (cand_queue == in_queue[k]));
      assign in_key[k] = b_key[P];
    end

    always_comb begin
      for (int n = 0; n < 2; n++) begin
        if (wins(in_valid[2*n], in_key[2*n], in_valid[2*n+1], in_key[2*n+1])) begin
          l1_key[n] = in_key[2*n];
          l1_queue[n] = in_queue[2*n];
        end else begin
          l1_key[n] = in_key[2*n+1];
          l1_queue[n] = in_queue[2*n+1];
        end
        l1_valid[n] = in_valid[2*n] | in_valid[2*n+1];
      end
    end

    assign pick_first = wins(l1_valid[0], l1_key[0], l1_valid[1], l1_key[1]);

    always_ff @(posedge clk) begin
      if (rst)
        c_valid[r] <= 1'b0;
      else
        c_valid[r] <= l1_valid[0] | l1_valid[1];
    end

    always_ff @(posedge clk) begin
      c_key[r] <= pick_first ? l1_key[0] : l1_key[1];
      c_queue[r] <= pick_first ? l1_queue[0] : l1_queue[1];
    end
  end

  // STAGE D, THE CANDIDATE
  logic [1:0] d_valid;
  logic       d_first;

  for (genvar r = 0; r < 2; r++) begin : g_stage_d
    assign d_valid[r] = c_valid[r] & ~(|(busy & decode(c_queue[r]))) & ~(evict_taken & cand_valid & (cand_queue == c_queue[r]));
  end

  assign d_first = wins(d_valid[0], c_key[0], d_valid[1], c_key[1]);

  always_ff @(posedge clk) begin
    if (rst)
      cand_valid <= 1'b0;
    else
      cand_valid <= d_valid[0] | d_valid[1];
  end

  always_ff @(posedge clk) begin
    cand_queue <= d_first ? c_queue[0] : c_queue[1];
    cand_score <= d_first ? c_key[0][16:3] : c_key[1][16:3];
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
