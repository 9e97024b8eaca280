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

  function automatic logic [7:0] lowest8(input logic [7:0] bits);
    lowest8 = bits & (~bits + 8'd1);
  endfunction

  function automatic logic [2:0] encode8(input logic [7:0] onehot);
    encode8 = '0;
    for (int i = 0; i < 8; i++) begin
      encode8 = encode8 | (3'(i) & {3{onehot[i]}});
    end
  endfunction

  // First set bit under the mask, or else the first set bit at all
  function automatic logic [7:0] first8(input logic [7:0] bits, input logic [7:0] mask);
    first8 = lowest8(bits & mask) | (lowest8(bits) & {8{~|(bits & mask)}});
  endfunction

  // The test enable only serves clock gates, and this unit has none.
  logic unused_scan_en;
  assign unused_scan_en = scan_en;

  // Occupancy
  logic [63:0] valid_q  [SLOTS];
  logic [63:0] thread_q [SLOTS];
  logic [63:0] valid_d  [SLOTS];
  logic [63:0] set      [SLOTS];

  // Rows open to allocation, H + 5 to H + 62
  // The head moves by one row at a time from 0, so the window is kept in flops and turned with
  // each advance, which keeps the head row off the slot searches.
  logic [63:0] window;

  always_ff @(posedge clk) begin
    if (reset) begin
      window <= {1'b0, {WINDOW{1'b1}}, {NEAR{1'b0}}};
    end else if (head_advance) begin
      window <= {window[62:0], window[63]};
    end
  end

  // Row H + 2 for the head
  logic [5:0]  next_row;
  logic [63:0] leaving;

  assign next_row = head_row + 6'd2;
  assign leaving = {63'd0, head_advance} << next_row;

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

  // Column order
  // The occupancy flops move on by one column a cycle, so that column k of the flops holds the
  // slots of array column k + phase. Lanes take columns in flop order, which therefore rotates
  // over the array from cycle to cycle and fills the columns evenly, with no multiplexer on the
  // choice itself.
  logic [SLOTS-1:0] phase;
  logic [3:0]       array_col [SLOTS];

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= SLOTS'(1);
    end else begin
      phase <= {phase[SLOTS-2:0], phase[SLOTS-1]};
    end
  end

  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      array_col[k] = '0;
      for (int r = 0; r < SLOTS; r++) begin
        array_col[k] = array_col[k] | (4'((k + r) % SLOTS) & {4{phase[r]}});
      end
    end
  end

  // The head reads row H + 2 by array column.
  logic [SLOTS-1:0] next_valid;
  logic [SLOTS-1:0] next_thread;

  for (genvar k = 0; k < SLOTS; k++) begin : g_read
    assign next_valid[k] = valid_q[k][next_row];
    assign next_thread[k] = thread_q[k][next_row] & valid_q[k][next_row];
  end

  always_comb begin
    rd_valid = '0;
    rd_thread = '0;
    for (int k = 0; k < SLOTS; k++) begin
      for (int c = 0; c < SLOTS; c++) begin
        rd_valid[c] = rd_valid[c] | (next_valid[k] & (array_col[k] == 4'(c)));
        rd_thread[c] = rd_thread[c] | (next_thread[k] & (array_col[k] == 4'(c)));
      end
    end
  end

  // Reinsertion
  // At SLOTS = 6 a reinsertion needs a column that no lane takes, so it waits for a cycle in
  // which fewer than six lanes bring an op. With more columns it always goes in.
  logic             reins_live;
  logic             reins_place;
  logic [SLOTS-1:0] reins_onehot;
  logic [SLOTS-1:0] taken_col;

  assign reins_live = reins_valid & ~(flush_valid & (reins_thread == flush_thread));

  for (genvar k = 0; k < SLOTS; k++) begin : g_reins_col
    assign reins_onehot[k] = array_col[k] == reins_col;
    assign taken_col[k] = reins_place & reins_onehot[k];
  end

  if (SLOTS == 6) begin : g_reins_wait
    assign reins_place = reins_valid & ~&alloc_valid;
  end else begin : g_reins_free
    assign reins_place = reins_valid;
  end

  assign reins_taken = reins_place;

  // Inserts of the last cycle
  // The slots chosen in a cycle are registered here and join the occupancy flops a cycle
  // later, which keeps the row decode and the occupancy update off the choice loop.
  logic [SLOTS-1:0] pend_valid;
  logic [5:0]       pend_row    [SLOTS];
  logic [SLOTS-1:0] pend_thread;
  logic [63:0]      pend_set    [SLOTS];
  logic [63:0]      occupied    [SLOTS];

  for (genvar c = 0; c < SLOTS; c++) begin : g_occupied
    assign pend_set[c] = {63'd0, pend_valid[c]} << pend_row[c];
    assign occupied[c] = valid_q[c] | pend_set[c];
  end

  // Free slots of each column, by blocks of eight rows
  logic [63:0] free       [SLOTS];
  logic [7:0]  block_free [SLOTS];
  logic [2:0]  block_low  [SLOTS][8];

  for (genvar c = 0; c < SLOTS; c++) begin : g_free
    assign free[c] = ~occupied[c] & window;

    for (genvar b = 0; b < 8; b++) begin : g_block
      assign block_free[c][b] = |free[c][8*b +: 8];
      assign block_low[c][b] = encode8(lowest8(free[c][8*b +: 8]));
    end
  end

  // First free row of every column from each lane's target, and whether it is the target
  // ROW's floor of six rows and cap of 62 keep every target between H + 5 and H + 62 of this
  // cycle's head, so the target row itself needs no window test.
  logic [5:0]       lane_row_in [LANES][SLOTS];
  logic [SLOTS-1:0] at_target   [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_search
    logic [2:0] target_block;
    logic [7:0] target_mask;
    logic [7:0] later_mask;

    assign target_block = lane_target[lane][5:3];
    assign target_mask = 8'hff << lane_target[lane][2:0];
    assign later_mask = 8'hfe << target_block;

    for (genvar c = 0; c < SLOTS; c++) begin : g_col
      logic [7:0] here;
      logic [7:0] next_block;
      logic [2:0] next_index;

      assign here = free[c][8*target_block +: 8] & target_mask;
      assign at_target[lane][c] = ~valid_q[c][lane_target[lane]]
                                & ~(pend_valid[c] & (pend_row[c] == lane_target[lane]));

      // The blocks after the target's, wrapping round to the target's own, whose free rows
      // then all lie before the target
      assign next_block = first8(block_free[c], later_mask);
      assign next_index = encode8(next_block);

      assign lane_row_in[lane][c] = |here ? {target_block, encode8(lowest8(here))}
                                          : {next_index, block_low[c][next_index]};
    end
  end

  // Column choice
  // In an array of lanes by columns, each lane, oldest first, takes the first column left that
  // is free in its target row. A lane that finds none is bumped, because every such column went
  // to an older insert of the cycle. The bumped lanes then take, oldest first, the first column
  // that no lane took, and go to the first free row after their target there.
  logic [SLOTS-1:0] choice [LANES];
  logic [LANES-1:0] bumped;

  always_comb begin
    logic [SLOTS-1:0] open;
    logic             seek;

    open = ~taken_col;
    for (int lane = 0; lane < LANES; lane++) begin
      seek = lane_live[lane];
      for (int k = 0; k < SLOTS; k++) begin
        choice[lane][k] = at_target[lane][k] & seek & open[k];
        seek = seek & ~(at_target[lane][k] & open[k]);
        open[k] = open[k] & ~choice[lane][k];
      end
      bumped[lane] = seek;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      seek = bumped[lane];
      for (int k = 0; k < SLOTS; k++) begin
        choice[lane][k] = choice[lane][k] | (seek & open[k]);
        seek = seek & ~open[k];
        open[k] = open[k] & ~choice[lane][k];
      end
    end
  end

  // Slot search of the reinsertion
  logic [63:0] reins_free;
  logic [63:0] reins_pick;

  always_comb begin
    reins_free = '0;
    for (int c = 0; c < SLOTS; c++) begin
      reins_free = reins_free | (~occupied[c] & {64{reins_onehot[c]}});
    end
    reins_free = reins_free & window;
    reins_pick = first_from(reins_free, reins_target);
  end

  // Slots set this cycle
  logic [5:0]       col_row    [SLOTS];
  logic [SLOTS-1:0] col_live;
  logic [SLOTS-1:0] col_thread;
  logic [5:0]       reins_row;

  assign reins_row = encode(reins_pick);

  always_comb begin
    for (int c = 0; c < SLOTS; c++) begin
      col_row[c] = '0;
      col_live[c] = 1'b0;
      col_thread[c] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        col_row[c] = col_row[c] | (lane_row_in[lane][c] & {6{choice[lane][c]}});
        col_live[c] = col_live[c] | choice[lane][c];
        col_thread[c] = col_thread[c] | (lane_thread[lane] & choice[lane][c]);
      end
      if (taken_col[c]) begin
        col_row[c] = reins_row;
        col_live[c] = reins_live;
        col_thread[c] = reins_thread;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < SLOTS; c++) begin
      if (reset) begin
        pend_valid[c] <= 1'b0;
      end else begin
        pend_valid[c] <= col_live[(c + 1) % SLOTS];
      end
      pend_row[c] <= col_row[(c + 1) % SLOTS];
      pend_thread[c] <= col_thread[(c + 1) % SLOTS];
    end
  end

  // Occupancy update
  // A flush also drops the last cycle's inserts of its thread.
  logic [63:0] flushed [SLOTS];

  always_comb begin
    for (int c = 0; c < SLOTS; c++) begin
      flushed[c] = {64{flush_valid}} & ~(thread_q[c] ^ {64{flush_thread}});
      set[c] = pend_set[c] & {64{~(flush_valid & (pend_thread[c] == flush_thread))}};
      valid_d[c] = (valid_q[c] & ~leaving & ~flushed[c]) | set[c];
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < SLOTS; c++) begin
      if (reset) begin
        valid_q[c] <= '0;
      end else begin
        valid_q[c] <= valid_d[(c + 1) % SLOTS];
      end
    end
  end

  // A free slot loads the thread of its column's last insert every cycle, which keeps the set
  // off these flops.
  always_ff @(posedge clk) begin
    for (int c = 0; c < SLOTS; c++) begin
      thread_q[c] <= (thread_q[(c + 1) % SLOTS] & valid_q[(c + 1) % SLOTS])
                   | ({64{pend_thread[(c + 1) % SLOTS]}} & ~valid_q[(c + 1) % SLOTS]);
    end
  end

  // Chosen slot of each lane
  logic [5:0] lane_row [LANES];
  logic [3:0] lane_col [LANES];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_row[lane] = '0;
      lane_col[lane] = '0;
      for (int c = 0; c < SLOTS; c++) begin
        lane_row[lane] = lane_row[lane] | (lane_row_in[lane][c] & {6{choice[lane][c]}});
        lane_col[lane] = lane_col[lane] | (array_col[c] & {4{choice[lane][c]}});
      end
    end
  end

  logic [2:0] bump_count;

  always_comb begin
    bump_count = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      bump_count = bump_count + 3'(bumped[lane]);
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
    assign ops = count(valid_q[c]) + 7'(pend_valid[c]);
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
