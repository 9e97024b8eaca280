// APB slave for CONFIG and the event counters, which live in the clk domain.
// Each access raises a request that crosses into clk through a synchronizer.
// The clk side performs it once, on a rise of the request seen since its own
// reset, and answers with an acknowledge that crosses back the same way. Both
// return to zero before the next access, and an access that meets a clk reset
// or is not word-aligned ends with apb_pslverr.
module iq_regs (
  input  logic        pclk,
  input  logic        preset_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  output logic [5:0]  cfg_miss_dist,
  output logic [3:0]  cfg_head_wait,
  output logic [3:0]  cfg_hit_lat,
  output logic        cfg_pred_en,

  input  logic [2:0]  ev_dispatched,
  input  logic [2:0]  ev_issued,
  input  logic [2:0]  ev_bumps,
  input  logic [2:0]  ev_pred_conflict,
  input  logic        ev_reinserted,
  input  logic        ev_load_miss,
  input  logic        ev_head_stall,
  input  logic        ev_flush
);

  localparam logic [5:0] MISS_DIST_RESET = 6'd24;
  localparam logic [3:0] HEAD_WAIT_RESET = 4'd2;
  localparam logic [3:0] HIT_LAT_RESET   = 4'd4;

  // pclk reset
  logic preset_sync_n;
  logic preset;

  iq_sync #(.WIDTH(1), .STAGES(2)) u_preset_sync (
    .clk (pclk),
    .d   (preset_n),
    .q   (preset_sync_n)
  );

  assign preset = ~preset_sync_n;

  // Crossings
  logic req;
  logic req_sync;
  logic ack;
  logic ack_sync;
  logic reset_q;
  logic clk_reset_sync;

  iq_sync #(.WIDTH(1), .STAGES(2)) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  iq_sync #(.WIDTH(1), .STAGES(2)) u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  iq_sync #(.WIDTH(1), .STAGES(2)) u_clk_reset_sync (
    .clk (pclk),
    .d   (reset_q),
    .q   (clk_reset_sync)
  );

  // APB side
  logic        access;
  logic        aligned;
  logic        idle;
  logic        start;
  logic        refuse;
  logic        done;
  logic        abort;
  logic [9:0]  held_addr;
  logic [31:0] held_wdata;
  logic        held_write;
  logic [31:0] read_data;

  assign access  = apb_psel & apb_penable;
  assign aligned = apb_paddr[1:0] == 2'b00;
  assign idle    = ~req & ~apb_pready;
  assign start   = access & idle & aligned & ~ack_sync & ~clk_reset_sync;
  assign refuse  = access & idle & (clk_reset_sync | ~aligned);
  assign done   = req & ack_sync;
  assign abort  = req & ~ack_sync & clk_reset_sync;

  always_ff @(posedge pclk) begin
    if (preset) begin
      req         <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      req         <= start | (req & ~done & ~abort);
      apb_pready  <= refuse | done | abort;
      apb_pslverr <= refuse | abort;
    end
  end

  // Held from the request's rise until the next access starts
  always_ff @(posedge pclk) begin
    if (start) begin
      held_addr  <= apb_paddr[11:2];
      held_wdata <= apb_pwdata;
      held_write <= apb_pwrite;
    end
  end

  always_ff @(posedge pclk) begin
    if (done) begin
      apb_prdata <= read_data;
    end
  end

  // Request edge
  logic req_prev;
  logic req_rise;

  assign req_rise = req_sync & ~req_prev;

  // Address and direction are copied into clk before any decode, so that no
  // pclk signal reaches a clock gate or a select directly.
  logic       perform;
  logic [9:0] addr_q;
  logic       write_q;

  always_ff @(posedge clk) begin
    if (req_rise) begin
      addr_q  <= held_addr;
      write_q <= held_write;
    end
  end

  // req_prev resets to 1, so a request still high when the clk side leaves
  // reset is never taken. The APB side has already ended it with an error.
  always_ff @(posedge clk) begin
    if (reset) begin
      req_prev <= 1'b1;
      perform  <= 1'b0;
      ack      <= 1'b0;
    end else begin
      req_prev <= req_sync;
      perform  <= req_rise;
      ack      <= perform | (ack & req_sync);
    end
  end

  // reset_q rises at the edge that clears ack, so the APB side cannot see ack
  // after it has seen the reset.
  always_ff @(posedge clk) begin
    reset_q <= reset;
  end

  // Decode
  logic       config_sel;
  logic       counter_sel;
  logic       config_write;
  logic [7:0] counter_write;

  assign config_sel   = addr_q == 10'h000;
  assign counter_sel  = addr_q[9:3] == 7'b0000010;
  assign config_write = perform & write_q & config_sel;

  for (genvar i = 0; i < 8; i++) begin : g_write
    assign counter_write[i] = perform & write_q & counter_sel & (addr_q[2:0] == 3'(i));
  end

  // CONFIG as written, and the effective values
  logic [5:0] miss_dist;
  logic [3:0] hit_lat;
  logic [5:0] write_miss_dist;
  logic [3:0] write_hit_lat;
  logic [5:0] effective_miss_dist;
  logic [3:0] effective_hit_lat;

  assign write_miss_dist     = held_wdata[5:0];
  assign write_hit_lat       = held_wdata[15:12];
  assign effective_miss_dist = (write_miss_dist < 6'd5) ? 6'd5 : (write_miss_dist == 6'd63) ? 6'd62 : write_miss_dist;
  assign effective_hit_lat   = (write_hit_lat == 4'd0) ? 4'd1 : write_hit_lat;

  always_ff @(posedge clk) begin
    if (reset) begin
      miss_dist     <= MISS_DIST_RESET;
      hit_lat       <= HIT_LAT_RESET;
      cfg_head_wait <= HEAD_WAIT_RESET;
      cfg_pred_en   <= 1'b1;
      cfg_miss_dist <= MISS_DIST_RESET;
      cfg_hit_lat   <= HIT_LAT_RESET;
    end else if (config_write) begin
      miss_dist     <= write_miss_dist;
      hit_lat       <= write_hit_lat;
      cfg_head_wait <= held_wdata[11:8];
      cfg_pred_en   <= held_wdata[16];
      cfg_miss_dist <= effective_miss_dist;
      cfg_hit_lat   <= effective_hit_lat;
    end
  end

  // Event inputs
  logic [2:0] dispatched_q;
  logic [2:0] issued_q;
  logic [2:0] bumps_q;
  logic [2:0] pred_conflict_q;
  logic       reinserted_q;
  logic       load_miss_q;
  logic       head_stall_q;
  logic       flush_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      dispatched_q    <= 3'd0;
      issued_q        <= 3'd0;
      bumps_q         <= 3'd0;
      pred_conflict_q <= 3'd0;
      reinserted_q    <= 1'b0;
      load_miss_q     <= 1'b0;
      head_stall_q    <= 1'b0;
      flush_q         <= 1'b0;
    end else begin
      dispatched_q    <= ev_dispatched;
      issued_q        <= ev_issued;
      bumps_q         <= ev_bumps;
      pred_conflict_q <= ev_pred_conflict;
      reinserted_q    <= ev_reinserted;
      load_miss_q     <= ev_load_miss;
      head_stall_q    <= ev_head_stall;
      flush_q         <= ev_flush;
    end
  end

  // Counters in address order
  logic [7:0][2:0]  increment;
  logic [7:0][31:0] count;

  assign increment[0] = dispatched_q;
  assign increment[1] = issued_q;
  assign increment[2] = {2'b00, reinserted_q};
  assign increment[3] = {2'b00, load_miss_q};
  assign increment[4] = {2'b00, head_stall_q};
  assign increment[5] = bumps_q;
  assign increment[6] = pred_conflict_q;
  assign increment[7] = {2'b00, flush_q};

  for (genvar i = 0; i < 8; i++) begin : g_counter
    logic        enable;
    logic        gclk;
    logic [31:0] value;

    assign enable = reset | counter_write[i] | (|increment[i]);

    iq_icg u_icg (
      .clk     (clk),
      .en      (enable),
      .test_en (scan_en),
      .gclk    (gclk)
    );

    // A write wins over the events of its cycle
    always_ff @(posedge gclk) begin
      if (reset) begin
        value <= 32'd0;
      end else if (counter_write[i]) begin
        value <= held_wdata;
      end else begin
        value <= value + {29'd0, increment[i]};
      end
    end

    assign count[i] = value;
  end

  // Read
  logic [31:0] config_word;
  logic [31:0] read_next;

  assign config_word = {15'd0, cfg_pred_en, hit_lat, cfg_head_wait, 2'b00, miss_dist};

  always_comb begin
    read_next = 32'd0;
    if (config_sel) begin
      read_next = config_word;
    end
    if (counter_sel) begin
      read_next = count[addr_q[2:0]];
    end
  end

  // Held until the next request
  always_ff @(posedge clk) begin
    if (perform) begin
      read_data <= read_next;
    end
  end

endmodule
