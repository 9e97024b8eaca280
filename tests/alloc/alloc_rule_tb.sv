// Slot rule of the allocator alone under random traffic, checked every cycle on its own signals
module alloc_rule_tb;
  parameter int SLOTS = 6;
  parameter int CYCLES = 200000;

  logic clk = 0;
  logic reset = 1;
  logic fl_valid = 0, fl_thread = 0;
  logic [5:0] head_row = 0;
  logic head_advance = 0;
  logic [5:0] alloc_valid = 0;
  logic [767:0] alloc_uop = '0;
  logic [35:0] alloc_target = '0;
  logic reins_valid = 0, reins_thread = 0;
  logic [3:0] reins_col = 0;
  logic [5:0] reins_target = 0;
  logic reins_taken, disp_ready, ins_rvalid;
  logic [5:0] ins_valid, ins_rrow;
  logic [35:0] ins_row;
  logic [23:0] ins_col;
  logic [3:0] ins_rcol;
  logic [SLOTS-1:0] rd_valid, rd_thread;
  logic [2:0] ev_bumps;

  iq_alloc #(.SLOTS(SLOTS)) dut (
    .clk, .reset, .scan_en(1'b0), .fl_valid, .fl_thread, .head_row, .head_advance,
    .alloc_valid, .alloc_uop, .alloc_target, .reins_valid, .reins_thread, .reins_col,
    .reins_target, .reins_taken, .disp_ready, .ins_valid, .ins_row, .ins_col, .ins_rvalid,
    .ins_rrow, .ins_rcol, .rd_valid, .rd_thread, .ev_bumps);

  int placed = 0, bumps = 0, moves = 0, lanes_seen = 0;
  int rule_errors = 0, slot_errors = 0;
  int wrong_ops = 0, kind_vacated = 0, kind_unpicked = 0, kind_other = 0;
  int by_load [4] = '{0, 0, 0, 0};
  int ops_by_load [4] = '{0, 0, 0, 0};
  logic [2:0] ready_hist;
  int load;
  logic [5:0] base;

  function automatic bit in_window(logic [5:0] row);
    logic [5:0] d;
    d = row - head_row;
    return d >= 5 && d <= 62;
  endfunction

  task automatic check();
    logic [SLOTS-1:0] used;
    used = '0;
    if (dut.reins_place && dut.reins_live) used[reins_col] = 1'b1;
    for (int l = 0; l < 6; l++) begin
      if (!dut.lane_live[l]) continue;
      if (used[dut.lane_col[l]]) begin
        slot_errors++; if (slot_errors < 10) $display("cycle %0t: column %0d written twice", $time, dut.lane_col[l]);
      end
      used[dut.lane_col[l]] = 1'b1;
    end
    for (int l = 0; l < 6; l++) begin
      logic [5:0] t, r;
      logic [3:0] c;
      bit wrong;
      if (!dut.lane_live[l]) continue;
      lanes_seen++;
      t = alloc_target[6*l +: 6];
      r = dut.lane_row[l];
      c = dut.lane_col[l];
      if (c >= SLOTS || dut.valid_q[c][r] || !in_window(r)) begin
        slot_errors++; if (slot_errors < 10) $display("cycle %0t: lane %0d placed in a taken or closed slot %0d/%0d", $time, l, r, c);
      end
      wrong = 0;
      if (r != t) begin
        bumps++;
        for (int k = 0; k < SLOTS; k++) begin
          if (!dut.valid_q[k][t] && in_window(t) && !used[k]) begin
            rule_errors++; by_load[load]++;
            wrong = 1;
            if (dut.moved[dut.col_group[k]]) kind_vacated++;
            else if (dut.bumped[dut.col_group[k]]) kind_unpicked++;
            else begin
              kind_other++;
              if (kind_other < 4) $display("cycle %0t: lane %0d row %0d column %0d group %0d live %b needy %b home %b spare %b",
                $time, l, t, k, dut.col_group[k], dut.group_live, dut.needy, dut.home, dut.spare);
            end
          end
        end
      end
      if (wrong) wrong_ops++;
      placed++; ops_by_load[load]++;
    end
  endtask

  always #1 clk = ~clk;

  initial begin
    ready_hist = '0;
    repeat (4) @(posedge clk);
    reset = 0;
    for (int cyc = 0; cyc < CYCLES; cyc++) begin
      @(negedge clk);
      // traffic for this cycle
      load = (cyc / 5000) % 4;
      base = head_row + 6'(5 + $urandom_range(0, 20));
      alloc_valid = '0;
      for (int l = 0; l < 6; l++) begin
        if (ready_hist[2] && ($urandom_range(0, 3) < load + 1)) alloc_valid[l] = 1'b1;
        alloc_uop[128*l] = $urandom_range(0, 1);
        alloc_target[6*l +: 6] = ($urandom_range(0, 3) == 0) ? 6'($urandom) : base + 6'($urandom_range(0, 2));
      end
      reins_valid = ($urandom_range(0, 15) == 0);
      reins_col = 4'($urandom_range(0, SLOTS - 1));
      reins_thread = $urandom_range(0, 1);
      reins_target = head_row + 6'($urandom_range(3, 30));
      fl_valid = ($urandom_range(0, 400) == 0);
      fl_thread = $urandom_range(0, 1);
      head_advance = ($urandom_range(0, 2) == 0);
      #0.5;
      check();
      @(posedge clk);
      ready_hist = {ready_hist[1:0], disp_ready};
      #0.1;
      if (head_advance) head_row = head_row + 6'd1;
    end
    $display("SLOTS %0d: %0d ops placed, %0d bumped", SLOTS, placed, bumps);
    $display("  ops bumped against the rule %0d; free unused columns %0d: vacated %0d, unpicked %0d, other %0d",
      wrong_ops, rule_errors, kind_vacated, kind_unpicked, kind_other);
    for (int k = 0; k < 4; k++) $display("  load %0d: %0d ops, %0d against the rule", k, ops_by_load[k], by_load[k]);
    if (slot_errors == 0) $display("PASS slots: every op in a free open slot, no column written twice");
    else $display("FAIL slots: %0d ops in a taken or closed slot or on a column written twice", slot_errors);
    if (wrong_ops == 0) $display("PASS rule: no op bumped while its target row had a free column unused by the cycle");
    else $display("FAIL rule: %0d of %0d ops bumped while their target row had a free column unused by the cycle", wrong_ops, placed);
    if (slot_errors + wrong_ops > 0) $fatal(1, "allocator rule test failed");
    $finish;
  end
endmodule
