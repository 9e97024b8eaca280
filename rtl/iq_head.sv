// Issue buffer of the two head rows, with the scoreboard, wakeup, selection,
// head advance and reinsertion. Rows H and H+1 are held in flops, and on each
// advance row H+1 moves into row H while the array's row H+2 is loaded as the
// new row H+1. Every entry re-reads its sources from the next cycle's
// scoreboard and compares them with this cycle's latency-1 selections, so such
// a consumer can issue one cycle after its producer. Ops that wait on a missed
// load, or stay not ready in row H past the head wait, leave one a cycle
// through the reinsertion register.
module iq_head #(
  parameter int SLOTS = 12
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,

  input  logic                 fl_valid,
  input  logic                 fl_thread,

  input  logic [5:0]           cfg_miss_dist,
  input  logic [3:0]           cfg_head_wait,

  input  logic [SLOTS*128-1:0] rd_data,
  input  logic [SLOTS-1:0]     rd_valid,
  input  logic [SLOTS-1:0]     rd_thread,

  input  logic [5:0]           wk_valid,
  input  logic [47:0]          wk_preg,

  input  logic                 lm_valid,
  input  logic                 lm_miss,
  input  logic                 lm_thread,
  input  logic [7:0]           lm_preg,
  input  logic [11:0]          lm_pc,

  output logic [5:0]           wk_valid_q,
  output logic [47:0]          wk_preg_q,

  output logic                 lm_valid_q,
  output logic                 lm_miss_q,
  output logic                 lm_thread_q,
  output logic [7:0]           lm_preg_q,
  output logic [11:0]          lm_pc_q,

  input  logic [5:0]           sbclr_valid,
  input  logic [47:0]          sbclr_preg,

  output logic [5:0]           head_row,
  output logic                 head_advance,

  output logic                 reins_valid,
  output logic                 reins_thread,
  output logic [127:0]         reins_uop,
  output logic [3:0]           reins_col,
  output logic [5:0]           reins_target,
  input  logic                 reins_taken,

  output logic [5:0]           sel_valid,
  output logic [767:0]         sel_uop,

  output logic [2:0]           ev_issued,
  output logic                 ev_reinserted,
  output logic                 ev_head_stall,
  output logic                 ev_load_miss
);

  localparam int PORTS   = 6;
  localparam int REGS    = 192;
  localparam int BUFFER  = 2 * SLOTS;
  localparam int VIEWS   = 3 * SLOTS;

  // Flush register
  // The head keeps its own copy of the west-edge flush register, so that the
  // flush reaches selection early in the cycle instead of crossing the die.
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

  // Micro-op fields
  localparam int THREAD  = 0;
  localparam int SRC0_V  = 1;
  localparam int SRC0    = 2;
  localparam int SRC1_V  = 10;
  localparam int SRC1    = 11;
  localparam int DST_V   = 19;
  localparam int DST     = 20;
  localparam int PORT    = 28;
  localparam int LAT     = 31;
  localparam int EXT     = 35;

  function automatic logic [5:0] bound_port(input logic [2:0] port);
    logic [2:0] bound;
    bound = port;
    if (port[2] & port[1]) begin
      bound = {2'b00, port[0]};
    end
    bound_port = 6'b000001 << bound;
  endfunction

  // Registers above 191 are not tracked and always read as ready.
  function automatic logic tracked(input logic [1:0] preg_high);
    tracked = (preg_high != 2'b11);
  endfunction

  // East-edge input registers
  always_ff @(posedge clk) begin
    if (reset) begin
      wk_valid_q <= '0;
      lm_valid_q <= 1'b0;
      lm_miss_q  <= 1'b0;
    end else begin
      wk_valid_q <= wk_valid;
      lm_valid_q <= lm_valid;
      lm_miss_q  <= lm_miss;
    end
  end

  always_ff @(posedge clk) begin
    wk_preg_q   <= wk_preg;
    lm_thread_q <= lm_thread;
    lm_preg_q   <= lm_preg;
    lm_pc_q     <= lm_pc;
  end

  assign ev_load_miss = lm_valid_q & lm_miss_q;

  // Wakeup tags, also predecoded for the scoreboard
  // Bits 7:5, 4:2 and 1:0 of each tag become 8, 8 and 4 one-hot lines, with
  // the valid bit folded into the first, so that the scoreboard's set of a
  // register is an AND of three flops and the raw tag flops only feed the
  // entries' compares.
  logic [7:0] wk_high_q [6];
  logic [7:0] wk_mid_q [6];
  logic [3:0] wk_low_q [6];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      if (reset) begin
        wk_high_q[i] <= '0;
      end else begin
        wk_high_q[i] <= {8{wk_valid[i]}} & (8'd1 << wk_preg[8*i+5 +: 3]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 6; i++) begin
      wk_mid_q[i] <= 8'd1 << wk_preg[8*i+2 +: 3];
      wk_low_q[i] <= 4'd1 << wk_preg[8*i +: 2];
    end
  end

  // Buffer state: entries 0..SLOTS-1 are row H, SLOTS..2*SLOTS-1 row H+1
  logic [127:0]      entry_uop [BUFFER];
  logic [BUFFER-1:0] entry_valid;
  logic [BUFFER-1:0] entry_mark;
  logic [1:0]        entry_ready [BUFFER];
  logic [3:0]        head_wait;

  // Views 0..2*SLOTS-1 are the buffer entries, the rest the row being loaded
  logic [127:0]      view_uop [VIEWS];
  logic [VIEWS-1:0]  view_flushed;
  logic [7:0]        view_src [VIEWS][2];
  logic [1:0]        view_src_valid [VIEWS];

  always_comb begin
    for (int k = 0; k < VIEWS; k++) begin
      view_src[k][0]    = view_uop[k][SRC0 +: 8];
      view_src[k][1]    = view_uop[k][SRC1 +: 8];
      view_src_valid[k] = {view_uop[k][SRC1_V], view_uop[k][SRC0_V]};
    end
  end

  always_comb begin
    for (int k = 0; k < VIEWS; k++) begin
      if (k < BUFFER) begin
        view_uop[k]     = entry_uop[k];
        view_flushed[k] = flush_valid & (entry_uop[k][THREAD] == flush_thread);
      end else begin
        view_uop[k]     = rd_data[128*(k-BUFFER) +: 128];
        view_flushed[k] = flush_valid & (rd_thread[k-BUFFER] == flush_thread);
      end
    end
  end

  // Requests and selection, row H first, then row H+1, lowest slot first.
  // Selection is worked out from flops for each flush case (none, thread 0,
  // thread 1), so that the late flush only picks one of three.
  logic [BUFFER-1:0] entry_ready_op;
  logic [5:0]        entry_port [BUFFER];
  logic [BUFFER-1:0] removed [3];
  logic [BUFFER-1:0] grant_case [3][PORTS];
  logic [BUFFER-1:0] taken_case [3];
  logic [1:0]        flush_case;
  logic [BUFFER-1:0] grant [PORTS];
  logic [BUFFER-1:0] taken;

  always_comb begin
    for (int e = 0; e < BUFFER; e++) begin
      entry_ready_op[e] = entry_ready[e][0] & entry_ready[e][1];
      entry_port[e]     = bound_port(entry_uop[e][PORT +: 3]);
      removed[0][e]     = 1'b0;
      removed[1][e]     = ~entry_uop[e][THREAD];
      removed[2][e]     = entry_uop[e][THREAD];
    end
  end

  always_comb begin
    logic seen;
    logic asks;
    for (int c = 0; c < 3; c++) begin
      taken_case[c] = '0;
      for (int p = 0; p < PORTS; p++) begin
        seen = 1'b0;
        for (int e = 0; e < BUFFER; e++) begin
          asks               = entry_valid[e] & entry_ready_op[e] & ~removed[c][e] & entry_port[e][p];
          grant_case[c][p][e] = asks & ~seen;
          seen               = seen | asks;
        end
        taken_case[c] = taken_case[c] | grant_case[c][p];
      end
    end
  end

  assign flush_case = flush_valid ? {flush_thread, ~flush_thread} : 2'b00;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      grant[p] = grant_case[flush_case][p];
    end
    taken = taken_case[flush_case];
  end

  // Selected ops and their wakeups
  logic [7:0] wake_dst [PORTS];
  logic [3:0] wake_lat [PORTS];
  logic [PORTS-1:0] wake_now;
  logic [PORTS-1:0] wake_timed;
  logic [7:0] wake_high [PORTS];
  logic [7:0] wake_mid [PORTS];
  logic [3:0] wake_low [PORTS];

  // Destinations predecoded from the entries' flops, beside the select
  logic [7:0] entry_dst_high [BUFFER];
  logic [7:0] entry_dst_mid [BUFFER];
  logic [3:0] entry_dst_low [BUFFER];

  always_comb begin
    for (int e = 0; e < BUFFER; e++) begin
      entry_dst_high[e] = 8'd1 << entry_uop[e][DST+5 +: 3];
      entry_dst_mid[e]  = 8'd1 << entry_uop[e][DST+2 +: 3];
      entry_dst_low[e]  = 4'd1 << entry_uop[e][DST +: 2];
    end
  end

  always_comb begin
    logic [127:0] uop;
    logic         sets;
    logic         short_lat;
    for (int p = 0; p < PORTS; p++) begin
      sel_valid[p]           = |grant[p];
      sel_uop[128*p +: 128]  = '0;
      wake_dst[p]            = '0;
      wake_lat[p]            = '0;
      wake_high[p]           = '0;
      wake_mid[p]            = '0;
      wake_low[p]            = '0;
      wake_now[p]            = 1'b0;
      wake_timed[p]          = 1'b0;
      for (int e = 0; e < BUFFER; e++) begin
        uop       = entry_uop[e];
        sets      = uop[DST_V] & ~uop[EXT] & tracked(uop[DST+6 +: 2]);
        short_lat = (uop[LAT +: 4] <= 4'd1);
        sel_uop[128*p +: 128] = sel_uop[128*p +: 128] | ({128{grant[p][e]}} & uop);
        wake_dst[p]           = wake_dst[p] | ({8{grant[p][e]}} & uop[DST +: 8]);
        wake_lat[p]           = wake_lat[p] | ({4{grant[p][e]}} & uop[LAT +: 4]);
        wake_high[p]          = wake_high[p] | ({8{grant[p][e]}} & entry_dst_high[e]);
        wake_mid[p]           = wake_mid[p] | ({8{grant[p][e]}} & entry_dst_mid[e]);
        wake_low[p]           = wake_low[p] | ({4{grant[p][e]}} & entry_dst_low[e]);
        wake_now[p]           = wake_now[p] | (grant[p][e] & sets & short_lat);
        wake_timed[p]         = wake_timed[p] | (grant[p][e] & sets & ~short_lat);
      end
    end
  end

  // Timed sets leave the select path through one register per port. From
  // there a latency-2 set lands at once and a longer one loads the timer of
  // its register with lat-3, which fires at 0, in cycle s+lat-1. No clear of
  // the register can come in the select cycle, because rename reuses a
  // register only once its producer has left the queue.
  // The stage also holds the destination predecoded, with the valid bit in
  // its first lines, and the count's compares with 0 and 1 ahead of time.
  logic [PORTS-1:0] stage_valid;
  logic [7:0]       stage_dst [PORTS];
  logic [7:0]       stage_high [PORTS];
  logic [7:0]       stage_mid [PORTS];
  logic [3:0]       stage_low [PORTS];
  logic [PORTS-1:0] stage_zero;
  logic [PORTS-1:0] stage_one;
  logic [3:0]       stage_left [PORTS];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
      for (int p = 0; p < PORTS; p++) begin
        stage_high[p] <= '0;
      end
    end else begin
      stage_valid <= wake_timed;
      for (int p = 0; p < PORTS; p++) begin
        stage_high[p] <= {8{wake_timed[p]}} & wake_high[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      stage_dst[p]  <= wake_dst[p];
      stage_mid[p]  <= wake_mid[p];
      stage_low[p]  <= wake_low[p];
      stage_zero[p] <= (wake_lat[p] == 4'd2);
      stage_one[p]  <= (wake_lat[p] == 4'd3);
      stage_left[p] <= wake_lat[p] - 4'd3;
    end
  end

  // Scoreboard: clears win over every set of the same cycle
  logic [REGS-1:0] board;
  logic [REGS-1:0] timer_pending;
  logic [3:0]      timer_count [REGS];
  logic [REGS-1:0] clear_hit;
  logic [REGS-1:0] tag_hit;
  logic [REGS-1:0] stage_hit;
  logic [REGS-1:0] timer_fire;
  logic [REGS-1:0] board_seen;
  logic [REGS-1:0] now_hit;
  logic [REGS-1:0] timed_hit;
  logic [3:0]      timed_count [REGS];

  always_comb begin
    logic       hit;
    logic [2:0] high;
    logic [2:0] mid;
    logic [1:0] low;
    for (int r = 0; r < REGS; r++) begin
      high           = 3'(r >> 5);
      mid            = 3'(r >> 2);
      low            = 2'(r);
      clear_hit[r]   = 1'b0;
      tag_hit[r]     = 1'b0;
      now_hit[r]     = 1'b0;
      stage_hit[r]   = 1'b0;
      timed_hit[r]   = 1'b0;
      timed_count[r] = '0;
      for (int i = 0; i < 6; i++) begin
        clear_hit[r] = clear_hit[r] | (sbclr_valid[i] & (sbclr_preg[8*i +: 8] == 8'(r)));
        tag_hit[r]   = tag_hit[r] | (wk_high_q[i][high] & wk_mid_q[i][mid] & wk_low_q[i][low]);
      end
      for (int p = 0; p < PORTS; p++) begin
        hit            = stage_high[p][high] & stage_mid[p][mid] & stage_low[p][low];
        now_hit[r]     = now_hit[r] | (wake_now[p] & wake_high[p][high] & wake_mid[p][mid] & wake_low[p][low]);
        stage_hit[r]   = stage_hit[r] | (hit & stage_zero[p]);
        hit            = hit & ~stage_zero[p];
        timed_hit[r]   = timed_hit[r] | hit;
        timed_count[r] = timed_count[r] | ({4{hit}} & stage_left[p]);
      end
      board_seen[r] = board[r] | timer_fire[r] | tag_hit[r] | stage_hit[r];
    end
  end

  // A timer fires when its pending count reads 0. The fire is registered from
  // the next state, so the board and the board view take it from a flop.
  always_ff @(posedge clk) begin
    if (reset) begin
      board         <= '1;
      timer_pending <= '0;
      timer_fire    <= '0;
    end else begin
      board         <= ~clear_hit & (board_seen | now_hit);
      timer_pending <= ~clear_hit & (timed_hit | (timer_pending & ~timer_fire));
      for (int r = 0; r < REGS; r++) begin
        if (timed_hit[r]) begin
          timer_fire[r] <= ~clear_hit[r] & (timed_count[r] == 4'd0);
        end else begin
          timer_fire[r] <= ~clear_hit[r] & timer_pending[r] & ~timer_fire[r] & (timer_count[r] == 4'd1);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < REGS; r++) begin
      if (timed_hit[r]) begin
        timer_count[r] <= timed_count[r];
      end else if (timer_pending[r]) begin
        timer_count[r] <= timer_count[r] - 4'd1;
      end
    end
  end

  // Source readiness for the next cycle, and load-miss marks
  logic [REGS+63:0]  board_view;
  logic [1:0]        view_ready [VIEWS];
  logic [VIEWS-1:0]  view_mark;
  logic              miss_now;

  // Clears are left out of what the entries see, because rename reuses a
  // register only once no op in the queue reads it. This cycle's tags and
  // timed sets are compared with each source directly instead of going
  // through the decoded board and its 192-way select, which was the slowest
  // path of the layout (-69 ps at SS).
  assign board_view = {64'hFFFF_FFFF_FFFF_FFFF, board | timer_fire};
  assign miss_now   = lm_valid_q & lm_miss_q;

  always_comb begin
    logic [7:0] preg;
    logic       now_match;
    logic       tag_match;
    logic       miss_match;
    for (int k = 0; k < VIEWS; k++) begin
      miss_match = 1'b0;
      for (int s = 0; s < 2; s++) begin
        preg      = view_src[k][s];
        now_match = 1'b0;
        tag_match = 1'b0;
        for (int i = 0; i < 6; i++) begin
          tag_match = tag_match | (wk_valid_q[i] & (wk_preg_q[8*i +: 8] == preg));
        end
        for (int p = 0; p < PORTS; p++) begin
          now_match = now_match | (wake_now[p] & (wake_dst[p] == preg));
          tag_match = tag_match | (stage_valid[p] & stage_zero[p] & (stage_dst[p] == preg));
        end
        view_ready[k][s] = ~view_src_valid[k][s] | board_view[preg] | tag_match | now_match;
        miss_match       = miss_match | (view_src_valid[k][s] & tracked(preg[7:6]) & (preg == lm_preg_q));
      end
      view_mark[k] = miss_now & miss_match;
      if (k < BUFFER) begin
        view_mark[k] = view_mark[k] | entry_mark[k];
      end
    end
  end

  // Reinsertion: marked ops of both rows first, then timed-out ops of row H
  logic                    reins_free;
  logic                    reins_flushed;
  logic [VIEWS-1:0]        reins_wanted;
  logic [VIEWS-1:0]        reins_pick;
  logic [BUFFER-1:0]       chosen;
  logic [BUFFER-1:0]       pulled;
  logic                    chosen_flushed;
  logic                    reins_load;
  logic                    reins_from_miss;
  logic [127:0]            pick_uop;
  logic [3:0]              pick_col;
  logic                    head_expired;

  assign reins_flushed = flush_valid & (reins_thread == flush_thread);
  assign reins_free    = ~reins_valid | reins_taken;

  always_comb begin
    logic seen;
    for (int e = 0; e < BUFFER; e++) begin
      reins_wanted[e] = entry_valid[e] & entry_mark[e] & ~entry_ready_op[e];
    end
    for (int j = 0; j < SLOTS; j++) begin
      reins_wanted[BUFFER+j] = entry_valid[j] & head_expired & ~entry_ready_op[j];
    end
    seen = 1'b0;
    for (int k = 0; k < VIEWS; k++) begin
      reins_pick[k] = reins_wanted[k] & ~seen;
      seen          = seen | reins_wanted[k];
    end
  end

  // An op picked in a flush of its thread is dropped, and the register stays empty.
  always_comb begin
    chosen         = reins_pick[BUFFER-1:0];
    pick_uop       = '0;
    pick_col       = '0;
    chosen_flushed = 1'b0;
    for (int j = 0; j < SLOTS; j++) begin
      chosen[j] = chosen[j] | reins_pick[BUFFER+j];
    end
    for (int e = 0; e < BUFFER; e++) begin
      pick_uop       = pick_uop | ({128{chosen[e]}} & entry_uop[e]);
      pick_col       = pick_col | ({4{chosen[e]}} & 4'(e % SLOTS));
      chosen_flushed = chosen_flushed | (chosen[e] & view_flushed[e]);
      pulled[e]      = reins_free & chosen[e];
    end
  end

  assign reins_load      = reins_free & (|reins_wanted) & ~chosen_flushed;
  assign reins_from_miss = |reins_wanted[BUFFER-1:0];

  always_ff @(posedge clk) begin
    if (reset) begin
      reins_valid <= 1'b0;
    end else if (reins_free) begin
      reins_valid <= reins_load;
    end else if (reins_flushed) begin
      reins_valid <= 1'b0;
    end
  end

  logic reins_clock;

  iq_icg u_reins_gate (
    .clk     (clk),
    .en      (reins_load),
    .test_en (scan_en),
    .gclk    (reins_clock)
  );

  always_ff @(posedge reins_clock) begin
    reins_uop    <= pick_uop;
    reins_thread <= pick_uop[THREAD];
    reins_col    <= pick_col;
  end

  // The target counts from the head of the cycle in which the allocator sees
  // it, so it moves with every advance while the op waits.
  logic [5:0] target_base;

  assign target_base = reins_load ? head_row + (reins_from_miss ? cfg_miss_dist : 6'd5) : reins_target;

  always_ff @(posedge clk) begin
    reins_target <= target_base + 6'(head_advance);
  end

  // Entries left after selection, reinsertion and flush
  logic [VIEWS-1:0] view_stays;

  always_comb begin
    for (int k = 0; k < VIEWS; k++) begin
      if (k < BUFFER) begin
        view_stays[k] = entry_valid[k] & ~taken[k] & ~pulled[k] & ~view_flushed[k];
      end else begin
        view_stays[k] = rd_valid[k-BUFFER] & ~view_flushed[k];
      end
    end
  end

  // Row H empty after this cycle, for each flush case and with and without
  // the reinsertion, so that flush and reins_taken come in last.
  logic [2:0] empty_case;
  logic [2:0] empty_case_pulled;
  logic       head_empty;

  always_comb begin
    logic gone;
    for (int c = 0; c < 3; c++) begin
      empty_case[c]        = 1'b1;
      empty_case_pulled[c] = 1'b1;
      for (int j = 0; j < SLOTS; j++) begin
        gone                 = ~entry_valid[j] | removed[c][j] | taken_case[c][j];
        empty_case[c]        = empty_case[c] & gone;
        empty_case_pulled[c] = empty_case_pulled[c] & (gone | chosen[j]);
      end
    end
    head_empty = empty_case[flush_case] | (reins_free & empty_case_pulled[flush_case]);
  end

  // Reset holds the head so that the array's read address stays at H+2.
  assign head_advance = ~reset & head_empty;

  // Cycles of the op in row H, saturating at 15. The head wait is compared a
  // cycle ahead, to keep the configuration input off the advance path.
  logic [3:0] wait_more;

  assign wait_more = (head_wait == 4'hF) ? head_wait : head_wait + 4'd1;

  always_ff @(posedge clk) begin
    if (reset) begin
      head_row     <= '0;
      head_wait    <= '0;
      head_expired <= 1'b0;
    end else if (head_advance) begin
      head_row     <= head_row + 6'd1;
      head_wait    <= '0;
      head_expired <= (cfg_head_wait == 4'd0);
    end else begin
      head_wait    <= wait_more;
      head_expired <= (wait_more >= cfg_head_wait);
    end
  end

  // Buffer entries
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else if (head_advance) begin
      entry_valid <= view_stays[VIEWS-1:SLOTS];
    end else begin
      entry_valid <= view_stays[BUFFER-1:0];
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < BUFFER; e++) begin
      if (head_advance) begin
        entry_ready[e] <= view_ready[e+SLOTS];
        entry_mark[e]  <= view_mark[e+SLOTS];
      end else begin
        entry_ready[e] <= view_ready[e];
        entry_mark[e]  <= view_mark[e];
      end
    end
  end

  // Payload moves only on an advance, and only into entries that get an op
  for (genvar e = 0; e < BUFFER; e++) begin : g_entry
    logic         entry_clock;
    logic         arriving;
    logic [127:0] uop_q;

    if (e < SLOTS) begin : g_head
      assign arriving = entry_valid[e+SLOTS];
    end else begin : g_next
      assign arriving = rd_valid[e-SLOTS];
    end

    iq_icg u_gate (
      .clk     (clk),
      .en      (head_advance & arriving),
      .test_en (scan_en),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      uop_q <= view_uop[e+SLOTS];
    end

    assign entry_uop[e] = uop_q;
  end

  // Events
  logic [2:0] issued_count;

  always_comb begin
    issued_count = '0;
    for (int p = 0; p < PORTS; p++) begin
      issued_count = issued_count + 3'(sel_valid[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ev_issued     <= '0;
      ev_reinserted <= 1'b0;
      ev_head_stall <= 1'b0;
    end else begin
      ev_issued     <= issued_count;
      ev_reinserted <= reins_load;
      ev_head_stall <= ~head_advance;
    end
  end

endmodule
