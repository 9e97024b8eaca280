// Slot allocator of the timed array. The valid and thread bit of every slot are held in flops,
// and the slot columns are dealt to the six dispatch lanes, rotating by one lane a cycle. Each
// lane takes the first row from its target in which one of its columns is free, wrapping round to
// H + 5, the reinsertion does the same in its own column, and the chosen slots are set in the
// same cycle. The free slots of each column ahead of the head give disp_ready.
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

  // Group of each column, and the free column of lower rank in the same group that wins a row
  logic [2:0]  col_group [SLOTS];
  logic [63:0] free      [SLOTS];
  logic [63:0] prior     [SLOTS];

  for (genvar c = 0; c < SLOTS; c++) begin : g_col
    assign free[c] = ~valid_q[c] & window & {64{~taken_col[c]}};

    if (BORROW && c == MOVED) begin : g_moves
      logic        borrow;
      logic [2:0]  reins_group;
      logic [63:0] partner_free;

      assign reins_group = 3'(reins_col % 4'd6);
      assign borrow = reins_place & (reins_group >= 3'(SPARE));
      assign col_group[c] = borrow ? reins_group : 3'd0;

      // Joining a group, the column ranks after the one that group keeps
      always_comb begin
        partner_free = '0;
        for (int other = 0; other < MOVED; other++) begin
          partner_free = partner_free | (free[other] & {64{3'(other % 6) == reins_group}});
        end
      end

      if (c < 12) begin : g_second
        assign prior[c] = borrow ? partner_free : free[c-6];
      end else begin : g_third
        assign prior[c] = borrow ? partner_free : free[c-6] | free[c-12];
      end
    end else if (c < 6) begin : g_first
      assign col_group[c] = 3'(c);
      assign prior[c] = '0;
    end else if (c < 12) begin : g_second
      assign col_group[c] = 3'(c - 6);
      assign prior[c] = free[c-6];
    end else begin : g_third
      assign col_group[c] = 3'(c - 12);
      assign prior[c] = free[c-6] | free[c-12];
    end
  end

  // Slot search of each group
  logic [63:0]      group_free [LANES];
  logic [63:0]      pick       [LANES];
  logic [LANES-1:0] bumped;

  always_comb begin
    for (int g = 0; g < LANES; g++) begin
      group_free[g] = '0;
      for (int c = 0; c < SLOTS; c++) begin
        group_free[g] = group_free[g] | (free[c] & {64{col_group[c] == 3'(g)}});
      end
      pick[g] = first_from(group_free[g], group_target[g]);
      bumped[g] = group_live[g] & ~|(group_free[g] & (64'd1 << group_target[g]));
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

  // Slots set this cycle. The search runs whether or not the lane has an op, and the op's valid
  // joins only at the end, to keep the flush and valid bits off the search path.
  logic [63:0]      lane_set [SLOTS];
  logic [SLOTS-1:0] col_live;
  logic [SLOTS-1:0] col_hit;
  logic [SLOTS-1:0] col_thread;

  always_comb begin
    for (int c = 0; c < SLOTS; c++) begin
      lane_set[c] = '0;
      col_live[c] = 1'b0;
      col_thread[c] = 1'b0;
      for (int g = 0; g < LANES; g++) begin
        lane_set[c] = lane_set[c] | (pick[g] & {64{col_group[c] == 3'(g)}});
        col_live[c] = col_live[c] | (group_live[g] & (col_group[c] == 3'(g)));
        col_thread[c] = col_thread[c] | (group_thread[g] & (col_group[c] == 3'(g)));
      end
      lane_set[c] = lane_set[c] & free[c] & ~prior[c];
      col_hit[c] = |lane_set[c];
      set[c] = (lane_set[c] & {64{col_live[c]}}) | (reins_pick & {64{taken_col[c] & reins_live}});
      col_thread[c] = taken_col[c] ? reins_thread : col_thread[c];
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
  logic [5:0]       group_row [LANES];
  logic [3:0]       group_col [LANES];

  always_comb begin
    for (int g = 0; g < LANES; g++) begin
      group_row[g] = encode(pick[g]);
      group_col[g] = '0;
      for (int c = 0; c < SLOTS; c++) begin
        group_col[g] = group_col[g] | (4'(c) & {4{col_hit[c] & (col_group[c] == 3'(g))}});
      end
    end
  end

  // Back to lanes
  logic [5:0] lane_row [LANES];
  logic [3:0] lane_col [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_row[lane] = '0;
      lane_col[lane] = '0;
      for (int k = 0; k < LANES; k++) begin
        lane_row[lane] = lane_row[lane] | (group_row[(lane + 6 - k) % 6] & {6{deal[k]}});
        lane_col[lane] = lane_col[lane] | (group_col[(lane + 6 - k) % 6] & {4{deal[k]}});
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
  logic             gap_request;

  assign row_3 = head_row + 6'd3;
  assign row_4 = head_row + 6'd4;

  for (genvar c = 0; c < SLOTS; c++) begin : g_credit
    logic [1:0] near;
    logic [6:0] ops;
    assign near = 2'(valid_q[c][next_row]) + 2'(valid_q[c][row_3]) + 2'(valid_q[c][row_4]);
    assign ops = count(valid_q[c]);
    assign column_short[c] = ops > 7'(WINDOW - RESERVE) + 7'(near);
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
