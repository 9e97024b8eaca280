// Load-latency predictor: eight single-port banks, four per thread, indexed by
// the PC bits of each load. The lowest load of a group in each bank reads it in
// the dispatch cycle, straight from the ports, and the tag compare in RT gives
// the latency registered for ROW. Outcome messages wait in one buffer per thread
// until their bank has a cycle without a read, and after reset a sweep clears
// every word while all loads are predicted to hit.
module iq_lpred (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [5:0]   disp_valid,
  input  logic [767:0] disp_uop,
  input  logic         disp_ready,

  input  logic [3:0]   cfg_hit_lat,
  input  logic [5:0]   cfg_miss_dist,
  input  logic         cfg_pred_en,

  input  logic         lm_valid_q,
  input  logic         lm_miss_q,
  input  logic         lm_thread_q,
  input  logic [11:0]  lm_pc_q,

  output logic [35:0]  row_pred_lat,
  output logic [2:0]   ev_pred_conflict
);

  // Loads on the ports
  logic [5:0]      load;
  logic [5:0][2:0] bank;
  logic [5:0][7:0] word;
  logic [5:0][1:0] tag;

  for (genvar lane = 0; lane < 6; lane++) begin : g_port
    assign load[lane] = disp_valid[lane] & disp_ready & disp_uop[128*lane+36];
    assign bank[lane] = {disp_uop[128*lane], disp_uop[128*lane+37 +: 2]};
    assign word[lane] = disp_uop[128*lane+39 +: 8];
    assign tag[lane]  = disp_uop[128*lane+47 +: 2];
  end

  // Bank arbitration, lowest lane first
  // The grant of a lane looks at the requests of the lanes below it in
  // parallel, since these bits come straight from the ports.
  logic [7:0][5:0] request;
  logic [7:0][5:0] grant;
  logic [7:0]      read;
  logic [5:0]      reader;

  always_comb begin
    logic lower;
    for (int b = 0; b < 8; b++) begin
      for (int lane = 0; lane < 6; lane++) begin
        request[b][lane] = load[lane] & (bank[lane] == 3'(b));
      end
      for (int lane = 0; lane < 6; lane++) begin
        lower = 1'b0;
        for (int below = 0; below < lane; below++) begin
          lower = lower | request[b][below];
        end
        grant[b][lane] = request[b][lane] & ~lower;
      end
      read[b] = |request[b];
    end
  end

  always_comb begin
    reader = '0;
    for (int b = 0; b < 8; b++) begin
      reader = reader | grant[b];
    end
  end

  // Init sweep
  logic       sweep;
  logic [7:0] sweep_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep      <= 1'b1;
      sweep_word <= '0;
    end else if (sweep) begin
      sweep      <= (sweep_word != 8'd255);
      sweep_word <= sweep_word + 8'd1;
    end
  end

  // Waiting training writes, one per thread
  logic [1:0]      wait_valid;
  logic [1:0][1:0] wait_bank;
  logic [1:0][7:0] wait_word;
  logic [1:0][1:0] wait_tag;
  logic [1:0]      wait_miss;
  logic [1:0]      drain;
  logic [1:0]      arrive;
  logic [1:0]      take;
  logic            lost;

  for (genvar thread = 0; thread < 2; thread++) begin : g_wait
    assign drain[thread]  = wait_valid[thread] & ~sweep & ~read[4*thread + 32'(wait_bank[thread])];
    assign arrive[thread] = lm_valid_q & (lm_thread_q == 1'(thread));
    assign take[thread]   = arrive[thread] & (~wait_valid[thread] | drain[thread]);

    always_ff @(posedge clk) begin
      if (reset) begin
        wait_valid[thread] <= 1'b0;
      end else begin
        wait_valid[thread] <= take[thread] | (wait_valid[thread] & ~drain[thread]);
      end
    end

    always_ff @(posedge clk) begin
      if (take[thread]) begin
        wait_bank[thread] <= lm_pc_q[1:0];
        wait_word[thread] <= lm_pc_q[9:2];
        wait_tag[thread]  <= lm_pc_q[11:10];
        wait_miss[thread] <= lm_miss_q;
      end
    end
  end

  assign lost = |(arrive & ~take);

  // Banks
  logic [7:0][3:0]  entry;
  logic [7:0][27:0] spare;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    localparam int THREAD = b / 4;

    logic        write;
    logic        ce;
    logic        we;
    logic [7:0]  addr;
    logic [7:0]  read_word;
    logic [31:0] wdata;
    logic [31:0] rdata;

    assign write = drain[THREAD] & (wait_bank[THREAD] == 2'(b % 4));
    assign ce    = sweep | read[b] | write;
    assign we    = sweep | ~read[b];

    always_comb begin
      read_word = '0;
      for (int lane = 0; lane < 6; lane++) begin
        read_word = read_word | (word[lane] & {8{grant[b][lane]}});
      end
    end

    assign addr  = sweep ? sweep_word : (read[b] ? read_word : wait_word[THREAD]);
    assign wdata = sweep ? 32'd0 : {28'd0, wait_miss[THREAD], wait_tag[THREAD], 1'b1};

    iq_sram_sp u_sram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (rdata)
    );

    assign entry[b] = rdata[3:0];
    assign spare[b] = rdata[31:4];
  end

  // Dispatch-cycle results for RT
  logic [5:0]      load_q;
  logic [5:0]      reader_q;
  logic            sweep_q;
  logic [5:0][2:0] bank_q;
  logic [5:0][1:0] tag_q;
  logic            lane_clk;

  iq_icg u_lane_gate (
    .clk     (clk),
    .en      (|load),
    .test_en (scan_en),
    .gclk    (lane_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      load_q   <= '0;
      reader_q <= '0;
      sweep_q  <= 1'b1;
    end else begin
      load_q   <= load;
      reader_q <= reader;
      sweep_q  <= sweep;
    end
  end

  always_ff @(posedge lane_clk) begin
    bank_q <= bank;
    tag_q  <= tag;
  end

  // Tag compare and latency
  logic [5:0]      predict_miss;
  logic [5:0][5:0] latency;

  for (genvar lane = 0; lane < 6; lane++) begin : g_lat
    logic [3:0] hit_entry;

    assign hit_entry          = entry[bank_q[lane]];
    assign predict_miss[lane] = reader_q[lane] & ~sweep_q & cfg_pred_en & hit_entry[0] & hit_entry[3] & (hit_entry[2:1] == tag_q[lane]);
    assign latency[lane]      = predict_miss[lane] ? cfg_miss_dist : {2'b00, cfg_hit_lat};
  end

  logic rt_clk;

  iq_icg u_rt_gate (
    .clk     (clk),
    .en      (|load_q),
    .test_en (scan_en),
    .gclk    (rt_clk)
  );

  always_ff @(posedge rt_clk) begin
    row_pred_lat <= latency;
  end

  // Conflicts: losing loads and lost writes, both a cycle late
  logic       lost_q;
  logic [2:0] conflicts;

  always_comb begin
    conflicts = {2'b00, lost_q};
    for (int lane = 0; lane < 6; lane++) begin
      conflicts = conflicts + {2'b00, load_q[lane] & ~reader_q[lane]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      lost_q           <= 1'b0;
      ev_pred_conflict <= '0;
    end else begin
      lost_q           <= lost;
      ev_pred_conflict <= conflicts;
    end
  end

  // Only the thread, load and PC fields of an op are read, and the upper bits of
  // a word are never written.
  logic [5:0] unused_fields;
  logic       unused_bits;

  for (genvar lane = 0; lane < 6; lane++) begin : g_unused
    assign unused_fields[lane] = ^{disp_uop[128*lane+1 +: 35], disp_uop[128*lane+49 +: 79]};
  end

  assign unused_bits = ^{unused_fields, spare};

endmodule
