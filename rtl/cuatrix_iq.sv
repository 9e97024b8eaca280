// Cuatrix-IQ, the dataflow-prescheduled issue queue of one core.
// Rename's groups are placed in the timed array by expected ready row; the two
// head rows see wakeup and selection, and six issue registers feed register
// read at the east edge. The APB side runs on its own clock.
module cuatrix_iq #(
  parameter int SLOTS = 6
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [5:0]   disp_valid,
  input  logic [767:0] disp_uop,
  output logic         disp_ready,

  output logic [5:0]   iss_valid,
  output logic [767:0] iss_uop,

  input  logic [5:0]   wk_valid,
  input  logic [47:0]  wk_preg,

  input  logic         lm_valid,
  input  logic         lm_miss,
  input  logic         lm_thread,
  input  logic [7:0]   lm_preg,
  input  logic [11:0]  lm_pc,

  input  logic         fl_valid,
  input  logic         fl_thread,

  input  logic         pclk,
  input  logic         preset_n,
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Reset
  logic rst_sync_n;
  logic reset;

  iq_sync #(.WIDTH(1), .STAGES(2)) u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  assign reset = ~rst_sync_n;

  // Scan chains are stitched after placement.
  assign scan_out = '0;

  // Flush and head state
  logic        flush_valid;
  logic        flush_thread;
  logic [5:0]  head_row;
  logic        head_advance;

  // Configuration and events
  logic [5:0]  cfg_miss_dist;
  logic [3:0]  cfg_head_wait;
  logic [3:0]  cfg_hit_lat;
  logic        cfg_pred_en;
  logic [2:0]  ev_dispatched;
  logic [2:0]  ev_issued;
  logic [2:0]  ev_bumps;
  logic [2:0]  ev_pred_conflict;
  logic        ev_reinserted;
  logic        ev_load_miss;
  logic        ev_head_stall;
  logic        ev_flush;

  // East-edge input registers
  logic [5:0]  wk_valid_q;
  logic [47:0] wk_preg_q;
  logic        lm_valid_q;
  logic        lm_miss_q;
  logic        lm_thread_q;
  logic [7:0]  lm_preg_q;
  logic [11:0] lm_pc_q;

  // Dispatch pipeline
  logic [5:0]   rt_valid;
  logic [767:0] rt_uop;
  logic [5:0]   row_valid;
  logic [767:0] row_uop;
  logic [11:0]  row_ig_hit;
  logic [179:0] row_path;
  logic [11:0]  row_gg_hit;
  logic [71:0]  row_gg_lane;
  logic [11:0]  row_src_now;
  logic [71:0]  row_src_stamp;
  logic [5:0]   row_pred_miss;
  logic [5:0]   rtt_wr_valid;
  logic [47:0]  rtt_wr_preg;
  logic [35:0]  rtt_wr_stamp;
  logic [5:0]   alloc_valid;
  logic [767:0] alloc_uop;
  logic [35:0]  alloc_target;

  // Scoreboard clears of dispatched destinations
  logic [5:0]   sbclr_valid;
  logic [47:0]  sbclr_preg;

  for (genvar lane = 0; lane < 6; lane++) begin : g_sbclr
    assign sbclr_valid[lane]          = rt_valid[lane] & rt_uop[128*lane+19];
    assign sbclr_preg[8*lane +: 8]    = rt_uop[128*lane+20 +: 8];
  end

  // Allocation and insertion
  logic         reins_valid;
  logic         reins_thread;
  logic [127:0] reins_uop;
  logic [3:0]   reins_col;
  logic [5:0]   reins_target;
  logic         reins_taken;
  logic [5:0]   ins_valid;
  logic [35:0]  ins_row;
  logic [23:0]  ins_col;
  logic         ins_rvalid;
  logic [5:0]   ins_rrow;
  logic [3:0]   ins_rcol;
  logic [SLOTS-1:0]     wr_en;
  logic [SLOTS*6-1:0]   wr_row;
  logic [SLOTS*128-1:0] wr_data;

  // Head row read
  logic [SLOTS*128-1:0] rd_data;
  logic [SLOTS-1:0]     rd_valid;
  logic [SLOTS-1:0]     rd_thread;

  // Selection
  logic [5:0]   sel_valid;
  logic [767:0] sel_uop;

  iq_dispatch u_dispatch (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .disp_valid    (disp_valid),
    .disp_uop      (disp_uop),
    .disp_ready    (disp_ready),
    .cfg_hit_lat   (cfg_hit_lat),
    .cfg_miss_dist (cfg_miss_dist),
    .fl_valid      (fl_valid),
    .fl_thread     (fl_thread),
    .flush_valid   (flush_valid),
    .flush_thread  (flush_thread),
    .rt_valid      (rt_valid),
    .rt_uop        (rt_uop),
    .row_valid     (row_valid),
    .row_uop       (row_uop),
    .row_ig_hit    (row_ig_hit),
    .row_path      (row_path),
    .row_gg_hit    (row_gg_hit),
    .row_gg_lane   (row_gg_lane),
    .alloc_valid   (alloc_valid),
    .alloc_uop     (alloc_uop),
    .ev_dispatched (ev_dispatched),
    .ev_flush      (ev_flush)
  );

  iq_rtt u_rtt (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .head_row      (head_row),
    .head_advance  (head_advance),
    .cfg_miss_dist (cfg_miss_dist),
    .rt_valid      (rt_valid),
    .rt_uop        (rt_uop),
    .row_src_now   (row_src_now),
    .row_src_stamp (row_src_stamp),
    .rtt_wr_valid  (rtt_wr_valid),
    .rtt_wr_preg   (rtt_wr_preg),
    .rtt_wr_stamp  (rtt_wr_stamp),
    .lm_valid_q    (lm_valid_q),
    .lm_miss_q     (lm_miss_q),
    .lm_preg_q     (lm_preg_q),
    .wk_valid_q    (wk_valid_q),
    .wk_preg_q     (wk_preg_q)
  );

  iq_lpred u_lpred (
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .disp_valid       (disp_valid),
    .disp_uop         (disp_uop),
    .disp_ready       (disp_ready),
    .cfg_pred_en      (cfg_pred_en),
    .lm_valid_q       (lm_valid_q),
    .lm_miss_q        (lm_miss_q),
    .lm_thread_q      (lm_thread_q),
    .lm_pc_q          (lm_pc_q),
    .row_pred_miss    (row_pred_miss),
    .ev_pred_conflict (ev_pred_conflict)
  );

  iq_rowcalc u_rowcalc (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .head_row      (head_row),
    .head_advance  (head_advance),
    .flush_valid   (flush_valid),
    .flush_thread  (flush_thread),
    .row_valid     (row_valid),
    .row_uop       (row_uop),
    .row_src_now   (row_src_now),
    .row_src_stamp (row_src_stamp),
    .row_ig_hit    (row_ig_hit),
    .row_path      (row_path),
    .row_gg_hit    (row_gg_hit),
    .row_gg_lane   (row_gg_lane),
    .row_pred_miss (row_pred_miss),
    .cfg_hit_lat   (cfg_hit_lat),
    .cfg_miss_dist (cfg_miss_dist),
    .rtt_wr_valid  (rtt_wr_valid),
    .rtt_wr_preg   (rtt_wr_preg),
    .rtt_wr_stamp  (rtt_wr_stamp),
    .alloc_target  (alloc_target)
  );

  iq_alloc #(.SLOTS(SLOTS)) u_alloc (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .fl_valid     (fl_valid),
    .fl_thread    (fl_thread),
    .head_row     (head_row),
    .head_advance (head_advance),
    .alloc_valid  (alloc_valid),
    .alloc_uop    (alloc_uop),
    .alloc_target (alloc_target),
    .reins_valid  (reins_valid),
    .reins_thread (reins_thread),
    .reins_col    (reins_col),
    .reins_target (reins_target),
    .reins_taken  (reins_taken),
    .disp_ready   (disp_ready),
    .ins_valid    (ins_valid),
    .ins_row      (ins_row),
    .ins_col      (ins_col),
    .ins_rvalid   (ins_rvalid),
    .ins_rrow     (ins_rrow),
    .ins_rcol     (ins_rcol),
    .rd_valid     (rd_valid),
    .rd_thread    (rd_thread),
    .ev_bumps     (ev_bumps)
  );

  iq_insert #(.SLOTS(SLOTS)) u_insert (
    .clk        (clk),
    .scan_en    (scan_en),
    .alloc_uop  (alloc_uop),
    .reins_uop  (reins_uop),
    .ins_valid  (ins_valid),
    .ins_row    (ins_row),
    .ins_col    (ins_col),
    .ins_rvalid (ins_rvalid),
    .ins_rrow   (ins_rrow),
    .ins_rcol   (ins_rcol),
    .wr_en      (wr_en),
    .wr_row     (wr_row),
    .wr_data    (wr_data)
  );

  iq_array #(.SLOTS(SLOTS)) u_array (
    .clk          (clk),
    .reset        (reset),
    .wr_en        (wr_en),
    .wr_row       (wr_row),
    .wr_data      (wr_data),
    .head_row     (head_row),
    .head_advance (head_advance),
    .rd_data      (rd_data)
  );

  iq_head #(.SLOTS(SLOTS)) u_head (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .fl_valid      (fl_valid),
    .fl_thread     (fl_thread),
    .cfg_miss_dist (cfg_miss_dist),
    .cfg_head_wait (cfg_head_wait),
    .rd_data       (rd_data),
    .rd_valid      (rd_valid),
    .rd_thread     (rd_thread),
    .wk_valid      (wk_valid),
    .wk_preg       (wk_preg),
    .lm_valid      (lm_valid),
    .lm_miss       (lm_miss),
    .lm_thread     (lm_thread),
    .lm_preg       (lm_preg),
    .lm_pc         (lm_pc),
    .wk_valid_q    (wk_valid_q),
    .wk_preg_q     (wk_preg_q),
    .lm_valid_q    (lm_valid_q),
    .lm_miss_q     (lm_miss_q),
    .lm_thread_q   (lm_thread_q),
    .lm_preg_q     (lm_preg_q),
    .lm_pc_q       (lm_pc_q),
    .sbclr_valid   (sbclr_valid),
    .sbclr_preg    (sbclr_preg),
    .head_row      (head_row),
    .head_advance  (head_advance),
    .reins_valid   (reins_valid),
    .reins_thread  (reins_thread),
    .reins_uop     (reins_uop),
    .reins_col     (reins_col),
    .reins_target  (reins_target),
    .reins_taken   (reins_taken),
    .sel_valid     (sel_valid),
    .sel_uop       (sel_uop),
    .ev_issued     (ev_issued),
    .ev_reinserted (ev_reinserted),
    .ev_head_stall (ev_head_stall),
    .ev_load_miss  (ev_load_miss)
  );

  iq_issue u_issue (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .sel_valid (sel_valid),
    .sel_uop   (sel_uop),
    .iss_valid (iss_valid),
    .iss_uop   (iss_uop)
  );

  iq_regs u_regs (
    .pclk             (pclk),
    .preset_n         (preset_n),
    .apb_paddr        (apb_paddr),
    .apb_psel         (apb_psel),
    .apb_penable      (apb_penable),
    .apb_pwrite       (apb_pwrite),
    .apb_pwdata       (apb_pwdata),
    .apb_prdata       (apb_prdata),
    .apb_pready       (apb_pready),
    .apb_pslverr      (apb_pslverr),
    .clk              (clk),
    .reset            (reset),
    .scan_en          (scan_en),
    .cfg_miss_dist    (cfg_miss_dist),
    .cfg_head_wait    (cfg_head_wait),
    .cfg_hit_lat      (cfg_hit_lat),
    .cfg_pred_en      (cfg_pred_en),
    .ev_dispatched    (ev_dispatched),
    .ev_issued        (ev_issued),
    .ev_bumps         (ev_bumps),
    .ev_pred_conflict (ev_pred_conflict),
    .ev_reinserted    (ev_reinserted),
    .ev_load_miss     (ev_load_miss),
    .ev_head_stall    (ev_head_stall),
    .ev_flush         (ev_flush)
  );

endmodule
