// Insert crossbar from the reinsertion and the six lanes to one write port per slot column.
module iq_insert #(
  parameter int SLOTS = 12
) (
  input  logic                 clk,
  input  logic                 scan_en,

  input  logic [767:0]         alloc_uop,
  input  logic [127:0]         reins_uop,

  input  logic [5:0]           ins_valid,
  input  logic [35:0]          ins_row,
  input  logic [23:0]          ins_col,
  input  logic                 ins_rvalid,
  input  logic [5:0]           ins_rrow,
  input  logic [3:0]           ins_rcol,

  output logic [SLOTS-1:0]     wr_en,
  output logic [SLOTS*6-1:0]   wr_row,
  output logic [SLOTS*128-1:0] wr_data
);

  localparam int LANES = 6;

  // No valid of cycle 3 reaches this unit, so the payload registers load every cycle and take no
  // clock gate. The test enable is left unused.
  logic unused_scan_en;
  assign unused_scan_en = scan_en;

  // Payload registers of cycle 3
  logic [767:0] lane_uop;
  logic [127:0] reins_uop_q;

  always_ff @(posedge clk) begin
    lane_uop <= alloc_uop;
    reins_uop_q <= reins_uop;
  end

  // One source a column
  for (genvar c = 0; c < SLOTS; c++) begin : g_col
    logic         reins_hit;
    logic [5:0]   lane_hit;
    logic         enable;
    logic [5:0]   row;
    logic [127:0] data;

    assign reins_hit = ins_rvalid & (ins_rcol == 4'(c));

    always_comb begin
      enable = reins_hit;
      row = ins_rrow & {6{reins_hit}};
      data = reins_uop_q & {128{reins_hit}};
      for (int lane = 0; lane < LANES; lane++) begin
        lane_hit[lane] = ins_valid[lane] & (ins_col[4*lane +: 4] == 4'(c));
        enable = enable | lane_hit[lane];
        row = row | (ins_row[6*lane +: 6] & {6{lane_hit[lane]}});
        data = data | (lane_uop[128*lane +: 128] & {128{lane_hit[lane]}});
      end
    end

    assign wr_en[c] = enable;
    assign wr_row[6*c +: 6] = row;
    assign wr_data[128*c +: 128] = data;
  end

endmodule
