// ROW stage: the target row and destination stamp of every lane, written to
// the ready-time table and registered for ALLOC. Rows are handled as offsets
// from the head. A lane's row is the largest of its terms: its own leaves, and
// the leaves of each older lane with an in-group path to it, plus the latencies
// along that path. An older lane three or more lanes away has two chains from
// RT, and its term is the longer of them with this cycle's load latencies. The
// largest term is found by pairwise compares of leaves and chains, which take
// the latency difference as a third operand.
module iq_rowcalc (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [5:0]   head_row,
  input  logic         head_advance,
  input  logic         flush_valid,
  input  logic         flush_thread,

  input  logic [5:0]   row_valid,
  input  logic [767:0] row_uop,
  input  logic [11:0]  row_src_now,
  input  logic [71:0]  row_src_stamp,
  input  logic [11:0]  row_ig_hit,
  input  logic [179:0] row_path,
  input  logic [11:0]  row_gg_hit,
  input  logic [71:0]  row_gg_lane,
  input  logic [5:0]   row_pred_miss,
  input  logic [3:0]   cfg_hit_lat,
  input  logic [5:0]   cfg_miss_dist,

  output logic [5:0]   rtt_wr_valid,
  output logic [47:0]  rtt_wr_preg,
  output logic [35:0]  rtt_wr_stamp,
  output logic [35:0]  alloc_target
);

  // Sign of a - b + difference
  function automatic logic sum_negative(input logic [5:0] a, input logic [5:0] b, input logic [10:0] difference);
    return signed'(11'(a) - 11'(b) + difference) < 11'sd0;
  endfunction

  // Copies of the configured load latencies, which the predictor's RT cycle
  // saw, beside ROW
  logic [3:0] hit_lat;
  logic [5:0] miss_dist;

  always_ff @(posedge clk) begin
    hit_lat   <= cfg_hit_lat;
    miss_dist <= cfg_miss_dist;
  end

  // Lane fields
  logic [5:0][5:0] latency;

  for (genvar lane = 0; lane < 6; lane++) begin : g_fields
    logic [3:0] lat;

    assign lat = row_uop[128*lane+31 +: 4];
    assign latency[lane] = ~row_uop[128*lane+36] ? {2'b00, (lat == 4'd0) ? 4'd1 : lat}
                         : row_pred_miss[lane] ? miss_dist : {2'b00, hit_lat};

    assign rtt_wr_valid[lane]       = row_valid[lane] & row_uop[128*lane+19];
    assign rtt_wr_preg[8*lane +: 8] = row_uop[128*lane+20 +: 8];
  end

  // Local copy of the head row
  // The head register sits at the far end of the block, so ROW keeps its own
  // copy, loaded from the head row and this cycle's advance.
  logic [5:0] head;

  always_ff @(posedge clk) begin
    head <= head_advance ? head_row + 6'd1 : head_row;
  end

  // Previous group's stamps as offsets
  logic [5:0][5:0] prev_stamp;
  logic [5:0][5:0] prev_offset;
  logic [5:0]      head_floor;
  logic [5:0]      head_cap;

  for (genvar lane = 0; lane < 6; lane++) begin : g_prev
    assign prev_offset[lane] = prev_stamp[lane] - head;
  end

  assign head_floor = head + 6'd6;
  assign head_cap   = head + 6'd62;

  // Source offsets and stamps, without in-group producers
  // A source that adds nothing is raised to the floor of six rows, so that the
  // larger of a lane's two leaves is its base.
  logic [11:0][5:0] leaf_offset;
  logic [11:0][5:0] leaf_stamp;
  logic [11:0][5:0] seen_stamp;
  logic [11:0]      leaf_live;
  logic [11:0]      leaf_ahead;

  for (genvar k = 0; k < 12; k++) begin : g_leaf
    logic [5:0] stamp;
    logic [5:0] rtt_offset;
    logic [5:0] gg_offset;
    logic [5:0] gg_stamp;

    assign stamp      = row_src_stamp[6*k +: 6];
    assign rtt_offset = stamp - head;

    always_comb begin
      gg_offset = '0;
      gg_stamp  = '0;
      for (int lane = 0; lane < 6; lane++) begin
        gg_offset = gg_offset | (prev_offset[lane] & {6{row_gg_lane[6*k + lane]}});
        gg_stamp  = gg_stamp | (prev_stamp[lane] & {6{row_gg_lane[6*k + lane]}});
      end
    end

    // A bypassed stamp is always 6 to 62 rows ahead. A stamp read from the table
    // can be one row behind the head by now (offset 63), and is then taken as
    // ready rather than 63 rows ahead.
    assign leaf_live[k] = ~row_ig_hit[k] & (row_gg_hit[k] | (~row_src_now[k] & (rtt_offset >= 6'd6) & (rtt_offset != 6'd63)));

    assign seen_stamp[k]  = row_gg_hit[k] ? gg_stamp : stamp;
    assign leaf_ahead[k]  = (seen_stamp[k] >= head);
    assign leaf_offset[k] = leaf_live[k] ? (row_gg_hit[k] ? gg_offset : rtt_offset) : 6'd6;
    assign leaf_stamp[k]  = leaf_live[k] ? seen_stamp[k] : head_floor;
  end

  // Which leaf of each lane is the larger. Offsets compare as the stamps do
  // when both stamps lie on the same side of the head, which keeps the
  // subtraction off this path.
  logic [5:0] first_larger;

  for (genvar lane = 0; lane < 6; lane++) begin : g_base
    logic later;

    assign later = (leaf_ahead[2*lane] == leaf_ahead[2*lane+1]) ? (seen_stamp[2*lane] >= seen_stamp[2*lane+1]) : leaf_ahead[2*lane+1];
    assign first_larger[lane] = ~leaf_live[2*lane+1] | (leaf_live[2*lane] & later);
  end

  // Terms of each lane
  // Term m < lane is older lane m, with the latencies of the lanes on its
  // paths (RT's masks, empty when m has no path here), and term lane is the
  // lane itself.
  logic [5:0][5:0] dst_stamp;
  logic [5:0][5:0] target_row;

  for (genvar lane = 0; lane < 6; lane++) begin : g_lane
    localparam int TERMS = lane + 1;

    logic [TERMS-1:0][1:0][5:0] lanes;
    logic [TERMS-1:0]           live;
    logic [TERMS-1:0][1:0][8:0] chain_lat;
    logic [TERMS-1:0][1:0][5:0] term_offset;
    logic [TERMS-1:0][5:0]      base_offset;
    logic [TERMS-1:0][5:0]      dst_choice;
    logic [TERMS-1:0][5:0]      target_choice;
    logic [TERMS-1:0]           largest;

    for (genvar m = 0; m < TERMS; m++) begin : g_term
      logic [5:0] base_stamp;
      logic       miss_longer;

      if (m < lane) begin : g_older
        assign lanes[m] = row_path[12*(lane*(lane-1)/2 + m) +: 12];
        assign live[m]  = lanes[m][0][m];
      end else begin : g_self
        assign lanes[m] = '0;
        assign live[m]  = 1'b1;
      end

      always_comb begin
        for (int guess = 0; guess < 2; guess++) begin
          chain_lat[m][guess] = '0;
          for (int other = 0; other < lane; other++) begin
            chain_lat[m][guess] = chain_lat[m][guess] + (9'(latency[other]) & {9{lanes[m][guess][other]}});
          end
        end
      end

      // Lanes one or two apart have one chain, since the longer of two
      // candidates then holds every lane of the other.
      if (lane - m >= 3) begin : g_two
        assign miss_longer = chain_lat[m][1] > chain_lat[m][0];
      end else begin : g_one
        assign miss_longer = 1'b0;
      end

      assign term_offset[m][0] = leaf_offset[2*m];
      assign term_offset[m][1] = leaf_offset[2*m+1];
      assign base_offset[m]    = first_larger[m] ? leaf_offset[2*m] : leaf_offset[2*m+1];
      assign base_stamp        = first_larger[m] ? leaf_stamp[2*m] : leaf_stamp[2*m+1];

      // Rows and stamps are capped at 62 rows ahead of the head. Both chains'
      // sums are formed beside the compare that picks one.
      logic [1:0][5:0] chain_dst;
      logic [1:0][5:0] chain_target;

      for (genvar guess = 0; guess < 2; guess++) begin : g_chain
        assign chain_dst[guess]    = sum_negative(base_offset[m], 6'd0, 11'(chain_lat[m][guess]) + 11'(latency[lane]) - 11'd62)
                                   ? base_stamp + 6'(chain_lat[m][guess]) + latency[lane] : head_cap;
        assign chain_target[guess] = sum_negative(base_offset[m], 6'd0, 11'(chain_lat[m][guess]) - 11'd62)
                                   ? base_stamp + 6'(chain_lat[m][guess]) : head_cap;
      end

      assign dst_choice[m]    = miss_longer ? chain_dst[1] : chain_dst[0];
      assign target_choice[m] = miss_longer ? chain_target[1] : chain_target[0];
    end

    // Pairwise compares by leaves and chains: a term is at least another when
    // each leaf and chain of the other is matched by a leaf and chain of its
    // own. A term without a path never wins, and ties go to the lower term, so
    // exactly one term is largest.
    logic [TERMS-1:0][TERMS-1:0] at_least;

    always_comb begin
      logic [10:0] difference;
      logic        matched;
      at_least = '0;
      for (int m = 0; m < TERMS; m++) begin
        for (int n = m + 1; n < TERMS; n++) begin
          at_least[m][n] = live[m];
          for (int their_chain = 0; their_chain < ((lane - n >= 3) ? 2 : 1); their_chain++) begin
            for (int theirs = 0; theirs < 2; theirs++) begin
              matched = 1'b0;
              for (int my_chain = 0; my_chain < ((lane - m >= 3) ? 2 : 1); my_chain++) begin
                difference = 11'(chain_lat[m][my_chain]) - 11'(chain_lat[n][their_chain]);
                for (int mine = 0; mine < 2; mine++) begin
                  matched = matched | ~sum_negative(term_offset[m][mine], term_offset[n][theirs], difference);
                end
              end
              at_least[m][n] = at_least[m][n] & matched;
            end
          end
          at_least[m][n] = at_least[m][n] | ~live[n];
        end
      end
    end

    always_comb begin
      for (int m = 0; m < TERMS; m++) begin
        largest[m] = live[m];
        for (int n = 0; n < TERMS; n++) begin
          if (n < m) begin
            largest[m] = largest[m] & ~at_least[n][m];
          end else if (n > m) begin
            largest[m] = largest[m] & at_least[m][n];
          end
        end
      end
    end

    always_comb begin
      dst_stamp[lane]  = '0;
      target_row[lane] = '0;
      for (int m = 0; m < TERMS; m++) begin
        dst_stamp[lane]  = dst_stamp[lane] | (dst_choice[m] & {6{largest[m]}});
        target_row[lane] = target_row[lane] | (target_choice[m] & {6{largest[m]}});
      end
    end

    assign rtt_wr_stamp[6*lane +: 6] = dst_stamp[lane];

    // Paths end below the lane, so the upper bits of each mask are zero, and
    // both chains of a term start at its lane. Terms one or two lanes away
    // use only the first chain.
    logic unused_lanes;

    always_comb begin
      unused_lanes = 1'b0;
      for (int m = 0; m < TERMS; m++) begin
        unused_lanes = unused_lanes ^ (^lanes[m][0][5:lane]) ^ (^lanes[m][1][5:lane]) ^ lanes[m][1][m];
        if (lane - m < 3) unused_lanes = unused_lanes ^ (^lanes[m][1]);
      end
    end
  end

  // ALLOC registers and the bypass stamps, loaded when ROW holds a group
  logic group_clk;

  iq_icg u_group_gate (
    .clk     (clk),
    .en      (|row_valid),
    .test_en (scan_en),
    .gclk    (group_clk)
  );

  always_ff @(posedge group_clk) begin
    prev_stamp <= dst_stamp;
    for (int lane = 0; lane < 6; lane++) begin
      alloc_target[6*lane +: 6] <= target_row[lane];
    end
  end

  // The flush already reached row_valid in the dispatch pipeline, so these
  // inputs and most op fields are not needed. Lane 0 has no older lane to name.
  logic [5:0] unused_fields;
  logic       unused_inputs;

  for (genvar lane = 0; lane < 6; lane++) begin : g_unused
    assign unused_fields[lane] = ^{row_uop[128*lane +: 19], row_uop[128*lane+28 +: 3], row_uop[128*lane+35], row_uop[128*lane+37 +: 91]};
  end

  assign unused_inputs = ^{unused_fields, reset, flush_valid, flush_thread};

endmodule
