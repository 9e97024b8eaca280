// ROW stage: the target row and destination stamp of every lane, written to
// the ready-time table and registered for ALLOC. Rows are handled as offsets
// from the head. We flatten the two-level in-group chain into seven terms per
// lane (the lane itself, the producers of its sources and their producers), each
// a base plus an early latency sum, and find the largest term by pairwise
// compares that take the latency difference as a third operand.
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
  input  logic [71:0]  row_ig_lane,
  input  logic [11:0]  row_gg_hit,
  input  logic [71:0]  row_gg_lane,
  input  logic [35:0]  row_pred_lat,

  output logic [5:0]   rtt_wr_valid,
  output logic [47:0]  rtt_wr_preg,
  output logic [35:0]  rtt_wr_stamp,
  output logic [35:0]  alloc_target
);

  localparam int TERMS = 7;

  // Sign of a - b + difference
  function automatic logic sum_negative(input logic [5:0] a, input logic [5:0] b, input logic [8:0] difference);
    return signed'(9'(a) - 9'(b) + difference) < 9'sd0;
  endfunction

  // Lane fields
  logic [5:0][5:0] latency;

  for (genvar lane = 0; lane < 6; lane++) begin : g_fields
    logic [3:0] lat;

    assign lat = row_uop[128*lane+31 +: 4];
    assign latency[lane] = row_uop[128*lane+36] ? row_pred_lat[6*lane +: 6] : {2'b00, (lat == 4'd0) ? 4'd1 : lat};

    assign rtt_wr_valid[lane]       = row_valid[lane] & row_uop[128*lane+19];
    assign rtt_wr_preg[8*lane +: 8] = row_uop[128*lane+20 +: 8];
  end

  // Source of the lane through which a term reaches it (terms 1 to 6)
  function automatic int term_source(input int m);
    return (m < 3) ? m - 1 : (m - 3) / 2;
  endfunction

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

  // In-group producers
  logic [11:0][5:0] producer;
  logic [11:0][5:0] producer_lat;

  for (genvar k = 0; k < 12; k++) begin : g_producer
    for (genvar lane = 0; lane < 6; lane++) begin : g_lane
      if (lane < k/2) begin : g_older
        assign producer[k][lane] = row_ig_lane[6*k + lane];
      end else begin : g_none
        logic unused_lane;

        assign producer[k][lane] = 1'b0;
        assign unused_lane       = row_ig_lane[6*k + lane];
      end
    end

    always_comb begin
      producer_lat[k] = '0;
      for (int lane = 0; lane < 6; lane++) begin
        producer_lat[k] = producer_lat[k] | (latency[lane] & {6{producer[k][lane]}});
      end
    end
  end

  // Terms of each lane
  logic [5:0][5:0] dst_stamp;
  logic [5:0][5:0] target_row;

  for (genvar lane = 0; lane < 6; lane++) begin : g_lane
    logic [TERMS-1:0][5:0]      node;
    logic [TERMS-1:0][5:0]      near_lat;
    logic [TERMS-1:0][5:0]      far_lat;
    logic [TERMS-1:0][1:0][5:0] term_offset;
    logic [TERMS-1:0][5:0]      base_offset;
    logic [TERMS-1:0][5:0]      dst_choice;
    logic [TERMS-1:0][5:0]      target_choice;
    logic [TERMS-1:0]           largest;

    // Which lane's leaves each term takes, and the latencies on its way here
    // (near: the producer's, far: the producer's producer's): the lane itself,
    // the producer of each source, and the producers of those producers. A term
    // without a producer takes no leaves and never wins.
    always_comb begin
      node     = '0;
      near_lat = '0;
      far_lat  = '0;
      node[0]  = 6'(1 << lane);
      for (int src = 0; src < 2; src++) begin
        node[1+src]     = producer[2*lane+src];
        near_lat[1+src] = producer_lat[2*lane+src];
        for (int next = 0; next < 2; next++) begin
          near_lat[3+2*src+next] = producer_lat[2*lane+src];
          for (int other = 0; other < 6; other++) begin
            node[3+2*src+next]    = node[3+2*src+next] | (producer[2*other+next] & {6{producer[2*lane+src][other]}});
            far_lat[3+2*src+next] = far_lat[3+2*src+next] | (producer_lat[2*other+next] & {6{producer[2*lane+src][other]}});
          end
        end
      end
    end

    for (genvar m = 0; m < TERMS; m++) begin : g_term
      logic [1:0][5:0] term_stamp;
      logic [5:0]      base_stamp;
      logic            pick_first;

      always_comb begin
        term_offset[m] = '0;
        term_stamp     = '0;
        pick_first     = 1'b0;
        for (int other = 0; other < 6; other++) begin
          for (int src = 0; src < 2; src++) begin
            term_offset[m][src] = term_offset[m][src] | (leaf_offset[2*other+src] & {6{node[m][other]}});
            term_stamp[src]     = term_stamp[src] | (leaf_stamp[2*other+src] & {6{node[m][other]}});
          end
          pick_first = pick_first | (first_larger[other] & node[m][other]);
        end
      end

      assign base_offset[m] = pick_first ? term_offset[m][0] : term_offset[m][1];
      assign base_stamp     = pick_first ? term_stamp[0] : term_stamp[1];

      // Rows and stamps are capped at 62 rows ahead of the head.
      assign dst_choice[m]    = sum_negative(base_offset[m], 6'd0, 9'(near_lat[m]) + 9'(far_lat[m]) + 9'(latency[lane]) - 9'd62)
                              ? base_stamp + near_lat[m] + far_lat[m] + latency[lane] : head_cap;
      assign target_choice[m] = sum_negative(base_offset[m], 6'd0, 9'(near_lat[m]) + 9'(far_lat[m]) - 9'd62)
                              ? base_stamp + near_lat[m] + far_lat[m] : head_cap;
    end

    // Pairwise compares. Terms of one producer share its latency, which drops
    // out of their difference. Where the difference is quick to form we compare
    // leaves, to keep the base pick off the path: a term is at least another when
    // each leaf of the other is matched by one of its own. Terms reached through
    // different sources compare bases. Ties go to the lower term, so exactly one
    // term is largest.
    logic [TERMS-1:0][TERMS-1:0] at_least;

    always_comb begin
      logic [8:0] difference;
      at_least = '0;
      for (int m = 0; m < TERMS; m++) begin
        for (int n = m + 1; n < TERMS; n++) begin
          if (m > 0 && term_source(m) == term_source(n)) begin
            difference = 9'(far_lat[m]) - 9'(far_lat[n]);
          end else begin
            difference = 9'(near_lat[m]) + 9'(far_lat[m]) - 9'(near_lat[n]) - 9'(far_lat[n]);
          end
          if (m > 0 && n > 2 && term_source(m) != term_source(n)) begin
            at_least[m][n] = ~sum_negative(base_offset[m], base_offset[n], difference);
          end else begin
            at_least[m][n] = 1'b1;
            for (int theirs = 0; theirs < 2; theirs++) begin
              at_least[m][n] = at_least[m][n] & ~(sum_negative(term_offset[m][0], term_offset[n][theirs], difference)
                                                & sum_negative(term_offset[m][1], term_offset[n][theirs], difference));
            end
          end
        end
      end
    end

    always_comb begin
      for (int m = 0; m < TERMS; m++) begin
        largest[m] = 1'b1;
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
