// Load-latency predictor: eight single-port banks, four per thread, indexed by
// the PC bits of each load. The bank grant of a group (lowest load first) is
// registered at the ports, and in RT each bank reads its word on the falling
// edge, so the tag compare still gives the miss bit registered for ROW at the
// end of RT. Outcome messages wait in one buffer per thread until their bank
// has a cycle without a read, and after reset a sweep clears every word while
// all loads are predicted to hit. Training and the sweep run one cycle behind
// the ports, as the reads do.
module iq_lpred (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic [5:0]   disp_valid,
  input  logic [767:0] disp_uop,
  input  logic         disp_ready,

  input  logic         cfg_pred_en,

  input  logic         lm_valid_q,
  input  logic         lm_miss_q,
  input  logic         lm_thread_q,
  input  logic [11:0]  lm_pc_q,

  output logic [5:0]   row_pred_miss,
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
  // parallel, since these bits come straight from the ports. The grant and
  // each bank's word and tag are registered at the ports, and the banks take
  // them in RT.
  logic [7:0][5:0] request;
  logic [7:0][5:0] grant;
  logic [7:0][7:0] grant_word;
  logic [7:0][1:0] grant_tag;

  always_comb begin
    logic lower;
    for (int b = 0; b < 8; b++) begin
      for (int lane = 0; lane < 6; lane++) begin
        request[b][lane] = load[lane] & (bank[lane] == 3'(b));
      end
      grant_word[b] = '0;
      grant_tag[b]  = '0;
      for (int lane = 0; lane < 6; lane++) begin
        lower = 1'b0;
        for (int below = 0; below < lane; below++) begin
          lower = lower | request[b][below];
        end
        grant[b][lane] = request[b][lane] & ~lower;
        grant_word[b]  = grant_word[b] | (word[lane] & {8{grant[b][lane]}});
        grant_tag[b]   = grant_tag[b] | (tag[lane] & {2{grant[b][lane]}});
      end
    end
  end

  // Group registers for RT
  logic [5:0]      load_q;
  logic [7:0][5:0] grant_q;
  logic [7:0]      read_q;
  logic [7:0][7:0] read_word;
  logic [7:0][1:0] read_tag;
  logic            lane_clk;

  always_ff @(posedge clk) begin
    if (reset) begin
      load_q  <= '0;
      grant_q <= '0;
      read_q  <= '0;
    end else begin
      load_q  <= load;
      grant_q <= grant;
      for (int b = 0; b < 8; b++) begin
        read_q[b] <= |request[b];
      end
    end
  end

  iq_icg u_lane_gate (
    .clk     (clk),
    .en      (|load),
    .test_en (scan_en),
    .gclk    (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    read_word <= grant_word;
    read_tag  <= grant_tag;
  end

  // Reads of the group in RT
  logic [7:0] read;
  logic [5:0] reader;

  assign read = read_q;

  always_comb begin
    reader = '0;
    for (int b = 0; b < 8; b++) begin
      reader = reader | grant_q[b];
    end
  end

  // Init sweep, with the copy that the banks see a cycle later
  logic       sweep;
  logic [7:0] sweep_word;
  logic       bank_sweep;
  logic [7:0] bank_sweep_word;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep      <= 1'b1;
      sweep_word <= '0;
    end else if (sweep) begin
      sweep      <= (sweep_word != 8'd255);
      sweep_word <= sweep_word + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      bank_sweep      <= 1'b1;
      bank_sweep_word <= '0;
    end else begin
      bank_sweep      <= sweep;
      bank_sweep_word <= sweep_word;
    end
  end

  // Outcome messages, a cycle behind the east-edge register like the reads
  logic        outcome_valid;
  logic        outcome_miss;
  logic        outcome_thread;
  logic [11:0] outcome_pc;

  always_ff @(posedge clk) begin
    if (reset) begin
      outcome_valid <= 1'b0;
    end else begin
      outcome_valid <= lm_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    outcome_miss   <= lm_miss_q;
    outcome_thread <= lm_thread_q;
    outcome_pc     <= lm_pc_q;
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
    assign drain[thread]  = wait_valid[thread] & ~bank_sweep & ~read[4*thread + 32'(wait_bank[thread])];
    assign arrive[thread] = outcome_valid & (outcome_thread == 1'(thread));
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
        wait_bank[thread] <= outcome_pc[1:0];
        wait_word[thread] <= outcome_pc[9:2];
        wait_tag[thread]  <= outcome_pc[11:10];
        wait_miss[thread] <= outcome_miss;
      end
    end
  end

  assign lost = |(arrive & ~take);

  // Banks
  // The banks take their address on the falling edge, half a cycle after the
  // group's flops, and their data reaches the miss register half a cycle
  // later. Their inputs change only after a rising edge, so the 50 ps hold of
  // the bank pins is met without delay cells.
  logic [7:0][3:0]  entry;
  logic [7:0][27:0] spare;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    localparam int THREAD = b / 4;

    logic        write;
    logic        ce;
    logic        we;
    logic [7:0]  addr;
    logic [31:0] wdata;
    logic [31:0] rdata;

    assign write = drain[THREAD] & (wait_bank[THREAD] == 2'(b % 4));
    assign ce    = bank_sweep | read[b] | write;
    assign we    = bank_sweep | ~read[b];

    assign addr  = bank_sweep ? bank_sweep_word : (read[b] ? read_word[b] : wait_word[THREAD]);
    assign wdata = bank_sweep ? 32'd0 : {28'd0, wait_miss[THREAD], wait_tag[THREAD], 1'b1};

    iq_sram_sp #(
      .FALLING (1)
    ) u_sram (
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

  // Tag compare
  // Each bank compares its entry with its reader's tag, so that only one bit
  // per bank is left to select once the data is out.
  logic [7:0] bank_miss;
  logic       predict_on;
  logic [5:0] predict_miss;

  assign predict_on = ~bank_sweep & cfg_pred_en;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_miss[b] = predict_on & entry[b][0] & entry[b][3] & (entry[b][2:1] == read_tag[b]);
    end
  end

  always_comb begin
    for (int lane = 0; lane < 6; lane++) begin
      predict_miss[lane] = 1'b0;
      for (int b = 0; b < 8; b++) begin
        predict_miss[lane] = predict_miss[lane] | (grant_q[b][lane] & bank_miss[b]);
      end
    end
  end

  // The miss bits take the plain clock and ROW selects the latency. Behind a
  // clock gate these flops came about 50 ps before the banks' edge, which the
  // half cycle of the bank data could not afford.
  always_ff @(posedge clk) begin
    row_pred_miss <= predict_miss;
  end

  // Conflicts: losing loads and lost writes
  logic [2:0] conflicts;

  always_comb begin
    conflicts = {2'b00, lost};
    for (int lane = 0; lane < 6; lane++) begin
      conflicts = conflicts + {2'b00, load_q[lane] & ~reader[lane]};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ev_pred_conflict <= '0;
    end else begin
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
