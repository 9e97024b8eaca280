// Dispatch pipeline from the north-edge input register to ALLOC. Each lane's op
// moves through the RT, ROW and ALLOC registers and loses its valid bit in the
// cycle that a flush of its thread is seen. In RT every source is compared with
// the older destinations of its own group and with the destinations of the group
// in ROW, and the youngest match of each kind is registered for ROW. For every
// older lane that reaches a lane through in-group producers, RT also registers
// the paths that can be the longest, as the sets of lanes whose latencies ROW
// adds up.
module iq_dispatch (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [5:0]   disp_valid,
  input  logic [767:0] disp_uop,
  input  logic         disp_ready,
  input  logic [3:0]   cfg_hit_lat,
  input  logic [5:0]   cfg_miss_dist,

  input  logic         fl_valid,
  input  logic         fl_thread,
  output logic         flush_valid,
  output logic         flush_thread,

  output logic [5:0]   rt_valid,
  output logic [767:0] rt_uop,
  output logic [5:0]   row_valid,
  output logic [767:0] row_uop,
  output logic [11:0]  row_ig_hit,
  output logic [179:0] row_path,
  output logic [11:0]  row_gg_hit,
  output logic [71:0]  row_gg_lane,
  output logic [5:0]   alloc_valid,
  output logic [767:0] alloc_uop,

  output logic [2:0]   ev_dispatched,
  output logic         ev_flush
);

  // Flush register
  always_ff @(posedge clk) begin
    if (reset) begin
      flush_valid <= 1'b0;
    end else begin
      flush_valid <= fl_valid;
    end
  end

  always_ff @(posedge clk) begin
    flush_thread <= fl_thread;
  end

  assign ev_flush = flush_valid;

  // Stage valid bits
  logic [5:0] transfer;
  logic [5:0] rt_valid_q;
  logic [5:0] row_valid_q;
  logic [5:0] alloc_valid_q;
  logic [5:0] rt_flushed;
  logic [5:0] row_flushed;
  logic [5:0] alloc_flushed;

  assign transfer = disp_valid & {6{disp_ready}};

  always_ff @(posedge clk) begin
    if (reset) begin
      rt_valid_q    <= '0;
      row_valid_q   <= '0;
      alloc_valid_q <= '0;
    end else begin
      rt_valid_q    <= transfer;
      row_valid_q   <= rt_valid;
      alloc_valid_q <= row_valid;
    end
  end

  for (genvar lane = 0; lane < 6; lane++) begin : g_flush
    assign rt_flushed[lane]    = flush_valid & (rt_uop[128*lane] == flush_thread);
    assign row_flushed[lane]   = flush_valid & (row_uop[128*lane] == flush_thread);
    assign alloc_flushed[lane] = flush_valid & (alloc_uop[128*lane] == flush_thread);
  end

  assign rt_valid    = rt_valid_q & ~rt_flushed;
  assign row_valid   = row_valid_q & ~row_flushed;
  assign alloc_valid = alloc_valid_q & ~alloc_flushed;

  // Ops accepted, counted from the RT valid bits before the flush mask
  always_comb begin
    ev_dispatched = '0;
    for (int lane = 0; lane < 6; lane++) begin
      ev_dispatched = ev_dispatched + {2'b00, rt_valid_q[lane]};
    end
  end

  // Destinations seen by the compares (lane 5 is never older than another)
  logic [4:0]      rt_dst_valid;
  logic [4:0][7:0] rt_dst;
  logic [5:0]      row_dst_valid;
  logic [5:0][7:0] row_dst;

  for (genvar lane = 0; lane < 6; lane++) begin : g_dst
    if (lane < 5) begin : g_rt
      assign rt_dst_valid[lane] = rt_valid[lane] & rt_uop[128*lane+19];
      assign rt_dst[lane]       = rt_uop[128*lane+20 +: 8];
    end
    assign row_dst_valid[lane] = row_valid[lane] & row_uop[128*lane+19];
    assign row_dst[lane]       = row_uop[128*lane+20 +: 8];
  end

  // Source compares in RT
  // The producing lane of each source is kept one-hot, the youngest match
  // winning, so that ROW selects with it directly.
  logic [11:0]      ig_hit;
  logic [11:0][5:0] ig_lane;
  logic [11:0]      gg_hit;
  logic [11:0][5:0] gg_lane;

  for (genvar lane = 0; lane < 6; lane++) begin : g_lane
    for (genvar src = 0; src < 2; src++) begin : g_src
      localparam int K = 2*lane + src;
      localparam int VALID_BIT = 128*lane + 1 + 9*src;

      logic [7:0] preg;
      logic       reads;
      logic [5:0] ig_match;
      logic [5:0] gg_match;

      // Registers above 191 are never tracked, so they take no bypass.
      assign preg  = rt_uop[VALID_BIT+1 +: 8];
      assign reads = rt_valid[lane] & rt_uop[VALID_BIT] & ~(preg[7] & preg[6]);

      for (genvar other = 0; other < 6; other++) begin : g_other
        if (other < lane) begin : g_older
          assign ig_match[other] = reads & rt_dst_valid[other] & (rt_dst[other] == preg);
        end else begin : g_younger
          assign ig_match[other] = 1'b0;
        end
        assign gg_match[other] = reads & row_dst_valid[other] & (row_dst[other] == preg);
      end

      assign ig_hit[K] = |ig_match;
      assign gg_hit[K] = |gg_match;

      always_comb begin
        logic ig_later;
        logic gg_later;
        ig_later = 1'b0;
        gg_later = 1'b0;
        for (int other = 5; other >= 0; other--) begin
          ig_lane[K][other] = ig_match[other] & ~ig_later;
          gg_lane[K][other] = gg_match[other] & ~gg_later;
          ig_later          = ig_later | ig_match[other];
          gg_later          = gg_later | gg_match[other];
        end
      end
    end
  end

  // In-group paths
  // A path from lane i to lane j runs through in-group producers only, and
  // its latency is that of i and of every lane between. For each pair we try
  // every set of lanes between them and keep two valid chains. The
  // predictor's answers come only at the end of RT, so ROW adds up the
  // latencies of both chains as they are then and takes the larger. Pair
  // (i, j) is entry j*(j-1)/2 + i.
  logic [5:0][5:0]       produces;
  logic [4:1][1:0][5:0]  guess_lat;
  logic [14:0][1:0][5:0] path;

  for (genvar lane = 0; lane < 6; lane++) begin : g_edges
    assign produces[lane] = ig_lane[2*lane] | ig_lane[2*lane+1];

    // Only lanes 1 to 4 can stand between two others
    if (lane >= 1 && lane <= 4) begin : g_inner
      logic [3:0] lat;
      logic [5:0] own;

      assign lat = rt_uop[128*lane+31 +: 4];
      assign own = {2'b00, (lat == 4'd0) ? 4'd1 : lat};
      assign guess_lat[lane][0] = rt_uop[128*lane+36] ? {2'b00, cfg_hit_lat} : own;
      assign guess_lat[lane][1] = rt_uop[128*lane+36] ? cfg_miss_dist : own;
    end
  end

  // Two chains between lanes 0 and 5 differ only in the lanes between them,
  // so one table compares the latency sums of every two disjoint sets of
  // lanes 1 to 4, with every load at the hit latency and at the miss distance.
  logic [1:0][15:0][15:0] sum_at_least;

  always_comb begin
    for (int guess = 0; guess < 2; guess++) begin
      for (int mine = 0; mine < 16; mine++) begin
        for (int theirs = 0; theirs < 16; theirs++) begin
          logic [7:0] mine_sum;
          logic [7:0] their_sum;
          mine_sum  = '0;
          their_sum = '0;
          for (int k = 0; k < 4; k++) begin
            if (((mine >> k) & 1) == 1) mine_sum = mine_sum + 8'(guess_lat[k+1][guess]);
            if (((theirs >> k) & 1) == 1) their_sum = their_sum + 8'(guess_lat[k+1][guess]);
          end
          sum_at_least[guess][mine][theirs] = ((mine & theirs) == 0) && (mine_sum >= their_sum);
        end
      end
    end
  end

  for (genvar j = 1; j < 6; j++) begin : g_path_end
    for (genvar i = 0; i < j; i++) begin : g_path_start
      localparam int INNER = j - i - 1;
      localparam int CHOICES = 1 << INNER;

      logic [CHOICES-1:0]      chain;
      logic [CHOICES-1:0][5:0] lanes;

      // Candidate c takes lane i + 1 + s when bit s of c is set. Each lane of
      // the chain must produce a source of the next one, and the last one of lane j.
      always_comb begin
        for (int c = 0; c < CHOICES; c++) begin
          int members;
          members = (1 << i) | (c << (i + 1));
          lanes[c] = 6'(members);
          chain[c] = 1'b1;
          for (int b = i + 1; b <= j; b++) begin
            for (int a = i; a < b; a++) begin
              if ((b == j || ((members >> b) & 1) == 1) && ((members >> a) & 1) == 1
                  && ((members >> (a + 1)) & ((1 << (b - a - 1)) - 1)) == 0) begin
                chain[c] = chain[c] & produces[b][a];
              end
            end
          end
        end
      end

      // Candidates that no other valid candidate contains. Latencies are not
      // negative, so the longest path is one of them. A candidate numbers
      // below every candidate that contains it, so the highest valid one is
      // always among them. Each lane has at most two in-group producers,
      // which leaves at most two such candidates for lanes up to four apart,
      // the highest and the lowest, and ROW compares both.
      logic [CHOICES-1:0]      maximal;
      logic [1:0][CHOICES-1:0] pick;

      always_comb begin
        for (int c = 0; c < CHOICES; c++) begin
          maximal[c] = chain[c];
          for (int other = c + 1; other < CHOICES; other++) begin
            if ((other & c) == c) maximal[c] = maximal[c] & ~chain[other];
          end
        end
        for (int c = 0; c < CHOICES; c++) begin
          pick[0][c] = chain[c];
          pick[1][c] = maximal[c];
          for (int other = 0; other < CHOICES; other++) begin
            if (other > c) pick[0][c] = pick[0][c] & ~chain[other];
            if (other < c) pick[1][c] = pick[1][c] & ~maximal[other];
          end
        end
      end

      // Lanes 0 and 5 can have up to four such candidates. With more than
      // two, RT keeps the longest with every load at the hit latency and the
      // longest at the miss distance instead, ties to the higher candidate.
      logic [1:0][CHOICES-1:0] kept;

      if (j - i == 5) begin : g_guess
        logic [1:0][CHOICES-1:0] longest;
        logic                    several;

        always_comb begin
          for (int guess = 0; guess < 2; guess++) begin
            for (int c = 0; c < CHOICES; c++) begin
              longest[guess][c] = chain[c];
              for (int other = 0; other < CHOICES; other++) begin
                int only_mine;
                int only_theirs;
                only_mine   = ((c & ~other) << i) & 15;
                only_theirs = ((other & ~c) << i) & 15;
                if (other > c) begin
                  longest[guess][c] = longest[guess][c] & ~(chain[other] & sum_at_least[guess][only_theirs][only_mine]);
                end else if (other < c) begin
                  longest[guess][c] = longest[guess][c] & ~(chain[other] & ~sum_at_least[guess][only_mine][only_theirs]);
                end
              end
            end
          end
        end

        assign several = |(maximal & ~pick[0] & ~pick[1]);
        assign kept    = several ? longest : pick;
      end else begin : g_exact
        assign kept = pick;
      end

      always_comb begin
        path[j*(j-1)/2 + i] = '0;
        for (int k = 0; k < 2; k++) begin
          for (int c = 0; c < CHOICES; c++) begin
            path[j*(j-1)/2 + i][k] = path[j*(j-1)/2 + i][k] | (lanes[c] & {6{kept[k][c]}});
          end
        end
      end
    end
  end

  // Payload registers, gated per lane
  for (genvar lane = 0; lane < 6; lane++) begin : g_payload
    logic         rt_clk;
    logic         row_clk;
    logic         alloc_clk;
    logic [127:0] rt_op;
    logic [127:0] row_op;
    logic [127:0] alloc_op;
    logic [1:0]   ig_hit_q;
    logic [1:0]   gg_hit_q;
    logic [11:0]  gg_lane_q;

    iq_icg u_rt_gate (
      .clk     (clk),
      .en      (transfer[lane]),
      .test_en (scan_en),
      .gclk    (rt_clk)
    );

    iq_icg u_row_gate (
      .clk     (clk),
      .en      (rt_valid[lane]),
      .test_en (scan_en),
      .gclk    (row_clk)
    );

    iq_icg u_alloc_gate (
      .clk     (clk),
      .en      (row_valid[lane]),
      .test_en (scan_en),
      .gclk    (alloc_clk)
    );

    always_ff @(posedge rt_clk) begin
      rt_op <= disp_uop[128*lane +: 128];
    end

    always_ff @(posedge row_clk) begin
      row_op    <= rt_op;
      ig_hit_q  <= ig_hit[2*lane +: 2];
      gg_hit_q  <= gg_hit[2*lane +: 2];
      gg_lane_q <= {gg_lane[2*lane+1], gg_lane[2*lane]};
    end

    always_ff @(posedge alloc_clk) begin
      alloc_op <= row_op;
    end

    if (lane > 0) begin : g_path
      logic [lane-1:0][1:0][5:0] path_q;

      always_ff @(posedge row_clk) begin
        path_q <= path[lane*(lane-1)/2 +: lane];
      end

      assign row_path[12*(lane*(lane-1)/2) +: 12*lane] = path_q;
    end

    assign rt_uop[128*lane +: 128]    = rt_op;
    assign row_uop[128*lane +: 128]   = row_op;
    assign alloc_uop[128*lane +: 128] = alloc_op;
    assign row_ig_hit[2*lane +: 2]    = ig_hit_q;
    assign row_gg_hit[2*lane +: 2]    = gg_hit_q;
    assign row_gg_lane[12*lane +: 12] = gg_lane_q;
  end

endmodule
