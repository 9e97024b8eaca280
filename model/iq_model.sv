// Reference model of Cuatrix-IQ at its ports, the checker of the testbench
package iq_model_pkg;

  localparam int REGS = 192;
  localparam longint NEVER = 64'sd1 <<< 60;
  localparam longint PAST = -(64'sd1 <<< 60);
  localparam int RING = 256;

  localparam int CNT_DISPATCHED = 0;
  localparam int CNT_ISSUED = 1;
  localparam int CNT_REINSERTED = 2;
  localparam int CNT_LOAD_MISSES = 3;
  localparam int CNT_HEAD_STALLS = 4;
  localparam int CNT_BUMPS = 5;
  localparam int CNT_PRED_CONFLICTS = 6;
  localparam int CNT_FLUSHES = 7;
  localparam int COUNTERS = 8;

  localparam logic [31:0] CONFIG_RESET = 32'h0001_4218;
  localparam logic [31:0] CONFIG_MASK = 32'h0001_FF3F;

  // Free slots per column in rows H + 5 to H + 62, less the reserve
  localparam int LIGHT_OPS = 58 - 12;

  // Longest placement ahead of d + 8 that stays clear of the H + 62 cap
  localparam int EXACT_REACH = 50;

  // Cycles an op may stay ready without issuing before it counts as lost
  localparam int HOLD_LIMIT = 1000;

  // clk cycles of 4 pclk cycles, rounded up, for the window after rst_n
  localparam int APB_RESET_TAIL = 44;

  function automatic string counter_name(int k);
    case (k)
      CNT_DISPATCHED: return "DISPATCHED";
      CNT_ISSUED: return "ISSUED";
      CNT_REINSERTED: return "REINSERTED";
      CNT_LOAD_MISSES: return "LOAD_MISSES";
      CNT_HEAD_STALLS: return "HEAD_STALLS";
      CNT_BUMPS: return "BUMPS";
      CNT_PRED_CONFLICTS: return "PRED_CONFLICTS";
      default: return "FLUSHES";
    endcase
  endfunction

  // Field access of a 128-bit op
  function automatic int op_port(logic [127:0] b);
    int p = int'(b[30:28]);
    return (p >= 6) ? p - 6 : p;
  endfunction

  function automatic int op_lat(logic [127:0] b);
    int l = int'(b[34:31]);
    return (l == 0) ? 1 : l;
  endfunction

  function automatic int unsigned op_id(logic [127:0] b);
    return b[80:49];
  endfunction

  // Effective CONFIG fields
  function automatic int cfg_miss_dist(logic [31:0] v);
    int m = int'(v[5:0]);
    if (m < 5) return 5;
    if (m > 62) return 62;
    return m;
  endfunction

  function automatic int cfg_hit_lat(logic [31:0] v);
    int h = int'(v[15:12]);
    return (h == 0) ? 1 : h;
  endfunction

  class iq_op;
    int unsigned id;
    logic [127:0] bits;
    bit thread;
    bit src_v[2];
    int src[2];
    bit dst_v;
    int dst;
    int port;
    int lat;
    bit ext;
    bit load;
    int pc;
    int lane;
    longint group;
    longint d;
    int depth;

    bit exact;
    longint e;
    string why;

    bit predicted;
    int expected;

    bit issued;
    longint i;
    bit gone;
    bit flushed;
    longint shadow;
    bit reported;

    function new(logic [127:0] b);
      bits = b;
      id = op_id(b);
      thread = b[0];
      src_v[0] = b[1];
      src[0] = int'(b[9:2]);
      src_v[1] = b[10];
      src[1] = int'(b[18:11]);
      dst_v = b[19];
      dst = int'(b[27:20]);
      port = op_port(b);
      lat = op_lat(b);
      ext = b[35];
      load = b[36];
      pc = int'(b[48:37]);
      exact = 0;
      e = NEVER;
      why = "";
      predicted = 0;
      expected = 0;
      issued = 0;
      i = NEVER;
      gone = 0;
      flushed = 0;
      shadow = -1;
      reported = 0;
      depth = 0;
    endfunction

    function string name();
      return $sformatf("op %0d (thread %0d port %0d lane %0d, accepted in cycle %0d)",
                       id, thread, port, lane, d);
    endfunction
  endclass

  // One predictor entry; unknown means a training write may or may not have landed
  typedef struct packed {
    logic valid;
    logic [1:0] tag;
    logic miss;
    logic unknown;
  } pred_entry_t;

  typedef struct {
    int bank;
    int word;
    pred_entry_t value;
    bit maybe_lost;
    longint since;
  } pred_write_t;

endpackage

// The checker is a module and not a class: in Verilator 5.046 a loop in a class
// method that changes a local and then calls a method with arguments loses the change.
module automatic iq_model;
  import iq_model_pkg::*;

  int slots;
  bit verbose;
  longint cycle;
  int errors;
  int exact_issues;

  // ops
  iq_op ops[int unsigned];
  iq_op outstanding[int unsigned];
  iq_op ring[RING][$];
  int loose_count;
  int loads_in_bank[2][4];
  longint groups;
  int group_inserts;

  // With +full_promise the model states the cycle of every consumer in its producer's group or
  // the next, as the light-load rule of the interface has it. Without it, it leaves out ops
  // deeper than two in an in-group chain and ops whose row holds ops of another group, which
  // the allocator and ROW of this release do not always place at their row.
  bit full_promise;
  iq_op issued_now[$];
  iq_op flushed_now[$];

  // physical registers
  longint ready_at[REGS];
  longint last_disp[REGS];
  int unsigned writer[REGS];

  // occupancy history for the capacity rule
  int held[16];
  int flushed_at[16];
  bit ready_prev;
  bit started;

  // resets
  bit rst_prev;
  bit in_reset;
  longint reset_fall;
  longint reset_rise;
  longint flush_tail_until;

  // predictor
  pred_entry_t pred[2][4][256];
  pred_write_t pend[2][$];
  longint bank_read[2][4];
  longint pred_train_from;

  // CONFIG
  logic [31:0] cfg_values[$];
  longint cfg_open_until;
  bit cfg_write_open;

  // counters
  logic [31:0] cnt_base[COUNTERS];
  longint cnt_wa[COUNTERS];
  longint cnt_wb[COUNTERS];
  bit cnt_unknown[COUNTERS];
  longint cum_lo[$];
  longint cum_hi[$];
  longint ev_lo[COUNTERS];
  longint ev_hi[COUNTERS];

  // APB monitor
  int apb_state;
  longint apb_start;
  int apb_wait;
  bit apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  bit apb_saw_preset;
  int preset_low_edges;
  int preset_high_edges;
  int apb_accesses;
  bit apb_started;

  function void init(int slots_hint);
    slots = slots_hint;
    verbose = $test$plusargs("why");
    full_promise = $test$plusargs("full_promise");
    cycle = 0;
    errors = 0;
    exact_issues = 0;
    loose_count = 0;
    groups = 0;
    rst_prev = 1;
    in_reset = 0;
    reset_fall = PAST;
    reset_rise = PAST;
    flush_tail_until = PAST;
    ready_prev = 1;
    started = 0;
    for (int k = 0; k < 16; k++) begin
      held[k] = 0;
      flushed_at[k] = 0;
    end
    clear_registers();
    clear_predictor();
    pred_train_from = NEVER;
    cfg_values.delete();
    cfg_values.push_back(CONFIG_RESET);
    cfg_open_until = PAST;
    cfg_write_open = 0;
    for (int k = 0; k < COUNTERS; k++) begin
      cnt_base[k] = 0;
      cnt_wa[k] = 0;
      cnt_wb[k] = NEVER;
      cnt_unknown[k] = 0;
      ev_lo[k] = 0;
      ev_hi[k] = 0;
      cum_lo.push_back(0);
      cum_hi.push_back(0);
    end
    apb_state = 0;
    apb_start = 0;
    apb_wait = 0;
    apb_write = 0;
    apb_addr = 0;
    apb_wdata = 0;
    apb_saw_preset = 0;
    preset_low_edges = 0;
    preset_high_edges = 100;
    apb_accesses = 0;
    apb_started = 0;
  endfunction

  function void fail(string text);
    errors++;
    $error("cycle %0d: %s", cycle, text);
  endfunction

  function void clear_registers();
    for (int r = 0; r < REGS; r++) begin
      ready_at[r] = PAST;
      last_disp[r] = PAST;
      writer[r] = 0;
    end
  endfunction

  function void clear_predictor();
    for (int t = 0; t < 2; t++) begin
      pend[t].delete();
      for (int b = 0; b < 4; b++) begin
        bank_read[t][b] = PAST;
        for (int w = 0; w < 256; w++) pred[t][b][w] = '0;
      end
    end
  endfunction

  // Exact expectations

  function void ring_add(iq_op op);
    ring[int'(op.e % RING)].push_back(op);
  endfunction

  function void demote(iq_op op, string reason);
    if (!op.exact) return;
    if (verbose) $display("cycle %0d: %s loses its stated cycle %0d%s: %s", cycle, op.name(), op.e, loose_count == 0 ? " first" : "", reason);
    op.exact = 0;
    op.why = reason;
    if (!op.issued && !op.gone) loose_count++;
  endfunction

  // A possible head stall in cycle s delays every op due after it
  function void demote_from(longint s, string reason);
    if (outstanding.num() == loose_count) return;
    foreach (outstanding[id]) begin
      if (outstanding[id].exact && outstanding[id].e >= s) demote(outstanding[id], reason);
    end
  endfunction

  function void leave(iq_op op);
    if (outstanding.exists(op.id)) begin
      outstanding.delete(op.id);
      if (!op.exact) loose_count--;
    end
  endfunction

  // Ops accepted now may be held by an op without a stated cycle
  function bit perturbed();
    return loose_count > 0 || resetting();
  endfunction

  // Cycles in which REINSERTED, HEAD_STALLS and BUMPS may count
  function bit counters_may_move();
    return loose_count > 0 || in_reset || cycle <= flush_tail_until;
  endfunction

  // Configuration in force for an op accepted now
  function bit cfg_certain();
    return cfg_values.size() == 1 && !cfg_write_open && cycle > cfg_open_until;
  endfunction

  function logic [31:0] cfg_now();
    return cfg_values[0];
  endfunction

  // Predictor read of a load; returns 0 when the outcome is not known
  function bit predict(iq_op op, bit first_of_bank, output int expected);
    logic [31:0] v;
    pred_entry_t en;
    int bank = op.pc & 3;
    int word = (op.pc >> 2) & 255;
    expected = 0;
    if (!cfg_certain()) return 0;
    v = cfg_now();
    if (!v[16] || !first_of_bank) begin
      expected = cfg_hit_lat(v);
      return 1;
    end
    for (int k = 0; k < pend[op.thread].size(); k++) begin
      if (pend[op.thread][k].bank == bank && pend[op.thread][k].word == word) return 0;
    end
    en = pred[op.thread][bank][word];
    if (en.unknown) return 0;
    if (en.valid && en.tag == 2'(op.pc >> 10) && en.miss) expected = cfg_miss_dist(v);
    else expected = cfg_hit_lat(v);
    return 1;
  endfunction

  // Events

  function void event_add(int k, int lo, int hi);
    ev_lo[k] += lo;
    ev_hi[k] += hi;
  endfunction

  function void counter_write(int k, logic [31:0] value, longint wa, longint wb);
    cnt_base[k] = value;
    cnt_wa[k] = wa;
    cnt_wb[k] = wb;
    cnt_unknown[k] = 0;
  endfunction

  // Events up to cycle c, kept as one entry per counter and cycle
  function longint cum_at(int k, longint c, bit hi);
    int last = cum_lo.size() / COUNTERS - 1;
    int idx;
    if (c < 0) return 0;
    idx = (c > last) ? last : int'(c);
    idx = idx * COUNTERS + k;
    if (hi) return cum_hi[idx];
    return cum_lo[idx];
  endfunction

  // Range of values a counter may read in an access spanning clk cycles a to b
  function void counter_range(int k, longint a, longint b, output longint lo, output longint hi);
    lo = 0;
    if (a - 7 > cnt_wb[k]) lo = cum_at(k, a - 7, 0) - cum_at(k, cnt_wb[k], 0);
    hi = cum_at(k, b, 1) - cum_at(k, cnt_wa[k] - 7, 1);
  endfunction

  // clk domain, once per cycle

  function void start_cycle(longint c, bit rst_sampled);
    cycle = c;
    issued_now.delete();
    flushed_now.delete();
    if (!rst_sampled && rst_prev) begin
      reset_fall = c;
      in_reset = 1;
      foreach (outstanding[id]) demote(outstanding[id], "reset");
      for (int k = 0; k < COUNTERS; k++) counter_write(k, 0, c, NEVER);
    end
    if (rst_sampled && !rst_prev) begin
      reset_rise = c;
      pred_train_from = c + 270;
      for (int k = 0; k < COUNTERS; k++) cnt_wb[k] = c + 8;
    end
    if (in_reset && c == reset_fall + 3) begin
      drop_all();
      started = 1;
    end
    if (in_reset && rst_sampled && c >= reset_rise + 8 && reset_rise > reset_fall) in_reset = 0;
    rst_prev = rst_sampled;
  endfunction

  // Queue state while rst_n acts
  function bit resetting();
    return in_reset && cycle >= reset_fall + 3 && !(reset_rise > reset_fall);
  endfunction

  function void drop_all();
    foreach (outstanding[id]) begin
      outstanding[id].gone = 1;
    end
    outstanding.delete();
    loose_count = 0;
    for (int k = 0; k < RING; k++) ring[k].delete();
    clear_registers();
    clear_predictor();
    pred_train_from = NEVER;
    cfg_values.delete();
    cfg_values.push_back(CONFIG_RESET);
    for (int k = 0; k < 16; k++) flushed_at[k] = 0;
  endfunction

  function bit reset_ignores_inputs();
    return in_reset && cycle >= reset_fall + 3 && (reset_rise <= reset_fall || cycle < reset_rise);
  endfunction

  function longint source_ready(iq_op op, int s);
    if (!op.src_v[s] || op.src[s] >= REGS) return PAST;
    return ready_at[op.src[s]];
  endfunction

  function void check_outputs(bit disp_ready, logic [5:0] iss_valid, logic [767:0] iss_uop);
    bit seen[int unsigned];
    int n_issued = 0;
    int slot;

    // Nothing is judged before the first reset has acted
    if (!started) begin
      ready_prev = disp_ready;
      return;
    end

    // Issue ports
    for (int p = 0; p < 6; p++) begin
      logic [127:0] b = iss_uop[128*p +: 128];
      if (iss_valid[p]) begin
        int unsigned id = op_id(b);
        iq_op op;
        n_issued++;
        if (!ops.exists(id)) begin
          fail($sformatf("port %0d carries an op that was never accepted (id field %0d, bits %h)", p, id, b));
          continue;
        end
        op = ops[id];
        if (seen.exists(id) || op.issued) begin
          fail($sformatf("%s appears again on port %0d (first seen in cycle %0d)", op.name(), p, op.i));
          continue;
        end
        seen[id] = 1;
        if (op.gone && !(op.flushed && op.shadow == cycle) && !(cycle <= reset_fall + 2 && op.d < reset_fall)) begin
          fail($sformatf("%s appears on port %0d after %s", op.name(), p,
                         op.flushed ? "its thread was flushed" : "it was dropped"));
        end
        if (b !== op.bits) fail($sformatf("%s appears on port %0d with changed bits %h, accepted as %h", op.name(), p, b, op.bits));
        if (op.port != p) fail($sformatf("%s appears on port %0d, bound to port %0d", op.name(), p, op.port));
        if (cycle < op.d + 8) fail($sformatf("%s appears %0d cycles after acceptance, less than 8", op.name(), cycle - op.d));
        for (int s = 0; s < 2; s++) begin
          longint r = source_ready(op, s);
          if (r > cycle) begin
            fail($sformatf("%s appears before source %0d (register %0d) is ready (%s)", op.name(), s, op.src[s],
                           r == NEVER ? "no wakeup yet" : $sformatf("ready from cycle %0d", r)));
          end
        end
        if (op.exact && cycle != op.e) begin
          fail($sformatf("%s appears on port %0d, expected exactly in cycle %0d", op.name(), p, op.e));
        end
        if (op.exact) exact_issues++;
        op.issued = 1;
        op.i = cycle;
        leave(op);
        issued_now.push_back(op);
        if (!op.ext && op.dst_v && op.dst < REGS && writer[op.dst] == op.id) begin
          if (ready_at[op.dst] > cycle + op.lat) ready_at[op.dst] = cycle + op.lat;
        end
      end
    end

    // Ops the specification puts on a port in this cycle
    slot = int'(cycle % RING);
    for (int k = 0; k < ring[slot].size(); k++) begin
      iq_op op = ring[slot][k];
      if (op.e != cycle || op.issued) continue;
      if (op.exact && !op.gone) begin
        fail($sformatf("%s did not appear on port %0d in cycle %0d (%s)", op.name(), op.port, op.e, op.why));
        demote(op, "late");
        demote_from(cycle + 1, "an op came late");
      end
      if (op.gone && op.flushed && op.exact && op.shadow == cycle) begin
        fail($sformatf("%s was selected in the flush cycle and must appear in cycle %0d", op.name(), cycle));
      end
    end
    ring[slot].delete();

    event_add(CNT_ISSUED, n_issued, n_issued);
    check_ready(disp_ready);
  endfunction

  function void check_ready(bit disp_ready);
    int most = 0;
    for (int k = 1; k <= 7; k++) if (held[int'((cycle - k + 32) % 16)] > most) most = held[int'((cycle - k + 32) % 16)];
    if (in_reset && cycle >= reset_fall + 3 && (reset_rise <= reset_fall || cycle <= reset_rise)) begin
      if (disp_ready) fail("disp_ready is 1 during a clk reset");
    end else if (in_reset && reset_rise > reset_fall && cycle == reset_rise + 6) begin
      if (!disp_ready) fail("disp_ready has not risen 6 cycles after rst_n rose");
    end else if (!in_reset || (reset_rise > reset_fall && cycle > reset_rise + 6)) begin
      if (!disp_ready && most <= LIGHT_OPS) begin
        if (!(slots <= 6 && ready_prev)) begin
          fail($sformatf("disp_ready is 0 with at most %0d ops in the queue over the last 7 cycles", most));
        end
      end
    end
    ready_prev = disp_ready;
  endfunction

  // A transfer in this cycle; a flush in the same cycle drops its thread's lanes
  function void dispatch(logic [5:0] valid, logic [767:0] uops, bit fl_valid, bit fl_thread);
    int n = $countones(valid);
    longint group;
    bit dropped_by_reset = in_reset && (reset_rise <= reset_fall || cycle <= reset_rise);
    for (int t = 0; t < 2; t++) for (int b = 0; b < 4; b++) loads_in_bank[t][b] = 0;
    groups++;
    group = groups;

    // Ops of the group that reach the slot search
    group_inserts = 0;
    for (int lane = 0; lane < 6; lane++) begin
      if (!valid[lane] || dropped_by_reset) continue;
      if (fl_valid && uops[128*lane] == fl_thread && !reset_ignores_inputs()) continue;
      group_inserts++;
    end

    for (int lane = 0; lane < 6; lane++) begin
      iq_op op;
      if (!valid[lane]) continue;
      op = new(uops[128*lane +: 128]);
      op.lane = lane;
      op.group = group;
      op.d = cycle;
      if (ops.exists(op.id)) fail($sformatf("testbench reused op id %0d", op.id));
      ops[op.id] = op;
      if (dropped_by_reset) begin
        op.gone = 1;
        continue;
      end
      if (fl_valid && op.thread == fl_thread && !reset_ignores_inputs()) begin
        op.gone = 1;
        op.flushed = 1;
        if (op.load) begin
          loads_in_bank[op.thread][op.pc & 3]++;
          bank_read[op.thread][op.pc & 3] = cycle;
          event_add(CNT_PRED_CONFLICTS, 0, 1);
        end
        continue;
      end
      place(op, group);
    end
    event_add(CNT_DISPATCHED, n, n);
  endfunction

  // Placement of one accepted op. An op gets an exact cycle only where the specification
  // gives one; an op without one may hold the head or fill a row, so it takes the exact
  // cycle from every op due after it.
  function void place(iq_op op, longint group);
    longint due = op.d + 8;
    bit exact = 1;
    string why = "";
    int depth = 0;

    // Predictor
    if (op.load) begin
      int bank = op.pc & 3;
      bit first = loads_in_bank[op.thread][bank] == 0;
      bit pred_on = cfg_certain() && cfg_now()[16] && cycle > pred_train_from;
      loads_in_bank[op.thread][bank]++;
      if (!first) begin
        if (pred_on) event_add(CNT_PRED_CONFLICTS, 1, 1);
        else event_add(CNT_PRED_CONFLICTS, 0, 1);
      end
      op.predicted = predict(op, first, op.expected);
      bank_read[op.thread][bank] = cycle;
    end

    // Sources
    for (int s = 0; s < 2; s++) begin
      int r;
      iq_op w;
      if (!op.src_v[s] || op.src[s] >= REGS) continue;
      r = op.src[s];
      if (ready_at[r] <= op.d + 8) continue;
      w = null;
      if (writer[r] != 0 && ops.exists(writer[r])) w = ops[writer[r]];

      // A producer that appeared in its stated cycle wakes the register on its stamp
      if (ready_at[r] < NEVER && w != null && w.issued && w.exact && !w.ext && w.i == w.e && w.thread == op.thread) begin
        if (ready_at[r] > due) due = ready_at[r];
        continue;
      end

      if (ready_at[r] == NEVER && w != null && !w.issued && !w.gone && w.exact && w.thread == op.thread) begin
        longint ready;
        if (!w.ext && !w.load) ready = w.e + w.lat;
        else if (w.ext && w.load && w.predicted) ready = w.e + w.expected;
        else if (w.ext && !w.load) ready = w.e + w.lat;
        else begin
          exact = 0;
          why = "its producer's expected latency is not known";
          continue;
        end
        if (w.group == group && w.depth + 1 > depth) depth = w.depth + 1;
        if (ready > due) due = ready;
      end else begin
        exact = 0;
        why = "a source has no stated ready cycle";
        if (verbose) begin
          why = $sformatf("%s (register %0d ready %0d", why, r, ready_at[r]);
          if (w != null) why = $sformatf("%s, producer op %0d group %0d of %0d, exact %0d issued %0d)", why, w.id, w.group, group, w.exact, w.issued);
          else why = {why, ")"};
        end
      end
    end
    op.depth = depth;
    if (exact && depth > 2 && !full_promise) begin
      exact = 0;
      why = "in-group chain deeper than two";
    end
    if (exact && due > op.d + 8 + EXACT_REACH) begin
      exact = 0;
      why = "expected row beyond the cap";
    end
    if (exact && perturbed()) begin
      exact = 0;
      why = loose_count > 0 ? "the queue holds ops without a stated cycle" : "after a flush or reset";
    end

    // Rows and ports shared with ops already due. Ops due in one cycle share a row. Under the
    // full promise an op is bumped only when every free slot of that row is in a column that
    // another insert of its cycle takes, so it keeps its row while the row has a free slot for
    // each op of its group. Otherwise an op of another group in its row takes its cycle away.
    if (exact) begin
      int slot = int'(due % RING);
      int older = 0;
      for (int k = 0; k < ring[slot].size(); k++) begin
        iq_op other = ring[slot][k];
        if (other.e != due || !other.exact || other.issued || other.gone) continue;
        if (other.port == op.port) begin
          exact = 0;
          why = "another op is due on its port in the same cycle";
          demote(other, "another op is due on its port in the same cycle");
        end else if (other.group != group) begin
          older++;
          if (!full_promise) begin
            exact = 0;
            why = "its row holds ops of another group";
          end
        end
      end
      if (exact && slots - older < group_inserts) begin
        exact = 0;
        why = $sformatf("its row has %0d free slots for a group of %0d", slots - older, group_inserts);
      end
      if (!exact) demote_from(due + 1, "two ops compete in one row");
    end

    op.exact = exact;
    op.e = due;
    op.why = why;
    outstanding[op.id] = op;
    if (!exact) begin
      if (verbose) $display("cycle %0d: %s has no stated cycle%s: %s", cycle, op.name(), loose_count == 0 ? " first" : "", why);
      loose_count++;
      demote_from(op.d + 8, "an op without a stated cycle may take the port or hold the head");
      event_add(CNT_BUMPS, 0, 1);
    end else begin
      ring_add(op);
    end

    // Destination
    if (op.dst_v && op.dst < REGS) begin
      last_disp[op.dst] = cycle;
      writer[op.dst] = op.id;
      ready_at[op.dst] = NEVER;
    end
  endfunction

  function void flush(bit thread);
    bit any = 0;
    if (reset_ignores_inputs()) return;
    event_add(CNT_FLUSHES, 1, 1);
    foreach (outstanding[id]) begin
      if (outstanding[id].thread == thread) any = 1;
    end
    if (!any) return;
    foreach (outstanding[id]) begin
      iq_op op = outstanding[id];
      if (op.thread != thread) continue;
      op.flushed = 1;
      op.shadow = cycle + 1;
      op.gone = 1;
      flushed_now.push_back(op);
    end
    foreach (flushed_now[k]) leave(flushed_now[k]);
    flushed_at[int'(cycle % 16)] += flushed_now.size();
    flush_tail_until = cycle + 3;
    demote_from(cycle + 2, "a flush removed ops from the queue");
  endfunction

  function void tag(int preg);
    if (reset_ignores_inputs()) return;
    if (preg >= REGS) return;
    if (cycle > last_disp[preg]) begin
      if (ready_at[preg] > cycle + 3) ready_at[preg] = cycle + 3;
    end
  endfunction

  function void load_msg(bit miss, bit thread, int preg, int pc);
    pred_write_t w;
    int bank = pc & 3;
    int word = (pc >> 2) & 255;
    if (reset_ignores_inputs()) return;
    if (miss) event_add(CNT_LOAD_MISSES, 1, 1);
    w.bank = bank;
    w.word = word;
    w.value.valid = 1;
    w.value.tag = 2'(pc >> 10);
    w.value.miss = miss;
    w.value.unknown = 0;
    w.maybe_lost = pend[thread].size() > 0 || in_reset || cycle <= pred_train_from;
    w.since = cycle;
    if (w.maybe_lost) event_add(CNT_PRED_CONFLICTS, 0, 1);
    pred[thread][bank][word].unknown = 1;
    pend[thread].push_back(w);
  endfunction

  // Training writes land in the first cycle their bank is not read
  function void drain_predictor();
    for (int t = 0; t < 2; t++) begin
      bit quiet = 1;
      if (pend[t].size() == 0) continue;
      for (int k = 0; k < pend[t].size(); k++) begin
        if (cycle < pend[t][k].since + 3 || bank_read[t][pend[t][k].bank] >= cycle - 2) quiet = 0;
      end
      if (!quiet) continue;
      for (int k = 0; k < pend[t].size(); k++) begin
        pred_write_t w = pend[t][k];
        if (!w.maybe_lost && cycle > pred_train_from) pred[t][w.bank][w.word] = w.value;
        else pred[t][w.bank][w.word].unknown = 1;
      end
      pend[t].delete();
    end
  endfunction

  // A producer with a stated cycle that will still wake the source in time
  function bit due_by_producer(iq_op op, int s, longint at);
    iq_op w;
    int r = op.src[s];
    if (writer[r] == 0 || !ops.exists(writer[r])) return 0;
    w = ops[writer[r]];
    return !w.issued && !w.gone && w.exact && !w.ext && w.e + w.lat <= at;
  endfunction

  function void end_cycle();
    int n = 0;
    longint at = cycle + 3;
    int slot = int'(at % RING);

    // Sources of exact ops must be ready by their cycle
    for (int k = 0; k < ring[slot].size(); k++) begin
      iq_op op = ring[slot][k];
      bit late = 0;
      if (op.e != at || !op.exact || op.issued || op.gone) continue;
      for (int s = 0; s < 2; s++) if (source_ready(op, s) > at && !due_by_producer(op, s, at)) late = 1;
      if (late) begin
        demote(op, "its source is woken after its row reaches the head");
        demote_from(at + 1, "an op waits in the head row");
      end
    end

    drain_predictor();

    // Counters that only an op without a stated cycle can move
    if (counters_may_move()) begin
      event_add(CNT_REINSERTED, 0, 1);
      event_add(CNT_HEAD_STALLS, 0, 1);
    end

    for (int k = 0; k < COUNTERS; k++) begin
      int idx = cum_lo.size() - COUNTERS;
      cum_lo.push_back(cum_lo[idx] + ev_lo[k]);
      cum_hi.push_back(cum_hi[idx] + ev_hi[k]);
      ev_lo[k] = 0;
      ev_hi[k] = 0;
    end

    // Occupancy, with flushed ops kept until their slots are cleared
    n = outstanding.num();
    for (int k = 0; k < 3; k++) n += flushed_at[int'((cycle - k + 32) % 16)];
    held[int'(cycle % 16)] = n;
    flushed_at[int'((cycle + 1) % 16)] = 0;

    // Ops that stay ready too long
    if (cycle % 16 == 0) begin
      foreach (outstanding[id]) begin
        iq_op op = outstanding[id];
        longint r = op.d + 8;
        for (int s = 0; s < 2; s++) if (source_ready(op, s) > r) r = source_ready(op, s);
        if (!op.reported && r < NEVER && cycle > r + HOLD_LIMIT) begin
          op.reported = 1;
          fail($sformatf("%s has been ready since cycle %0d and has not appeared", op.name(), r));
        end
      end
    end
  endfunction

  // APB monitor, once per pclk cycle with the values of that edge

  function bit clk_reset_overlaps(longint a, longint b);
    if (reset_fall == PAST) return 0;
    if (b < reset_fall) return 0;
    if (reset_rise > reset_fall && a > reset_rise + APB_RESET_TAIL) return 0;
    return 1;
  endfunction

  function void apb_cycle(bit preset_n, bit psel, bit penable, bit pwrite, logic [11:0] paddr,
                          logic [31:0] pwdata, bit pready, bit pslverr, logic [31:0] prdata);
    if (!preset_n) begin
      preset_low_edges++;
      preset_high_edges = 0;
      if (apb_state != 0) apb_saw_preset = 1;
      if (apb_started && preset_low_edges >= 3 && pready) fail("apb_pready is 1 while preset_n is low");
    end else begin
      apb_started = 1;
      preset_low_edges = 0;
      if (preset_high_edges < 1000) preset_high_edges++;
    end

    if (!psel) begin
      if (apb_state != 0) apb_abandon();
      apb_state = 0;
      return;
    end

    if (!penable) begin
      if (apb_state == 2) apb_abandon();
      apb_state = 1;
      apb_start = cycle;
      apb_wait = 0;
      apb_write = pwrite;
      apb_addr = paddr;
      apb_wdata = pwdata;
      apb_saw_preset = !preset_n || preset_high_edges <= 4;
      if (pwrite && paddr[11:2] == 0) cfg_write_open = 1;
      return;
    end

    if (apb_state == 0) begin
      // An access phase already held when the pclk side left its reset
      apb_state = 2;
      apb_start = cycle;
      apb_wait = 0;
      apb_write = pwrite;
      apb_addr = paddr;
      apb_wdata = pwdata;
      apb_saw_preset = 1;
      if (pwrite && paddr[11:2] == 0) cfg_write_open = 1;
    end
    if (apb_state == 1) apb_state = 2;
    apb_wait++;
    if (!preset_n || preset_high_edges <= 4) apb_saw_preset = 1;
    if (!pready) begin
      int limit = apb_saw_preset ? 14 : 10;
      if (preset_n && (apb_saw_preset ? preset_high_edges : apb_wait) >= limit) begin
        fail($sformatf("APB access to 0x%03h has no apb_pready after %0d access cycles", apb_addr, apb_wait));
        apb_saw_preset = 1;
        preset_high_edges = 0;
      end
      return;
    end
    if (apb_wait == 1 && !apb_saw_preset) fail($sformatf("APB access to 0x%03h ends without a wait state", apb_addr));
    apb_complete(pslverr, prdata);
    apb_state = 0;
  endfunction

  // An access that the master gave up in a pclk reset
  function void apb_abandon();
    if (apb_write && apb_addr[1:0] == 2'b00) begin
      int idx = int'(apb_addr[11:2]);
      if (idx == 0) begin
        logic [31:0] v = apb_wdata & CONFIG_MASK;
        bit have = 0;
        foreach (cfg_values[k]) if (cfg_values[k] == v) have = 1;
        if (!have) cfg_values.push_back(v);
        cfg_open_until = cycle + 8;
      end else if (idx >= 16 && idx < 16 + COUNTERS) begin
        cnt_unknown[idx - 16] = 1;
      end
    end
    cfg_write_open = 0;
    apb_state = 0;
  endfunction

  function void apb_complete(bit pslverr, logic [31:0] prdata);
    longint a = apb_start;
    longint b = cycle;
    int idx = int'(apb_addr[11:2]);
    bit overlap = clk_reset_overlaps(a, b);
    apb_accesses++;
    // A byte address that is not word-aligned is refused and has no effect
    if (apb_addr[1:0] != 2'b00) begin
      if (!pslverr && !overlap) fail($sformatf("APB %s of unaligned 0x%03h ends without apb_pslverr",
                                               apb_write ? "write" : "read", apb_addr));
      if (apb_write && idx == 0) cfg_write_open = 0;
      return;
    end
    if (pslverr) begin
      if (!overlap) fail($sformatf("APB %s of 0x%03h ends with apb_pslverr = 1 outside a clk reset",
                                   apb_write ? "write" : "read", apb_addr));
      if (apb_write && idx == 0) cfg_write_open = 0;
      return;
    end
    if (apb_write) begin
      if (idx == 0) begin
        logic [31:0] v = apb_wdata & CONFIG_MASK;
        if (overlap) begin
          cfg_values.delete();
          cfg_values.push_back(v);
          if (v != CONFIG_RESET) cfg_values.push_back(CONFIG_RESET);
        end else begin
          cfg_values.delete();
          cfg_values.push_back(v);
        end
        cfg_write_open = 0;
        cfg_open_until = cycle + 8;
      end else if (idx >= 16 && idx < 16 + COUNTERS) begin
        counter_write(idx - 16, apb_wdata, a, b);
        if (overlap) cnt_unknown[idx - 16] = 1;
      end
      return;
    end

    // Reads
    if (idx == 0) begin
      bit match = 0;
      foreach (cfg_values[k]) if (cfg_values[k] == prdata) match = 1;
      if (overlap && prdata == CONFIG_RESET) match = 1;
      if (!match) fail($sformatf("CONFIG reads 0x%08h, expected 0x%08h", prdata, cfg_values[0]));
      else if (!overlap && cfg_values.size() > 1 && !cfg_write_open) begin
        cfg_values.delete();
        cfg_values.push_back(prdata);
      end
    end else if (idx >= 16 && idx < 16 + COUNTERS) begin
      int k = idx - 16;
      longint lo, hi, got;
      logic [31:0] since_write;
      if (cnt_unknown[k] || overlap) return;
      counter_range(k, a, b, lo, hi);
      since_write = prdata - cnt_base[k];
      got = longint'(since_write);
      if (got < lo || got > hi) begin
        if (lo == hi) fail($sformatf("%s reads %0d, expected %0d", counter_name(k), prdata, 32'(cnt_base[k] + lo)));
        else fail($sformatf("%s reads %0d, expected %0d to %0d", counter_name(k), prdata,
                            32'(cnt_base[k] + lo), 32'(cnt_base[k] + hi)));
      end
    end else begin
      if (prdata != 0) fail($sformatf("unmapped address 0x%03h reads 0x%08h", apb_addr, prdata));
    end
  endfunction

  // Queries for the testbench

  function int pending_ops();
    return outstanding.num();
  endfunction

  function int exact_ops();
    int n = 0;
    foreach (outstanding[id]) if (outstanding[id].exact) n++;
    return n;
  endfunction

  function void final_report();
    foreach (outstanding[id]) begin
      fail($sformatf("%s never appeared", outstanding[id].name()));
    end
  endfunction
endmodule
