// Ready-time table: one 6-bit expected-ready row, a pending bit and a missed bit
// for each of the 192 physical registers, in flops. RT reads the two sources of
// every lane for ROW, and a pending stamp expires once the head row has passed
// it. A missed register reads as the head plus the miss distance until its tag
// arrives. The ROW writes are registered here so that ROW ends at flops, and
// reach the entries a cycle later, with that cycle's reads taking them from the
// register.
module iq_rtt (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [5:0]   head_row,
  input  logic         head_advance,
  input  logic [5:0]   cfg_miss_dist,

  input  logic [5:0]   rt_valid,
  input  logic [767:0] rt_uop,
  output logic [11:0]  row_src_now,
  output logic [71:0]  row_src_stamp,

  input  logic [5:0]   rtt_wr_valid,
  input  logic [47:0]  rtt_wr_preg,
  input  logic [35:0]  rtt_wr_stamp,

  input  logic         lm_valid_q,
  input  logic         lm_miss_q,
  input  logic [7:0]   lm_preg_q,

  input  logic [5:0]   wk_valid_q,
  input  logic [47:0]  wk_preg_q
);

  localparam int ENTRIES = 192;
  localparam int GROUP   = 8;

  logic [7:0] entry [ENTRIES];

  // The head row is compared as a flop, not through this cycle's advance, which
  // arrives late from the east edge. A stamp one row behind the head has been
  // passed: it clears a cycle after the advance and reads as ready meanwhile.
  logic [5:0] head_passed;

  assign head_passed = head_row - 6'd1;

  // Registered ROW writes
  logic [5:0]      write_valid;
  logic [5:0][7:0] write_preg;
  logic [5:0][5:0] write_stamp;
  logic            write_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= '0;
    end else begin
      write_valid <= rtt_wr_valid;
    end
  end

  iq_icg u_write_gate (
    .clk     (clk),
    .en      (|rtt_wr_valid),
    .test_en (scan_en),
    .gclk    (write_clk)
  );

  always_ff @(posedge write_clk) begin
    write_preg  <= rtt_wr_preg;
    write_stamp <= rtt_wr_stamp;
  end

  // Entries, with the stamps gated in groups of eight
  for (genvar group = 0; group < ENTRIES/GROUP; group++) begin : g_group
    logic [5:0] group_write;
    logic       stamp_clk;

    for (genvar port = 0; port < 6; port++) begin : g_port
      assign group_write[port] = write_valid[port] & (write_preg[port][7:3] == 5'(group));
    end

    iq_icg u_stamp_gate (
      .clk     (clk),
      .en      (|group_write),
      .test_en (scan_en),
      .gclk    (stamp_clk)
    );

    for (genvar slot = 0; slot < GROUP; slot++) begin : g_entry
      localparam int E = GROUP*group + slot;

      logic [5:0] row_write;
      logic [5:0] tag_match;
      logic [5:0] stamp_d;
      logic [5:0] stamp;
      logic       pending;
      logic       missed;
      logic       miss_write;
      logic       tag_clear;
      logic       passed;

      for (genvar port = 0; port < 6; port++) begin : g_port
        assign row_write[port] = write_valid[port] & (write_preg[port] == 8'(E));
        assign tag_match[port] = wk_valid_q[port] & (wk_preg_q[8*port +: 8] == 8'(E));
      end

      assign miss_write = lm_valid_q & lm_miss_q & (lm_preg_q == 8'(E));
      assign tag_clear  = |tag_match;
      assign passed     = pending & (stamp == head_passed);

      // Two lanes of one group never write one register, so the ports are ORed.
      always_comb begin
        stamp_d = '0;
        for (int port = 0; port < 6; port++) begin
          stamp_d = stamp_d | (write_stamp[port] & {6{row_write[port]}});
        end
      end

      // The write belongs to the cycle before, so a miss or a tag of this cycle
      // overrides it, while its stamp is at least six rows ahead and cannot
      // expire yet. A miss touches neither the stamp nor the pending bit: a
      // missed entry reads as the head plus the miss distance, and only a tag or
      // a new producer, which set both bits anew, end that.
      always_ff @(posedge clk) begin
        if (reset) begin
          pending <= 1'b0;
          missed  <= 1'b0;
        end else begin
          pending <= ~tag_clear & ((|row_write) | (pending & ~passed));
          missed  <= miss_write | (~tag_clear & ~(|row_write) & missed);
        end
      end

      always_ff @(posedge stamp_clk) begin
        if (|row_write) begin
          stamp <= stamp_d;
        end
      end

      assign entry[E] = {missed, pending & ~passed, stamp};
    end
  end

  // Read ports
  logic [5:0]       miss_stamp;
  logic [11:0]      now_d;
  logic [11:0][5:0] stamp_rd;
  logic             read_clk;

  assign miss_stamp = head_row + cfg_miss_dist;

  for (genvar lane = 0; lane < 6; lane++) begin : g_lane
    for (genvar src = 0; src < 2; src++) begin : g_src
      localparam int K = 2*lane + src;
      localparam int VALID_BIT = 128*lane + 1 + 9*src;

      logic [7:0] preg;
      logic [7:0] word;
      logic       tracked;
      logic [5:0] forward;
      logic [5:0] forward_stamp;

      assign preg    = rt_uop[VALID_BIT+1 +: 8];
      assign tracked = rt_valid[lane] & rt_uop[VALID_BIT] & ~(preg[7] & preg[6]);
      assign word    = entry[preg];

      always_comb begin
        forward_stamp = '0;
        for (int port = 0; port < 6; port++) begin
          forward[port] = write_valid[port] & (write_preg[port] == preg);
          forward_stamp = forward_stamp | (write_stamp[port] & {6{forward[port]}});
        end
      end

      assign now_d[K]    = ~tracked | ~(|forward | word[7] | word[6]);
      assign stamp_rd[K] = (|forward) ? forward_stamp : (word[7] ? miss_stamp : word[5:0]);
    end
  end

  iq_icg u_read_gate (
    .clk     (clk),
    .en      (|rt_valid),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    row_src_now   <= now_d;
    row_src_stamp <= stamp_rd;
  end

  // Only the source fields of the ops are read here.
  logic [5:0] unused_fields;
  logic       unused_uop_bits;

  for (genvar lane = 0; lane < 6; lane++) begin : g_unused
    assign unused_fields[lane] = ^{rt_uop[128*lane], rt_uop[128*lane+19 +: 109]};
  end

  assign unused_uop_bits = ^{unused_fields, head_advance};

endmodule
