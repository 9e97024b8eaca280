// Self-checking top-level testbench of Cuatrix-IQ
`timescale 1ns/1ps

module automatic cuatrix_iq_tb;
  import iq_model_pkg::*;

  // Source and destination choices of a lane
  localparam int S_NONE = 0;
  localparam int S_READY = 1;
  localparam int S_LIVE = 2;
  localparam int S_LANE = 3;
  localparam int S_PREV = 4;
  localparam int S_REG = 5;
  localparam int S_HIGH = 6;
  localparam int S_LABEL = 7;
  localparam int S_RECENT = 8;

  localparam int D_NONE = 0;
  localparam int D_NEW = 1;
  localparam int D_REG = 2;
  localparam int D_HIGH = 3;

  // Registers 176 to 191 are kept out of the free pool for directed cases
  localparam int POOL = 176;
  localparam int LIVE_CAP = 10;

  typedef struct {
    bit valid;
    bit thread;
    int port;
    int lat;
    bit ext;
    bit load;
    int pc;
    int src0_kind;
    int src0_arg;
    int src1_kind;
    int src1_arg;
    int dst_kind;
    int dst_arg;
    int outcome;
    int lm_delay;
    int tag_delay;
    bit withhold;
    int label;
    int tag_lane;
    bit tag_only;
  } lane_t;

  typedef struct {
    int rate;
    int fill;
    int port_mode;
    int ingroup;
    int prev;
    int dep;
    int ready_src;
    int high;
    int ext;
    int load;
    int miss;
    int miss_min;
    int miss_max;
    int hit_extra;
    int lat_max;
    int dst;
    int thread1;
    int flush;
    int kill;
    int spurious;
    int change;
    int pcs;
    int depth_cap;
  } profile_t;

  // Clocks and resets
  real period_ns = 0.952;
  real pclk_ns = 10.0;
  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n = 1'b0;
  logic preset_n = 1'b0;

  // DUT ports
  logic [5:0] disp_valid = '0;
  logic [767:0] disp_uop = '0;
  logic disp_ready;
  logic [5:0] iss_valid;
  logic [767:0] iss_uop;
  logic [5:0] wk_valid = '0;
  logic [47:0] wk_preg = '0;
  logic lm_valid = 1'b0;
  logic lm_miss = 1'b0;
  logic lm_thread = 1'b0;
  logic [7:0] lm_preg = '0;
  logic [11:0] lm_pc = '0;
  logic fl_valid = 1'b0;
  logic fl_thread = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  cuatrix_iq dut (
    .clk(clk),
    .rst_n(rst_n),
    .disp_valid(disp_valid),
    .disp_uop(disp_uop),
    .disp_ready(disp_ready),
    .iss_valid(iss_valid),
    .iss_uop(iss_uop),
    .wk_valid(wk_valid),
    .wk_preg(wk_preg),
    .lm_valid(lm_valid),
    .lm_miss(lm_miss),
    .lm_thread(lm_thread),
    .lm_preg(lm_preg),
    .lm_pc(lm_pc),
    .fl_valid(fl_valid),
    .fl_thread(fl_thread),
    .pclk(pclk),
    .preset_n(preset_n),
    .apb_paddr(apb_paddr),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  iq_model model ();
  string test_name = "random";
  int seed = 1;
  int slots_hint = 12;
  longint watchdog = 100000;
  longint trace_from = -1;
  int bench_errors = 0;
  int cases_run = 0;
  int case_failures = 0;

  // Random numbers (xorshift), so that runs repeat on every simulator
  longint unsigned rng_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[31:0] ^ rng_state[63:32];
  endfunction

  function automatic int below(int n);
    if (n <= 1) return 0;
    return int'(rand32() % n);
  endfunction

  function automatic bit chance(int per_mille);
    return below(1000) < per_mille;
  endfunction

  function automatic int between(int lo, int hi);
    return lo + below(hi - lo + 1);
  endfunction

  function void bench_fail(string text);
    bench_errors++;
    $error("cycle %0d: %s", model.cycle, text);
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.952;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    #(1.3);
    forever #(pclk_ns / 2.0) pclk = ~pclk;
  end

  // Rename model state
  int reg_state[REGS];
  bit reg_owner[REGS];
  int reg_refs[REGS];
  bit reg_killed[REGS];
  bit reg_tagwait[REGS];
  int live_list[2][$];
  int free_list[$];
  int retired_list[$];
  int prev_dst[6];
  bit prev_thread[6];
  int label_reg[int];
  int unsigned label_id[int];
  int unsigned next_id = 1;
  int grp_dst[6];
  bit grp_thread[6];
  int grp_port[6];
  int grp_depth[6];

  typedef struct {
    int src0;
    int src1;
    int dst;
  } op_regs_t;
  op_regs_t regs_of[int unsigned];
  lane_t spec_of[int unsigned];

  // Offered group
  bit offer_active = 0;
  bit offer_directed = 0;
  int offer_flush_with = -1;
  logic [5:0] offer_valid = '0;
  logic [767:0] offer_bits = '0;
  int unsigned offer_id[6];
  int offer_dst_reg[6];
  bit offer_thread[6];
  lane_t offer_lane[6];

  // Directed items: 0 group, 1 gap, 2 flush
  int dir_kind[$];
  int dir_arg[$];
  lane_t dir_lanes[$];

  profile_t prof;
  bit traffic_on = 0;
  int flush_request = -1;

  // Execution model
  typedef struct {
    longint at;
    int kind;
    int preg;
    bit thread;
    bit miss;
    int pc;
    int unsigned id;
    int delay;
    int lane;
  } exec_ev_t;
  exec_ev_t exec_q[$];
  exec_ev_t withheld[$];
  bit junk_in_reset = 0;

  // Flushes
  bit fl_now = 0;
  bit fl_thread_now = 0;
  longint release_at[$];
  int unsigned release_id[$];

  // Statistics
  longint cycle = 0;
  longint win_from = -1;
  longint win_to = -1;
  longint win_dispatched = 0;
  longint win_issued = 0;
  longint ready_low_cycles = 0;

  function automatic lane_t lane_none();
    lane_t l;
    l.valid = 0;
    l.thread = 0;
    l.port = 0;
    l.lat = 1;
    l.ext = 0;
    l.load = 0;
    l.pc = 0;
    l.src0_kind = S_NONE;
    l.src0_arg = 0;
    l.src1_kind = S_NONE;
    l.src1_arg = 0;
    l.dst_kind = D_NONE;
    l.dst_arg = 0;
    l.outcome = -1;
    l.lm_delay = -1;
    l.tag_delay = -1;
    l.withhold = 0;
    l.label = 0;
    l.tag_lane = -1;
    l.tag_only = 0;
    return l;
  endfunction

  function automatic lane_t lane_op(bit thread, int port, int lat);
    lane_t l = lane_none();
    l.valid = 1;
    l.thread = thread;
    l.port = port;
    l.lat = lat;
    l.dst_kind = D_NEW;
    return l;
  endfunction

  function automatic profile_t profile_quiet();
    profile_t p;
    p.rate = 0;
    p.fill = 500;
    p.port_mode = 0;
    p.ingroup = 0;
    p.prev = 0;
    p.dep = 0;
    p.ready_src = 600;
    p.high = 30;
    p.ext = 0;
    p.load = 0;
    p.miss = 0;
    p.miss_min = 20;
    p.miss_max = 60;
    p.hit_extra = 2;
    p.lat_max = 15;
    p.dst = 800;
    p.thread1 = 500;
    p.flush = 0;
    p.kill = 300;
    p.spurious = 20;
    p.change = 0;
    p.pcs = 64;
    p.depth_cap = 6;
    return p;
  endfunction

  // Rename

  function void rename_reset();
    for (int r = 0; r < REGS; r++) begin
      reg_state[r] = 0;
      reg_owner[r] = 0;
      reg_refs[r] = 0;
      reg_killed[r] = 0;
      reg_tagwait[r] = 0;
    end
    live_list[0].delete();
    live_list[1].delete();
    free_list.delete();
    retired_list.delete();
    for (int r = 0; r < 16; r++) begin
      reg_state[r] = 1;
      reg_owner[r] = r >= 8;
      live_list[r >= 8].push_back(r);
    end
    for (int r = 16; r < POOL; r++) free_list.push_back(r);
    for (int k = 0; k < 6; k++) begin
      prev_dst[k] = -1;
      prev_thread[k] = 0;
    end
    label_reg.delete();
    offer_active = 0;
    offer_valid = '0;
    regs_of.delete();
    release_at.delete();
    release_id.delete();
  endfunction

  function void ref_add(int r, int n);
    if (r >= 0 && r < REGS) reg_refs[r] += n;
  endfunction

  function int pick_ready(bit thread, longint now);
    int pool[$];
    foreach (live_list[thread][k]) begin
      int r = live_list[thread][k];
      if (model.ready_at[r] <= now) pool.push_back(r);
    end
    if (pool.size() == 0) return -1;
    return pool[below(pool.size())];
  endfunction

  function int pick_live(bit thread, bit recent);
    int n = live_list[thread].size();
    if (n == 0) return -1;
    if (recent) return live_list[thread][n - 1 - below(n < 3 ? n : 3)];
    return live_list[thread][below(n)];
  endfunction

  function int alloc_reg();
    int k;
    int r;
    if (free_list.size() == 0) return -1;
    k = chance(700) ? free_list.size() - 1 : below(free_list.size());
    r = free_list[k];
    free_list.delete(k);
    return r;
  endfunction

  function void retire_scan();
    for (int k = retired_list.size() - 1; k >= 0; k--) begin
      int r = retired_list[k];
      if (reg_refs[r] == 0 && !reg_tagwait[r] && (reg_killed[r] || model.ready_at[r] <= cycle)) begin
        retired_list.delete(k);
        reg_state[r] = 0;
        reg_killed[r] = 0;
        if (r < POOL) free_list.push_back(r);
      end
    end
  endfunction

  function void make_live(int r, bit thread);
    if (r < 0 || r >= REGS) return;
    reg_state[r] = 1;
    reg_owner[r] = thread;
    live_list[thread].push_back(r);
    if (live_list[thread].size() > LIVE_CAP) begin
      int old = live_list[thread].pop_front();
      reg_state[old] = 2;
      retired_list.push_back(old);
    end
  endfunction

  function void kill_reg(int r);
    if (r < 0 || r >= REGS) return;
    foreach (live_list[reg_owner[r]][k]) begin
      if (live_list[reg_owner[r]][k] == r) begin
        live_list[reg_owner[r]].delete(k);
        break;
      end
    end
    reg_killed[r] = 1;
    reg_tagwait[r] = 0;
    if (reg_state[r] != 2) begin
      reg_state[r] = 2;
      retired_list.push_back(r);
    end
  endfunction

  // A directed destination leaves every list it was on
  function void unlink_reg(int r);
    for (int t = 0; t < 2; t++) begin
      for (int k = live_list[t].size() - 1; k >= 0; k--) if (live_list[t][k] == r) live_list[t].delete(k);
    end
    for (int k = retired_list.size() - 1; k >= 0; k--) if (retired_list[k] == r) retired_list.delete(k);
    for (int k = free_list.size() - 1; k >= 0; k--) if (free_list[k] == r) free_list.delete(k);
    reg_killed[r] = 0;
    reg_tagwait[r] = 0;
  endfunction

  function int resolve_src(int kind, int arg, bit thread, int lane);
    case (kind)
      S_READY: return pick_ready(thread, cycle);
      S_LIVE: return pick_live(thread, 0);
      S_RECENT: return pick_live(thread, 1);
      S_LANE: return (arg < lane && grp_dst[arg] >= 0 && grp_thread[arg] == thread) ? grp_dst[arg] : -1;
      S_PREV: return (prev_dst[arg] >= 0 && prev_thread[arg] == thread && reg_state[prev_dst[arg]] == 1) ? prev_dst[arg] : -1;
      S_REG: return arg;
      S_LABEL: return label_reg.exists(arg) ? label_reg[arg] : -1;
      S_HIGH: return REGS + below(64);
      default: return -1;
    endcase
  endfunction

  // Encodes a lane into its 128 bits and holds its registers
  function void build_lane(int k, lane_t l);
    logic [127:0] b;
    int s0;
    int s1;
    int d;
    int unsigned id;
    b = {rand32(), rand32(), rand32(), rand32()};
    id = next_id++;
    s0 = resolve_src(l.src0_kind, l.src0_arg, l.thread, k);
    s1 = resolve_src(l.src1_kind, l.src1_arg, l.thread, k);
    d = -1;
    if (l.dst_kind == D_NEW) d = alloc_reg();
    else if (l.dst_kind == D_REG) d = l.dst_arg;
    b[0] = l.thread;
    b[1] = s0 >= 0;
    if (s0 >= 0) b[9:2] = 8'(s0);
    b[10] = s1 >= 0;
    if (s1 >= 0) b[18:11] = 8'(s1);
    if (l.dst_kind == D_HIGH) begin
      b[19] = 1;
      b[27:20] = 8'(REGS + below(64));
    end else begin
      b[19] = d >= 0;
      if (d >= 0) b[27:20] = 8'(d);
    end
    b[30:28] = 3'(l.port);
    b[34:31] = 4'(l.lat);
    b[35] = l.ext;
    b[36] = l.load;
    b[48:37] = 12'(l.pc);
    b[80:49] = id;
    offer_bits[128*k +: 128] = b;
    offer_valid[k] = 1;
    offer_id[k] = id;
    offer_thread[k] = l.thread;
    offer_lane[k] = l;
    offer_dst_reg[k] = d;
    grp_dst[k] = d;
    grp_thread[k] = l.thread;
    if (d >= 0) reg_state[d] = 3;
    ref_add(s0 < REGS ? s0 : -1, 1);
    ref_add(s1 < REGS ? s1 : -1, 1);
    ref_add(d, 1);
    regs_of[id] = '{s0 < REGS ? s0 : -1, s1 < REGS ? s1 : -1, d};
    spec_of[id] = l;
  endfunction

  function void release_lane(int k);
    op_regs_t g = regs_of[offer_id[k]];
    ref_add(g.src0, -1);
    ref_add(g.src1, -1);
    ref_add(g.dst, -1);
    if (g.dst >= 0 && reg_state[g.dst] == 3) begin
      reg_state[g.dst] = 0;
      if (g.dst < POOL) free_list.push_back(g.dst);
    end
    regs_of.delete(offer_id[k]);
    offer_valid[k] = 0;
  endfunction

  function void withdraw_offer();
    for (int k = 0; k < 6; k++) if (offer_valid[k]) release_lane(k);
    offer_active = 0;
    offer_valid = '0;
  endfunction

  function lane_t random_lane(int k);
    lane_t l = lane_none();
    int kind;
    l.valid = 1;
    l.thread = chance(prof.thread1);
    l.port = grp_port[k];
    if (l.port < 2 && chance(150)) l.port += 6;
    l.lat = between(1, prof.lat_max);
    if (chance(30)) l.lat = 0;
    kind = below(1000);
    if (kind < prof.load) begin
      l.ext = 1;
      l.load = 1;
      l.outcome = chance(prof.miss);
    end else if (kind < prof.load + prof.ext) begin
      l.ext = 1;
    end
    l.pc = (prof.pcs >= 4096) ? below(4096) : ((below(prof.pcs) * 37) & 12'hFFF);
    for (int s = 0; s < 2; s++) begin
      int pick = below(1000);
      int sk = S_NONE;
      int sa = 0;
      if (pick < prof.ingroup && k > 0) begin
        sk = S_LANE;
        sa = k - 1 - below(k < 3 ? k : 3);
        if (grp_depth[sa] + 1 > prof.depth_cap) sk = S_READY;
        else if (grp_depth[sa] + 1 > grp_depth[k]) grp_depth[k] = grp_depth[sa] + 1;
      end else if (pick < prof.ingroup + prof.prev) begin
        sk = S_PREV;
        sa = below(6);
      end else if (pick < prof.ingroup + prof.prev + prof.dep) begin
        sk = chance(500) ? S_RECENT : S_LIVE;
      end else if (pick < prof.ingroup + prof.prev + prof.dep + prof.ready_src) begin
        sk = S_READY;
      end else if (pick < prof.ingroup + prof.prev + prof.dep + prof.ready_src + prof.high) begin
        sk = S_HIGH;
      end
      if (s == 0) begin
        l.src0_kind = sk;
        l.src0_arg = sa;
      end else begin
        l.src1_kind = sk;
        l.src1_arg = sa;
      end
    end
    if (chance(prof.dst)) l.dst_kind = chance(prof.high / 2) ? D_HIGH : D_NEW;
    if (l.ext && l.dst_kind == D_NONE) l.dst_kind = D_NEW;
    return l;
  endfunction

  function void build_random();
    int fixed = below(6);
    for (int k = 0; k < 6; k++) begin
      grp_port[k] = k;
      grp_dst[k] = -1;
      grp_thread[k] = 0;
      grp_depth[k] = 0;
    end
    for (int k = 5; k > 0; k--) begin
      int j = below(k + 1);
      int t = grp_port[k];
      grp_port[k] = grp_port[j];
      grp_port[j] = t;
    end
    for (int k = 0; k < 6; k++) begin
      if (prof.port_mode == 0) grp_port[k] = below(6);
      if (prof.port_mode == 2) grp_port[k] = (fixed + below(2)) % 6;
      if (prof.port_mode == 3) grp_port[k] = fixed;
    end
    offer_valid = '0;
    for (int k = 0; k < 6; k++) begin
      if (prof.port_mode == 1 || chance(prof.fill)) build_lane(k, random_lane(k));
    end
    offer_active = offer_valid != 0;
    offer_directed = 0;
    offer_flush_with = -1;
  endfunction

  // With spin_phase set, directed groups turn by one lane a cycle
  int spin_phase = -1;

  function void build_directed();
    int turn = (spin_phase >= 0) ? int'((cycle + spin_phase) % 6) : 0;
    for (int k = 0; k < 6; k++) begin
      grp_dst[k] = -1;
      grp_thread[k] = 0;
    end
    offer_valid = '0;
    offer_flush_with = dir_arg.pop_front();
    for (int k = 0; k < 6; k++) begin
      lane_t l = dir_lanes.pop_front();
      if (l.valid) build_lane((k + turn) % 6, l);
    end
    offer_active = offer_valid != 0;
    offer_directed = 1;
  endfunction

  int gap_left = 0;

  function void rename_step();
    if (offer_active && !disp_ready && !offer_directed && chance(prof.change)) withdraw_offer();
    if (offer_active) return;
    if (gap_left > 0) begin
      gap_left--;
      return;
    end
    while (dir_kind.size() > 0 && !offer_active) begin
      int kind = dir_kind.pop_front();
      if (kind == 0) begin
        build_directed();
      end else if (kind == 1) begin
        gap_left = dir_arg.pop_front() - 1;
        return;
      end else begin
        int thread = dir_arg.pop_front();
        fl_now = 1;
        fl_thread_now = thread[0];
        return;
      end
    end
    if (!offer_active && traffic_on && dir_kind.size() == 0 && chance(prof.rate)) build_random();
  endfunction

  // A group taken by the queue in this cycle
  function void rename_transfer();
    for (int k = 0; k < 6; k++) begin
      prev_dst[k] = -1;
      if (!offer_valid[k]) continue;
      if (offer_lane[k].label != 0) begin
        if (offer_dst_reg[k] >= 0) label_reg[offer_lane[k].label] = offer_dst_reg[k];
        label_id[offer_lane[k].label] = offer_id[k];
      end
      if (fl_now && offer_thread[k] == fl_thread_now) begin
        spec_of.delete(offer_id[k]);
        kill_reg(offer_dst_reg[k]);
        release_at.push_back(cycle + 2);
        release_id.push_back(offer_id[k]);
        continue;
      end
      if (offer_dst_reg[k] >= 0) begin
        if (offer_lane[k].dst_kind == D_REG) unlink_reg(offer_dst_reg[k]);
        make_live(offer_dst_reg[k], offer_thread[k]);
        prev_dst[k] = offer_dst_reg[k];
        prev_thread[k] = offer_thread[k];
      end
    end
    offer_active = 0;
    offer_valid = '0;
  endfunction

  // Ops that left the queue give back their registers
  function void release_op(int unsigned id);
    op_regs_t g;
    if (!regs_of.exists(id)) return;
    g = regs_of[id];
    ref_add(g.src0, -1);
    ref_add(g.src1, -1);
    ref_add(g.dst, -1);
    regs_of.delete(id);
  endfunction

  // Execution model

  function void exec_issue(iq_op op);
    lane_t l;
    exec_ev_t ev;
    if (!spec_of.exists(op.id)) return;
    l = spec_of[op.id];
    spec_of.delete(op.id);
    if (!op.ext || !op.dst_v) return;
    ev.preg = op.dst;
    ev.thread = op.thread;
    ev.pc = op.pc;
    ev.id = op.id;
    ev.lane = l.tag_lane;
    if (op.dst < REGS) reg_tagwait[op.dst] = 1;
    // A load with tag_only set sends no load message, only its tag after tag_delay
    if (op.load && !l.tag_only) begin
      ev.kind = 1;
      ev.miss = (l.outcome < 0) ? chance(prof.miss) : l.outcome[0];
      ev.at = cycle + ((l.lm_delay >= 0) ? l.lm_delay : between(1, 3));
      if (l.tag_delay >= 0) ev.delay = l.tag_delay;
      else if (ev.miss) ev.delay = between(prof.miss_min, prof.miss_max);
      else ev.delay = between(1, 1 + prof.hit_extra);
    end else begin
      ev.kind = 0;
      ev.miss = 0;
      ev.delay = 0;
      ev.at = cycle + ((l.tag_delay >= 0) ? l.tag_delay : ((op.lat > 3 ? op.lat - 3 : 1) + below(1 + prof.hit_extra)));
    end
    if (l.withhold && ev.kind == 0) withheld.push_back(ev);
    else begin
      if (l.withhold) ev.delay = -1;
      exec_q.push_back(ev);
    end
  endfunction

  function void release_withheld();
    foreach (withheld[k]) begin
      exec_ev_t ev = withheld[k];
      ev.at = cycle + 1;
      exec_q.push_back(ev);
    end
    withheld.delete();
  endfunction

  logic [5:0] wk_now;
  logic [47:0] wk_preg_now;
  bit lm_now;
  bit lm_miss_now;
  bit lm_thread_now;
  int lm_preg_now;
  int lm_pc_now;

  function void exec_step();
    int sent = 0;
    int lanes[6];
    int best = -1;
    wk_now = '0;
    wk_preg_now = {rand32(), rand32()};
    lm_now = 0;
    lm_miss_now = chance(500);
    lm_thread_now = chance(500);
    lm_preg_now = below(256);
    lm_pc_now = below(4096);

    if (junk_in_reset && model.reset_ignores_inputs() && !rst_n && cycle >= model.reset_fall + 4) begin
      wk_now = 6'(rand32());
      lm_now = chance(500);
      return;
    end
    if (model.in_reset && !model.reset_ignores_inputs()) return;

    // Load outcome, one a cycle
    foreach (exec_q[k]) begin
      if (exec_q[k].kind == 1 && exec_q[k].at <= cycle && (best < 0 || exec_q[k].at < exec_q[best].at)) best = k;
    end
    if (best >= 0) begin
      exec_ev_t ev = exec_q[best];
      lm_now = 1;
      lm_miss_now = ev.miss;
      lm_thread_now = ev.thread;
      lm_preg_now = ev.preg;
      lm_pc_now = ev.pc;
      exec_q.delete(best);
      ev.kind = 0;
      if (ev.delay < 0) begin
        withheld.push_back(ev);
      end else begin
        ev.at = cycle + (ev.delay < 1 ? 1 : ev.delay);
        exec_q.push_back(ev);
      end
    end

    // Wakeup tags, up to six a cycle on random lanes
    for (int k = 0; k < 6; k++) lanes[k] = k;
    for (int k = 5; k > 0; k--) begin
      int j = below(k + 1);
      int t = lanes[k];
      lanes[k] = lanes[j];
      lanes[j] = t;
    end
    for (int k = exec_q.size() - 1; k >= 0 && sent < 6; k--) begin
      if (exec_q[k].kind != 0 || exec_q[k].at > cycle) continue;
      // A tag that asks for a lane gets it when that lane is still free
      if (exec_q[k].lane >= 0 && !wk_now[exec_q[k].lane]) begin
        for (int j = sent; j < 6; j++) if (lanes[j] == exec_q[k].lane) begin
          lanes[j] = lanes[sent];
          lanes[sent] = exec_q[k].lane;
        end
      end
      wk_now[lanes[sent]] = 1;
      wk_preg_now[8*lanes[sent] +: 8] = 8'(exec_q[k].preg);
      if (exec_q[k].preg < REGS) reg_tagwait[exec_q[k].preg] = 0;
      exec_q.delete(k);
      sent++;
    end

    // A tag that changes nothing: a register that is already ready, or one above 191
    if (sent < 6 && chance(prof.spurious)) begin
      int r = chance(300) ? REGS + below(64) : below(REGS);
      if (r >= REGS || model.ready_at[r] <= cycle) begin
        wk_now[lanes[sent]] = 1;
        wk_preg_now[8*lanes[sent] +: 8] = 8'(r);
      end
    end
  endfunction

  // Flush handling on the bench side
  function void flush_post(bit thread);
    // Execution drops what it still owed the thread
    for (int k = exec_q.size() - 1; k >= 0; k--) begin
      if (exec_q[k].thread == thread) begin
        kill_reg(exec_q[k].preg);
        exec_q.delete(k);
      end
    end
    for (int k = withheld.size() - 1; k >= 0; k--) begin
      if (withheld[k].thread == thread) begin
        kill_reg(withheld[k].preg);
        withheld.delete(k);
      end
    end

    // Flushed ops free their registers two cycles on
    foreach (model.flushed_now[k]) begin
      iq_op op = model.flushed_now[k];
      if (op.dst_v && op.dst < REGS) kill_reg(op.dst);
      release_at.push_back(cycle + 2);
      release_id.push_back(op.id);
      spec_of.delete(op.id);
    end

    // Issued ops whose results are still pending may be younger than the branch
    foreach (live_list[thread][k]) begin
      int r = live_list[thread][k];
      if (model.ready_at[r] > cycle && model.ready_at[r] < NEVER && chance(prof.kill)) begin
        kill_reg(r);
        break;
      end
    end

    // Rename withdraws the thread's lanes it was still offering
    if (offer_active) begin
      for (int k = 0; k < 6; k++) if (offer_valid[k] && offer_thread[k] == thread) release_lane(k);
      if (offer_valid == 0) offer_active = 0;
    end
  endfunction

  function void bench_reset_state();
    rename_reset();
    exec_q.delete();
    withheld.delete();
    spec_of.delete();
    gap_left = 0;
  endfunction

  // clk domain: sample, judge, drive, once a cycle
  always @(negedge clk) begin
    bit transferred;
    logic [5:0] taken;
    cycle++;
    model.start_cycle(cycle, rst_n);
    if (cycle == 1 || (model.reset_fall == cycle - 3 && model.in_reset)) bench_reset_state();
    case_watch();
    model.check_outputs(disp_ready, iss_valid, iss_uop);
    check_disp_ready();

    foreach (model.issued_now[k]) begin
      iq_op op = model.issued_now[k];
      release_op(op.id);
      if (!op.flushed) exec_issue(op);
      else spec_of.delete(op.id);
    end
    while (release_at.size() > 0 && release_at[0] <= cycle) begin
      void'(release_at.pop_front());
      release_op(release_id.pop_front());
    end
    retire_scan();

    fl_now = 0;
    fl_thread_now = 0;
    rename_step();
    if (offer_active && offer_flush_with >= 0 && disp_ready) begin
      fl_now = 1;
      fl_thread_now = offer_flush_with[0];
    end
    if (!fl_now && flush_request >= 0) begin
      fl_now = 1;
      fl_thread_now = flush_request[0];
      flush_request = -1;
    end
    if (!fl_now && traffic_on && !model.in_reset && chance(prof.flush)) begin
      fl_now = 1;
      fl_thread_now = chance(500);
    end
    exec_step();
    if (junk_in_reset && model.reset_ignores_inputs() && !rst_n && cycle >= model.reset_fall + 4 && chance(200)) fl_now = 1;

    disp_valid <= offer_active ? offer_valid : 6'b0;
    disp_uop <= offer_active ? offer_bits : {24{rand32()}};
    wk_valid <= wk_now;
    wk_preg <= wk_preg_now;
    lm_valid <= lm_now;
    lm_miss <= lm_miss_now;
    lm_thread <= lm_thread_now;
    lm_preg <= 8'(lm_preg_now);
    lm_pc <= 12'(lm_pc_now);
    fl_valid <= fl_now;
    fl_thread <= fl_thread_now;

    transferred = disp_ready && offer_active && offer_valid != 0;
    taken = transferred ? offer_valid : 6'b0;
    if (transferred && cycle >= win_from && cycle < win_to) win_dispatched += $countones(offer_valid);
    if (transferred) begin
      model.dispatch(offer_valid, offer_bits, fl_now, fl_thread_now);
    end
    if (fl_now) model.flush(fl_thread_now);
    for (int j = 0; j < 6; j++) if (wk_now[j]) model.tag(int'(wk_preg_now[8*j +: 8]));
    if (lm_now) model.load_msg(lm_miss_now, lm_thread_now, lm_preg_now, lm_pc_now);
    model.end_cycle();

    if (transferred) rename_transfer();
    if (fl_now && !model.reset_ignores_inputs()) flush_post(fl_thread_now);

    if (cycle >= win_from && cycle < win_to) win_issued += $countones(iss_valid);
    if (!disp_ready) ready_low_cycles++;
    if (trace_from >= 0 && cycle >= trace_from) trace_cycle(taken);
    if (cycle > watchdog) begin
      bench_fail($sformatf("watchdog: the run did not end within %0d cycles", watchdog));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // disp_ready against the conditions of Cuatrix-IQ interface, Dispatch
  localparam int CROWDED_OPS = 58 - 12 + 1;
  localparam int GAP_SPACING = 4;
  localparam int GAP_REACH = 4;
  localparam int HEAD_AGE = 6;

  logic [GAP_SPACING-2:0] ready_history = '0;
  longint unready_seen = -1000;
  longint gap_lows = 0;

  function void check_disp_ready();
    int most = 0;
    bit judged;

    // Latest cycle with an op in reach of the head rows that is not ready
    foreach (model.outstanding[id]) begin
      iq_op op = model.outstanding[id];
      if (op.gone || op.d > cycle - HEAD_AGE) continue;
      if (model.source_ready(op, 0) > cycle + 1 || model.source_ready(op, 1) > cycle + 1) begin
        unready_seen = cycle;
        break;
      end
    end

    // The model judges the reset window itself
    judged = model.started && (!model.in_reset ||
             (model.reset_rise > model.reset_fall && cycle > model.reset_rise + 6));

    if (judged && !disp_ready) begin
      for (int k = 1; k <= 7; k++) if (model.held[int'((cycle - k + 32) % 16)] > most) most = model.held[int'((cycle - k + 32) % 16)];
      if (most >= CROWDED_OPS) begin
        // A column may be short of the reserve
      end else if (slots_hint != 6) begin
        bench_fail($sformatf("disp_ready is 0 with at most %0d ops in the queue over the last 7 cycles", most));
      end else if (ready_history != '1) begin
        bench_fail($sformatf("disp_ready is 0 with at most %0d ops in the queue, less than %0d cycles after it was last 0",
                             most, GAP_SPACING));
      end else if (unready_seen < cycle - GAP_REACH) begin
        bench_fail($sformatf("disp_ready is 0 with at most %0d ops in the queue and no op waiting since cycle %0d",
                             most, unready_seen));
      end else begin
        gap_lows++;
      end
    end

    ready_history = {ready_history[GAP_SPACING-3:0], disp_ready};
  endfunction

  // One line a cycle with +trace=FROM
  function void trace_cycle(logic [5:0] taken);
    string line = $sformatf("%0d: rst %0d ready %0d held %0d loose %0d", cycle, rst_n, disp_ready, model.pending_ops(), model.loose_count);
    for (int k = 0; k < 6; k++) if (taken[k]) line = {line, $sformatf(" | d%0d %0d", k, offer_id[k])};
    for (int p = 0; p < 6; p++) begin
      if (iss_valid[p]) line = {line, $sformatf(" | p%0d %0d", p, iss_uop[128*p + 49 +: 32])};
    end
    if (fl_now) line = {line, $sformatf(" | flush %0d", fl_thread_now)};
    for (int j = 0; j < 6; j++) if (wk_now[j]) line = {line, $sformatf(" | wk %0d", wk_preg_now[8*j +: 8])};
    if (lm_now) line = {line, $sformatf(" | lm %0d r%0d", lm_miss_now, lm_preg_now)};
    $display("%s", line);
  endfunction

  // APB master and monitor, one pclk cycle at a time
  typedef struct {
    bit write;
    logic [11:0] addr;
    logic [31:0] data;
    bit hold;
    int hook_at;
    int hook_kind;
  } apb_req_t;
  apb_req_t apb_q[$];
  int apb_state = 0;
  int apb_cycle_no = 0;
  apb_req_t apb_cur;
  int apb_done = 0;
  logic [31:0] apb_last_data = '0;

  always @(negedge pclk) begin
    if (apb_state == 0) begin
      if (apb_q.size() > 0 && preset_n) begin
        apb_cur = apb_q.pop_front();
        apb_state = 1;
        apb_cycle_no = 0;
        apb_psel = 1;
        apb_penable = 0;
        apb_pwrite = apb_cur.write;
        apb_paddr = apb_cur.addr;
        apb_pwdata = apb_cur.write ? apb_cur.data : rand32();
      end else begin
        apb_psel = 0;
        apb_penable = 0;
        apb_pwrite = chance(500);
        apb_paddr = 12'(rand32());
        apb_pwdata = rand32();
      end
    end else if (!preset_n && !apb_cur.hold) begin
      // The master is reset too and gives the access up
      apb_state = 0;
      apb_psel = 0;
      apb_penable = 0;
      apb_done++;
    end else begin
      apb_state = 2;
      apb_cycle_no++;
      apb_penable = 1;
    end
    if (apb_state != 0 && apb_cur.hook_kind != 0 && apb_cycle_no == apb_cur.hook_at) begin
      if (apb_cur.hook_kind & 1) fork pulse_rst(64); join_none
      if (apb_cur.hook_kind & 2) fork pulse_preset(4, 1); join_none
      apb_cur.hook_kind = 0;
    end
    model.apb_cycle(preset_n, apb_psel, apb_penable, apb_pwrite, apb_paddr, apb_pwdata, apb_pready, apb_pslverr, apb_prdata);
    if (apb_state == 2 && apb_pready) begin
      apb_last_data = apb_prdata;
      apb_state = 0;
      apb_done++;
    end
  end

  // Resets, each changed between a rising and a falling edge of its clock
  int rst_busy = 0;
  int preset_busy = 0;

  task automatic pulse_rst(int len);
    real offset = period_ns * (0.1 + 0.3 * below(1000) / 1000.0);
    rst_busy++;
    @(posedge clk);
    #(offset);
    rst_n = 0;
    #(len * period_ns);
    rst_n = 1;
    rst_busy--;
  endtask

  // Called at a falling pclk edge with now = 1, the reset starts in the coming pclk cycle
  task automatic pulse_preset(int len, bit now);
    real offset = 0.5 + 3.5 * below(1000) / 1000.0;
    preset_busy++;
    if (!now) @(negedge pclk);
    #(offset);
    preset_n = 0;
    #(len * pclk_ns);
    preset_n = 1;
    preset_busy--;
  endtask

  task automatic wait_resets();
    #(0.1);
    while (rst_busy > 0 || preset_busy > 0) @(negedge pclk);
  endtask

  // Sequencing tasks

  task automatic wait_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] data, output logic [31:0] rdata);
    apb_req_t r;
    int target;
    r.write = write;
    r.addr = addr;
    r.data = data;
    r.hold = 1;
    r.hook_at = 0;
    r.hook_kind = 0;
    target = apb_done + apb_q.size() + (apb_state != 0) + 1;
    apb_q.push_back(r);
    while (apb_done < target) @(negedge pclk);
    rdata = apb_last_data;
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data);
    logic [31:0] unused;
    apb_access(1, addr, data, unused);
  endtask

  task automatic apb_read(logic [11:0] addr, output logic [31:0] data);
    apb_access(0, addr, 0, data);
  endtask

  task automatic apb_post(bit write, logic [11:0] addr, logic [31:0] data, bit hold, int hook_at, int hook_kind);
    apb_req_t r;
    r.write = write;
    r.addr = addr;
    r.data = data;
    r.hold = hold;
    r.hook_at = hook_at;
    r.hook_kind = hook_kind;
    apb_q.push_back(r);
  endtask

  task automatic apb_wait_idle();
    while (apb_q.size() > 0 || apb_state != 0) @(negedge pclk);
    @(negedge pclk);
  endtask

  task automatic read_registers();
    logic [31:0] v;
    apb_read(12'h000, v);
    for (int k = 0; k < COUNTERS; k++) apb_read(12'h040 + 12'(4 * k), v);
  endtask


  // Directed groups are written into L and queued with push_group
  lane_t L[6];

  function void clear_lanes();
    for (int k = 0; k < 6; k++) L[k] = lane_none();
  endfunction

  function void push_group(int flush_with);
    dir_kind.push_back(0);
    dir_arg.push_back(flush_with);
    for (int k = 0; k < 6; k++) dir_lanes.push_back(L[k]);
  endfunction

  function void push_gap(int n);
    if (n <= 0) return;
    dir_kind.push_back(1);
    dir_arg.push_back(n);
  endfunction

  function void push_flush(bit thread);
    dir_kind.push_back(2);
    dir_arg.push_back(thread);
  endfunction

  task automatic wait_directed();
    while (dir_kind.size() > 0 || offer_active || gap_left > 0) @(negedge clk);
  endtask

  // Waits until the queue and execution are empty
  task automatic drain(int limit);
    longint deadline = cycle + limit;
    traffic_on = 0;
    while ((dir_kind.size() > 0 || offer_active || gap_left > 0) && cycle < deadline) @(negedge clk);
    while ((model.pending_ops() > 0 || exec_q.size() > 0 || withheld.size() > 0) && cycle < deadline) @(negedge clk);
    if (model.pending_ops() > 0 || exec_q.size() > 0 || offer_active) begin
      bench_fail($sformatf("%0d ops still in the queue after %0d cycles of drain", model.pending_ops(), limit));
    end
    wait_cycles(10);
  endtask

  task automatic wait_ready();
    #(0.1);
    while (!(rst_n && disp_ready && !model.in_reset)) @(negedge clk);
    wait_cycles(2);
  endtask

  task automatic initial_reset();
    rst_n = 0;
    preset_n = 0;
    fork
      begin
        repeat (5) @(posedge pclk);
        #(2.0);
        preset_n = 1;
      end
      begin
        repeat (70) @(posedge clk);
        #(period_ns * 0.2);
        rst_n = 1;
      end
    join
    wait_ready();
  endtask

  task automatic finish_run();
    drain(4000);
    apb_wait_idle();
    wait_cycles(10);
    read_registers();
    model.final_report();
    $display("FIGURE cycles %0d", cycle);
    $display("ops %0d, of which %0d at a stated cycle; APB accesses %0d; errors %0d", next_id - 1, model.exact_issues,
             model.apb_accesses, model.errors + bench_errors);
    $display("disp_ready low in %0d cycles, %0d of them with fewer than %0d ops for a waiting reinsertion",
             ready_low_cycles, gap_lows, CROWDED_OPS);
    if (cases_run > 0) $display("directed cases with stated cycles: %0d of %0d failed", case_failures, cases_run);
    if (model.errors == 0 && bench_errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Fills the queue behind a register that is not woken, and returns with a group
  // still offered at disp_ready low
  task automatic fill_until_low(int label, bit t, int low_wanted, int limit);
    int low = 0;
    for (int n = 0; n < limit && low < low_wanted; n++) begin
      clear_lanes();
      for (int k = 0; k < 6; k++) begin
        L[k] = lane_op(t, below(6), between(1, 4));
        L[k].src0_kind = S_LABEL;
        L[k].src0_arg = label;
        L[k].dst_kind = chance(300) ? D_NEW : D_NONE;
      end
      push_group(-1);
      while ((dir_kind.size() > 0 || offer_active) && low < low_wanted) begin
        @(negedge clk);
        if (!disp_ready) low++;
      end
    end
    if (low < low_wanted) bench_fail("the queue did not fill: disp_ready stayed 1");
  endtask

  // Runs

  task automatic run_workload();
    longint start;
    real dispatch_rate;
    real issue_rate;
    prof = profile_quiet();
    prof.rate = 1000;
    prof.fill = 1000;
    prof.port_mode = 1;
    prof.ready_src = 500;
    prof.high = 40;
    prof.load = 80;
    prof.miss = 150;
    prof.miss_min = 20;
    prof.miss_max = 80;
    prof.dst = 700;
    prof.spurious = 50;
    prof.pcs = 4096;
    traffic_on = 1;
    start = cycle;
    win_from = start + 100;
    win_to = start + 3100;
    wait_cycles(3100);
    traffic_on = 0;
    dispatch_rate = real'(win_dispatched) / real'(win_to - win_from);
    issue_rate = real'(win_issued) / real'(win_to - win_from);
    $display("FIGURE dispatch_per_cycle %0.3f", dispatch_rate);
    $display("FIGURE issue_per_cycle %0.3f", issue_rate);
    if (model.exact_ops() < model.pending_ops()) bench_fail("independent ops at full rate lost their 8-cycle latency");
  endtask

  // An op that appears in a cycle the specification fixes although the model gives it none
  function void expect_at(int label, longint at, string what);
    iq_op op;
    if (!label_id.exists(label) || !model.ops.exists(label_id[label])) begin
      bench_fail($sformatf("%s: the op was not accepted", what));
      return;
    end
    op = model.ops[label_id[label]];
    if (op.i != at) bench_fail($sformatf("%s: %s appeared in cycle %0d, expected %0d", what, op.name(), op.i, at));
  endfunction

  // A producer held in the head by a late tag delays its consumer by exactly the hold
  task automatic late_producers();
    set_config(32'h0001_4F18);
    for (int n = 0; n < 48; n++) begin
      int hold = between(1, 10);
      int lat = (n % 2 == 0) ? 1 : between(1, 15);
      int port = n % 6;
      bit t = below(2);
      iq_op load;
      iq_op producer;
      clear_lanes();
      L[0] = lane_op(t, (port + 3) % 6, 1);
      L[0].ext = 1;
      L[0].load = 1;
      L[0].pc = 12'h800 + n;
      L[0].outcome = 0;
      L[0].lm_delay = 1;
      L[0].tag_delay = hold;
      L[0].label = 800;
      L[1 + n / 6 % 3] = lane_op(t, port, lat);
      L[1 + n / 6 % 3].src0_kind = S_LANE;
      L[1 + n / 6 % 3].src0_arg = 0;
      L[1 + n / 6 % 3].label = 801;
      L[4] = lane_op(t, (port + 1 + below(5)) % 6, between(1, 15));
      L[4].src1_kind = S_LANE;
      L[4].src1_arg = 1 + n / 6 % 3;
      L[4].label = 802;
      push_group(-1);
      push_gap(lat + hold + 30);
      wait_directed();
      load = model.ops[label_id[800]];
      producer = model.ops[label_id[801]];
      expect_at(801, model.ready_at[load.dst], "a producer waiting in the head row for a tag");
      expect_at(802, producer.i + lat, "the consumer of a producer that was held in the head");
    end
    set_config(CONFIG_RESET);
  endtask

  // Every register written by a timed producer on every port, selected in the same cycle as
  // latency-2 ops on all other ports, and read by a consumer in the next group
  task automatic timed_beside_short();
    for (int sweep = 0; sweep < 6; sweep++) begin
      int lat = 3 + 2 * ((sweep + below(2) * 3) % 7);
      for (int r = 0; r < REGS; r++) begin
        int port = (r + sweep) % 6;
        int lane = below(6);
        bit t = below(2);
        clear_lanes();
        for (int k = 0; k < 6; k++) begin
          L[k] = lane_op(t, (port + 6 + k - lane) % 6, 2);
          L[k].dst_kind = D_NONE;
        end
        L[lane].lat = lat;
        L[lane].dst_kind = D_REG;
        L[lane].dst_arg = r;
        push_group(-1);
        clear_lanes();
        L[below(6)] = lane_op(t, below(6), between(1, 15));
        for (int k = 0; k < 6; k++) if (L[k].valid) begin
          L[k].src0_kind = S_REG;
          L[k].src0_arg = r;
          L[k].dst_kind = D_NONE;
        end
        push_group(-1);
      end
      push_gap(lat + 12);
      wait_directed();
    end
  endtask

  // Latency-1 producers on every port from every lane, each read in the next cycle, at six
  // ops a cycle
  task automatic short_stream();
    for (int n = 0; n < 96; n++) begin
      bit t = below(2);
      int shift = n % 6;
      int pick = below(6);
      clear_lanes();
      for (int k = 0; k < 6; k++) L[k] = lane_op(t, (k + shift + n / 6) % 6, chance(100) ? 0 : 1);
      push_group(-1);
      clear_lanes();
      for (int k = 0; k < 6; k++) begin
        L[k] = lane_op(t, (k + pick) % 6, between(1, 15));
        L[k].src0_kind = S_PREV;
        L[k].src0_arg = (k + n) % 6;
        L[k].src1_kind = chance(500) ? S_PREV : S_NONE;
        L[k].src1_arg = (k + n + 1) % 6;
        L[k].dst_kind = D_NONE;
      end
      push_group(-1);
    end
    push_gap(30);
    wait_directed();
  endtask

  // Random trees of in-group producers, two levels deep, one group at a time
  task automatic ingroup_trees(int count);
    for (int n = 0; n < count; n++) begin
      int depth[6];
      int start[6];
      int last = 0;
      int shift = below(6);
      bit t = below(2);
      clear_lanes();
      for (int k = 0; k < 6; k++) begin
        depth[k] = 0;
        start[k] = 0;
        L[k] = lane_op(t, (k + shift) % 6, between(1, 15));
        for (int s = 0; s < 2; s++) begin
          int kind = S_READY;
          int arg = 0;
          if (k > 0 && chance(800)) begin
            int j = below(k);
            if (depth[j] < 2) begin
              kind = S_LANE;
              arg = j;
              if (depth[j] + 1 > depth[k]) depth[k] = depth[j] + 1;
              if (start[j] + L[j].lat > start[k]) start[k] = start[j] + L[j].lat;
            end
          end else if (chance(300)) begin
            kind = S_NONE;
          end
          if (s == 0) begin
            L[k].src0_kind = kind;
            L[k].src0_arg = arg;
          end else begin
            L[k].src1_kind = kind;
            L[k].src1_arg = arg;
          end
        end
        if (start[k] > last) last = start[k];
      end
      push_group(-1);

      // A reader of one lane in the next group, on that lane's own port
      if (chance(500)) begin
        int j = below(6);
        int port = L[j].port;
        clear_lanes();
        L[below(6)] = lane_op(t, port, between(1, 15));
        for (int k = 0; k < 6; k++) if (L[k].valid) begin
          L[k].src0_kind = S_PREV;
          L[k].src0_arg = j;
          L[k].dst_kind = D_NONE;
        end
        push_group(-1);
        last += 16;
      end
      push_gap(last + 12);
    end
    wait_directed();
  endtask

  // Every shape of two-level in-group trees under both sources of one lane, each shape with
  // the latencies of its two middle producers in both orders. A group of six independent ops
  // goes one cycle ahead, and in every third pair one source of the root reads one of them,
  // ready close to the end of the in-group path under the other source.
  task automatic twin_trees(int count);
    int lats[6];
    int early[6];
    for (int n = 0; n < count; n++) begin
      int pair = n / 2;
      int shape = pair % 64;
      int root = 3 + (pair / 64) % 3;
      int leaves = (root == 3) ? 1 : 2;
      int mids = root - leaves;
      int first = leaves + (shape & 3) % mids;
      int second = leaves + ((shape >> 2) & 3) % mids;
      int outside = (pair % 3 == 2) ? (pair / 3) % 2 : -1;
      int leaf_of[6];
      int start_of[6];
      int shift = below(6);
      int last = 0;
      bit t = below(2);
      if (n % 2 == 0) begin
        for (int k = 0; k < 6; k++) begin
          lats[k] = (k < leaves) ? between(1, 12) : between(1, 8);
          early[k] = between(1, 15);
        end
      end else begin
        int keep = lats[first];
        lats[first] = lats[second];
        lats[second] = keep;
      end

      // Middle producers read one leaf on one source
      for (int k = 0; k < 6; k++) leaf_of[k] = below(leaves);
      if (outside >= 0) begin
        int path = lats[leaf_of[outside == 0 ? second : first]] + lats[outside == 0 ? second : first];
        early[5] = path + 1 + between(-2, 2);
        if (early[5] < 1) early[5] = 1;
        if (early[5] > 15) early[5] = 15;
      end
      clear_lanes();
      for (int k = 0; k < 6; k++) begin
        L[k] = lane_op(t, (k + shift) % 6, early[k]);
        L[k].src0_kind = S_READY;
      end
      push_group(-1);

      clear_lanes();
      for (int k = 0; k < 6; k++) begin
        L[k] = lane_op(t, (k + shift + 3) % 6, lats[k]);
        L[k].src0_kind = chance(500) ? S_PREV : S_READY;
        L[k].src0_arg = below(5);
        L[k].src1_kind = chance(500) ? S_READY : S_NONE;
      end
      for (int k = leaves; k < root; k++) begin
        int slot = below(2);
        if (k == second) slot = (shape >> 5) & 1;
        if (k == first) slot = (shape >> 4) & 1;
        if (slot == 0) begin
          L[k].src0_kind = S_LANE;
          L[k].src0_arg = leaf_of[k];
        end else begin
          L[k].src1_kind = S_LANE;
          L[k].src1_arg = leaf_of[k];
        end
      end
      L[root].src0_kind = S_LANE;
      L[root].src0_arg = first;
      L[root].src1_kind = S_LANE;
      L[root].src1_arg = second;
      if (outside == 0) begin
        L[root].src0_kind = S_PREV;
        L[root].src0_arg = 5;
      end else if (outside == 1) begin
        L[root].src1_kind = S_PREV;
        L[root].src1_arg = 5;
      end
      push_group(-1);

      // Cycles from d + 8 to the last issue
      for (int k = 0; k < 6; k++) begin
        int ready = 0;
        for (int slot = 0; slot < 2; slot++) begin
          int kind = slot ? L[k].src1_kind : L[k].src0_kind;
          int arg = slot ? L[k].src1_arg : L[k].src0_arg;
          if (kind == S_PREV && early[arg] - 1 > ready) ready = early[arg] - 1;
          if (kind == S_LANE && start_of[arg] + lats[arg] > ready) ready = start_of[arg] + lats[arg];
        end
        start_of[k] = ready;
        if (ready > last) last = ready;
      end
      push_gap(last + 12);
    end
    wait_directed();
  endtask

  // Directed cases with stated cycles. At the end of a case one line per op gives its
  // expected and observed issue cycle, counted from the cycle d of the case's first group.
  typedef struct {
    int label;
    string what;
    int group;
    int early;
    int late;
  } case_op_t;

  case_op_t case_ops[$];
  bit case_told[$];
  string case_name = "";
  int case_label = 1000;
  logic [31:0] case_bumps;

  // The op in L[k] joins the open case, in the group dispatched in d + group, and is due in
  // d + early to d + late. Returns its label.
  function int case_op(int k, string what, int group, int early, int late);
    L[k].label = case_label;
    case_ops.push_back('{case_label, what, group, early, late});
    case_told.push_back(0);
    case_label++;
    return case_label - 1;
  endfunction

  task automatic case_begin(string name);
    drain(400);
    case_ops.delete();
    case_told.delete();
    apb_read(12'h054, case_bumps);
    case_name = name;
  endtask

  task automatic case_end(bit bumps_fixed);
    string name = case_name;
    logic [31:0] bumps;
    longint base = NEVER;
    bit pass = 1;
    wait_directed();
    drain(800);
    apb_read(12'h054, bumps);
    foreach (case_ops[k]) begin
      iq_op op;
      if (!label_id.exists(case_ops[k].label)) continue;
      op = model.ops[label_id[case_ops[k].label]];
      if (op.d - case_ops[k].group < base) base = op.d - case_ops[k].group;
    end
    cases_run++;
    foreach (case_ops[k]) begin
      case_op_t c = case_ops[k];
      iq_op op;
      string expected;
      string observed;
      bit ok;
      if (!label_id.exists(c.label)) begin
        bench_fail($sformatf("CASE %s: %s was not accepted", name, c.what));
        pass = 0;
        continue;
      end
      op = model.ops[label_id[c.label]];
      expected = $sformatf("d+%0d", c.early);
      if (c.late != c.early) expected = $sformatf("d+%0d to d+%0d", c.early, c.late);
      observed = "never";
      if (op.issued) observed = $sformatf("d+%0d", op.i - base);
      ok = op.issued && op.i >= base + c.early && op.i <= base + c.late;
      if (op.d != base + c.group) begin
        bench_fail($sformatf("CASE %s: %s was dispatched in d+%0d, meant for d+%0d", name, c.what, op.d - base, c.group));
        pass = 0;
      end
      $display("CASE %s: %s expected %s, observed %s%s", name, c.what, expected, observed, verdict(ok));
      if (!ok) begin
        bench_fail($sformatf("CASE %s: %s appeared in %s, expected %s", name, c.what, observed, expected));
        pass = 0;
      end
    end
    if (bumps_fixed) begin
      $display("CASE %s: BUMPS rose by %0d, expected 0%s", name, bumps - case_bumps, verdict(bumps == case_bumps));
      if (bumps != case_bumps) begin
        bench_fail($sformatf("CASE %s: BUMPS rose by %0d although every target row had room", name, bumps - case_bumps));
        pass = 0;
      end
    end
    if (pass) $display("CASE %s PASS (d = cycle %0d)", name, base);
    else $display("CASE %s FAIL (d = cycle %0d)", name, base);
    if (!pass) case_failures++;
    case_name = "";
  endtask

  function string verdict(bit ok);
    string text = "";
    if (!ok) text = " FAIL";
    return text;
  endfunction

  // An op of the open case that leaves its window is reported at once, because the model's
  // error in the same cycle ends a Verilator run at the default error limit
  function void case_watch();
    if (case_name == "") return;
    foreach (case_ops[k]) begin
      case_op_t c = case_ops[k];
      iq_op op;
      longint base;
      bit here = 0;
      if (case_told[k] || !label_id.exists(c.label) || !model.ops.exists(label_id[c.label])) continue;
      op = model.ops[label_id[c.label]];
      if (op.issued) continue;
      base = op.d - c.group;
      for (int p = 0; p < 6; p++) if (iss_valid[p] && iss_uop[128*p + 49 +: 32] == op.id) here = 1;
      if (here && (cycle < base + c.early || cycle > base + c.late)) begin
        $display("CASE %s: %s expected d+%0d, observed d+%0d FAIL", case_name, c.what, c.late, cycle - base);
        case_told[k] = 1;
      end else if (!here && cycle == base + c.late) begin
        $display("CASE %s: %s expected d+%0d, not seen by then FAIL", case_name, c.what, c.late);
        case_told[k] = 1;
      end
    end
  endfunction

  // A reader of a labelled op, or of lane j of its own group when label < 0
  function void case_reader(int k, int label, int j, bit t, int port, int lat);
    L[k] = lane_op(t, port, lat);
    L[k].src0_kind = (label < 0) ? S_LANE : S_LABEL;
    L[k].src0_arg = (label < 0) ? j : label;
    L[k].dst_kind = D_NONE;
  endfunction

  // Returns a quarter cycle after a falling edge, once a group queued now will be taken in
  // a cycle that is phase modulo 6
  task automatic wait_phase(int phase);
    do begin
      @(negedge clk);
      #(period_ns / 4.0);
    end while ((cycle + 1) % 6 != phase);
  endtask

  // Consumers of one producer that meet in its target row from two or three groups. The row
  // always keeps a free slot in a column that no other insert of the cycle takes, so no op
  // is bumped and each consumer appears exactly lat cycles after its producer. The cases
  // leave the run's random stream as they found it.
  // Two producers with a reader each in group d, and a reader of each producer in group
  // d + 1 beside three ops without sources. The allocator misses the light-load rule here at
  // 6 slots a row, so this runs outside the sign-off bench (make bench-misses).
  task automatic two_reader_rows();
    longint unsigned stream = rng_state;
    int idle_lanes[4] = '{0, 1, 2, 5};

    // A meets X1 in its row and B meets X2, and both rows have room. The allocator's column
    // dealing turns one lane a cycle, so every form runs in each of the six phases of d. Lane 0
    // of the second group is empty in the first form, and in the others it takes the port of
    // the lane that is empty instead.
    foreach (idle_lanes[form]) begin
      int idle = idle_lanes[form];
      for (int phase = 0; phase < 6; phase++) begin
        int p1;
        int p2;
        int port = 0;
        case_begin($sformatf("row_two_readers_lane%0d_idle_d%0d", idle, phase));
        wait_phase(phase);
        clear_lanes();
        L[0] = lane_op(0, 0, 10);
        p1 = case_op(0, "P1 (lat 10, lane 0, port 0)", 0, 8, 8);
        L[1] = lane_op(0, 1, 12);
        p2 = case_op(1, "P2 (lat 12, lane 1, port 1)", 0, 8, 8);
        case_reader(2, -1, 0, 0, 2, 1);
        void'(case_op(2, "X1 (P1, lane 2, port 2)", 0, 18, 18));
        case_reader(3, -1, 1, 0, 3, 1);
        void'(case_op(3, "X2 (P2, lane 3, port 3)", 0, 20, 20));
        push_group(-1);

        clear_lanes();
        for (int k = 1; k < 6; k++) begin
          int lane = (k == idle) ? 0 : k;
          if (k == 3 || k == 4) continue;
          L[lane] = lane_op(0, port, 1);
          L[lane].dst_kind = D_NONE;
          void'(case_op(lane, $sformatf("lane %0d (next group, no sources, port %0d)", lane, port), 1, 9, 9));
          port++;
        end
        case_reader(3, p1, 0, 0, 4, 1);
        void'(case_op(3, "A (next group, P1, lane 3, port 4)", 1, 18, 18));
        case_reader(4, p2, 0, 0, 5, 1);
        void'(case_op(4, "B (next group, P2, lane 4, port 5)", 1, 20, 20));
        push_group(-1);
        case_end(1);
      end
    end
    rng_state = stream;
  endtask

  task automatic shared_rows();
    longint unsigned stream = rng_state;
    int p;

    // Consumers in the producer's group and the next, on consecutive lanes
    case_begin("row_next_group");
    clear_lanes();
    L[0] = lane_op(0, 0, 7);
    p = case_op(0, "P (lat 7, lane 0, port 0)", 0, 8, 8);
    case_reader(1, -1, 0, 0, 3, 1);
    void'(case_op(1, "C1 (lane 1, port 3)", 0, 15, 15));
    push_group(-1);
    clear_lanes();
    case_reader(2, p, 0, 0, 5, 1);
    void'(case_op(2, "C2 (next group, lane 2, port 5)", 1, 15, 15));
    push_group(-1);
    case_end(1);

    // Two producers two cycles apart, their consumers in one row
    case_begin("row_two_producers");
    clear_lanes();
    L[0] = lane_op(0, 0, 5);
    void'(case_op(0, "P1 (lat 5, lane 0, port 0)", 0, 8, 8));
    case_reader(1, -1, 0, 0, 1, 1);
    void'(case_op(1, "C1 (lane 1, port 1)", 0, 13, 13));
    push_group(-1);
    push_gap(1);
    clear_lanes();
    L[0] = lane_op(1, 2, 3);
    void'(case_op(0, "P2 (thread 1, lat 3, lane 0, port 2)", 2, 10, 10));
    case_reader(3, -1, 0, 1, 3, 1);
    void'(case_op(3, "C2 (thread 1, lane 3, port 3)", 2, 13, 13));
    push_group(-1);
    case_end(1);

    // Three groups fill a row of six. In the third, lane 0 must take the free column that
    // the idle lane 1 would have had.
    case_begin("row_two_lanes");
    clear_lanes();
    L[0] = lane_op(0, 0, 15);
    p = case_op(0, "P (lat 15, lane 0, port 0)", 0, 8, 8);
    for (int k = 1; k <= 2; k++) begin
      case_reader(k, -1, 0, 0, k, 1);
      void'(case_op(k, $sformatf("C (group 0, lane %0d, port %0d)", k, k), 0, 23, 23));
    end
    push_group(-1);
    clear_lanes();
    for (int k = 4; k <= 5; k++) begin
      case_reader(k, p, 0, 0, k - 1, 1);
      void'(case_op(k, $sformatf("C (group 1, lane %0d, port %0d)", k, k - 1), 1, 23, 23));
    end
    push_group(-1);
    clear_lanes();
    case_reader(0, p, 0, 0, 0, 1);
    void'(case_op(0, "C (group 2, lane 0, port 0)", 2, 23, 23));
    case_reader(2, p, 0, 0, 5, 1);
    void'(case_op(2, "C (group 2, lane 2, port 5)", 2, 23, 23));
    push_group(-1);
    case_end(1);

    // With 12 slots a row, two groups leave free only the two columns that lane 2 is dealt in
    // the third cycle, and lanes 0 and 2 of the third group both target the row. The ops of
    // one port leave it one a cycle from d + 23, and X has port 0 to itself.
    if (slots_hint == 12) begin
      int on_port[6] = '{1, 3, 2, 2, 2, 2};
      case_begin("row_pair_columns");
      clear_lanes();
      L[0] = lane_op(0, 0, 15);
      p = case_op(0, "P (lat 15, lane 0, port 0)", 0, 8, 8);
      for (int k = 1; k < 6; k++) begin
        case_reader(k, -1, 0, 0, k, 1);
        void'(case_op(k, $sformatf("C (group 0, lane %0d, port %0d)", k, k), 0, 23, 22 + on_port[k]));
      end
      push_group(-1);
      clear_lanes();
      for (int k = 0; k < 6; k++) begin
        int port = (k == 0) ? 1 : k;
        if (k == 1) continue;
        case_reader(k, p, 0, 0, port, 1);
        void'(case_op(k, $sformatf("C (group 1, lane %0d, port %0d)", k, port), 1, 23, 22 + on_port[port]));
      end
      push_group(-1);
      clear_lanes();
      case_reader(0, p, 0, 0, 0, 1);
      void'(case_op(0, "X (group 2, lane 0, port 0)", 2, 23, 23));
      case_reader(2, p, 0, 0, 1, 1);
      void'(case_op(2, "A (group 2, lane 2, port 1)", 2, 23, 22 + on_port[1]));
      push_group(-1);
      case_end(1);
    end else begin
      $display("CASE row_pair_columns skipped: it needs 12 slots a row (+slots=12)");
    end

    rng_state = stream;
  endtask

  // Registers 176 to 191 wait on withheld tags while timed producers on every port write every
  // register below them, first at latency 2 and then at 3 to 15. No reader of a waiting
  // register may appear before its tag, whether it sat in the queue during the sets or came
  // after them. The case leaves the run's random stream as it found it.
  task automatic timed_beside_waiting();
    longint unsigned stream = rng_state;
    int waiting = REGS - POOL;
    longint deadline;
    drain(400);

    // Producers whose tags are held back
    for (int g = 0; g * 6 < waiting; g++) begin
      clear_lanes();
      for (int k = 0; k < 6 && 6 * g + k < waiting; k++) begin
        L[k] = lane_op(k % 2, k, 1);
        L[k].ext = 1;
        L[k].withhold = 1;
        L[k].dst_kind = D_REG;
        L[k].dst_arg = POOL + 6 * g + k;
      end
      push_group(-1);
    end
    push_gap(12);

    // Readers that wait in the queue through the sets
    for (int g = 0; g * 6 < waiting; g++) begin
      clear_lanes();
      for (int k = 0; k < 6 && 6 * g + k < waiting; k++) begin
        L[k] = lane_op(k % 2, (k + 3) % 6, between(1, 15));
        L[k].src0_kind = S_REG;
        L[k].src0_arg = POOL + 6 * g + k;
        L[k].dst_kind = D_NONE;
      end
      push_group(-1);
    end
    wait_directed();

    // Each round writes every other register once. A register is written again only after
    // its last producer has left the queue, as rename would.
    for (int round = 0; round < 12; round++) begin
      for (int g = 0; g * 6 < POOL; g++) begin
        clear_lanes();
        for (int k = 0; k < 6 && 6 * g + k < POOL; k++) begin
          L[k] = lane_op(below(2), (k + g + round) % 6, round < 6 ? 2 : between(3, 15));
          L[k].dst_kind = D_REG;
          L[k].dst_arg = 6 * g + k;
        end
        push_group(-1);
      end
      wait_directed();
      deadline = cycle + 600;
      while (model.pending_ops() > waiting && cycle < deadline) @(negedge clk);
      if (model.pending_ops() > waiting) bench_fail("timed producers beside waiting readers did not leave the queue");
    end
    wait_cycles(20);

    // Readers that come after the sets
    for (int g = 0; g * 6 < waiting; g++) begin
      clear_lanes();
      for (int k = 0; k < 6 && 6 * g + k < waiting; k++) begin
        L[k] = lane_op(k % 2, (k + g) % 6, between(1, 15));
        L[k].src1_kind = S_REG;
        L[k].src1_arg = POOL + 6 * g + k;
        L[k].dst_kind = D_NONE;
      end
      push_group(-1);
    end
    wait_directed();
    wait_cycles(40);
    release_withheld();
    drain(2000);
    rng_state = stream;
  endtask

  // A chain inside one group, each op on a port of its own. Each op appears lat cycles after
  // the later of its producers, however deep its chain, and an op already in the queue is not
  // held.
  task automatic chain_case(string name, int length, logic [31:0] config_value, bit unrelated);
    int lat[6] = '{9, 1, 1, 1, 1, 1};
    int due = 8;
    case_begin(name);
    if (config_value != CONFIG_RESET) set_config(config_value);

    // Unrelated op accepted a cycle before the chain
    if (unrelated) begin
      clear_lanes();
      L[0] = lane_op(1, 4, 15);
      void'(case_op(0, "U's producer (thread 1, lat 15, port 4)", -1, 7, 7));
      case_reader(1, -1, 0, 1, 5, 1);
      void'(case_op(1, "U (thread 1, port 5)", -1, 22, 22));
      push_group(-1);
    end

    clear_lanes();
    for (int k = 0; k < length; k++) begin
      if (k == 0) L[k] = lane_op(0, 0, lat[0]);
      else begin
        case_reader(k, -1, k - 1, 0, k, lat[k]);
        L[k].dst_kind = D_NEW;
      end
      void'(case_op(k, $sformatf("lane %0d (lat %0d, port %0d)", k, lat[k], k), 0, due, due));
      due += lat[k];
    end
    push_group(-1);
    case_end(0);
    if (config_value != CONFIG_RESET) set_config(CONFIG_RESET);
  endtask

  task automatic deep_chains();
    longint unsigned stream = rng_state;
    chain_case("chain4_head_wait_2", 4, CONFIG_RESET, 0);
    chain_case("chain4_head_wait_15", 4, 32'h0001_4F18, 0);
    chain_case("chain6_head_wait_2", 6, CONFIG_RESET, 0);
    chain_case("chain6_head_wait_15", 6, 32'h0001_4F18, 0);
    chain_case("chain4_unrelated_head_wait_2", 4, CONFIG_RESET, 1);
    chain_case("chain6_unrelated_head_wait_15", 6, 32'h0001_4F18, 1);

    // Lanes 3 to 5 read two older lanes, the deeper one the later
    case_begin("chain_two_sources");
    clear_lanes();
    L[0] = lane_op(0, 0, 9);
    void'(case_op(0, "lane 0 (lat 9)", 0, 8, 8));
    case_reader(1, -1, 0, 0, 1, 2);
    L[1].dst_kind = D_NEW;
    void'(case_op(1, "lane 1 (lane 0, lat 2)", 0, 17, 17));
    case_reader(2, -1, 1, 0, 2, 2);
    L[2].dst_kind = D_NEW;
    void'(case_op(2, "lane 2 (lane 1, lat 2)", 0, 19, 19));
    case_reader(3, -1, 2, 0, 3, 1);
    L[3].src1_kind = S_LANE;
    L[3].src1_arg = 0;
    L[3].dst_kind = D_NEW;
    void'(case_op(3, "lane 3 (lanes 2 and 0, lat 1)", 0, 21, 21));
    case_reader(4, -1, 1, 0, 4, 3);
    L[4].src1_kind = S_LANE;
    L[4].src1_arg = 3;
    L[4].dst_kind = D_NEW;
    void'(case_op(4, "lane 4 (lanes 1 and 3, lat 3)", 0, 22, 22));
    case_reader(5, -1, 4, 0, 5, 1);
    L[5].src1_kind = S_LANE;
    L[5].src1_arg = 2;
    void'(case_op(5, "lane 5 (lanes 4 and 2)", 0, 25, 25));
    push_group(-1);
    case_end(0);

    // Through a load that the predictor calls a hit (HIT_LAT 7), then a trained miss
    // (MISS_DIST 24). The load hits both times and its tag comes early. The training must
    // come after the predictor's clearing.
    while (cycle <= model.pred_train_from) wait_cycles(1);
    set_config(32'h0001_7218);
    for (int n = 0; n < 2; n++) begin
      int expected = (n == 0) ? 7 : 24;
      int pc = 12'h5A4 + n;
      string name = "chain_load_hit";
      if (n == 1) begin
        name = "chain_load_miss";
        train_miss(0, pc);
      end
      case_begin(name);
      clear_lanes();
      L[0] = lane_op(0, 0, 9);
      void'(case_op(0, "lane 0 (lat 9)", 0, 8, 8));
      case_reader(1, -1, 0, 0, 1, 1);
      L[1].ext = 1;
      L[1].load = 1;
      L[1].pc = pc;
      L[1].outcome = 0;
      L[1].lm_delay = 1;
      L[1].tag_delay = 1;
      L[1].dst_kind = D_NEW;
      void'(case_op(1, "lane 1 (load of lane 0)", 0, 17, 17));
      case_reader(2, -1, 1, 0, 2, 1);
      L[2].dst_kind = D_NEW;
      void'(case_op(2, $sformatf("lane 2 (reads the load, expected %0d later)", expected), 0, 17 + expected, 17 + expected));
      case_reader(3, -1, 2, 0, 3, 1);
      void'(case_op(3, "lane 3 (lat 1)", 0, 18 + expected, 18 + expected));
      push_group(-1);
      case_end(0);
    end

    // Two paths from lane 0 meet in lane 3, through lane 1 (lat 10) and through the load in
    // lane 2. At the hit latency the path through lane 1 is the longer one, at the miss
    // distance the path through the load.
    for (int n = 0; n < 2; n++) begin
      int expected = (n == 0) ? 7 : 24;
      int pc = 12'h5B0 + n;
      string name = "chain_meet_load_hit";
      if (n == 1) begin
        name = "chain_meet_load_miss";
        train_miss(0, pc);
      end
      case_begin(name);
      clear_lanes();
      L[0] = lane_op(0, 0, 9);
      void'(case_op(0, "lane 0 (lat 9)", 0, 8, 8));
      case_reader(1, -1, 0, 0, 1, 10);
      L[1].dst_kind = D_NEW;
      void'(case_op(1, "lane 1 (lane 0, lat 10)", 0, 17, 17));
      case_reader(2, -1, 0, 0, 2, 1);
      L[2].ext = 1;
      L[2].load = 1;
      L[2].pc = pc;
      L[2].outcome = 0;
      L[2].lm_delay = 1;
      L[2].tag_delay = 1;
      L[2].dst_kind = D_NEW;
      void'(case_op(2, "lane 2 (load of lane 0)", 0, 17, 17));
      case_reader(3, -1, 1, 0, 3, 1);
      L[3].src1_kind = S_LANE;
      L[3].src1_arg = 2;
      void'(case_op(3, $sformatf("lane 3 (lanes 1 and 2, the load expected %0d later)", expected), 0,
                    17 + ((expected > 10) ? expected : 10), 17 + ((expected > 10) ? expected : 10)));
      push_group(-1);
      case_end(0);
    end
    set_config(CONFIG_RESET);
    rng_state = stream;
  endtask

  // Two chains from lane 0 meet in lane 4, one through a load that the predictor calls a miss
  // (lane 1), the other through a load that it calls a hit and an op of lat 5 (lanes 2 and 3).
  // The second chain is the longer with every load at HIT_LAT and also with every load at
  // MISS_DIST, but the first is the longer with the predictor's answers. Both loads hit and
  // their tags come early.
  task automatic mixed_chains();
    longint unsigned stream = rng_state;
    int miss_pc = 12'h5C0;
    while (cycle <= model.pred_train_from) wait_cycles(1);
    set_config(32'h0001_7218);
    train_miss(0, miss_pc);
    case_begin("chain_mixed_predictions");
    clear_lanes();
    L[0] = lane_op(0, 0, 9);
    void'(case_op(0, "lane 0 (lat 9)", 0, 8, 8));
    for (int k = 1; k <= 2; k++) begin
      case_reader(k, -1, 0, 0, k, 1);
      L[k].ext = 1;
      L[k].load = 1;
      L[k].pc = (k == 1) ? miss_pc : miss_pc + 1;
      L[k].outcome = 0;
      L[k].lm_delay = 1;
      L[k].tag_delay = 1;
      L[k].dst_kind = D_NEW;
      void'(case_op(k, $sformatf("lane %0d (load of lane 0, a %s)", k, (k == 1) ? "miss" : "hit"), 0, 17, 17));
    end
    case_reader(3, -1, 2, 0, 3, 5);
    L[3].dst_kind = D_NEW;
    void'(case_op(3, "lane 3 (lane 2, lat 5)", 0, 24, 24));
    case_reader(4, -1, 1, 0, 4, 1);
    L[4].src1_kind = S_LANE;
    L[4].src1_arg = 3;
    void'(case_op(4, "lane 4 (lanes 1 and 3, the miss expected 24 later)", 0, 41, 41));
    push_group(-1);
    case_end(0);
    set_config(CONFIG_RESET);
    rng_state = stream;
  endtask

  // Four chains from lane 0 meet in lane 5, through a load that the predictor calls a miss
  // (lane 1) or one that it calls a hit (lane 2), then through lane 3 (lat 5) or lane 4 (lat 1).
  // With every load at HIT_LAT, and again at MISS_DIST, the chains through lane 3 tie, and
  // only the predictor's answers make the one through the miss the longer. RT of this release
  // keeps the chain through the hit twice, so lane 5 is placed 19 cycles after lane 0 and
  // holds the head. This runs outside the sign-off bench (make bench-misses).
  task automatic mixed_chains_five();
    longint unsigned stream = rng_state;
    int miss_pc = 12'h5D0;
    while (cycle <= model.pred_train_from) wait_cycles(1);

    // MISS_DIST 24, HEAD_WAIT 2, HIT_LAT 5
    set_config(32'h0001_5218);
    train_miss(0, miss_pc);
    case_begin("chain_mixed_five");
    clear_lanes();
    L[0] = lane_op(0, 0, 9);
    void'(case_op(0, "lane 0 (lat 9, port 0)", 0, 8, 8));
    for (int k = 1; k <= 2; k++) begin
      string answer = (k == 1) ? "miss" : "hit";
      case_reader(k, -1, 0, 0, k, 1);
      L[k].ext = 1;
      L[k].load = 1;
      L[k].pc = (k == 1) ? miss_pc : miss_pc + 1;
      L[k].outcome = 0;
      L[k].lm_delay = 1;
      L[k].tag_delay = 1;
      L[k].dst_kind = D_NEW;
      void'(case_op(k, $sformatf("lane %0d (load of lane 0, a %s, port %0d)", k, answer, k), 0, 17, 17));
    end
    case_reader(3, -1, 1, 0, 3, 5);
    L[3].src1_kind = S_LANE;
    L[3].src1_arg = 2;
    L[3].dst_kind = D_NEW;
    void'(case_op(3, "lane 3 (lanes 1 and 2, lat 5, port 3)", 0, 41, 41));
    case_reader(4, -1, 1, 0, 4, 1);
    L[4].src1_kind = S_LANE;
    L[4].src1_arg = 2;
    L[4].dst_kind = D_NEW;
    void'(case_op(4, "lane 4 (lanes 1 and 2, lat 1, port 4)", 0, 41, 41));
    case_reader(5, -1, 3, 0, 5, 1);
    L[5].src1_kind = S_LANE;
    L[5].src1_arg = 4;
    void'(case_op(5, "lane 5 (lanes 3 and 4, the miss expected 24 later, port 5)", 0, 46, 46));
    push_group(-1);
    case_end(0);
    set_config(CONFIG_RESET);
    rng_state = stream;
  endtask

  // P feeds a load that the predictor calls a miss (A) and one that it calls a hit (B). C and E
  // each read both loads, and Z reads C and E, so four in-group paths join lanes 0 and 5, and
  // they tie with every load at HIT_LAT and again at MISS_DIST. In the next group F reads P,
  // G reads F and J reads G. Z's expected ready cycle comes through the miss; placed earlier,
  // Z would hold the head while C and E wait, and J with them. J must follow G by G's latency.
  // RT of this release keeps the path through B and E twice, so Z is placed early. This runs
  // outside the sign-off bench (make bench-misses).
  task automatic mixed_four_paths();
    longint unsigned stream = rng_state;
    int miss_pc = 12'h2A5;
    int p;
    while (cycle <= model.pred_train_from) wait_cycles(1);

    // MISS_DIST 24, HEAD_WAIT 15, HIT_LAT 5
    set_config(32'h0001_5F18);
    train_miss(0, miss_pc);
    case_begin("chain_mixed_four_paths");
    clear_lanes();
    L[0] = lane_op(0, 0, 9);
    p = case_op(0, "P (lat 9, port 0)", 0, 8, 8);
    for (int k = 1; k <= 2; k++) begin
      case_reader(k, -1, 0, 0, k, 1);
      L[k].ext = 1;
      L[k].load = 1;
      L[k].pc = (k == 1) ? miss_pc : 12'h1B6;
      L[k].tag_only = 1;
      L[k].tag_delay = (k == 1) ? 21 : 2;
      L[k].dst_kind = D_NEW;
    end
    void'(case_op(1, "A (load of P, a miss, port 1)", 0, 17, 17));
    void'(case_op(2, "B (load of P, a hit, port 2)", 0, 17, 17));
    for (int k = 3; k <= 4; k++) begin
      case_reader(k, -1, 1, 0, k, 5);
      L[k].src1_kind = S_LANE;
      L[k].src1_arg = 2;
      L[k].dst_kind = D_NEW;
    end
    void'(case_op(3, "C (A and B, lat 5, port 3)", 0, 41, 41));
    void'(case_op(4, "E (A and B, lat 5, port 4)", 0, 41, 41));
    case_reader(5, -1, 3, 0, 5, 1);
    L[5].src1_kind = S_LANE;
    L[5].src1_arg = 4;
    void'(case_op(5, "Z (C and E, port 5)", 0, 46, 46));
    push_group(-1);

    clear_lanes();
    case_reader(0, p, 0, 0, 3, 15);
    L[0].dst_kind = D_NEW;
    void'(case_op(0, "F (next group, P, lat 15, port 3)", 1, 17, 17));
    case_reader(1, -1, 0, 0, 4, 8);
    L[1].dst_kind = D_NEW;
    void'(case_op(1, "G (next group, F, lat 8, port 4)", 1, 32, 32));
    case_reader(2, -1, 1, 0, 0, 1);
    void'(case_op(2, "J (next group, G, port 0)", 1, 40, 40));
    push_group(-1);
    case_end(0);
    set_config(CONFIG_RESET);
    rng_state = stream;
  endtask

  // P feeds a load that the predictor calls a miss (A) and one that it calls a hit (B). C reads
  // B, D reads A and C, and in the next group F reads C and G reads F. Each tag comes so that
  // its register is ready in the cycle the predictor expects, and neither load sends a load
  // message, so no reader is sent back. G must follow F by F's latency.
  task automatic mixed_next_group();
    longint unsigned stream = rng_state;
    int miss_pc = 12'h2A5;
    int c;
    while (cycle <= model.pred_train_from) wait_cycles(1);

    // MISS_DIST 24, HEAD_WAIT 15, HIT_LAT 5
    set_config(32'h0001_5F18);
    train_miss(0, miss_pc);
    case_begin("chain_mixed_next_group");
    clear_lanes();
    L[0] = lane_op(0, 0, 9);
    void'(case_op(0, "P (lat 9, port 0)", 0, 8, 8));
    for (int k = 1; k <= 2; k++) begin
      case_reader(k, -1, 0, 0, k, 1);
      L[k].ext = 1;
      L[k].load = 1;
      L[k].pc = (k == 1) ? miss_pc : 12'h1B6;
      L[k].tag_only = 1;
      L[k].tag_delay = (k == 1) ? 21 : 2;
      L[k].dst_kind = D_NEW;
    end
    void'(case_op(1, "A (load of P, a miss, port 1)", 0, 17, 17));
    void'(case_op(2, "B (load of P, a hit, port 2)", 0, 17, 17));
    case_reader(3, -1, 2, 0, 3, 5);
    L[3].dst_kind = D_NEW;
    c = case_op(3, "C (B, lat 5, port 3)", 0, 22, 22);
    case_reader(4, -1, 1, 0, 4, 1);
    L[4].src1_kind = S_LANE;
    L[4].src1_arg = 3;
    void'(case_op(4, "D (A and C, port 4)", 0, 41, 41));
    push_group(-1);

    clear_lanes();
    case_reader(0, c, 0, 0, 5, 10);
    L[0].dst_kind = D_NEW;
    void'(case_op(0, "F (next group, C, lat 10, port 5)", 1, 27, 27));
    case_reader(1, -1, 0, 0, 0, 1);
    void'(case_op(1, "G (next group, F, port 0)", 1, 37, 37));
    push_group(-1);
    case_end(0);
    set_config(CONFIG_RESET);
    rng_state = stream;
  endtask

  task automatic run_latency();
    prof = profile_quiet();

    // Lone ops on each port, then a full group, in an idle queue
    for (int p = 0; p < 8; p++) begin
      int j = below(6);
      clear_lanes();
      L[j] = lane_op(below(2), p, between(1, 15));
      L[j].src0_kind = S_READY;
      L[j].src1_kind = chance(500) ? S_HIGH : S_NONE;
      push_group(-1);
      push_gap(10);
    end
    clear_lanes();
    for (int k = 0; k < 6; k++) begin
      L[k] = lane_op(below(2), (k + 2) % 6, between(1, 15));
      L[k].src0_kind = S_READY;
      L[k].src1_kind = S_HIGH;
    end
    push_group(-1);
    push_gap(12);

    // Consumers in the producer's own group and in the next, for L = 1 to 15
    for (int l = 1; l <= 15; l++) begin
      int pp = below(6);
      bit t = below(2);
      clear_lanes();
      L[0] = lane_op(t, pp, l);
      L[0].src0_kind = S_READY;
      L[1 + below(5)] = lane_op(t, (pp + 1 + below(5)) % 6, between(1, 15));
      for (int k = 1; k < 6; k++) if (L[k].valid) begin
        L[k].src0_kind = S_LANE;
        L[k].src0_arg = 0;
      end
      push_group(-1);
      push_gap(l + 12);

      clear_lanes();
      L[0] = lane_op(t, pp, l);
      push_group(-1);
      clear_lanes();
      L[below(6)] = lane_op(t, (pp + 3) % 6, between(1, 15));
      for (int k = 0; k < 6; k++) if (L[k].valid) begin
        L[k].src0_kind = S_PREV;
        L[k].src0_arg = 0;
        L[k].src1_kind = S_READY;
      end
      push_group(-1);
      push_gap(l + 12);
    end

    // Two-level chains in a group, followed by a consumer in the next group
    for (int n = 0; n < 8; n++) begin
      bit t = below(2);
      clear_lanes();
      L[0] = lane_op(t, 0, between(1, 15));
      L[1] = lane_op(t, 1, between(1, 15));
      L[1].src0_kind = S_LANE;
      L[1].src0_arg = 0;
      L[2] = lane_op(t, 2, between(1, 15));
      L[2].src0_kind = S_LANE;
      L[2].src0_arg = 1;
      L[2].src1_kind = S_LANE;
      L[2].src1_arg = 0;
      L[4] = lane_op(t, 4, between(1, 15));
      L[4].src1_kind = S_LANE;
      L[4].src1_arg = 0;
      push_group(-1);
      clear_lanes();
      L[3] = lane_op(t, 3, between(1, 15));
      L[3].src0_kind = S_PREV;
      L[3].src0_arg = 2;
      L[3].src1_kind = S_PREV;
      L[3].src1_arg = 4;
      push_group(-1);
      push_gap(60);
    end

    // Stamps of every register, read two groups after their producers
    wait_directed();
    wait_cycles(30);
    for (int sweep = 0; sweep < 2 * REGS; sweep += 6) begin
      int base = sweep % REGS;
      bit t = below(2);
      int shift = below(6);
      clear_lanes();
      for (int k = 0; k < 6; k++) begin
        L[k] = lane_op(t, (k + shift) % 6, between(4, 15));
        L[k].dst_kind = D_REG;
        L[k].dst_arg = (base + k) % REGS;
      end
      push_group(-1);
      clear_lanes();
      L[below(6)] = lane_op(!t, below(6), 1);
      push_group(-1);
      push_gap(2);
      clear_lanes();
      for (int k = 0; k < 6; k++) begin
        L[k] = lane_op(t, (k + shift + 3) % 6, between(1, 15));
        L[k].src0_kind = S_REG;
        L[k].src0_arg = (base + k) % REGS;
        L[k].src1_kind = S_REG;
        L[k].src1_arg = (base + (k + 1 + below(5)) % 6) % REGS;
      end
      push_group(-1);
      push_gap(45);
    end
    wait_directed();

    wait_directed();
    late_producers();
    timed_beside_short();
    short_stream();
    ingroup_trees(200);
    twin_trees(384);

    // A consumer accepted around the cycle its producer's stamp meets the head row
    for (int l = 3; l <= 15; l += 6) begin
      for (int delta = -3; delta <= 3; delta++) begin
        bit t = below(2);
        clear_lanes();
        L[0] = lane_op(t, below(6), l);
        L[0].label = 100;
        push_group(-1);
        push_gap(8 + l + delta - 1);
        clear_lanes();
        L[below(6)] = lane_op(t, below(6), between(1, 15));
        for (int k = 0; k < 6; k++) if (L[k].valid) begin
          L[k].src0_kind = S_LABEL;
          L[k].src0_arg = 100;
        end
        push_group(-1);
        push_gap(24);
      end
    end
    wait_directed();

    // Consumers of one producer that meet in its target row
    shared_rows();
    timed_beside_waiting();
  endtask

  task automatic run_chains();
    prof = profile_quiet();
    prof.rate = 1000;
    prof.fill = 1000;
    prof.ingroup = 600;
    prof.prev = 150;
    prof.dep = 150;
    prof.ready_src = 80;
    prof.lat_max = 6;
    prof.ext = 30;
    traffic_on = 1;
    wait_cycles(2500);
    traffic_on = 0;
    drain(3000);

    // Chains two deep at a light load, where every op has a stated cycle
    prof = profile_quiet();
    prof.rate = 250;
    prof.fill = 500;
    prof.port_mode = 1;
    prof.ingroup = 450;
    prof.prev = 250;
    prof.ready_src = 250;
    prof.depth_cap = 2;
    for (int n = 0; n < 30; n++) begin
      traffic_on = 1;
      wait_cycles(40);
      traffic_on = 0;
      drain(600);
    end

    // Chains up to six deep at the same load
    prof.depth_cap = 6;
    prof.ingroup = 600;
    for (int n = 0; n < 15; n++) begin
      traffic_on = 1;
      wait_cycles(40);
      traffic_on = 0;
      drain(600);
    end

    // Directed chains of four to six ops in one group, then chains through loads that the
    // predictor answers differently
    deep_chains();
    mixed_chains();
    mixed_next_group();
  endtask

  task automatic set_config(logic [31:0] v);
    apb_write(12'h000, v);
    wait_cycles(10);
  endtask

  // A load, and a consumer in its own group (consumer = 1) or the next (2)
  int load_gap = 80;

  task automatic load_group(bit t, int pc, int outcome, int lm_delay, int tag_delay, int consumer);
    clear_lanes();
    L[0] = lane_op(t, below(6), 1);
    L[0].ext = 1;
    L[0].load = 1;
    L[0].pc = pc;
    L[0].outcome = outcome;
    L[0].lm_delay = lm_delay;
    L[0].tag_delay = tag_delay;
    L[0].src0_kind = S_READY;
    if (consumer == 1) begin
      L[2] = lane_op(t, (L[0].port + 2) % 6, between(1, 15));
      L[2].src0_kind = S_LANE;
      L[2].src0_arg = 0;
      push_group(-1);
    end else if (consumer == 2) begin
      int port = (L[0].port + 4) % 6;
      push_group(-1);
      clear_lanes();
      L[4] = lane_op(t, port, between(1, 15));
      L[4].src1_kind = S_PREV;
      L[4].src1_arg = 0;
      push_group(-1);
    end else begin
      push_group(-1);
    end
    push_gap(load_gap);
    wait_directed();
  endtask

  // Loads with a consumer each, in one group or in two groups in a row
  int probe_pc[$];
  bit probe_thread[$];

  function void probe_add(bit t, int pc);
    probe_thread.push_back(t);
    probe_pc.push_back(pc & 12'hFFF);
  endfunction

  task automatic probe_loads(bit twice, int gap);
    for (int round = 0; round <= int'(twice); round++) begin
      int shift = below(6);
      clear_lanes();
      foreach (probe_pc[k]) begin
        L[k] = lane_op(probe_thread[k], (k + shift) % 6, 1);
        L[k].ext = 1;
        L[k].load = 1;
        L[k].pc = probe_pc[k];
        L[k].outcome = 0;
        L[k].lm_delay = 1;
        L[k].tag_delay = 1;
        L[k].src0_kind = S_READY;
        L[k + 3] = lane_op(probe_thread[k], (k + 3 + shift) % 6, between(1, 15));
        L[k + 3].src0_kind = S_LANE;
        L[k + 3].src0_arg = k;
        L[k + 3].dst_kind = D_NONE;
      end
      push_group(-1);
    end
    push_gap(gap);
    wait_directed();
    probe_pc.delete();
    probe_thread.delete();
  endtask

  task automatic train_miss(bit t, int pc);
    load_group(t, pc, 1, 1, 30, 0);
  endtask

  // A load read with one tag, and its consumer in the same group due the expected latency
  // after the load's d + 8. The ports are looked at a quarter cycle before the model samples
  // them, so that a wrong cycle is reported with its case before the model stops the run.
  task automatic tag_probe(bit t, int pc, int latency, string what);
    int unsigned earlier = label_id.exists(961) ? label_id[961] : 0;
    int unsigned id;
    int port;
    longint due;
    bit seen;
    clear_lanes();
    L[0] = lane_op(t, below(6), 1);
    L[0].ext = 1;
    L[0].load = 1;
    L[0].pc = pc;
    L[0].outcome = 0;
    L[0].lm_delay = 1;
    L[0].tag_delay = 1;
    L[0].src0_kind = S_READY;
    port = (L[0].port + 3) % 6;
    L[3] = lane_op(t, port, between(1, 15));
    L[3].src0_kind = S_LANE;
    L[3].src0_arg = 0;
    L[3].dst_kind = D_NONE;
    L[3].label = 961;
    push_group(-1);
    push_gap(45);

    while (!label_id.exists(961) || label_id[961] == earlier) @(negedge clk);
    id = label_id[961];
    due = model.ops[id].d + 8 + latency;
    while (cycle < due) begin
      @(posedge clk);
      #(period_ns / 4.0);
      seen = iss_valid[port] && iss_uop[128*port + 49 +: 32] == id;
      if (seen && cycle + 1 != due) begin
        bench_fail($sformatf("%s: %s appeared in cycle %0d, expected %0d", what, model.ops[id].name(), cycle + 1, due));
        break;
      end
      if (!seen && cycle + 1 == due) begin
        bench_fail($sformatf("%s: %s did not appear in cycle %0d", what, model.ops[id].name(), due));
        break;
      end
    end
    wait_directed();
  endtask

  // Tag compare in every bank of both threads. A miss is trained with each tag in turn, and a
  // load of the same word is read with each tag. Only the trained tag may give MISS_DIST.
  task automatic predictor_tags();
    logic [31:0] config_value = 32'h0001_7218;
    int gap = load_gap;
    drain(4000);
    set_config(config_value);
    load_gap = 45;
    for (int t = 0; t < 2; t++) begin
      for (int bank = 0; bank < 4; bank++) begin
        int word = below(256) << 2;
        for (int stored = 0; stored < 4; stored++) begin
          for (int read = 0; read < 4; read++) begin
            train_miss(t, (stored << 10) | word | bank);
            tag_probe(t, (read << 10) | word | bank,
                      (read == stored) ? cfg_miss_dist(config_value) : cfg_hit_lat(config_value),
                      $sformatf("thread %0d bank %0d, a miss trained with tag %0d, read with tag %0d", t, bank, stored, read));
          end
        end
      end
    end
    load_gap = gap;
  endtask

  task automatic run_loads();
    logic [31:0] reinserted_start;
    logic [31:0] reinserted_end;
    logic [31:0] stalls_start;
    logic [31:0] stalls_end;
    int deps;
    int worst;
    prof = profile_quiet();

    // Predictor clearing after reset has finished
    wait_cycles(300);

    // Hits that wake in time, with HIT_LAT 7
    set_config(32'h0001_7218);
    for (int n = 0; n < 6; n++) load_group(n & 1, 16 * n + 1, 0, 1, between(1, 3), n < 3 ? 1 : 2);

    // Loads predicted to miss: their consumers are placed MISS_DIST behind
    for (int n = 0; n < 4; n++) begin
      train_miss(n & 1, 12'h400 + 4 * n);
      load_group(n & 1, 12'h400 + 4 * n, 0, 1, 5, (n & 1) ? 2 : 1);
    end

    // Two loads of one thread on one bank: the second gets HIT_LAT
    train_miss(0, 12'h410);
    clear_lanes();
    L[0] = lane_op(0, 0, 1);
    L[0].ext = 1;
    L[0].load = 1;
    L[0].pc = 12'h7F0;
    L[0].outcome = 0;
    L[0].lm_delay = 1;
    L[0].tag_delay = 2;
    L[1] = L[0];
    L[1].port = 1;
    L[1].pc = 12'h410;
    L[3] = lane_op(0, 3, 4);
    L[3].src0_kind = S_LANE;
    L[3].src0_arg = 1;
    push_group(-1);
    push_gap(60);
    wait_directed();

    // Predictor off: every load gets HIT_LAT
    train_miss(1, 12'h420);
    set_config(32'h0000_7218);
    load_group(1, 12'h420, 0, 1, 2, 1);

    // MISS_DIST below 5 acts as 5, then a middle value
    set_config(32'h0001_7203);
    train_miss(0, 12'h430);
    load_group(0, 12'h430, 0, 1, 1, 1);
    set_config(32'h0001_7228);
    train_miss(1, 12'h440);
    load_group(1, 12'h440, 0, 1, 20, 2);

    // HIT_LAT 15
    set_config(32'h0001_F218);
    for (int n = 0; n < 2; n++) load_group(n & 1, 16 * n + 5, 0, 1, between(1, 11), 1);

    // Every bank of both threads: a trained entry predicts a miss, entries one word bit
    // or one tag bit away do not
    set_config(32'h0001_7218);
    load_gap = 45;
    for (int t = 0; t < 2; t++) begin
      for (int bank = 0; bank < 4; bank++) begin
        int pc = (below(1024) << 2) | bank;
        train_miss(t, pc);

        // The same word and tag in the other banks and in the other thread, read twice
        for (int b = 1; b < 4; b++) probe_add(t, pc ^ b);
        probe_loads(1, 20);
        probe_add(!t, pc);
        probe_loads(1, 20);

        // Each word bit, read twice, then the trained entry, then each tag bit
        for (int j = 0; j < 8; j++) begin
          probe_add(t, pc ^ (4 << j));
          probe_loads(1, 20);
        end
        load_group(t, pc, 0, 1, 3, 1 + below(2));
        for (int j = 8; j < 10; j++) begin
          probe_add(t, pc ^ (4 << j));
          probe_loads(1, 20);
        end
      end
    end
    load_gap = 80;

    // Tags on every register after a miss, then six consumers that must wait only 8 cycles
    drain(300);
    wait_cycles(30);
    for (int sweep = 0; sweep < 6 * REGS; sweep += 6) begin
      int base = sweep % REGS;
      int round = sweep / REGS;
      bit t = below(2);
      clear_lanes();
      for (int k = 0; k < 6; k++) begin
        L[k] = lane_op(t, k, 1);
        L[k].tag_lane = (k + round) % 6;
        L[k].ext = 1;
        L[k].load = 1;
        L[k].pc = below(4096);
        L[k].outcome = 1;
        L[k].lm_delay = 1;
        L[k].tag_delay = 8 - k;
        L[k].dst_kind = D_REG;
        L[k].dst_arg = (base + k) % REGS;
      end
      push_group(-1);
      push_gap(26);
      clear_lanes();
      for (int k = 0; k < 6; k++) begin
        L[k] = lane_op(t, (k + 1 + sweep / 6) % 6, between(1, 15));
        L[k].src0_kind = S_REG;
        L[k].src0_arg = (base + k) % REGS;
      end
      push_group(-1);
      push_gap(12);
    end
    wait_directed();

    // Every register waits for a late tag while its consumers reach the head rows
    set_config(32'h0000_7218);
    for (int base = 0; base < REGS; base += 6) begin
      bit t = below(2);
      int shift = below(6);
      clear_lanes();
      for (int k = 0; k < 6; k++) begin
        L[k] = lane_op(t, (k + shift) % 6, 1);
        L[k].ext = 1;
        L[k].load = 1;
        L[k].pc = below(4096);
        L[k].outcome = 0;
        L[k].lm_delay = 1;
        L[k].tag_delay = 16 + k;
        L[k].dst_kind = D_REG;
        L[k].dst_arg = base + k;
      end
      push_group(-1);
      clear_lanes();
      for (int k = 0; k < 6; k++) begin
        L[k] = lane_op(t, (k + shift + 1 + below(5)) % 6, between(1, 15));
        L[k].src1_kind = S_REG;
        L[k].src1_arg = base + (k + 1) % 6;
        L[k].dst_kind = D_NONE;
      end
      push_group(-1);
      push_gap(between(4, 12));
    end
    wait_directed();
    drain(300);
    set_config(32'h0001_7218);

    // A tag that came early clears a miss: consumers accepted after it wait 8 cycles
    for (int n = 0; n < 24; n++) begin
      bit t = below(2);
      clear_lanes();
      L[below(6)] = lane_op(t, below(6), 1);
      for (int k = 0; k < 6; k++) if (L[k].valid) begin
        L[k].ext = 1;
        L[k].load = 1;
        L[k].pc = below(4096);
        L[k].outcome = 1;
        L[k].lm_delay = 1;
        L[k].tag_delay = between(2, 6);
        L[k].label = 700;
      end
      push_group(-1);
      push_gap(between(17, 20));
      clear_lanes();
      L[below(6)] = lane_op(t, below(6), between(1, 15));
      L[5] = lane_op(t, 5, between(1, 15));
      for (int k = 0; k < 6; k++) if (L[k].valid) begin
        L[k].src0_kind = S_LABEL;
        L[k].src0_arg = 700;
      end
      push_group(-1);
      push_gap(12);
    end
    wait_directed();

    // A tag that came early clears the expectation, even a predicted miss
    set_config(CONFIG_RESET);
    for (int n = 0; n < 4; n++) begin
      if (n >= 2) train_miss(n & 1, 12'h450 + 4 * n);
      clear_lanes();
      L[1] = lane_op(n & 1, n, 1);
      L[1].ext = 1;
      L[1].load = 1;
      L[1].pc = 12'h450 + 4 * n;
      L[1].outcome = n & 1;
      L[1].lm_delay = 1;
      L[1].tag_delay = 2;
      L[1].label = 200 + n;
      push_group(-1);
      push_gap(14);
      clear_lanes();
      L[2] = lane_op(n & 1, (n + 2) % 6, 3);
      L[2].src0_kind = S_LABEL;
      L[2].src0_arg = 200 + n;
      push_group(-1);
      push_gap(30);
    end
    wait_directed();
    drain(500);

    // A miss sends its waiting dependents out of the head rows at once, so with HEAD_WAIT 15
    // an independent op behind them is not held. The message comes while the dependents are
    // in each of the rows it reaches.
    set_config(32'h0001_4F18);
    worst = 0;
    for (int n = 0; n < 48; n++) begin
      bit t = below(2);
      int first = 1 + n % 5;
      int second = 1 + (n + 1 + n / 5) % 5;
      int port = below(6);
      iq_op behind;
      clear_lanes();
      L[0] = lane_op(t, port, 1);
      L[0].ext = 1;
      L[0].load = 1;
      L[0].pc = 12'h900 + 4 * n;
      L[0].outcome = 1;
      L[0].lm_delay = 1 + n / 12;
      L[0].tag_delay = 40;
      L[first] = lane_op(t, (port + 1) % 6, 2);
      L[first].src0_kind = S_LANE;
      L[first].src0_arg = 0;
      if (second != first) begin
        L[second] = lane_op(t, (port + 2) % 6, 2);
        L[second].src1_kind = S_LANE;
        L[second].src1_arg = 0;
      end
      if (n % 2 == 1) begin
        for (int k = 1; k < 6; k++) if (L[k].valid) begin
          int kind = L[k].src0_kind;
          L[k].src0_kind = L[k].src1_kind;
          L[k].src1_kind = kind;
          L[k].src1_arg = 0;
        end
      end
      push_group(-1);
      push_gap(5);
      clear_lanes();
      L[below(6)] = lane_op(!t, (port + 3) % 6, 1);
      for (int k = 0; k < 6; k++) if (L[k].valid) L[k].label = 850;
      push_group(-1);
      push_gap(between(50, 55));
      wait_directed();
      behind = model.ops[label_id[850]];
      if (behind.i - behind.d > worst) worst = int'(behind.i - behind.d);
      if (behind.i > behind.d + 14) begin
        bench_fail($sformatf("%s appeared %0d cycles after acceptance behind the dependents of a missed load",
                             behind.name(), behind.i - behind.d));
      end
    end
    $display("an op behind the dependents of a missed load appeared at most %0d cycles after acceptance", worst);
    set_config(CONFIG_RESET);

    // A miss of 200 cycles with dependents waiting
    apb_read(12'h048, reinserted_start);
    apb_read(12'h050, stalls_start);
    clear_lanes();
    L[0] = lane_op(0, 2, 1);
    L[0].ext = 1;
    L[0].load = 1;
    L[0].pc = 12'h123;
    L[0].outcome = 1;
    L[0].lm_delay = 1;
    L[0].tag_delay = 199;
    L[0].label = 300;
    L[1] = lane_op(0, 3, 2);
    L[1].src0_kind = S_LANE;
    L[1].src0_arg = 0;
    L[2] = lane_op(0, 4, 2);
    L[2].src1_kind = S_LANE;
    L[2].src1_arg = 0;
    push_group(-1);
    deps = 2;
    for (int g = 0; g < 3; g++) begin
      push_gap(g == 0 ? 4 : 40);
      clear_lanes();
      L[g] = lane_op(0, g, 3);
      L[g].src0_kind = S_LABEL;
      L[g].src0_arg = 300;
      L[5] = lane_op(0, 5, 3);
      L[5].src1_kind = S_LABEL;
      L[5].src1_arg = 300;
      push_group(-1);
      deps += 2;
    end
    wait_directed();
    drain(600);
    apb_read(12'h048, reinserted_end);
    apb_read(12'h050, stalls_end);
    $display("FIGURE miss_reinserted %0d", reinserted_end - reinserted_start);
    if (reinserted_end - reinserted_start < deps) begin
      bench_fail($sformatf("%0d dependents waited out a 200-cycle miss with only %0d reinsertions", deps,
                           reinserted_end - reinserted_start));
    end
    if (stalls_end == stalls_start) bench_fail("HEAD_STALLS did not move while dependents of a miss waited in the head");
    if (reinserted_end - reinserted_start > deps * (200 / 24 + 3)) begin
      bench_fail($sformatf("a 200-cycle miss reinserted its %0d dependents %0d times, more than %0d", deps, reinserted_end - reinserted_start,
                           deps * (200 / 24 + 3)));
    end

    // Mixed loads with hits and misses
    prof = profile_quiet();
    prof.rate = 500;
    prof.fill = 600;
    prof.load = 350;
    prof.miss = 300;
    prof.dep = 300;
    prof.prev = 150;
    prof.ingroup = 150;
    prof.ready_src = 300;
    prof.miss_min = 10;
    prof.miss_max = 120;
    prof.pcs = 24;
    traffic_on = 1;
    wait_cycles(2500);
    traffic_on = 0;
    predictor_tags();
  endtask

  task automatic run_flush();
    prof = profile_quiet();

    // A flush in each cycle from the dispatch cycle to past the issue cycle
    for (int k = 0; k <= 10; k++) begin
      bit t = below(2);
      clear_lanes();
      L[0] = lane_op(t, 0, between(1, 15));
      L[1] = lane_op(!t, 1, between(1, 15));
      L[2] = lane_op(t, 2, 3);
      L[2].src0_kind = S_LANE;
      L[2].src0_arg = 0;
      L[3] = lane_op(t, 3, 2);
      L[4] = lane_op(!t, 4, 2);
      L[4].src0_kind = S_LANE;
      L[4].src0_arg = 1;
      for (int j = 0; j < 6; j++) if (L[j].valid && L[j].src0_kind == S_NONE) L[j].src0_kind = S_READY;
      push_group(k == 0 ? int'(t) : -1);
      if (k > 0) begin
        push_gap(k - 1);
        push_flush(t);
      end
      push_gap(40);
    end
    wait_directed();
    drain(200);

    // A long op issued around the flush, its register reused at once by a missing load
    for (int v = 0; v < 4; v++) begin
      clear_lanes();
      L[0] = lane_op(1, 2, 12 + v);
      L[0].dst_kind = D_REG;
      L[0].dst_arg = 180 + v;
      L[0].src0_kind = S_READY;
      push_group(-1);
      push_gap(v < 2 ? 7 : 6);
      push_flush(1);
      push_gap(v % 2);
      clear_lanes();
      L[0] = lane_op(0, 3, 1);
      L[0].ext = 1;
      L[0].load = 1;
      L[0].pc = 12'h055;
      L[0].outcome = 1;
      L[0].lm_delay = 1;
      L[0].tag_delay = 40;
      L[0].dst_kind = D_REG;
      L[0].dst_arg = 180 + v;
      L[1] = lane_op(0, 4, 1);
      L[1].src0_kind = S_LANE;
      L[1].src0_arg = 0;
      push_group(-1);
      clear_lanes();
      L[5] = lane_op(0, 5, 1);
      L[5].src1_kind = S_PREV;
      L[5].src1_arg = 0;
      push_group(-1);
      push_gap(80);
    end
    wait_directed();
    drain(300);

    // An older op of the flushed thread survives: its consumer after the flush must still issue
    for (int v = 0; v < 3; v++) begin
      clear_lanes();
      L[1] = lane_op(1, 1, 12);
      L[1].dst_kind = D_REG;
      L[1].dst_arg = 186 + v;
      push_group(-1);
      push_gap(7 + 2 * v);
      push_flush(1);
      clear_lanes();
      L[3] = lane_op(1, 3, 1);
      L[3].src0_kind = S_REG;
      L[3].src0_arg = 186 + v;
      push_group(-1);
      push_gap(40);
    end
    wait_directed();
    drain(300);

    // A flush while a group of the flushed thread waits at disp_ready low
    clear_lanes();
    L[0] = lane_op(1, 0, 1);
    L[0].ext = 1;
    L[0].load = 1;
    L[0].outcome = 1;
    L[0].withhold = 1;
    L[0].label = 400;
    push_group(-1);
    push_gap(12);
    wait_directed();
    fill_until_low(400, 1, 20, 400);
    if (!(offer_active && !disp_ready)) bench_fail("no group waited at disp_ready low for the flush");
    flush_request = 1;
    wait_cycles(5);
    drain(2000);

    // Random flushes in mixed traffic
    prof = profile_quiet();
    prof.rate = 700;
    prof.fill = 700;
    prof.load = 200;
    prof.miss = 300;
    prof.ext = 100;
    prof.dep = 300;
    prof.prev = 150;
    prof.ingroup = 200;
    prof.ready_src = 250;
    prof.flush = 25;
    prof.kill = 600;
    prof.change = 100;
    prof.miss_min = 10;
    prof.miss_max = 60;
    prof.pcs = 16;
    traffic_on = 1;
    wait_cycles(3000);
    traffic_on = 0;
  endtask

  // Single ops behind a withheld load, one a cycle, on a lane that turns with the cycle so
  // that the ops can land in one slot column. Even in one column, 42 ops leave more free
  // slots than the reserve, so disp_ready may only fall for single cycles.
  task automatic fill_columns();
    for (int phase = 0; phase < 6; phase++) begin
      clear_lanes();
      L[0] = lane_op(1, below(6), 1);
      L[0].ext = 1;
      L[0].load = 1;
      L[0].outcome = 1;
      L[0].withhold = 1;
      L[0].label = 510;
      push_group(-1);
      push_gap(12);
      wait_directed();
      spin_phase = phase;
      for (int n = 0; n < 42; n++) begin
        clear_lanes();
        L[0] = lane_op(1, below(6), between(1, 4));
        L[0].src0_kind = S_LABEL;
        L[0].src0_arg = 510;
        L[0].dst_kind = D_NONE;
        push_group(-1);
      end
      wait_directed();
      spin_phase = -1;
      wait_cycles(80);
      release_withheld();
      drain(600);
    end
  endtask

  task automatic run_full();
    prof = profile_quiet();
    fill_columns();

    // Fill the array behind a load whose tag is withheld
    for (int n = 0; n < 2; n++) begin
      clear_lanes();
      L[0] = lane_op(n, 0, 1);
      L[0].ext = 1;
      L[0].load = 1;
      L[0].outcome = 1;
      L[0].withhold = 1;
      L[0].label = 500 + n;
      push_group(-1);
      push_gap(12);
      wait_directed();
    end
    fill_until_low(500, 0, 100, 600);
    wait_cycles(50);

    // Release: the array drains while independent ops stream at full rate
    release_withheld();
    prof = profile_quiet();
    prof.rate = 1000;
    prof.fill = 1000;
    prof.port_mode = 1;
    prof.ready_src = 400;
    prof.thread1 = 0;
    traffic_on = 1;
    wait_cycles(200);
    traffic_on = 0;
    wait_directed();

    // Reinsertions under full-rate dispatch
    clear_lanes();
    L[0] = lane_op(1, 0, 1);
    L[0].ext = 1;
    L[0].load = 1;
    L[0].outcome = 1;
    L[0].lm_delay = 1;
    L[0].tag_delay = 300;
    L[0].label = 502;
    push_group(-1);
    push_gap(12);
    wait_directed();
    for (int n = 0; n < 300; n++) begin
      clear_lanes();
      for (int k = 0; k < 6; k++) begin
        L[k] = lane_op(k < 2, below(6), between(1, 4));
        if (k < 2) begin
          L[k].src0_kind = S_LABEL;
          L[k].src0_arg = 502;
          L[k].dst_kind = D_NONE;
        end else begin
          L[k].src0_kind = S_READY;
        end
      end
      push_group(-1);
      wait_directed();
    end
    drain(3000);
  endtask

  task automatic run_holds();
    logic [31:0] stalls_start;
    logic [31:0] stalls_end;
    logic [31:0] bumps_start;
    logic [31:0] bumps_end;
    prof = profile_quiet();
    prof.rate = 1000;
    prof.fill = 1000;
    prof.port_mode = 2;
    prof.ready_src = 500;
    traffic_on = 1;
    wait_cycles(600);

    // Every op of a group on one port: rows hold for six cycles and later groups must be bumped
    traffic_on = 0;
    drain(2000);
    apb_read(12'h050, stalls_start);
    apb_read(12'h054, bumps_start);
    prof.port_mode = 3;
    traffic_on = 1;
    wait_cycles(300);
    traffic_on = 0;
    drain(3000);
    apb_read(12'h050, stalls_end);
    apb_read(12'h054, bumps_end);
    if (stalls_end == stalls_start) bench_fail("HEAD_STALLS did not move while every row held six ops of one port");
    if (bumps_end == bumps_start) bench_fail("BUMPS did not move while rows filled behind a held head");
    traffic_on = 1;
    prof.port_mode = 0;
    prof.rate = 700;
    prof.dep = 200;
    prof.ingroup = 200;
    wait_cycles(600);
    traffic_on = 0;
    drain(3000);
    prof = profile_quiet();
    prof.rate = 250;
    prof.fill = 600;
    prof.port_mode = 2;
    traffic_on = 1;
    wait_cycles(600);
    traffic_on = 0;
  endtask

  task automatic run_wrap();
    prof = profile_quiet();
    prof.rate = 300;
    prof.fill = 450;
    prof.port_mode = 1;
    prof.ingroup = 250;
    prof.prev = 250;
    prof.ready_src = 400;
    prof.lat_max = 15;
    prof.depth_cap = 2;
    for (int n = 0; n < 12; n++) begin
      for (int b = 0; b < 4; b++) begin
        traffic_on = 1;
        wait_cycles(60);
        traffic_on = 0;
        drain(400);
      end
      for (int delta = -3; delta <= 3; delta += 2) begin
        int l = between(3, 15);
        bit t = below(2);
        clear_lanes();
        L[0] = lane_op(t, below(6), l);
        L[0].label = 600;
        push_group(-1);
        push_gap(8 + l + delta - 1);
        clear_lanes();
        L[3] = lane_op(t, below(6), between(1, 15));
        L[3].src0_kind = S_LABEL;
        L[3].src0_arg = 600;
        push_group(-1);
        push_gap(30);
      end
      wait_directed();
    end
  endtask

  task automatic run_apb();
    logic [31:0] v;
    prof = profile_quiet();

    // Reset values and unmapped addresses
    read_registers();
    apb_read(12'h004, v);
    apb_read(12'h03C, v);
    apb_read(12'h060, v);
    apb_read(12'h100, v);
    apb_read(12'hFFC, v);

    // CONFIG fields, with the low address bits ignored
    for (int n = 0; n < 10; n++) begin
      apb_write(12'h000, rand32());
      apb_read(12'h000, v);
    end
    apb_write(12'h000, 32'hFFFF_FFFF);
    apb_read(12'h000, v);
    apb_write(12'h003, 32'h0000_0000);
    apb_read(12'h002, v);
    apb_write(12'h000, CONFIG_RESET);

    // Unmapped writes change nothing
    apb_write(12'h004, 32'hFFFF_FFFF);
    apb_write(12'h060, 32'h1234_5678);
    apb_write(12'hFFC, 32'hFFFF_FFFF);
    apb_read(12'h004, v);
    read_registers();

    // Counters count events, take writes and wrap
    prof.rate = 600;
    prof.fill = 600;
    prof.load = 200;
    prof.miss = 500;
    prof.dep = 200;
    prof.flush = 20;
    prof.pcs = 8;
    traffic_on = 1;
    wait_cycles(400);
    traffic_on = 0;
    drain(1000);
    read_registers();
    for (int k = 0; k < COUNTERS; k++) apb_write(12'h040 + 12'(4 * k), rand32());
    read_registers();
    for (int k = 0; k < COUNTERS; k++) apb_write(12'h040 + 12'(4 * k), 32'hFFFF_FFFF - 32'(k));
    traffic_on = 1;
    wait_cycles(200);
    traffic_on = 0;
    drain(1000);
    read_registers();
    apb_read(12'h041, v);
    apb_read(12'h05E, v);

    // Back-to-back accesses while traffic runs
    prof.flush = 5;
    traffic_on = 1;
    for (int n = 0; n < 30; n++) apb_post(n % 3 == 0, 12'h040 + 12'(4 * below(8)), rand32(), 1, 0, 0);
    for (int n = 0; n < 12; n++) apb_post(0, 12'(4 * below(32)), 0, 1, 0, 0);
    apb_wait_idle();
    for (int n = 0; n < 20; n++) apb_post(n % 4 == 0, 12'h000, rand32() | 32'h0000_1000, 1, 0, 0);
    apb_wait_idle();
    traffic_on = 0;
    apb_write(12'h000, CONFIG_RESET);
  endtask

  task automatic reset_traffic_profile();
    prof = profile_quiet();
    prof.rate = 800;
    prof.fill = 800;
    prof.load = 150;
    prof.miss = 300;
    prof.dep = 300;
    prof.prev = 150;
    prof.ingroup = 200;
    prof.ready_src = 250;
    prof.flush = 10;
    prof.pcs = 16;
  endtask

  task automatic run_resets();
    reset_traffic_profile();

    // rst_n alone, in mid-traffic, with an access in the first pclk cycle after it
    traffic_on = 1;
    wait_cycles(300);
    apb_write(12'h000, 32'h0000_A31F);
    junk_in_reset = 1;
    fork pulse_rst(64); join_none
    wait (rst_n == 0);
    wait (rst_n == 1);
    apb_post(0, 12'h000, 0, 1, 0, 0);
    apb_post(0, 12'h040, 0, 1, 0, 0);
    wait_ready();
    wait_cycles(200);
    apb_wait_idle();

    // preset_n alone during a transfer, held and given up by the master
    for (int n = 0; n < 2; n++) begin
      apb_post(1, 12'h000, 32'h0001_5A1C + n, n == 0, 1, 2);
      apb_post(0, 12'h000, 0, 1, 0, 0);
      wait_resets();
      apb_wait_idle();
      apb_post(0, 12'h044, 0, 1, 0, 0);
      apb_wait_idle();
    end

    // Both together
    fork
      pulse_rst(64);
      pulse_preset(4, 0);
    join_none
    wait (preset_n == 0);
    wait (preset_n == 1);
    apb_post(0, 12'h000, 0, 1, 0, 0);
    wait (rst_n == 1);
    apb_post(0, 12'h040, 0, 1, 0, 0);
    wait_resets();
    wait_ready();
    wait_cycles(200);
    apb_wait_idle();

    // Each reset starting in each cycle of a transfer
    for (int k = 0; k <= 6; k++) begin
      apb_post(1, 12'h000, 32'h0000_3000 | 32'(k), 1, k, 1);
      apb_post(0, 12'h000, 0, 1, 0, 0);
      apb_wait_idle();
      wait_resets();
      apb_post(0, 12'h000, 0, 1, 0, 0);
      wait_ready();
      wait_cycles(40);
      apb_wait_idle();
    end
    for (int k = 0; k <= 6; k++) begin
      apb_post(k & 1, (k & 1) ? 12'h000 : 12'h044, 32'h0001_6000 | 32'(k), k < 4, k, 2);
      apb_post(0, 12'h000, 0, 1, 0, 0);
      wait_resets();
      apb_wait_idle();
      wait_cycles(20);
    end
    for (int k = 0; k <= 6; k += 2) begin
      apb_post(1, 12'h000, 32'h0000_5000 | 32'(k), 1, k, 3);
      apb_post(0, 12'h000, 0, 1, 0, 0);
      wait_resets();
      apb_wait_idle();
      wait_ready();
      wait_cycles(40);
    end
    traffic_on = 0;
    junk_in_reset = 0;
  endtask

  task automatic run_random();
    for (int n = 0; n < 4; n++) begin
      prof = profile_quiet();
      prof.rate = between(200, 1000);
      prof.fill = between(300, 1000);
      prof.port_mode = below(3);
      prof.ingroup = below(400);
      prof.prev = below(300);
      prof.dep = below(400);
      prof.ready_src = below(400);
      prof.ext = below(150);
      prof.load = below(300);
      prof.miss = below(500);
      prof.miss_min = between(5, 40);
      prof.miss_max = prof.miss_min + below(150);
      prof.lat_max = between(1, 15);
      prof.flush = below(20);
      prof.kill = below(1000);
      prof.change = below(200);
      prof.spurious = below(100);
      prof.pcs = 1 << between(2, 12);
      traffic_on = 1;
      fork
        begin
          for (int a = 0; a < 12; a++) begin
            apb_post(chance(300), 12'(4 * below(32)), rand32(), 1, 0, 0);
            #(below(400) * 1.0);
          end
        end
      join_none
      if (n == 2) begin
        wait_cycles(below(300));
        fork pulse_rst(64 + below(20)); join_none
        wait_resets();
        wait_ready();
      end
      if (n == 1) begin
        wait_cycles(below(300));
        fork pulse_preset(4 + below(3), 0); join_none
      end
      wait_cycles(1500);
      traffic_on = 0;
      drain(3000);
      apb_wait_idle();
      read_registers();
    end
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("slots=%d", slots_hint)) slots_hint = 12;
    if (!$value$plusargs("trace=%d", trace_from)) trace_from = -1;
    rng_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    for (int k = 0; k < test_name.len(); k++) rng_state = (rng_state ^ 64'(test_name[k])) * 64'h0000_0100_0000_01B3;
    if (rng_state == 0) rng_state = 1;
    model.init(slots_hint);
    prof = profile_quiet();
    rename_reset();
    $display("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    initial_reset();
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "chains": run_chains();
      "rows": shared_rows();
      "two_reader_rows": two_reader_rows();
      "deep_chains": deep_chains();
      "mixed_chains": mixed_chains();
      "mixed_chains_five": mixed_chains_five();
      "mixed_next_group": mixed_next_group();
      "mixed_four_paths": mixed_four_paths();
      "loads": run_loads();
      "flush": run_flush();
      "full": run_full();
      "holds": run_holds();
      "wrap": run_wrap();
      "apb": run_apb();
      "resets": run_resets();
      "random": run_random();
      default: bench_fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
