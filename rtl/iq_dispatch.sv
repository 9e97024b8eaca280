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
  output logic [11:0]  row_path_far,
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
  // its latency is that of i and of every lane between. For each pair up to
  // four lanes apart we try every set of lanes between them and keep two
  // valid chains, and lanes 0 and 5 get four from those (g_far). The
  // predictor's answers come only at the end of RT, so ROW adds up the
  // latencies of the chains as they are then and takes the longest. Pair
  // (i, j) is entry j*(j-1)/2 + i.
  logic [5:0][5:0]       produces;
  logic [14:0][1:0][5:0] path;
  logic [1:0][5:0]       path_far;

  for (genvar lane = 0; lane < 6; lane++) begin : g_edges
    assign produces[lane] = ig_lane[2*lane] | ig_lane[2*lane+1];
  end

  for (genvar j = 1; j < 6; j++) begin : g_path_end
    for (genvar i = 0; i < j; i++) begin : g_path_start
      localparam int INNER = j - i - 1;
      localparam int CHOICES = 1 << INNER;

      if (j - i == 5) begin : g_far
        // Every path from lane 0 to lane 5 ends in a producer of one of lane
        // 5's sources, and lane 0 has at most two chains to that producer
        // that no other contains. The chains of lane 5 are therefore those
        // two of each source's producer with the producer added, four in
        // all: the first two in this entry, the others in path_far.
        logic [1:0][1:0][5:0] via;

        always_comb begin
          for (int src = 0; src < 2; src++) begin
            for (int k = 0; k < 2; k++) begin
              via[src][k] = 6'b000001 & {6{ig_lane[10+src][0]}};
              for (int s = 1; s < 5; s++) begin
                via[src][k] = via[src][k]
                            | ((path[s*(s-1)/2][k] | 6'(1 << s)) & {6{ig_lane[10+src][s] & path[s*(s-1)/2][k][0]}});
              end
            end
          end
        end

        assign path[10] = via[0];
        assign path_far = via[1];
      end else begin : g_near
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

        always_comb begin
          path[j*(j-1)/2 + i] = '0;
          for (int k = 0; k < 2; k++) begin
            for (int c = 0; c < CHOICES; c++) begin
              path[j*(j-1)/2 + i][k] = path[j*(j-1)/2 + i][k] | (lanes[c] & {6{pick[k][c]}});
            end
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

    if (lane == 5) begin : g_path_far
      logic [1:0][5:0] path_far_q;

      always_ff @(posedge row_clk) begin
        path_far_q <= path_far;
      end

      assign row_path_far = path_far_q;
    end

    assign rt_uop[128*lane +: 128]    = rt_op;
    assign row_uop[128*lane +: 128]   = row_op;
    assign alloc_uop[128*lane +: 128] = alloc_op;
    assign row_ig_hit[2*lane +: 2]    = ig_hit_q;
    assign row_gg_hit[2*lane +: 2]    = gg_hit_q;
    assign row_gg_lane[12*lane +: 12] = gg_lane_q;
  end

endmodule
