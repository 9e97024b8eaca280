// Slot allocator of the timed array. The valid and thread bit of every slot are held in flops,
// and the slot columns are dealt to the six dispatch lanes, rotating by one lane a cycle. A lane
// whose dealt columns are full in its target row takes a column of that row that no other insert
// of the cycle uses, and only a lane that finds none goes on to the first free row of its reserve
// (the lowest dealt column), wrapping round to H + 5. The chosen slots are set in the same
// cycle, and the free slots of each column ahead of the head give disp_ready.
module iq_alloc #(
  parameter int SLOTS = 12
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,

  input  logic             fl_valid,
  input  logic             fl_thread,

  input  logic [5:0]       head_row,
  input  logic             head_advance,

  input  logic [5:0]       alloc_valid,
  input  logic [767:0]     alloc_uop,
  input  logic [35:0]      alloc_target,

  input  logic             reins_valid,
  input  logic             reins_thread,
  input  logic [3:0]       reins_col,
  input  logic [5:0]       reins_target,
  output logic             reins_taken,

  output logic             disp_ready,

  output logic [5:0]       ins_valid,
  output logic [35:0]      ins_row,
  output logic [23:0]      ins_col,
  output logic             ins_rvalid,
  output logic [5:0]       ins_rrow,
  output logic [3:0]       ins_rcol,

  output logic [SLOTS-1:0] rd_valid,
  output logic [SLOTS-1:0] rd_thread,

  output logic [2:0]       ev_bumps
);

  localparam int LANES = 6;
  localparam int RESERVE = 12;
  localparam int NEAR = 5;
  localparam int FAR = 62;
  localparam int WINDOW = FAR - NEAR + 1;

  // Flush register
  // A copy of the west-edge flush register sits beside the occupancy flops,
  // because one register across the die missed the clock by 175 ps.
  logic flush_valid;
  logic flush_thread;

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

  // Unless SLOTS is a multiple of 6, groups 0 to SPARE - 1 hold one column more than the others.
  // When a reinsertion takes a column of a short group, the last column of group 0 (MOVED) joins
  // that group for the cycle, so the dealing stays as even as possible.
  localparam bit BORROW = (SLOTS % 6) != 0;
  localparam int SPARE = SLOTS % 6;
  localparam int MOVED = SLOTS - SPARE;

  // Lowest set bit
  function automatic logic [63:0] lowest(input logic [63:0] bits);
    lowest = bits & (~bits + 64'd1);
  endfunction

  // First set bit at or after start, wrapping round
  function automatic logic [63:0] first_from(input logic [63:0] bits, input logic [5:0] start);
    logic [63:0] ahead;
    ahead = bits & (~64'd0 << start);
    first_from = lowest(ahead) | (lowest(bits) & {64{~|ahead}});
  endfunction

  // Group dealt to a lane when deal[k] is set
  function automatic int dealt(input int lane, input int k);
    dealt = (lane + 6 - k) % 6;
  endfunction

  function automatic logic [5:0] encode(input logic [63:0] onehot);
    encode = '0;
    for (int i = 0; i < 64; i++) begin
      encode = encode | (6'(i) & {6{onehot[i]}});
    end
  endfunction

  function automatic logic [6:0] count(input logic [63:0] bits);
    count = '0;
    for (int i = 0; i < 64; i++) begin
      count = count + 7'(bits[i]);
    end
  endfunction

  // The test enable only serves clock gates, and this unit has none.
  logic unused_scan_en;
  assign unused_scan_en = scan_en;

  // Occupancy
  logic [63:0] valid_q  [SLOTS];
  logic [63:0] thread_q [SLOTS];
  logic [63:0] valid_d  [SLOTS];
  logic [63:0] set      [SLOTS];

  // Rows open to allocation, H + 5 to H + 62. A target behind H + 5 needs no raise, because the
  // search from it skips the closed rows and goes on at H + 5.
  logic [63:0] window;

  always_comb begin
    for (int i = 0; i < 64; i++) begin
      window[i] = ((6'(i) - head_row) >= 6'(NEAR)) && ((6'(i) - head_row) <= 6'(FAR));
    end
  end

  // Row H + 2 for the head
  logic [5:0]  next_row;
  logic [63:0] leaving;

  assign next_row = head_row + 6'd2;
  assign leaving = {63'd0, head_advance} << next_row;

  for (genvar c = 0; c < SLOTS; c++) begin : g_read
    assign rd_valid[c] = valid_q[c][next_row];
    assign rd_thread[c] = thread_q[c][next_row] & valid_q[c][next_row];
  end

  // Dispatch lanes
  logic [LANES-1:0] lane_thread;
  logic [LANES-1:0] lane_live;
  logic [5:0]       lane_target [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign lane_thread[lane] = alloc_uop[128*lane];
    assign lane_live[lane] = alloc_valid[lane] & ~(flush_valid & (lane_thread[lane] == flush_thread));
    assign lane_target[lane] = alloc_target[6*lane +: 6];
  end

  // Only the thread bit of each op is used here.
  logic unused_uop;
  assign unused_uop = ^alloc_uop;

  // Dealing: group g holds the columns g, g + 6 and g + 12. In a cycle with deal[k] set it serves
  // lane (g + k) mod 6, so each lane moves on by one group a cycle.
  logic [LANES-1:0] deal;

  always_ff @(posedge clk) begin
    if (reset) begin
      deal <= 6'b000001;
    end else begin
      deal <= {deal[4:0], deal[5]};
    end
  end

  logic [LANES-1:0] group_live;
  logic [LANES-1:0] group_thread;
  logic [5:0]       group_target [LANES];

  always_comb begin
    for (int g = 0; g < LANES; g++) begin
      group_live[g] = 1'b0;
      group_thread[g] = 1'b0;
      group_target[g] = '0;
      for (int k = 0; k < LANES; k++) begin
        group_live[g] = group_live[g] | (deal[k] & lane_live[(g + k) % 6]);
        group_thread[g] = group_thread[g] | (deal[k] & lane_thread[(g + k) % 6]);
        group_target[g] = group_target[g] | (lane_target[(g + k) % 6] & {6{deal[k]}});
      end
    end
  end

  // Reinsertion
  logic             reins_live;
  logic             reins_place;
  logic [SLOTS-1:0] reins_onehot;
  logic [SLOTS-1:0] taken_col;

  assign reins_live = reins_valid & ~(flush_valid & (reins_thread == flush_thread));

  for (genvar c = 0; c < SLOTS; c++) begin : g_reins_col
    assign reins_onehot[c] = reins_col == 4'(c);
    assign taken_col[c] = reins_place & reins_onehot[c];
  end

  if (SLOTS == 6) begin : g_reins_wait
    // Each lane owns one column, so the reinsertion waits until its column's lane has no op.
    assign reins_place = reins_valid & ~|(group_live & reins_onehot);
  end else begin : g_reins_free
    assign reins_place = reins_valid;
  end

  assign reins_taken = reins_place;

  // Group of each column
  logic [2:0]  col_group [SLOTS];
  logic [63:0] free      [SLOTS];

  // At SLOTS = 6 the reinsertion only takes the column of a group without an op, and the search
  // of such a group is not used. The searches therefore skip the reinsertion's mask, which keeps
  // the lane valids off them.
  for (genvar c = 0; c < SLOTS; c++) begin : g_col
    if (SLOTS == 6) begin : g_free_all
      assign free[c] = ~valid_q[c] & window;
    end else begin : g_free_left
      assign free[c] = ~valid_q[c] & window & {64{~taken_col[c]}};
    end

    if (BORROW && c == MOVED) begin : g_moves
      logic       borrow;
      logic [2:0] reins_group;

      assign reins_group = 3'(reins_col % 4'd6);
      assign borrow = reins_place & (reins_group >= 3'(SPARE));
      assign col_group[c] = borrow ? reins_group : 3'd0;
    end else begin : g_fixed
      assign col_group[c] = 3'(c % 6);
    end
  end

  // Target row of each lane across all columns, then dealt to the groups. The rows are read at
  // the lanes' own targets to keep the dealing off the decoders.
  logic [SLOTS-1:0] held;
  logic [SLOTS-1:0] col_live;
  logic [63:0]      lane_hot    [LANES];
  logic [LANES-1:0] lane_window;
  logic [SLOTS-1:0] lane_open   [LANES];
  logic [SLOTS-1:0] row_open    [LANES];

  for (genvar c = 0; c < SLOTS; c++) begin : g_column_state
    assign held[c] = reins_valid & reins_onehot[c];
    assign col_live[c] = group_live[col_group[c]];
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_hot[lane] = 64'd1 << lane_target[lane];
      lane_window[lane] = ((lane_target[lane] - head_row) >= 6'(NEAR))
                       && ((lane_target[lane] - head_row) <= 6'(FAR));
      for (int c = 0; c < SLOTS; c++) begin
        lane_open[lane][c] = ~|(valid_q[c] & lane_hot[lane]) & lane_window[lane];
      end
    end
    for (int g = 0; g < LANES; g++) begin
      row_open[g] = '0;
      for (int k = 0; k < LANES; k++) begin
        row_open[g] = row_open[g] | (lane_open[(g + k) % 6] & {SLOTS{deal[k]}});
      end
    end
  end

  // Own columns of each group
  // A group's reserve is the only column that a bumped op searches: the kept column with the
  // fewest ops in the last cycle, else the lowest. A column held by the reinsertion is left out
  // at SLOTS > 6, since there it is taken. At SLOTS = 6 the reinsertion never takes the column of
  // a group with an op.
  logic [SLOTS-1:0] kept;
  logic [SLOTS-1:0] emptier;
  logic [SLOTS-1:0] roomy;
  logic [SLOTS-1:0] candidate;
  logic [SLOTS-1:0] reserve;
  logic [SLOTS-1:0] target_open;
  logic [SLOTS-1:0] home_use;
  logic [LANES-1:0] home;
  logic [LANES-1:0] needy;
  logic [SLOTS-1:0] spare;

  always_comb begin
    for (int c = 0; c < SLOTS; c++) begin
      kept[c] = (SLOTS == 6) | ~held[c];
      target_open[c] = row_open[col_group[c]][c] & kept[c];
    end
    for (int c = 0; c < SLOTS; c++) begin
      roomy[c] = 1'b0;
      for (int other = 0; other < SLOTS; other++) begin
        if (col_group[other] == col_group[c]) begin
          roomy[c] = roomy[c] | (kept[other] & emptier[other]);
        end
      end
      candidate[c] = kept[c] & (emptier[c] | ~roomy[c]);
    end
    for (int c = 0; c < SLOTS; c++) begin
      reserve[c] = candidate[c];
      home_use[c] = target_open[c];
      for (int other = 0; other < c; other++) begin
        if (col_group[other] == col_group[c]) begin
          reserve[c] = reserve[c] & ~candidate[other];
          home_use[c] = home_use[c] & ~target_open[other];
        end
      end
    end
    for (int g = 0; g < LANES; g++) begin
      home[g] = 1'b0;
      for (int c = 0; c < SLOTS; c++) begin
        home[g] = home[g] | (target_open[c] & (col_group[c] == 3'(g)));
      end
      needy[g] = group_live[g] & ~home[g];
    end

    // Spare columns: those of groups without an op, those a group with room leaves unused, and
    // those beside the reserve of a group without room
    for (int c = 0; c < SLOTS; c++) begin
      spare[c] = ~held[c] & (~col_live[c] | (home[col_group[c]] & ~home_use[c])
                             | (~home[col_group[c]] & ~reserve[c]));
      home_use[c] = home_use[c] & col_live[c];
    end
  end

  // Slot search of each group, in its reserve
  logic [63:0] group_free [LANES];
  logic [63:0] pick       [LANES];

  always_comb begin
    for (int g = 0; g < LANES; g++) begin
      group_free[g] = '0;
      for (int c = 0; c < SLOTS; c++) begin
        group_free[g] = group_free[g] | (free[c] & {64{reserve[c] & (col_group[c] == 3'(g))}});
      end
      pick[g] = first_from(group_free[g], group_target[g]);
    end
  end

  // Spare slots in the target row
  // The choice is a grid of groups by columns: a group's search runs along the columns and a
  // column's claim runs down the groups, so the depth is groups plus columns, not their product.
  logic [SLOTS-1:0] claim       [LANES];
  logic [SLOTS:0]   group_open  [LANES];
  logic [SLOTS-1:0] column_open [LANES+1];
  logic [LANES-1:0] moved;
  logic [LANES-1:0] bumped;
  logic [SLOTS-1:0] claimed;
  logic [SLOTS-1:0] claimed_thread;
  logic [5:0]       claimed_row [SLOTS];

  always_comb begin
    column_open[0] = spare;
    for (int g = 0; g < LANES; g++) begin
      group_open[g][0] = needy[g];
      for (int c = 0; c < SLOTS; c++) begin
        claim[g][c] = group_open[g][c] & column_open[g][c] & row_open[g][c];
        group_open[g][c+1] = group_open[g][c] & ~claim[g][c];
      end
      column_open[g+1] = column_open[g] & ~claim[g];
      moved[g] = needy[g] & ~group_open[g][SLOTS];
      bumped[g] = group_open[g][SLOTS];
    end

    for (int c = 0; c < SLOTS; c++) begin
      claimed[c] = 1'b0;
      claimed_thread[c] = 1'b0;
      claimed_row[c] = '0;
      for (int g = 0; g < LANES; g++) begin
        claimed[c] = claimed[c] | claim[g][c];
        claimed_thread[c] = claimed_thread[c] | (claim[g][c] & group_thread[g]);
        claimed_row[c] = claimed_row[c] | (group_target[g] & {6{claim[g][c]}});
      end
    end
  end

  // Slot search of the reinsertion
  logic [63:0] reins_free;
  logic [63:0] reins_pick;

  always_comb begin
    reins_free = '0;
    for (int c = 0; c < SLOTS; c++) begin
      reins_free = reins_free | (~valid_q[c] & {64{reins_onehot[c]}});
    end
    reins_free = reins_free & window;
    reins_pick = first_from(reins_free, reins_target);
  end

  // Slots set this cycle. A slot in the target row is decoded from the row of the group that
  // takes the column, and a bumped group writes its searched row in its reserve.
  logic [5:0]       target_row   [SLOTS];
  logic [SLOTS-1:0] target_write;
  logic [SLOTS-1:0] col_bumped;
  logic [SLOTS-1:0] col_thread;

  always_comb begin
    for (int c = 0; c < SLOTS; c++) begin
      target_row[c] = claimed_row[c];
      col_bumped[c] = 1'b0;
      col_thread[c] = 1'b0;
      for (int g = 0; g < LANES; g++) begin
        if (col_group[c] == 3'(g)) begin
          target_row[c] = target_row[c] | (group_target[g] & {6{home_use[c]}});
          col_bumped[c] = bumped[g] & reserve[c];
          col_thread[c] = group_thread[g];
        end
      end
      target_write[c] = home_use[c] | claimed[c];
      set[c] = ((64'd1 << target_row[c]) & {64{target_write[c]}})
             | (pick[col_group[c]] & {64{col_bumped[c]}})
             | (reins_pick & {64{taken_col[c] & reins_live}});
      col_thread[c] = taken_col[c] ? reins_thread : claimed[c] ? claimed_thread[c] : col_thread[c];
    end
  end

  // Occupancy update
  logic [63:0] flushed [SLOTS];

  always_comb begin
    for (int c = 0; c < SLOTS; c++) begin
      flushed[c] = {64{flush_valid}} & ~(thread_q[c] ^ {64{flush_thread}});
      valid_d[c] = (valid_q[c] & ~leaving & ~flushed[c]) | set[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < SLOTS; c++) begin
      if (reset) begin
        valid_q[c] <= '0;
      end else begin
        valid_q[c] <= valid_d[c];
      end
    end
  end

  // A free slot loads the thread of its column's writer every cycle, which keeps the late set off
  // these flops.
  always_ff @(posedge clk) begin
    for (int c = 0; c < SLOTS; c++) begin
      thread_q[c] <= (thread_q[c] & valid_q[c]) | ({64{col_thread[c]}} & ~valid_q[c]);
    end
  end

  // Chosen slot of each group
  logic [5:0] group_row [LANES];
  logic [3:0] group_col [LANES];

  always_comb begin
    for (int g = 0; g < LANES; g++) begin
      group_row[g] = encode(pick[g]);
      group_col[g] = '0;
      for (int c = 0; c < SLOTS; c++) begin
        if (col_group[c] == 3'(g)) begin
          group_col[g] = group_col[g]
                       | (4'(c) & {4{bumped[g] ? reserve[c] : home_use[c] | claim[g][c]}});
        end else begin
          group_col[g] = group_col[g] | (4'(c) & {4{claim[g][c]}});
        end
      end
    end
  end

  // Back to lanes
  // Only a bumped group takes its searched row, the others write their target row. The choice
  // joins the lane select instead of following it, because the searched row arrives last.
  logic [5:0] lane_row [LANES];
  logic [3:0] lane_col [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_row[lane] = '0;
      lane_col[lane] = '0;
      for (int k = 0; k < LANES; k++) begin
        lane_row[lane] = lane_row[lane]
                       | (group_row[dealt(lane, k)] & {6{deal[k] & bumped[dealt(lane, k)]}})
                       | (lane_target[lane] & {6{deal[k] & ~bumped[dealt(lane, k)]}});
        lane_col[lane] = lane_col[lane] | (group_col[dealt(lane, k)] & {4{deal[k]}});
      end
    end
  end

  logic [2:0] bump_count;

  always_comb begin
    bump_count = '0;
    for (int g = 0; g < LANES; g++) begin
      bump_count = bump_count + 3'(bumped[g]);
    end
  end

  // Credit for dispatch. Rows H - 1 to H + 1 are always empty, so the free slots in rows H + 5
  // to H + 62 are 58 less the ops of all 64 rows plus those of rows H + 2 to H + 4. Counting all
  // rows keeps the head row off the long count.
  logic [5:0]       row_3;
  logic [5:0]       row_4;
  logic [SLOTS-1:0] column_short;
  logic [6:0]       col_ops [SLOTS];
  logic             gap_request;

  assign row_3 = head_row + 6'd3;
  assign row_4 = head_row + 6'd4;

  for (genvar c = 0; c < SLOTS; c++) begin : g_credit
    logic [1:0] near;
    assign near = 2'(valid_q[c][next_row]) + 2'(valid_q[c][row_3]) + 2'(valid_q[c][row_4]);
    assign col_ops[c] = count(valid_q[c]);
    assign column_short[c] = col_ops[c] > 7'(WINDOW - RESERVE) + 7'(near);
  end

  // Emptier column of each dealt group, a cycle late, which spreads the bumped ops over the
  // group's columns
  if (SLOTS > 6) begin : g_emptier
    logic [SLOTS-1:0] emptier_q;

    always_ff @(posedge clk) begin
      for (int c = 0; c < SLOTS; c++) begin
        if (reset) begin
          emptier_q[c] <= 1'b0;
        end else begin
          emptier_q[c] <= 1'b1;
          for (int other = 0; other < SLOTS; other++) begin
            if (other != c && other % 6 == c % 6) begin
              if (col_ops[other] < col_ops[c] || (col_ops[other] == col_ops[c] && other < c)) begin
                emptier_q[c] <= 1'b0;
              end
            end
          end
        end
      end
    end

    assign emptier = emptier_q;
  end else begin : g_single
    assign emptier = '1;
  end

  if (SLOTS == 6) begin : g_gap
    // A waiting reinsertion needs a cycle without ops in ALLOC. A low disp_ready in any of the last
    // three cycles reaches ALLOC as an empty group, so a new gap is asked for only if none is coming.
    logic [1:0] ready_history;
    logic       gap_due;

    assign gap_due = ~disp_ready | ~ready_history[0] | ~ready_history[1];
    assign gap_request = reins_live & ~reins_place & ~gap_due;

    always_ff @(posedge clk) begin
      if (reset) begin
        ready_history <= '0;
      end else begin
        ready_history <= {ready_history[0], disp_ready};
      end
    end
  end else begin : g_no_gap
    assign gap_request = 1'b0;
  end

  // Registered results
  always_ff @(posedge clk) begin
    if (reset) begin
      disp_ready <= 1'b0;
      ins_valid <= '0;
      ins_rvalid <= 1'b0;
      ev_bumps <= '0;
    end else begin
      disp_ready <= ~|column_short & ~gap_request;
      ins_valid <= lane_live;
      ins_rvalid <= reins_place & reins_live;
      ev_bumps <= bump_count;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      ins_row[6*lane +: 6] <= lane_row[lane];
      ins_col[4*lane +: 4] <= lane_col[lane];
    end
    ins_rrow <= encode(reins_pick);
    ins_rcol <= reins_col;
  end

endmodule
