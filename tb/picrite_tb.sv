// Picrite-RF top-level testbench

`timescale 1ns/1ps

module picrite_tb;
  import picrite_model_pkg::*;

  // Clocks
  real period_ns;
  logic clk;
  logic pclk;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.1625;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // pclk is asynchronous to clk, with an odd phase
  initial begin
    pclk = 1'b0;
    #3.71;
    forever #5.0 pclk = ~pclk;
  end

  // Ports
  logic rst_n;
  logic presetn;
  logic bundle_valid;
  logic [159:0] bundle_alu;
  logic [107:0] bundle_mac;
  logic [119:0] bundle_lsu;
  logic [9:0] bundle_coef;
  logic seq_stall;
  logic seq_flag_valid;
  logic [3:0] seq_flag;
  logic dma_req_valid;
  logic dma_req_ready;
  logic dma_req_write;
  logic [10:0] dma_req_addr;
  logic [63:0] dma_req_wdata;
  logic dma_rsp_valid;
  logic dma_rsp_ready;
  logic [63:0] dma_rsp_rdata;
  logic dma_rsp_error;
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic scan_mode;
  logic scan_en;
  logic [19:0] scan_in;
  logic [19:0] scan_out;

  picrite dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .bundle_valid(bundle_valid),
    .bundle_alu(bundle_alu),
    .bundle_mac(bundle_mac),
    .bundle_lsu(bundle_lsu),
    .bundle_coef(bundle_coef),
    .seq_stall(seq_stall),
    .seq_flag_valid(seq_flag_valid),
    .seq_flag(seq_flag),
    .dma_req_valid(dma_req_valid),
    .dma_req_ready(dma_req_ready),
    .dma_req_write(dma_req_write),
    .dma_req_addr(dma_req_addr),
    .dma_req_wdata(dma_req_wdata),
    .dma_rsp_valid(dma_rsp_valid),
    .dma_rsp_ready(dma_rsp_ready),
    .dma_rsp_rdata(dma_rsp_rdata),
    .dma_rsp_error(dma_rsp_error),
    .psel(psel),
    .penable(penable),
    .pwrite(pwrite),
    .paddr(paddr),
    .pwdata(pwdata),
    .prdata(prdata),
    .pready(pready),
    .pslverr(pslverr),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control
  string test_name;
  int unsigned seed;
  int unsigned rng;
  int max_cycles;
  int mismatch_limit;
  int errors;

  picrite_model model;
  picrite_timing timing;

  function automatic int unsigned rand32();
    rng ^= rng << 13;
    rng ^= rng >> 17;
    rng ^= rng << 5;
    return rng;
  endfunction

  function automatic int rand_range(int lo, int hi);
    return lo + int'(rand32() % (hi - lo + 1));
  endfunction

  function automatic void fail(string msg);
    errors++;
    $display("MISMATCH cycle %0d: %s", cyc, msg);
    if (errors >= mismatch_limit) begin
      $display("too many mismatches, stopping");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void note(string msg);
    $display("[%0d] %s", cyc, msg);
  endfunction

  // Core-side engine
  // Every falling edge of clk samples the cycle's outputs, checks them
  // against the model and drives the cycle's inputs.

  typedef struct {
    bit gap;
    bundle_t b;
  } bundle_item_t;

  typedef struct {
    bit write;
    logic [10:0] addr;
    logic [63:0] wdata;
  } dma_req_t;

  typedef struct {
    dma_req_t r;
    int acc_cycle;
    int due_cycle;
    bit ready_low;
    bit reset_hit;
    bit shown;
    bit shown_error;
  } dma_out_t;

  typedef enum int { PH_POWERUP, PH_RUN, PH_RESET } phase_e;

  bundle_item_t bq[$];
  dma_req_t dq[$];
  dma_out_t dout[$];

  // Core reset events, in cycles from the one in which rst_n changes. The
  // synchronizer retimes both edges by two cycles, so the ports close at the
  // third clk edge after rst_n falls and open at the sixth after it rises.
  localparam int CLOSED_FROM = 3;
  localparam int CLEARED_FROM = 4;
  localparam int OPEN_FROM = 6;

  // DMA port clear. R1 comes four cycles after the one in which rst_n rises
  // and E2 three after the fall, so a hold of 14 cycles puts R1 at the 15th
  // edge after E2. The clear then acts at the 16th edge after E2, in cycle
  // 19 from the fall, and shows from cycle 20.
  localparam int PORT_CLEAR_HOLD = 14;
  localparam int PORT_CLEAR_EDGE = 19;
  localparam int PORT_CLEARED_FROM = 20;

  int cyc;
  phase_e phase;
  int rst_cycle;
  int rel_cycle;
  int open_cycle;
  bit rst_request;
  bit rst_on_dma_accept;
  bit rel_request;

  // Release rst_hold cycles after the fall
  int rst_hold;
  int rel_at;

  // Port clear of the last core reset
  bit port_cleared;
  dma_out_t dma_dropped[$];

  // One cycle of the core reset, counted from the fall, in which
  // dma_rsp_ready is high whatever rsp_ready_mode says
  int rsp_ready_at;

  // Response waiting at the port
  bit rsp_waiting;
  bit rsp_waiting_error;
  logic [63:0] rsp_waiting_rdata;

  // Acceptance in the first open cycle
  bit accepted_at_open;

  // Core reset against the next DMA write: rst_n falls rst_write_offset
  // cycles after the cycle that accepts the write. For a negative offset it
  // falls in the cycle that would accept the write, which is then presented
  // -rst_write_offset cycles later.
  bit rst_on_write;
  int rst_write_offset;
  int rst_countdown;
  int dma_held;

  // Bundle bookkeeping, by index since the last core reset
  int acc_cycle[int];
  int pres_cycle[int];
  logic [3:0] dut_flags[int];
  int flag_cycle[int];
  int present_since;
  int next_flag_idx;
  logic [3:0] last_flag;
  bit have_prev;
  bit p_stall, p_fv, p_acc, p_esc_ok;
  picrite_timing::entry_t p_entry;
  int timing_errors_seen;

  // Amount of checking done
  int flag_bits_checked;
  int flag_bits_unknown;
  int dma_halves_checked;
  int dma_halves_unknown;

  int dma_error_responses;

  // Port history for the directed sequences: seq_stall by cycle, the first
  // cycle of each step that does not end in an advance, and every response
  bit stall_at[int];

  typedef struct {
    int cycle;
    string cause;
    int d_idx;
    int m_idx;
  } held_step_t;

  held_step_t held_steps[$];

  typedef struct {
    logic [10:0] addr;
    bit write;
    bit error;
    logic [63:0] rdata;
    int acc_cycle;
    int rsp_cycle;
  } dma_seen_t;

  dma_seen_t dma_seen[$];

  // Counts since the last core reset, for the APB counters
  int cnt_bundles;
  int cnt_stalls;
  int cnt_beats;
  int resp_count;

  // dma_rsp_ready: 0 high, 1 low, 2 random, 3 low until the ports next open
  int rsp_ready_mode;

  typedef struct {
    int bundles;
    int stalls;
    int freezes;
    int beats;
  } picrite_counts_t;

  function automatic picrite_counts_t snapshot();
    picrite_counts_t s;
    s.bundles = cnt_bundles;
    s.stalls = cnt_stalls;
    s.freezes = timing.freeze_cycles;
    s.beats = cnt_beats;
    return s;
  endfunction

  function automatic void count_reset();
    cnt_bundles = 0;
    cnt_stalls = 0;
    cnt_beats = 0;
  endfunction

  function automatic void restart_core_checks();
    timing.clear();
    have_prev = 0;
    next_flag_idx = 0;
    last_flag = 4'h0;
    acc_cycle.delete();
    pres_cycle.delete();
    dut_flags.delete();
    flag_cycle.delete();
    present_since = -1;
  endfunction

  // Drive junk on bundle fields while bundle_valid is low, so that ignored
  // fields are seen to be ignored
  task automatic drive_idle_bundle();
    bundle_valid = 1'b0;
    bundle_alu = {5{rand32(), 8'(rand32())}};
    bundle_mac = {4{27'(rand32())}};
    bundle_lsu = {4{30'(rand32())}};
    bundle_coef = 10'(rand32());
  endtask

  task automatic drive_idle_dma();
    dma_req_valid = 1'b0;
    dma_req_write = 1'(rand32());
    dma_req_addr = 11'(rand32());
    dma_req_wdata = {rand32(), rand32()};
  endtask

  // Flag strobes and the stall, against the timing model
  task automatic check_core_run(bit o_stall, bit o_fv, logic [3:0] o_flag);
    int idx;
    if (have_prev) begin
      held_step_t h;
      bit step_start, conflict, empty;
      step_start = timing.d == 0;
      conflict = timing.d < timing.work();
      empty = timing.b0.size() == 0;
      h.cycle = cyc - 1;
      h.d_idx = timing.pos[2].valid ? timing.pos[2].idx : -1;
      h.m_idx = timing.pos[4].valid ? timing.pos[4].idx : -1;
      timing.cycle(p_stall, p_fv, p_acc, p_entry, o_fv, p_esc_ok);
      if (timing.errors != timing_errors_seen) begin
        timing_errors_seen = timing.errors;
        fail(timing.last_error);
      end
      // log the first cycle of a step held by a freeze or an empty B0
      if (step_start && !timing.last_adv) begin
        h.cause = conflict ? "conflict" : (empty ? "missing bundle" : "escalation");
        held_steps.push_back(h);
      end
    end
    if (o_fv) begin
      idx = timing.pos[6].valid ? timing.pos[6].idx : -1;
      if (idx < 0) begin
        fail("seq_flag_valid with no bundle in position 6");
      end else begin
        if (idx != next_flag_idx)
          fail($sformatf("flag strobe for bundle %0d, expected bundle %0d", idx, next_flag_idx));
        next_flag_idx = idx + 1;
        dut_flags[idx] = o_flag;
        flag_cycle[idx] = cyc;
        if (!model.flags_ready(idx)) begin
          fail($sformatf("flag strobe for bundle %0d before the model executed it", idx));
        end else if (((o_flag ^ model.hist[idx].flags) & model.hist[idx].flags_known) != 0) begin
          flag_bits_checked += $countones(model.hist[idx].flags_known);
          flag_bits_unknown += 4 - $countones(model.hist[idx].flags_known);
          fail($sformatf("seq_flag of bundle %0d is %b, expected %b (known %b)", idx, o_flag,
                         model.hist[idx].flags, model.hist[idx].flags_known));
        end else begin
          flag_bits_checked += $countones(model.hist[idx].flags_known);
          flag_bits_unknown += 4 - $countones(model.hist[idx].flags_known);
        end
      end
      last_flag = o_flag;
    end else if (o_flag !== last_flag) begin
      fail($sformatf("seq_flag changed to %b between strobes (held %b)", o_flag, last_flag));
      last_flag = o_flag;
    end
  endtask

  // Responses, in order, against the model at the time they are taken
  task automatic check_response(bit o_rsp_error, logic [63:0] o_rsp_rdata);
    dma_out_t e;
    logic [63:0] expect_data;
    bit [1:0] known;
    if (dout.size() == 0) begin
      fail("DMA response with no request outstanding");
      return;
    end
    e = dout.pop_front();
    resp_count++;
    cnt_beats++;
    dma_seen.push_back('{addr: e.r.addr, write: e.r.write, error: o_rsp_error, rdata: o_rsp_rdata,
                        acc_cycle: e.acc_cycle, rsp_cycle: cyc});
    if (o_rsp_error) begin
      dma_error_responses++;
      if (!e.reset_hit) fail($sformatf("DMA error response to addr %03x outside a core reset", e.r.addr));
      if (o_rsp_rdata !== 64'd0) fail("DMA error response with nonzero data");
      // A write answered with an error was not performed, so the model keeps the old data.
      return;
    end
    model.dma_access(e.r.write, e.r.addr, e.r.wdata, expect_data, known);
    if (e.r.write) begin
      if (o_rsp_rdata !== 64'd0) fail($sformatf("DMA write response to %03x with data %016x", e.r.addr, o_rsp_rdata));
    end else begin
      dma_halves_checked += $countones(known);
      dma_halves_unknown += 2 - $countones(known);
      if (known[0] && o_rsp_rdata[31:0] !== expect_data[31:0])
        fail($sformatf("DMA read %03x bits 31:0 %08x, expected %08x", e.r.addr, o_rsp_rdata[31:0], expect_data[31:0]));
      if (known[1] && o_rsp_rdata[63:32] !== expect_data[63:32])
        fail($sformatf("DMA read %03x bits 63:32 %08x, expected %08x", e.r.addr, o_rsp_rdata[63:32], expect_data[63:32]));
    end
    if (!e.ready_low && e.reset_hit && phase == PH_RUN && cyc - e.due_cycle > 64)
      fail($sformatf("DMA response to %03x %0d cycles after the ports opened", e.r.addr, cyc - e.due_cycle));
    if (!e.ready_low && !e.reset_hit && cyc - e.due_cycle > 64)
      fail($sformatf("DMA response to %03x %0d cycles after acceptance", e.r.addr, cyc - e.due_cycle));
  endtask

  // The port clear drops every request and response still in the block. A
  // write whose response showed at the port is known from its error flag;
  // the model forgets the data of any other.
  function automatic void port_clear();
    logic [63:0] rdata;
    bit [1:0] known;
    port_cleared = 1;
    foreach (dout[i]) begin
      if (dout[i].r.write && !dout[i].shown) model.dma_dropped_write(dout[i].r.addr);
      if (dout[i].r.write && dout[i].shown && !dout[i].shown_error)
        model.dma_access(1, dout[i].r.addr, dout[i].r.wdata, rdata, known);
      dma_dropped.push_back(dout[i]);
    end
    note($sformatf("port clear, %0d DMA requests dropped", dout.size()));
    dout.delete();
  endfunction

  initial begin
    bit o_stall, o_fv, o_ready, o_rsp_valid, o_rsp_error;
    logic [3:0] o_flag;
    logic [63:0] o_rsp_rdata;
    bit acc, esc_ok;
    picrite_timing::entry_t entry;
    bundle_item_t item;
    dma_out_t e;
    bit stray_rsp;

    stray_rsp = 0;
    @(negedge clk);
    forever begin
      @(negedge clk);
      cyc++;
      if (cyc > max_cycles) begin
        $display("watchdog: run still going after %0d cycles", max_cycles);
        $display("BENCH FAIL");
        $finish;
      end

      // sample the cycle's outputs
      o_stall = seq_stall;
      o_fv = seq_flag_valid;
      o_flag = seq_flag;
      o_ready = dma_req_ready;
      o_rsp_valid = dma_rsp_valid;
      o_rsp_rdata = dma_rsp_rdata;
      o_rsp_error = dma_rsp_error;

      // port clear, after rst_n has been held long enough
      if (phase == PH_RESET && cyc == rst_cycle + PORT_CLEARED_FROM && rel_cycle - rst_cycle >= PORT_CLEAR_HOLD)
        port_clear();

      // ports closed while the core reset is in force
      if (phase != PH_RUN && cyc < open_cycle) begin
        if (cyc >= rst_cycle + CLOSED_FROM && rst_cycle >= 0) begin
          if (o_stall !== 1'b1) fail("seq_stall low while the core reset closes the ports");
          if (o_ready !== 1'b0) fail("dma_req_ready high while the core reset closes the ports");
        end
        if (cyc >= rst_cycle + CLEARED_FROM && rst_cycle >= 0) begin
          if (o_fv !== 1'b0) fail("seq_flag_valid high after the core reset");
          if (o_flag !== 4'h0) fail("seq_flag not cleared by the core reset");
        end
        if (phase == PH_RESET && cyc == rst_cycle + CLOSED_FROM) begin
          model.core_reset();
          restart_core_checks();
        end
        if (phase == PH_RESET && cyc == rst_cycle + CLEARED_FROM) count_reset();
      end
      if (phase != PH_RUN && cyc == open_cycle) begin
        if (o_stall !== 1'b0) fail("seq_stall still high in the first cycle after the ports open");
        // Requests kept through a short reset may still fill the request buffer.
        if (o_ready !== 1'b1 && (phase != PH_RESET || port_cleared || dout.size() == 0))
          fail("dma_req_ready still low in the first cycle after the ports open");
        // Requests kept through a short reset are performed from here on, like
        // one accepted now, so the 64-cycle bound runs from this cycle.
        if (phase == PH_RESET) foreach (dout[i]) dout[i].due_cycle = cyc;
        if (rsp_ready_mode == 3) rsp_ready_mode = 0;
        accepted_at_open = 0;
        phase = PH_RUN;
        restart_core_checks();
        last_flag = o_flag;
        note("ports open");
      end

      if (phase == PH_RUN) begin
        check_core_run(o_stall, o_fv, o_flag);
        stall_at[cyc] = o_stall;
        if (o_stall) cnt_stalls++;
        if (scan_out !== 20'd0) fail("scan_out not zero in functional mode");
      end

      // response channel, ignored until the ports first open
      case (rsp_ready_mode)
        0: dma_rsp_ready = 1'b1;
        1, 3: dma_rsp_ready = 1'b0;
        default: dma_rsp_ready = (rand32() % 4) != 0;
      endcase
      if (phase == PH_RESET && rsp_ready_at >= 0 && cyc == rst_cycle + rsp_ready_at) dma_rsp_ready = 1'b1;
      if (!dma_rsp_ready) foreach (dout[i]) dout[i].ready_low = 1;
      if (open_cycle <= cyc || phase == PH_RESET) begin
        // a response left waiting holds until taken or cleared
        if (rsp_waiting && !(port_cleared && cyc == rst_cycle + PORT_CLEARED_FROM) &&
            (o_rsp_valid !== 1'b1 || o_rsp_error !== rsp_waiting_error || o_rsp_rdata !== rsp_waiting_rdata))
          fail($sformatf("DMA response changed before it was taken: valid %0d error %0d data %016x, was error %0d data %016x",
                         o_rsp_valid, o_rsp_error, o_rsp_rdata, rsp_waiting_error, rsp_waiting_rdata));
        if (o_rsp_valid === 1'b1 && dout.size() == 0) begin
          if (!stray_rsp) fail($sformatf("DMA response (error %0d, data %016x) with no request outstanding", o_rsp_error, o_rsp_rdata));
          stray_rsp = 1;
        end else if (o_rsp_valid === 1'b1) begin
          stray_rsp = 0;
          dout[0].shown = 1;
          dout[0].shown_error = o_rsp_error;
          if (dma_rsp_ready) check_response(o_rsp_error, o_rsp_rdata);
        end else begin
          stray_rsp = 0;
        end
        rsp_waiting = o_rsp_valid === 1'b1 && !dma_rsp_ready;
        rsp_waiting_error = o_rsp_error;
        rsp_waiting_rdata = o_rsp_rdata;
        if (dout.size() > 0 && !dout[0].ready_low && (!dout[0].reset_hit || phase == PH_RUN) &&
            cyc - dout[0].due_cycle > 64) begin
          if (dout[0].reset_hit) fail($sformatf("DMA request %03x not answered within 64 cycles of the ports opening", dout[0].r.addr));
          else fail($sformatf("DMA request %03x not answered within 64 cycles", dout[0].r.addr));
          dout[0].ready_low = 1;
        end
      end else begin
        rsp_waiting = 0;
        stray_rsp = 0;
      end

      // bundle for this cycle
      acc = 0;
      entry = '{valid: 0, idx: -1, kw: 0, kr: 0};
      if (bq.size() > 0 && bq[0].gap) begin
        void'(bq.pop_front());
        drive_idle_bundle();
      end else if (bq.size() > 0) begin
        item = bq[0];
        bundle_valid = 1'b1;
        bundle_alu = item.b.alu;
        bundle_mac = item.b.mac;
        bundle_lsu = item.b.lsu;
        bundle_coef = item.b.coef;
        if (present_since < 0) present_since = cyc;
        if (!o_stall) begin
          void'(bq.pop_front());
          acc = 1;
          entry.valid = 1;
          entry.idx = model.accept(item.b);
          entry.kw = bundle_kw(item.b);
          entry.kr = bundle_kr(item.b);
          acc_cycle[entry.idx] = cyc;
          pres_cycle[entry.idx] = present_since;
          present_since = -1;
          cnt_bundles++;
        end
      end else begin
        drive_idle_bundle();
      end

      // DMA request for this cycle
      esc_ok = dout.size() > 0;
      if (dq.size() > 0 && dma_held > 0) begin
        dma_held--;
        drive_idle_dma();
      end else if (dq.size() > 0 && rst_on_write && rst_write_offset < 0 && dq[0].write && o_ready) begin
        rst_on_write = 0;
        rst_request = 1;
        dma_held = -rst_write_offset - 1;
        drive_idle_dma();
      end else if (dq.size() > 0) begin
        dma_req_valid = 1'b1;
        dma_req_write = dq[0].write;
        dma_req_addr = dq[0].addr;
        dma_req_wdata = dq[0].wdata;
        if (o_ready) begin
          e.r = dq.pop_front();
          e.acc_cycle = cyc;
          e.due_cycle = cyc;
          e.ready_low = !dma_rsp_ready;
          e.reset_hit = (phase == PH_RESET);
          e.shown = 0;
          e.shown_error = 0;
          dout.push_back(e);
          if (cyc == open_cycle) accepted_at_open = 1;
          esc_ok = 1;
          if (rst_on_dma_accept) begin
            rst_on_dma_accept = 0;
            rst_request = 1;
          end
          if (rst_on_write && e.r.write) begin
            rst_on_write = 0;
            rst_countdown = rst_write_offset;
          end
        end
      end else begin
        drive_idle_dma();
      end
      if (rst_countdown == 0) rst_request = 1;
      if (rst_countdown >= 0) rst_countdown--;

      // core reset edges, applied in the middle of the cycle
      if (rst_request) begin
        rst_request = 0;
        rst_n = 1'b0;
        rst_cycle = cyc;
        rel_cycle = 1 << 30;
        open_cycle = 1 << 30;
        phase = PH_RESET;
        port_cleared = 0;
        dma_dropped.delete();
        if (rst_hold > 0) rel_at = cyc + rst_hold;
        rst_hold = 0;
        foreach (dout[i]) dout[i].reset_hit = 1;
        begin
          string at_fall;
          at_fall = "";
          if (acc) at_fall = {at_fall, ", a bundle accepted in the same cycle"};
          if (dout.size() > 0 && dout[dout.size()-1].acc_cycle == cyc) at_fall = {at_fall, ", a DMA request accepted in the same cycle"};
          note($sformatf("rst_n asserted, %0d DMA requests outstanding%s", dout.size(), at_fall));
        end
      end
      if (rel_request || cyc == rel_at) begin
        rel_request = 0;
        rel_at = -1;
        rst_n = 1'b1;
        rel_cycle = cyc;
        open_cycle = cyc + OPEN_FROM;
        if (phase == PH_RESET) note($sformatf("rst_n released after %0d cycles", cyc - rst_cycle));
        else note("rst_n released");
      end

      p_stall = o_stall;
      p_fv = o_fv;
      p_acc = acc;
      p_entry = entry;
      p_esc_ok = esc_ok;
      have_prev = (phase == PH_RUN);
    end
  end

  // Stimulus helpers

  task automatic send(bundle_t b);
    bundle_item_t it;
    it.gap = 0;
    it.b = b;
    bq.push_back(it);
  endtask

  task automatic gap(int n);
    bundle_item_t it;
    it.gap = 1;
    it.b = '0;
    repeat (n) bq.push_back(it);
  endtask

  task automatic cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_bundles();
    while (bq.size() > 0) @(negedge clk);
  endtask

  // Push NOPs so that every bundle sent so far has finished every write
  task automatic flush(int n = 10);
    repeat (n) send(nop_bundle());
    wait_bundles();
    cycles(12);
  endtask

  task automatic dma_write(logic [10:0] addr, logic [63:0] data);
    dma_req_t r;
    r.write = 1;
    r.addr = addr;
    r.wdata = data;
    dq.push_back(r);
  endtask

  task automatic dma_read(logic [10:0] addr);
    dma_req_t r;
    r.write = 0;
    r.addr = addr;
    r.wdata = '0;
    dq.push_back(r);
  endtask

  task automatic dma_wait();
    int start;
    start = cyc;
    while (dq.size() > 0 || dout.size() > 0) begin
      @(negedge clk);
      if (cyc - start > 20000) begin
        fail("DMA traffic did not drain");
        return;
      end
    end
  endtask

  function automatic logic [10:0] cluster_addr(int c, int row);
    return {1'b0, 2'(c), 8'(row)};
  endfunction

  function automatic logic [10:0] coef_addr(int bank, int row, int half);
    return {1'b1, 1'(bank), 8'(row), 1'(half)};
  endfunction

  // Random data into cluster memory rows and coefficient rows
  task automatic init_memory(int row_lo, int row_hi);
    for (int row = row_lo; row <= row_hi; row++)
      for (int c = 0; c < 4; c++)
        dma_write(cluster_addr(c, row), {rand32(), rand32()});
  endtask

  task automatic init_coef(int row_lo, int row_hi);
    for (int row = row_lo; row <= row_hi; row++)
      for (int k = 0; k < 2; k++) begin
        dma_write(coef_addr(k, row, 0), {rand32(), rand32()});
        dma_write(coef_addr(k, row, 1), {rand32(), rand32()});
      end
  endtask

  // Bank A by MOVI and LUI, bank B by RGET from the next cluster, and the
  // accumulators cleared
  task automatic init_registers();
    bundle_t b;
    for (int r = 0; r < BANK_REGS; r++) begin
      b = nop_bundle();
      for (int c = 0; c < 4; c++) begin
        set_alu(b, c, alu_slot(ALU_MOVI, r, 0, 0, int'(rand32())));
        if (r == 0) set_mac(b, c, mac_slot(MAC_CLR));
      end
      send(b);
    end
    for (int r = 0; r < BANK_REGS; r++) begin
      b = nop_bundle();
      for (int c = 0; c < 4; c++) set_alu(b, c, alu_slot(ALU_LUI, r, r, 0, int'(rand32())));
      send(b);
    end
    for (int r = 0; r < BANK_REGS; r++) begin
      b = nop_bundle();
      for (int c = 0; c < 4; c++)
        set_lsu(b, c, lsu_slot(LSU_RGET, r, 0, (r + 5) % BANK_REGS, 0, (c + 1) % 4));
      send(b);
    end
  endtask

  // One bank-A register of every cluster set to a chosen value
  task automatic set_reg_a(int r, logic [31:0] v0, logic [31:0] v1, logic [31:0] v2, logic [31:0] v3);
    bundle_t b;
    logic [31:0] v[4];
    v = '{v0, v1, v2, v3};
    b = nop_bundle();
    for (int c = 0; c < 4; c++) set_alu(b, c, alu_slot(ALU_MOVI, r, 0, 0, int'(v[c][15:0])));
    send(b);
    b = nop_bundle();
    for (int c = 0; c < 4; c++) set_alu(b, c, alu_slot(ALU_LUI, r, r, 0, int'(v[c][31:16])));
    send(b);
  endtask

  // Read back every core-written row of every cluster and compare
  task automatic check_memory();
    int rows;
    rows = 0;
    for (int c = 0; c < 4; c++)
      for (int row = 0; row < 256; row++)
        if (model.dmem_dirty[c][2*row] || model.dmem_dirty[c][2*row+1]) begin
          dma_read(cluster_addr(c, row));
          model.dmem_dirty[c][2*row] = 0;
          model.dmem_dirty[c][2*row+1] = 0;
          rows++;
        end
    dma_wait();
    note($sformatf("memory check read %0d rows", rows));
  endtask

  // Store every register and the accumulators at the top of each data
  // memory and read them back
  localparam int DUMP_WORD = (MEM_WORDS - NUM_REGS - 2) & ~1;

  task automatic check_registers();
    bundle_t b;
    flush();
    for (int r = 0; r < NUM_REGS; r++) begin
      b = nop_bundle();
      for (int c = 0; c < 4; c++) set_lsu(b, c, lsu_slot(LSU_ST, 0, 63, r, DUMP_WORD + r));
      send(b);
    end
    b = nop_bundle();
    for (int c = 0; c < 4; c++) set_mac(b, c, mac_slot(MAC_NOP, 1, 0));
    send(b);
    repeat (2) send(nop_bundle());
    b = nop_bundle();
    for (int c = 0; c < 4; c++) set_lsu(b, c, lsu_slot(LSU_ST, 0, 63, BANK_REGS, DUMP_WORD + NUM_REGS));
    send(b);
    flush();
    check_memory();
  endtask

  // APB master, in the pclk domain

  int apb_limit;

  task automatic apb_xfer(bit write, logic [11:0] addr, logic [31:0] wdata,
                          output logic [31:0] rdata, output bit err, output int access_cycles);
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = addr;
    pwdata = wdata;
    @(negedge pclk);
    penable = 1'b1;
    access_cycles = 1;
    while (pready !== 1'b1) begin
      @(negedge pclk);
      access_cycles++;
      if (access_cycles > 40) begin
        fail($sformatf("APB access to %03x hangs", addr));
        break;
      end
    end
    rdata = prdata;
    err = pslverr;
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = 12'(rand32());
    pwdata = rand32();
  endtask

  // Access with the bound on wait states checked
  task automatic apb_access(bit write, logic [11:0] addr, logic [31:0] wdata,
                            output logic [31:0] rdata, output bit err);
    int n;
    apb_xfer(write, addr, wdata, rdata, err, n);
    if (apb_kind(addr) == APB_PCLK && n != 1)
      fail($sformatf("APB access to pclk register %03x took %0d access cycles", addr, n));
    if (n > apb_limit)
      fail($sformatf("APB access to %03x took %0d access cycles, bound %0d", addr, n, apb_limit));
    if (err && rdata !== 32'd0) fail($sformatf("APB error response from %03x with data %08x", addr, rdata));
  endtask

  task automatic apb_expect(logic [11:0] addr, logic [31:0] expect_data, bit expect_err = 0);
    logic [31:0] d;
    bit err;
    apb_access(0, addr, 0, d, err);
    if (err !== expect_err || d !== expect_data)
      fail($sformatf("APB read %03x gave %08x error %0d, expected %08x error %0d", addr, d, err,
                     expect_data, expect_err));
  endtask

  task automatic apb_write(logic [11:0] addr, logic [31:0] data, bit expect_err = 0);
    logic [31:0] d;
    bit err;
    apb_access(1, addr, data, d, err);
    if (err !== expect_err) fail($sformatf("APB write %03x error %0d, expected %0d", addr, err, expect_err));
  endtask

  // Power-up and the end of a run

  task automatic power_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    dma_rsp_ready = 1'b1;
    drive_idle_bundle();
    drive_idle_dma();
    rst_cycle = 1;
    repeat (4) @(negedge pclk);
    presetn = 1'b1;
    // the APB logic leaves reset four pclk edges after presetn rises, and a
    // setup phase sampled at any of them is lost
    repeat (4) @(negedge pclk);
    while (cyc < 24) @(negedge clk);
    rel_request = 1;
    while (phase != PH_RUN) @(negedge clk);
  endtask

  // Counters enabled over the whole run, unless the test resets the core or
  // uses CTRL itself
  bit run_counted;
  picrite_counts_t run_start;

  // Core-domain registers answer with an error until the pclk side no
  // longer sees the core reset
  task automatic wait_status_clear();
    logic [31:0] d;
    bit err;
    for (int n = 0; n < 20; n++) begin
      apb_access(0, APB_STATUS_ADDR, 0, d, err);
      if (d[0] == 1'b0) return;
    end
    fail("STATUS still shows the core reset 20 reads after release");
  endtask

  task automatic start_run_counters();
    wait_status_clear();
    apb_write(APB_CTRL_ADDR, 32'h3);
    run_start = snapshot();
    run_counted = 1;
  endtask

  task automatic check_run_counters();
    picrite_counts_t now;
    logic [31:0] d;
    bit err;
    cycles(20);
    now = snapshot();
    apb_expect(APB_CTRL_ADDR, 32'h1);
    apb_expect(APB_BUNDLES_ADDR, 32'(now.bundles - run_start.bundles));
    apb_expect(APB_STALLS_ADDR, 32'(now.stalls - run_start.stalls));
    apb_expect(APB_DMABEATS_ADDR, 32'(now.beats - run_start.beats));
    // advances withheld while B0 is empty cannot be seen at the ports
    apb_access(0, APB_FREEZES_ADDR, 0, d, err);
    if (err || (timing.esc_cycles == 0 ? d != 32'(now.freezes - run_start.freezes)
                                        : int'(d) < now.freezes - run_start.freezes))
      fail($sformatf("FREEZES read %0d, %0d freeze cycles seen", d, now.freezes - run_start.freezes));
    note($sformatf("counters: %0d bundles, %0d stall cycles, %0d freeze cycles, %0d DMA beats",
                   now.bundles - run_start.bundles, now.stalls - run_start.stalls,
                   now.freezes - run_start.freezes, now.beats - run_start.beats));
  endtask

  task automatic finish_run();
    flush();
    check_registers();
    dma_wait();
    if (run_counted) check_run_counters();
    apb_expect(APB_ID_ADDR, APB_ID);
    apb_expect(APB_STATUS_ADDR, 32'h0);
    cycles(10);
    if (model.unknown_stores != 0) note($sformatf("%0d stores with an unknown address", model.unknown_stores));
    note($sformatf("compared %0d flag bits (%0d unknown to the model), %0d DMA read halves (%0d unknown)",
                   flag_bits_checked, flag_bits_unknown, dma_halves_checked, dma_halves_unknown));
    note($sformatf("%0d bundles accepted, %0d DMA responses (%0d errors), %0d freeze cycles, %0d withheld advances",
                   timing.accepted, resp_count, dma_error_responses, timing.freeze_cycles, timing.esc_cycles));
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  endtask

  // Shared stimulus

  // Index that the next bundle sent will get
  function automatic int next_send_index();
    int n;
    n = model.next_index;
    foreach (bq[i]) if (!bq[i].gap) n++;
    return n;
  endfunction

  localparam int WORKLOAD_OPS[16] = '{ALU_ADD, ALU_SUB, ALU_XOR, ALU_AND, ALU_OR, ALU_SLL,
                                      ALU_SRL, ALU_SRA, ALU_MIN, ALU_MAX, ALU_SLT, ALU_SEQ,
                                      ALU_ADDI, ALU_LUI, ALU_ADD, ALU_XOR};

  // Filter-like bundle with all twelve slots busy and no conflict. Loads and
  // coefficient reads alternate between the two SRAMs of each kind, so DMA
  // always finds a free cycle. With same_bank set, every bundle uses bank 0
  // of the data memory and coefficient bank 0, which starves DMA.
  //   bank A: r0-r7 ALU chain, r8-r11 remote write targets
  //   bank B: indices 0-7 loaded, 8-11 MAC results
  function automatic bundle_t workload_bundle(int i, bit same_bank = 0);
    bundle_t b;
    int rd, ra, rb, rcl;
    bit rem;
    b = nop_bundle();
    for (int c = 0; c < 4; c++) begin
      rem = (i % 4 == 3);
      rd = rem ? 8 + (i / 4) % 4 : i % 8;
      ra = (i + 7) % 8;
      rb = BANK_REGS + (i + 3) % 8;
      rcl = (c + 1 + (i / 4) % 3) % 4;
      set_alu(b, c, alu_slot(WORKLOAD_OPS[(i + 3 * c) % 16], rd, ra, rb, (i * 37 + c * 11) & 16'hffff, rem, rcl));
      set_mac(b, c, mac_slot((i % 16 == 0) ? MAC_MULC : MAC_MACC, i % 16 == 15, 8 + (i / 16) % 4,
                             BANK_REGS + (i + 6) % 8, 0, i % 8, (i + 3) % 8));
      if (i % 8 == 7)
        set_lsu(b, c, lsu_slot(LSU_ST, 0, 63, (i + 7) % 8, (same_bank ? 128 : 129) + 2 * ((i / 8) % 64)));
      else
        set_lsu(b, c, lsu_slot(LSU_LD, i % 8, 63, 0, same_bank ? (2 * i) % 64 : i % 64));
    end
    b.coef = coef_field(1, same_bank ? 0 : i % 2, (i / 2) % 16);
    return b;
  endfunction

  // DMA rows used while the core runs: cluster rows 128 to 255 (words 256 to
  // 511) and coefficient rows 128 to 255, which the core never touches then
  bit dma_rows_written[4][256];
  bit dma_coef_written[2][256];
  bit dma_traffic_stop;

  task automatic dma_random_request();
    int kind, c, row, k;
    kind = rand_range(0, 99);
    c = rand_range(0, 3);
    row = rand_range(128, 255);
    k = rand_range(0, 1);
    if (kind < 35) begin
      dma_write(cluster_addr(c, row), {rand32(), rand32()});
      dma_rows_written[c][row] = 1;
    end else if (kind < 65) begin
      // read back a row written earlier, or write one if none is found
      for (int t = 0; t < 16 && !dma_rows_written[c][row]; t++) row = rand_range(128, 255);
      if (dma_rows_written[c][row]) begin
        dma_read(cluster_addr(c, row));
      end else begin
        dma_write(cluster_addr(c, row), {rand32(), rand32()});
        dma_rows_written[c][row] = 1;
      end
    end else if (kind < 80) begin
      dma_write(coef_addr(k, row, 0), {rand32(), rand32()});
      dma_write(coef_addr(k, row, 1), {rand32(), rand32()});
      dma_coef_written[k][row] = 1;
    end else begin
      dma_read(coef_addr(k, rand_range(0, 1) ? rand_range(0, 15) : row, rand_range(0, 1)));
    end
  endtask

  // Background DMA traffic, one request every few cycles, until stopped
  task automatic dma_background(int min_gap, int max_gap);
    while (!dma_traffic_stop) begin
      cycles(rand_range(min_gap, max_gap));
      if (dq.size() < 2 && !dma_traffic_stop) dma_random_request();
    end
  endtask

  // Read back every DMA-written row of the DMA region
  task automatic check_dma_rows();
    int n;
    n = 0;
    for (int c = 0; c < 4; c++)
      for (int row = 0; row < 256; row++)
        if (dma_rows_written[c][row]) begin
          dma_read(cluster_addr(c, row));
          n++;
        end
    for (int k = 0; k < 2; k++)
      for (int row = 0; row < 256; row++)
        if (dma_coef_written[k][row]) begin
          dma_read(coef_addr(k, row, 0));
          dma_read(coef_addr(k, row, 1));
          n += 2;
        end
    dma_wait();
    note($sformatf("DMA region read back, %0d beats", n));
  endtask

  task automatic standard_init();
    init_memory(0, 31);
    init_coef(0, 15);
    init_registers();
    dma_wait();
    flush();
  endtask

  // Reader slots of bundle k in cluster d for the registers in regs, and an
  // RGET of one of them from cluster other. Bank A has room for four ALU
  // results (r8-r11) and bank B for four MAC results (indices 8-11), so the
  // ALU and MAC readers cover distances 4p+1 to 4p+4 in pass p. Stores and
  // RGETs read at every distance.
  //   words cap+k: ALU result (d) and RGET result (other)
  //   words cap+12+k: MAC result, words cap+24+k: store data
  function automatic int capture_slot(int k);
    return 8 + (k - 1) % 4;
  endfunction

  function automatic void reader_slots(ref bundle_t b, input int d, input int other,
                                       input int regs[$], input int k, input int cap, input int pass);
    int n;
    n = regs.size();
    if ((k - 1) / 4 == pass) begin
      set_alu(b, d, alu_slot(ALU_SUB, capture_slot(k), regs[k % n], regs[(k + 1) % n]));
      set_mac(b, d, mac_slot(MAC_MUL, 1, capture_slot(k), regs[(k + 1) % n], regs[(k + 2) % n]));
    end
    set_lsu(b, d, lsu_slot(LSU_ST, 0, 63, regs[(k + 2) % n], cap + 24 + k));
    if (k <= 8) set_lsu(b, other, lsu_slot(LSU_RGET, k % 8, 0, regs[k % n], 0, d));
  endfunction

  // Store the reader results of bundles 1 to len
  task automatic capture_readers(int d, int other, int len, int cap, int pass);
    bundle_t b;
    repeat (3) send(nop_bundle());
    for (int k = 1; k <= len; k++) begin
      b = nop_bundle();
      if ((k - 1) / 4 == pass) set_lsu(b, d, lsu_slot(LSU_ST, 0, 63, capture_slot(k), cap + k));
      if (k <= 8) set_lsu(b, other, lsu_slot(LSU_ST, 0, 63, BANK_REGS + k % 8, cap + k));
      send(b);
    end
    for (int k = 4 * pass + 1; k <= len && k <= 4 * pass + 4; k++) begin
      b = nop_bundle();
      set_lsu(b, d, lsu_slot(LSU_ST, 0, 63, BANK_REGS + capture_slot(k), cap + 12 + k));
      send(b);
    end
  endtask

  // workload: sustained traffic, all twelve slots busy, eight MACs

  task automatic test_workload();
    int first, count, window_lo, window_hi, ops, macs, span;
    real ops_rate, macs_rate;
    bundle_t b;
    standard_init();
    count = 2400;
    window_lo = 200;
    window_hi = 2200;
    first = next_send_index();
    ops = 0;
    macs = 0;
    for (int i = 0; i < count; i++) begin
      b = workload_bundle(i);
      send(b);
      if (i >= window_lo && i < window_hi) begin
        ops += bundle_ops(b);
        macs += bundle_macs(b);
      end
    end
    note($sformatf("workload of %0d bundles sent", count));
    dma_traffic_stop = 0;
    fork
      dma_background(6, 14);
    join_none
    while (bq.size() > 100) @(negedge clk);
    dma_traffic_stop = 1;
    wait_bundles();
    dma_wait();
    span = acc_cycle[first + window_hi] - acc_cycle[first + window_lo];
    ops_rate = real'(ops) / real'(span);
    macs_rate = real'(macs) / real'(span);
    note($sformatf("window of %0d bundles in %0d cycles, %0d withheld advances", window_hi - window_lo,
                   span, timing.esc_cycles));
    $display("FIGURE ops_per_cycle %0.3f", ops_rate);
    $display("FIGURE macs_per_cycle %0.3f", macs_rate);
    $display("FIGURE cycles %0d", span);
    if (ops_rate < 12.0) fail($sformatf("sustained rate %0.3f operations per cycle, goal 12", ops_rate));
    if (macs_rate < 8.0) fail($sformatf("sustained rate %0.3f MACs per cycle, goal 8", macs_rate));
    check_dma_rows();
    flush();
    check_memory();
  endtask

  // latency: remote write and RGET, measured from the flags

  // Latencies follow from the first bundle that sees the value and the cycles
  // in which the bundles were presented. A bundle accepted in cycle a is in E
  // in cycle a+4 (the plan's pipeline table), where its operands pass the
  // bypass, so:
  //   remote write: (E cycle of the first consumer) - (producer's ALU result
  //                 register, its E cycle + 1)
  //   RGET:         (E cycle of the first consumer + 1, when bank B holds
  //                 the value) - (cycle the RGET bundle was presented)
  task automatic test_latency();
    logic [31:0] v, w;
    int n, m, first_rw, first_rr, rw_cycles, rr_cycles;
    bundle_t b;
    standard_init();
    v = {4'h1, 28'(rand32())};
    w = v + 32'd1;
    set_reg_a(1, v, v, v, v);
    set_reg_a(2, v, v, v, v);
    set_reg_a(3, w, w, w, w);
    set_reg_a(7, w, w, w, w);
    set_reg_a(5, ~v, ~v, ~v, ~v);
    b = nop_bundle();
    set_lsu(b, 2, lsu_slot(LSU_RGET, 3, 0, 5, 0, 2));
    send(b);
    flush();

    // remote write C0 -> C1.r5, then C1 compares r5 with r2 in every bundle
    n = next_send_index();
    b = nop_bundle();
    set_alu(b, 0, alu_slot(ALU_ADD, 5, 1, 63, 0, 1, 1));
    send(b);
    for (int k = 1; k <= 8; k++) begin
      b = nop_bundle();
      set_alu(b, 1, alu_slot(ALU_SUB, 6, 5, 2));
      send(b);
    end
    flush();

    // RGET C2 bank-B index 3 <- C3.r7, then C2 compares it with r3 in every bundle
    m = next_send_index();
    b = nop_bundle();
    set_lsu(b, 2, lsu_slot(LSU_RGET, 3, 0, 7, 0, 3));
    send(b);
    for (int k = 1; k <= 8; k++) begin
      b = nop_bundle();
      set_alu(b, 2, alu_slot(ALU_SUB, 6, BANK_REGS + 3, 3));
      send(b);
    end
    flush();

    first_rw = -1;
    first_rr = -1;
    for (int k = 1; k <= 8; k++) begin
      if (first_rw < 0 && dut_flags.exists(n + k) && dut_flags[n + k][1] == 1'b0) first_rw = k;
      if (first_rr < 0 && dut_flags.exists(m + k) && dut_flags[m + k][2] == 1'b0) first_rr = k;
    end
    if (first_rw < 0 || first_rr < 0) begin
      fail($sformatf("value never seen (remote write %0d, RGET %0d)", first_rw, first_rr));
      return;
    end
    for (int k = 1; k <= 8; k++)
      if (acc_cycle[n + k] != acc_cycle[n] + k || acc_cycle[m + k] != acc_cycle[m] + k)
        fail("latency bundles were not accepted back to back");
    rw_cycles = (acc_cycle[n + first_rw] + 4) - (acc_cycle[n] + 5);
    rr_cycles = (acc_cycle[m + first_rr] + 5) - pres_cycle[m];
    note($sformatf("remote write first seen by bundle N+%0d, RGET result by N+%0d", first_rw, first_rr));
    $display("FIGURE remote_write_cycles %0d", rw_cycles);
    $display("FIGURE remote_read_cycles %0d", rr_cycles);
    if (rw_cycles > 5) fail($sformatf("remote write latency %0d cycles, bound 5", rw_cycles));
    if (rr_cycles > 8) fail($sformatf("remote read latency %0d cycles, bound 8", rr_cycles));
  endtask

  // bypass: every producer to every operand input at every distance

  localparam int PK_ALU = 0;
  localparam int PK_MAC = 1;
  localparam int PK_LD = 2;
  localparam int PK_RGET = 3;
  localparam int PK_REMOTE = 4;

  task automatic bypass_probe(int kind, int rep, int probe, int pass);
    int d, other, src, first, len, x, cap;
    bit bank_b;
    bundle_t b;
    d = (kind + rep) % 4;
    other = (d + 1) % 4;
    src = (rep == 0) ? (d + 2) % 4 : d;
    case (kind)
      PK_ALU: first = 1;
      PK_LD, PK_RGET: first = 2;
      PK_MAC: first = 3;
      default: first = 4;
    endcase
    len = first + 3;
    bank_b = (kind == PK_MAC || kind == PK_LD || kind == PK_RGET);
    x = bank_b ? BANK_REGS + 4 + rep : 4 + rep;
    cap = 256 + 24 * (probe % 8);
    note($sformatf("bypass probe: producer %0d in C%0d, rep %0d, pass %0d, r%0d", kind, d, rep, pass, x));

    // producer, with a fresh value in every pass
    b = nop_bundle();
    case (kind)
      PK_ALU: set_alu(b, d, alu_slot(ALU_ADDI, x, x, 0, 16'h1357 + probe));
      PK_MAC: set_mac(b, d, mac_slot(MAC_MUL, 1, x - BANK_REGS, 1, 2 + pass));
      PK_LD: set_lsu(b, d, lsu_slot(LSU_LD, x - BANK_REGS, 63, 0, 2 * probe + 1 + 32 * pass));
      PK_RGET: set_lsu(b, d, lsu_slot(LSU_RGET, x - BANK_REGS, 0, pass ? 2 : 9, 0, src));
      default: set_alu(b, src, alu_slot(ALU_ADDI, x, 3, 0, 16'h2468 + probe + pass, 1, d));
    endcase
    send(b);

    // consumers at distances 1 to len: ALU, MAC, store base and data, RGET
    for (int k = 1; k <= len; k++) begin
      b = nop_bundle();
      if ((k - 1) / 4 == pass) begin
        if (rep == 0) begin
          set_alu(b, d, alu_slot(ALU_SUB, capture_slot(k), x, 1));
          set_mac(b, d, mac_slot(MAC_MUL, 1, capture_slot(k), x, 2));
        end else begin
          set_alu(b, d, alu_slot(ALU_SUB, capture_slot(k), 1, x));
          set_mac(b, d, mac_slot(MAC_MUL, 1, capture_slot(k), 2, x));
        end
      end
      set_lsu(b, d, lsu_slot(LSU_ST, 0, x, x, 2 * k));
      set_lsu(b, other, lsu_slot(LSU_RGET, k, 0, x, 0, d));
      send(b);
    end

    // captures
    repeat (3) send(nop_bundle());
    for (int k = 1; k <= len; k++) begin
      b = nop_bundle();
      if ((k - 1) / 4 == pass) set_lsu(b, d, lsu_slot(LSU_ST, 0, 63, capture_slot(k), cap + k));
      set_lsu(b, other, lsu_slot(LSU_ST, 0, 63, BANK_REGS + k, cap + k));
      send(b);
    end
    for (int k = 4 * pass + 1; k <= len && k <= 4 * pass + 4; k++) begin
      b = nop_bundle();
      set_lsu(b, d, lsu_slot(LSU_ST, 0, 63, BANK_REGS + capture_slot(k), cap + 12 + k));
      send(b);
    end
    flush();
    check_memory();
  endtask

  // One ALU slot in every cluster
  task automatic alu_all(int op, int rd, int ra, int rb = 0, int imm = 0);
    bundle_t b;
    b = nop_bundle();
    for (int c = 0; c < 4; c++) set_alu(b, c, alu_slot(op, rd, ra, rb, imm));
    send(b);
  endtask

  // A bank-A register of every cluster by MOVI, and LUI where the upper half
  // is not the sign extension
  task automatic load_all(int r, logic [31:0] v);
    alu_all(ALU_MOVI, r, 0, 0, int'(v[15:0]));
    if (v != {{16{v[15]}}, v[15:0]}) alu_all(ALU_LUI, r, r, 0, int'(v[31:16]));
  endtask

  // Carry chains through the adder and the subtractor of every ALU. Operand x
  // has zeros below the start bit and ones from it up, except a zero at the
  // kill bit; the start word has the start bit alone (none for start -1).
  // The subtractor, given x and ~start, sees a carry generated at the start
  // bit, or entering at its carry input for start -1, propagated up to the
  // kill bit, killed there, and propagate bits above. The adder, given x and
  // start + 1, sees the same, with starts -1 and 0 moved to bits 0 and 1.
  // Since a + (start + 1) = a - ~start, each pair is checked by a flag that
  // is 0 when the two agree:
  //   r1 x, r2 start + 1, r3 ~start
  //   ADD or ADDI into r8, SUB into r9, r8 ^ r9 into r10
  //   SLT of x and ~start into r10, both negative below kill bit 31
  //   MIN or MAX of x and ~start into r11, r11 ^ x into r10
  task automatic carry_chains();
    logic [31:0] start_word, x;
    int patterns;
    patterns = 0;
    for (int start = -1; start <= 30; start++) begin
      note($sformatf("carry chains from bit %0d", start));
      start_word = (start >= 0) ? 32'd1 << start : 32'd0;
      load_all(2, start_word + 1);
      load_all(3, ~start_word);
      for (int kill = start + 1; kill <= 31; kill++) begin
        x = (32'hffff_ffff << ((start >= 0) ? start : 0)) & ~(32'd1 << kill);
        load_all(1, x);
        alu_all(ALU_ADD, 8, 1, 2);
        alu_all(ALU_SUB, 9, 1, 3);
        alu_all(ALU_XOR, 10, 8, 9);
        // the immediate holds start + 1 up to start bit 14
        if (start <= 14) begin
          alu_all(ALU_ADDI, 8, 1, 0, int'(start_word) + 1);
          alu_all(ALU_XOR, 10, 8, 9);
        end
        alu_all(ALU_SLT, 10, 1, 3);
        alu_all((kill % 2) ? ALU_MAX : ALU_MIN, 11, 1, 3);
        alu_all(ALU_XOR, 10, 11, 1);
        patterns++;
      end
    end
    flush();
    note($sformatf("carry chains: %0d start and kill pairs", patterns));
  endtask

  task automatic test_bypass();
    standard_init();
    for (int kind = 0; kind < 5; kind++)
      for (int rep = 0; rep < 2; rep++)
        for (int pass = 0; pass < 2; pass++)
          bypass_probe(kind, rep, 2 * kind + rep, pass);
    carry_chains();
  endtask

  // conflicts: remote-write conflicts with reads at every distance

  typedef struct {
    int at;
    int src;
    int dest;
    int rd;
  } remote_t;

  // Scenario: remote writes in bundles 0 to 2 (from r10 + source), readers in
  // cluster d of regs from bundle 1 to 10, and a local ALU write to d.r5 by
  // bundle 2 if asked
  task automatic conflict_scenario(string name, remote_t writes[$], int d, int regs[$],
                                   bit local_write, bit gaps, int cap);
    bundle_t seq[$];
    bundle_t b;
    int other, len;
    other = (d + 1) % 4;
    len = 10;
    for (int pass = 0; pass < 3; pass++) begin
      note($sformatf("conflict scenario %s, gaps %0d, pass %0d", name, gaps, pass));
      seq.delete();
      for (int k = 0; k <= len; k++) begin
        b = nop_bundle();
        if (k >= 1) reader_slots(b, d, other, regs, k, cap, pass);
        seq.push_back(b);
      end
      foreach (writes[i])
        set_alu(seq[writes[i].at], writes[i].src,
                alu_slot(ALU_ADDI, writes[i].rd, 8 + writes[i].src, 0, 16'h0101 * (i + 1) + 16'h1000 * pass,
                         1, writes[i].dest));
      if (local_write) set_alu(seq[2], d, alu_slot(ALU_MOVI, 5, 0, 0, 16'h7a5c + pass));
      foreach (seq[k]) begin
        send(seq[k]);
        if (gaps) gap(rand_range(0, 3));
      end
      capture_readers(d, other, len, cap, pass);
      flush();
      check_memory();
    end
  endtask

  function automatic remote_t rw(int at, int src, int dest, int rd);
    remote_t r;
    r.at = at;
    r.src = src;
    r.dest = dest;
    r.rd = rd;
    return r;
  endfunction

  task automatic test_conflicts();
    remote_t w[$];
    int regs[$];
    standard_init();
    for (int g = 0; g < 2; g++) begin
      // the review case: N-1 C3->C2.r5, N C0->C2.r3 and C1->C2.r4, N+1 writes r5
      w = '{rw(0, 3, 2, 5), rw(1, 0, 2, 3), rw(1, 1, 2, 4)};
      regs = '{3, 4, 5};
      conflict_scenario("review", w, 2, regs, 1, g, 256);
      // two-way into one register, highest source wins
      w = '{rw(1, 0, 3, 6), rw(1, 1, 3, 6)};
      regs = '{6, 7, 3};
      conflict_scenario("two-way", w, 3, regs, 0, g, 292);
      // three-way, two registers
      w = '{rw(1, 0, 3, 6), rw(1, 1, 3, 7), rw(1, 2, 3, 6)};
      regs = '{6, 7, 4};
      conflict_scenario("three-way", w, 3, regs, 0, g, 328);
      // four-way including the destination itself
      w = '{rw(1, 0, 1, 6), rw(1, 1, 1, 7), rw(1, 2, 1, 6), rw(1, 3, 1, 7)};
      regs = '{6, 7, 5};
      conflict_scenario("four-way", w, 1, regs, 0, g, 364);
      // back-to-back conflicting bundles
      w = '{rw(0, 0, 0, 6), rw(0, 1, 0, 6), rw(0, 2, 0, 7), rw(0, 3, 0, 7),
            rw(1, 0, 0, 7), rw(1, 1, 0, 6), rw(1, 2, 0, 6),
            rw(2, 1, 0, 6), rw(2, 3, 0, 7)};
      regs = '{6, 7, 3};
      conflict_scenario("back-to-back", w, 0, regs, 0, g, 400);
      // two destinations in one bundle
      w = '{rw(1, 0, 2, 6), rw(1, 1, 2, 7), rw(1, 2, 0, 6), rw(1, 3, 0, 7)};
      regs = '{6, 7, 2};
      conflict_scenario("two destinations", w, 2, regs, 0, g, 436);
    end
    conflicts_with_rget();
  endtask

  // A three-way remote write in N and a three-way RGET in N+5 lengthen the
  // same step; the RGETs see the remote writes
  task automatic conflicts_with_rget();
    bundle_t b;
    note("conflict scenario: kw and kr in one step");
    for (int rep = 0; rep < 2; rep++) begin
      b = nop_bundle();
      for (int c = 0; c < 3; c++) set_alu(b, c, alu_slot(ALU_ADDI, 6, 8 + c, 0, 16'h0f0f + c, 1, 3));
      send(b);
      for (int k = 1; k <= 7; k++) begin
        b = nop_bundle();
        if (k == 5 || k == 6)
          for (int c = 0; c < 3; c++) set_lsu(b, c, lsu_slot(LSU_RGET, k, 0, 6, 0, 3));
        send(b);
        if (rep == 1) gap(rand_range(0, 2));
      end
      b = nop_bundle();
      for (int c = 0; c < 4; c++) set_lsu(b, c, lsu_slot(LSU_ST, 0, 63, BANK_REGS + 5, 472 + rep));
      send(b);
      b = nop_bundle();
      for (int c = 0; c < 4; c++) set_lsu(b, c, lsu_slot(LSU_ST, 0, 63, BANK_REGS + 6, 474 + rep));
      send(b);
    end
    flush();
    check_memory();
  endtask

  // rget: RGET conflicts while the owner writes the register

  // Requester sets, owner C2 (the owner itself joins the four-way case)
  task automatic rget_scenario(int nway, int unit, bit gaps, int cap);
    bundle_t seq[$];
    bundle_t b;
    int owner, x, reqs[$];
    owner = 2;
    case (nway)
      2: reqs = '{0, 1};
      3: reqs = '{0, 1, 3};
      default: reqs = '{0, 1, 2, 3};
    endcase
    note($sformatf("rget scenario: %0d-way, owner unit %0d", nway, unit));
    // bank-A r5 written by the ALU, or bank-B index 5 by a load, or r5 remotely
    x = (unit == 1) ? BANK_REGS + 5 : 5;
    for (int k = 0; k < 12; k++) seq.push_back(nop_bundle());
    // owner writes in bundles 2, 3 and 4 (N-2, N-1, N with N = 4)
    for (int k = 2; k <= 4; k++) begin
      case (unit)
        0: set_alu(seq[k], owner, alu_slot(ALU_MOVI, 5, 0, 0, 16'h1100 + 16'h11 * k));
        1: set_lsu(seq[k], owner, lsu_slot(LSU_LD, 5, 63, 0, 2 * k + 1));
        default: set_alu(seq[k - 1], 0, alu_slot(ALU_ADDI, 5, 4, 0, 16'h2200 + k, 1, owner));
      endcase
    end
    if (unit == 1) set_lsu(seq[1], owner, lsu_slot(LSU_LD, 5, 63, 0, 1));
    // conflicting RGETs in N, single ones in N+1 to N+5
    foreach (reqs[i]) begin
      if (reqs[i] == owner && unit == 1) continue;
      set_lsu(seq[4], reqs[i], lsu_slot(LSU_RGET, 1, 0, x, 0, owner));
    end
    for (int j = 1; j <= 5; j++) set_lsu(seq[4 + j], reqs[j % reqs.size()] == owner ? 3 : reqs[j % reqs.size()],
                                         lsu_slot(LSU_RGET, 1 + j, 0, x, 0, owner));
    // readers of the owner's register in the owner's ALU
    for (int k = 5; k < 12; k++) set_alu(seq[k], owner, alu_slot(ALU_SUB, 8 + k % 4, x, 1));
    foreach (seq[k]) begin
      send(seq[k]);
      if (gaps) gap(rand_range(0, 2));
    end
    repeat (2) send(nop_bundle());
    for (int j = 0; j <= 5; j++) begin
      b = nop_bundle();
      for (int c = 0; c < 4; c++) set_lsu(b, c, lsu_slot(LSU_ST, 0, 63, BANK_REGS + 1 + j, cap + j));
      send(b);
    end
    flush();
    check_memory();
  endtask

  // Returns that wait in the return buffer: every cluster RGETs in seven
  // consecutive bundles, held by gaps of hold cycles, by RGET conflicts
  // (group requesters per owner) or by both. An RGET is in the buffer from
  // three cycles after its serve in D until the advance that ends its step
  // in position 5, so steps of five cycles or more, one more for each
  // requester served before it, fill all four entries before the oldest
  // leaves. Seven returns move each requester's write pointer on by three
  // entries, so four trains start it at every entry.
  task automatic rget_train(int group, int hold, int rep, int cap);
    bundle_t b;
    for (int j = 0; j < 7; j++) begin
      b = nop_bundle();
      for (int c = 0; c < 4; c++)
        set_lsu(b, c, lsu_slot(LSU_RGET, j, 0, (j + 3 * rep + c) % 8, 0, (j + c / group) % 4));
      send(b);
      gap(hold);
    end
    repeat (2) send(nop_bundle());
    for (int j = 0; j < 7; j++) begin
      b = nop_bundle();
      for (int c = 0; c < 4; c++) set_lsu(b, c, lsu_slot(LSU_ST, 0, 63, BANK_REGS + j, cap + j));
      send(b);
    end
  endtask

  task automatic rget_trains(int group, int hold);
    note($sformatf("rget: return trains, %0d requesters per owner, gaps of %0d cycles", group, hold));
    for (int rep = 0; rep < 4; rep++) rget_train(group, hold, rep, 432 + 7 * rep);
    flush();
    check_memory();
  endtask

  task automatic rget_return_buffer();
    for (int hold = 1; hold <= 6; hold++) rget_trains(1, hold);
    for (int group = 2; group <= 4; group++) begin
      rget_trains(group, 0);
      rget_trains(group, 6);
    end
  endtask

  task automatic test_rget();
    bundle_t b;
    standard_init();
    for (int unit = 0; unit < 3; unit++)
      for (int nway = 2; nway <= 4; nway++)
        rget_scenario(nway, unit, 0, 256 + 8 * (3 * unit + nway));
    rget_scenario(4, 0, 1, 400);
    rget_scenario(3, 2, 1, 408);

    // four-way RGETs of every owner in back-to-back bundles
    note("rget: back-to-back four-way bundles");
    for (int k = 0; k < 4; k++) begin
      b = nop_bundle();
      for (int c = 0; c < 4; c++) begin
        set_lsu(b, c, lsu_slot(LSU_RGET, 8 + k, 0, (k == 3) ? 40 : 3 + k, 0, k));
        set_alu(b, c, alu_slot(ALU_ADDI, 3 + (k + 1) % 4, 3 + (k + 1) % 4, 0, 16'h0011));
      end
      send(b);
    end
    repeat (2) send(nop_bundle());
    for (int k = 0; k < 4; k++) begin
      b = nop_bundle();
      for (int c = 0; c < 4; c++) set_lsu(b, c, lsu_slot(LSU_ST, 0, 63, BANK_REGS + 8 + k, 420 + k));
      send(b);
    end
    flush();
    check_memory();
    rget_return_buffer();
  endtask

  // dma: every memory during traffic, escalation, the 64-cycle bound and a
  // master that holds dma_rsp_ready low

  task automatic test_dma();
    int accepted_before, accepted_mid, esc_before;
    bundle_t b;
    standard_init();

    // gather register shared by both banks: half 0 to bank 0, half 1 to bank 1
    dma_write(coef_addr(0, 200, 0), 64'h0123_4567_89ab_cdef);
    dma_write(coef_addr(1, 201, 1), 64'hfedc_ba98_7654_3210);
    dma_read(coef_addr(1, 201, 0));
    dma_read(coef_addr(1, 201, 1));
    dma_read(coef_addr(0, 200, 0));
    dma_coef_written[1][201] = 1;
    dma_wait();

    // every bundle on SRAM bank 0 and coefficient bank 0, so DMA escalates
    note("dma: traffic on one SRAM bank");
    esc_before = timing.esc_cycles;
    for (int i = 0; i < 600; i++) send(workload_bundle(i, 1));
    dma_traffic_stop = 0;
    fork
      dma_background(1, 4);
    join_none
    while (bq.size() > 20) @(negedge clk);
    dma_traffic_stop = 1;
    wait_bundles();
    dma_wait();
    note($sformatf("%0d advances withheld for DMA", timing.esc_cycles - esc_before));
    $display("FIGURE dma_withheld_advances %0d", timing.esc_cycles - esc_before);

    // alternating banks, random response acceptance
    note("dma: traffic on alternating banks, dma_rsp_ready random");
    rsp_ready_mode = 2;
    for (int i = 0; i < 400; i++) send(workload_bundle(i));
    dma_traffic_stop = 0;
    fork
      dma_background(1, 3);
    join_none
    while (bq.size() > 20) @(negedge clk);
    dma_traffic_stop = 1;
    wait_bundles();
    dma_wait();
    rsp_ready_mode = 0;

    // responses held back: acceptance must stop, and nothing is lost
    note("dma: dma_rsp_ready held low");
    rsp_ready_mode = 1;
    for (int i = 0; i < 300; i++) send(workload_bundle(i));
    for (int j = 0; j < 24; j++) dma_random_request();
    accepted_before = resp_count + dout.size();
    cycles(120);
    accepted_mid = resp_count + dout.size();
    cycles(80);
    if (resp_count + dout.size() != accepted_mid)
      fail("DMA requests still accepted 120 cycles after dma_rsp_ready went low");
    if (accepted_mid - accepted_before >= 24)
      fail("every DMA request accepted while dma_rsp_ready was low");
    note($sformatf("%0d requests accepted while dma_rsp_ready was low", accepted_mid - accepted_before));
    rsp_ready_mode = 0;
    wait_bundles();
    dma_wait();
    check_dma_rows();
    flush();
    check_memory();
  endtask

  // core_reset: rst_n alone in mid-traffic

  task automatic core_reset_cycle(int offset, int hold);
    bundle_t b;
    int open_expected;
    // traffic with DMA reads and writes in flight
    for (int i = 0; i < 120; i++) send(workload_bundle(i));
    dma_traffic_stop = 0;
    fork
      dma_background(1, 3);
    join_none
    while (bq.size() > 60 + offset) @(negedge clk);
    while (dout.size() == 0) @(negedge clk);
    // the offset-7 case asserts rst_n in the cycle that accepts a DMA request
    if (offset == 7) rst_on_dma_accept = 1;
    else rst_request = 1;
    while (phase != PH_RESET) @(negedge clk);
    dma_traffic_stop = 1;
    bq.delete();
    dq.delete();
    // the first bundle and DMA access wait at the closed ports
    while (cyc < rst_cycle + CLOSED_FROM) @(negedge clk);
    b = nop_bundle();
    for (int c = 0; c < 4; c++) set_alu(b, c, alu_slot(ALU_MOVI, 0, 0, 0, 16'h1000 * c + offset));
    send(b);
    dma_read(cluster_addr(offset % 4, offset % 32));
    cycles(hold);
    rel_request = 1;
    while (phase != PH_RUN) @(negedge clk);
    @(negedge clk);
    if (!acc_cycle.exists(0) || acc_cycle[0] != open_cycle)
      fail("bundle presented in the first open cycle was not accepted");
    if (dout.size() != 1 || dout[0].acc_cycle != open_cycle)
      fail("DMA request presented in the first open cycle was not accepted");
    dma_wait();
    init_registers();
    flush();
  endtask

  // Reset while every position holds stores, then rewrite their words by DMA
  // before any bundle moves, so that a store left over from before the reset
  // would show in the read-back
  task automatic core_reset_stores();
    bundle_t b;
    note("core reset with stores in flight");
    for (int i = 0; i < 40; i++) begin
      b = nop_bundle();
      for (int c = 0; c < 4; c++) begin
        set_lsu(b, c, lsu_slot(LSU_ST, 0, 63, (i + c) % BANK_REGS, 300 + i));
        set_alu(b, c, alu_slot(ALU_ADDI, i % 8, (i + 7) % 8, 0, i));
      end
      send(b);
    end
    while (bq.size() > 20) @(negedge clk);
    rst_request = 1;
    while (phase != PH_RESET) @(negedge clk);
    bq.delete();
    cycles(24);
    rel_request = 1;
    while (phase != PH_RUN) @(negedge clk);
    for (int row = 150; row < 170; row++)
      for (int c = 0; c < 4; c++) dma_write(cluster_addr(c, row), {rand32(), rand32()});
    dma_wait();
    // one bundle, then an empty input buffer for a while
    send(nop_bundle());
    cycles(12);
    flush();
    for (int row = 150; row < 170; row++)
      for (int c = 0; c < 4; c++) dma_read(cluster_addr(c, row));
    dma_wait();
    init_registers();
    flush();
  endtask

  task automatic test_core_reset();
    standard_init();
    core_reset_stores();
    core_reset_cycle(0, 30);
    core_reset_cycle(7, 20);
    rsp_ready_mode = 2;
    core_reset_cycle(13, 40);
    rsp_ready_mode = 0;
    for (int i = 0; i < 200; i++) send(workload_bundle(i));
    wait_bundles();
    flush();
    check_memory();
  endtask

  // dma_reset: DMA writes around a core reset

  // rst_n falls from two cycles before to twenty cycles after the write under
  // test is accepted. Holds of 9 and 13 cycles end the reset before the port
  // clear and holds of 21 and 27 take it. Holds of 1 to 3 cycles end it while
  // the beat in flight and the requests behind it may still be unanswered.
  localparam int RESET_OFFSET_FIRST = -2;
  localparam int RESET_OFFSET_LAST = 20;
  localparam int RESET_HOLDS[4] = '{9, 21, 13, 27};
  localparam int SHORT_HOLDS[3] = '{1, 2, 3};

  // Cluster rows and coefficient words: the port clear points' writes, the
  // stream's read, the reads ahead of the write and the swept beats
  localparam int CLEAR_ROW = 64;
  localparam int STREAM_ROW = 96;
  localparam int AHEAD_ROW = 100;
  localparam int SWEEP_ROW = 128;
  localparam int STREAM_LENGTH = 200;

  typedef struct {
    int writes;
    int with_error;
    int after_fall;
    int after_open;
    int dropped;
  } sweep_count_t;

  sweep_count_t sweep_counts[2][2][3];
  int sweep_points[2];
  int sweep_failures[2];

  function automatic string sweep_target(bit coef);
    return coef ? "coefficient half-1 writes" : "cluster beats";
  endfunction

  function automatic string sweep_holds(bit short_hold);
    return short_hold ? "rst_n held 1 to 3 cycles" : "rst_n held 9 to 27 cycles";
  endfunction

  // Traffic: none, a bundle on the write's SRAM in every cycle, and the same
  // with RGET conflicts in other clusters
  localparam int TRAFFIC_NONE = 0;
  localparam int TRAFFIC_BANK = 1;
  localparam int TRAFFIC_FREEZES = 2;

  function automatic string sweep_condition(bit coef, int traffic);
    string stream;
    stream = coef ? "bundles reading the bank" : "bundles loading from bank 0";
    case (traffic)
      TRAFFIC_NONE: return "no bundles";
      TRAFFIC_BANK: return stream;
      default: return {stream, " with RGET conflicts"};
    endcase
  endfunction

  // RGET conflicts in other clusters add freezes that DMA does not cause.
  // After one, B0 can still hold a bundle when the ports close, so the core
  // may use the SRAM while the reset takes hold; a stream without them runs
  // dry at the close and leaves the SRAM free.
  task automatic bank_stream(bit coef, int unit, bit freezes);
    bundle_t b;
    int other;
    other = coef ? 0 : unit;
    for (int i = 0; i < STREAM_LENGTH; i++) begin
      b = nop_bundle();
      if (coef) b.coef = coef_field(1, unit, STREAM_ROW);
      else set_lsu(b, unit, lsu_slot(LSU_LD, 7, 63, 0, 2 * STREAM_ROW));
      if (freezes && i % 3 == 0)
        for (int j = 1; j <= 2; j++) set_lsu(b, (other + j) % 4, lsu_slot(LSU_RGET, 8, 0, 1, 0, (other + 3) % 4));
      send(b);
    end
  endtask

  // Each half of what was read back, against the old and the new data
  function automatic string half_state(logic [63:0] seen, logic [63:0] old_half, logic [63:0] new_half);
    if (seen === new_half) return "new";
    if (seen === old_half) return "old";
    return "neither";
  endfunction

  function automatic string halves_seen(bit coef, logic [127:0] seen, logic [127:0] old_word, logic [127:0] new_word);
    if (coef)
      return $sformatf("bits 63:0 %s, bits 127:64 %s", half_state(seen[63:0], old_word[63:0], new_word[63:0]),
                       half_state(seen[127:64], old_word[127:64], new_word[127:64]));
    return $sformatf("bits 31:0 %s, bits 63:32 %s", half_state(64'(seen[31:0]), 64'(old_word[31:0]), 64'(new_word[31:0])),
                     half_state(64'(seen[63:32]), 64'(old_word[63:32]), 64'(new_word[63:32])));
  endfunction

  function automatic string word_text(bit coef, logic [127:0] word);
    return coef ? $sformatf("%032x", word) : $sformatf("%016x", word[63:0]);
  endfunction

  // Read back a cluster beat, or both halves of a coefficient word
  task automatic read_target(bit coef, int unit, int row, output logic [127:0] word, output bit error);
    int first;
    dma_wait();
    first = dma_seen.size();
    if (coef) begin
      dma_read(coef_addr(unit, row, 0));
      dma_read(coef_addr(unit, row, 1));
    end else begin
      dma_read(cluster_addr(unit, row));
    end
    dma_wait();
    word = coef ? {dma_seen[first + 1].rdata, dma_seen[first].rdata} : {64'd0, dma_seen[first].rdata};
    error = dma_seen[first].error || (coef && dma_seen[first + 1].error);
  endtask

  // Fresh old value, read back
  task automatic fresh_target(bit coef, int unit, int row, logic [127:0] old_word, string where);
    logic [127:0] seen;
    bit error;
    if (coef) begin
      dma_write(coef_addr(unit, row, 0), old_word[63:0]);
      dma_write(coef_addr(unit, row, 1), old_word[127:64]);
    end else begin
      dma_write(cluster_addr(unit, row), old_word[63:0]);
    end
    read_target(coef, unit, row, seen, error);
    if (error || seen !== old_word)
      fail($sformatf("dma_reset: %s read %s error %0d after a write of %s without reset", where,
                     word_text(coef, seen), error, word_text(coef, old_word)));
  endtask

  // Room in the response buffer: the requests accepted while dma_rsp_ready
  // stays low, less the two of the request buffer
  int response_room;

  task automatic measure_response_room();
    int held;
    rsp_ready_mode = 1;
    for (int i = 0; i < 6; i++) dma_read(cluster_addr(i % 4, AHEAD_ROW + i % 3));
    cycles(80);
    held = dout.size();
    response_room = held - 2;
    note($sformatf("dma_reset: %0d requests accepted with dma_rsp_ready low, so room for %0d responses",
                   held, response_room));
    if (dq.size() == 0) fail("dma_reset: every request accepted with dma_rsp_ready low");
    if (response_room < 1) fail("dma_reset: no room for a response with dma_rsp_ready low");
    rsp_ready_mode = 0;
    dma_wait();
  endtask

  // What the target of a write may hold after the reset. A response seen at
  // the port, taken or not, tells by its error flag. A write dropped by the
  // port clear with no response seen was performed only if it had started
  // by E1. The block then held at most response_room responses beyond those
  // taken, counting a beat in flight, so a write further back, or accepted
  // at E1 itself, had not started and must have left the old data.
  typedef enum int { HOLDS_NEW, HOLDS_OLD, HOLDS_EITHER, HOLDS_UNKNOWN } holds_e;

  typedef struct {
    holds_e holds;
    string how;
    int acc_cycle;
    int rsp_cycle;
    bit error;
    bit dropped;
    bit unstarted;
  } write_fate_t;

  function automatic write_fate_t write_fate(logic [10:0] addr, int first, int reset_at);
    write_fate_t f;
    int ahead, taken_by_e1;
    f = '{holds: HOLDS_UNKNOWN, how: "not answered and not dropped", acc_cycle: -1, rsp_cycle: -1, error: 0, dropped: 0,
          unstarted: 0};
    for (int i = first; i < dma_seen.size(); i++)
      if (dma_seen[i].write && dma_seen[i].addr === addr) begin
        f.holds = dma_seen[i].error ? HOLDS_OLD : HOLDS_NEW;
        f.how = dma_seen[i].error ? "answered with an error" : "answered without an error";
        f.acc_cycle = dma_seen[i].acc_cycle;
        f.rsp_cycle = dma_seen[i].rsp_cycle;
        f.error = dma_seen[i].error;
        return f;
      end
    foreach (dma_dropped[i])
      if (dma_dropped[i].r.write && dma_dropped[i].r.addr === addr) begin
        f.dropped = 1;
        f.acc_cycle = dma_dropped[i].acc_cycle;
        if (dma_dropped[i].shown) begin
          f.holds = dma_dropped[i].shown_error ? HOLDS_OLD : HOLDS_NEW;
          f.how = dma_dropped[i].shown_error ? "dropped by the port clear after a response with an error"
                                             : "dropped by the port clear after a response without an error";
          return f;
        end
        ahead = 0;
        taken_by_e1 = 0;
        for (int j = first; j < dma_seen.size(); j++) begin
          if (dma_seen[j].acc_cycle < f.acc_cycle) ahead++;
          if (dma_seen[j].rsp_cycle < reset_at + CLOSED_FROM) taken_by_e1++;
        end
        foreach (dma_dropped[j]) if (dma_dropped[j].acc_cycle < f.acc_cycle) ahead++;
        if (ahead >= taken_by_e1 + response_room || f.acc_cycle >= reset_at + CLOSED_FROM - 1) begin
          f.holds = HOLDS_OLD;
          f.how = "dropped by the port clear before it started";
          f.unstarted = 1;
        end else begin
          f.holds = HOLDS_EITHER;
          f.how = "dropped by the port clear with no response seen";
        end
        return f;
      end
    return f;
  endfunction

  // Read back a write's target and hold it to the write's fate
  task automatic check_target(bit coef, int unit, int row, write_fate_t f, logic [127:0] old_word,
                              logic [127:0] new_word, string setting, output bit failed, output bit read_new);
    logic [127:0] seen;
    bit error, whole;
    read_target(coef, unit, row, seen, error);
    read_new = seen === new_word;
    case (f.holds)
      HOLDS_NEW: whole = seen === new_word;
      HOLDS_OLD: whole = seen === old_word;
      default: whole = seen === new_word || seen === old_word;
    endcase
    failed = error || !whole;
    if (failed)
      fail({$sformatf("dma_reset: %s: write %s, ", setting, f.how),
            $sformatf("read back %s error %0d (%s), old %s, new %s", word_text(coef, seen), error,
                      halves_seen(coef, seen, old_word, new_word), word_text(coef, old_word),
                      word_text(coef, new_word))});
  endtask

  // One point: a fresh old value, the write under test with the reset
  // placed against its acceptance, then the read-back after the ports open.
  // A coefficient write takes bits 63:0 from the gather register, loaded
  // beforehand and performed before the reset.
  task automatic reset_point(bit coef, int traffic, int reads, int offset, int hold, int point, bit short_hold);
    int unit, row, first, reset_at;
    logic [10:0] addr;
    logic [127:0] old_word, new_word;
    bit failed, read_new;
    write_fate_t f;
    string where;

    unit = coef ? point % 2 : point % 4;
    row = SWEEP_ROW + point % 128;
    addr = coef ? coef_addr(unit, row, 1) : cluster_addr(unit, row);
    where = coef ? $sformatf("coefficient bank %0d word %0d", unit, row) : $sformatf("C%0d beat %0d", unit, row);

    // fresh old value
    old_word = {rand32(), rand32(), rand32(), rand32()};
    if (coef) begin
      new_word = old_word ^ {rand32(), rand32() | 32'h1, rand32(), rand32() | 32'h1};
    end else begin
      old_word[127:64] = '0;
      new_word = old_word ^ {64'd0, rand32() | 32'h1, rand32() | 32'h1};
    end
    fresh_target(coef, unit, row, old_word, where);
    if (coef) begin
      dma_write(coef_addr(unit, row, 0), new_word[63:0]);
      dma_wait();
    end

    // core busy on the write's SRAM
    if (traffic != TRAFFIC_NONE) begin
      bank_stream(coef, unit, traffic == TRAFFIC_FREEZES);
      cycles(6);
    end

    // reads ahead, the write and the reset
    first = dma_seen.size();
    rst_write_offset = offset;
    rst_on_write = 1;
    rst_hold = hold;
    for (int i = 0; i < reads; i++)
      dma_read(coef ? coef_addr(unit, AHEAD_ROW + i, i % 2) : cluster_addr(unit, AHEAD_ROW + i));
    dma_write(addr, coef ? new_word[127:64] : new_word[63:0]);
    while (phase != PH_RESET) @(negedge clk);
    reset_at = rst_cycle;
    if (traffic != TRAFFIC_NONE && bq.size() == 0)
      fail($sformatf("dma_reset: bundle stream ended before the core reset (%s)", where));
    bq.delete();
    while (phase != PH_RUN) @(negedge clk);
    dma_wait();

    // the write's response
    f = write_fate(addr, first, reset_at);
    if (f.holds == HOLDS_UNKNOWN) begin
      fail($sformatf("dma_reset: no response to the write of %s, held %0d cycles", where, hold));
      return;
    end

    // whole old or whole new data
    sweep_points[short_hold]++;
    sweep_counts[short_hold][coef][traffic].writes++;
    if (f.error) sweep_counts[short_hold][coef][traffic].with_error++;
    if (f.dropped) sweep_counts[short_hold][coef][traffic].dropped++;
    if (f.rsp_cycle > reset_at) sweep_counts[short_hold][coef][traffic].after_fall++;
    if (f.rsp_cycle >= open_cycle) sweep_counts[short_hold][coef][traffic].after_open++;
    check_target(coef, unit, row, f, old_word, new_word,
                 $sformatf("%s, rst_n %0d cycles after the write was accepted, %0d reads ahead, %s, held %0d cycles",
                           where, reset_at - f.acc_cycle, reads, sweep_condition(coef, traffic), hold), failed, read_new);
    if (failed) sweep_failures[short_hold]++;
  endtask

  task automatic reset_sweep(bit coef, bit short_hold);
    int point, hold;
    point = 0;
    for (int traffic = TRAFFIC_NONE; traffic <= TRAFFIC_FREEZES; traffic++)
      for (int reads = 0; reads <= 3; reads++) begin
        note($sformatf("dma_reset: %s, %s, %s, %0d reads ahead", sweep_target(coef), sweep_condition(coef, traffic),
                       sweep_holds(short_hold), reads));
        for (int offset = RESET_OFFSET_FIRST; offset <= RESET_OFFSET_LAST; offset++) begin
          hold = short_hold ? SHORT_HOLDS[(offset - RESET_OFFSET_FIRST + reads) % 3]
                            : RESET_HOLDS[(offset - RESET_OFFSET_FIRST + reads) % 4];
          reset_point(coef, traffic, reads, offset, hold, point++, short_hold);
        end
      end
  endtask

  // Port clear points: dma_rsp_ready low from before the write until the
  // ports open, a read and one or two more writes queued behind it, and R1
  // from the 13th to the 17th edge after E2. With take set the master takes
  // one response at the 15th edge after E2. The freed entry would let a
  // queued beat start in the cycle before a clear at R2, which must not
  // happen.
  localparam int CLEAR_OFFSETS[7] = '{-2, 0, 2, 4, 7, 10, 14};
  localparam int R1_EDGE_FIRST = 13;
  localparam int R1_EDGE_LAST = 17;

  typedef struct {
    int points;
    int in_reset;
    int after_open;
    int dropped;
    int writes;
    int answered;
    int shown;
    int not_started;
    int unseen;
    int read_new;
  } clear_count_t;

  clear_count_t clear_counts[R1_EDGE_LAST - R1_EDGE_FIRST + 1];
  int clear_points;
  int clear_failures;

  task automatic clear_point(bit coef, int behind, bit take, int r1_edge, int offset, int point);
    int unit, base, writes, first, reset_at, index;
    int rows[3];
    logic [10:0] addr[3];
    logic [127:0] old_word[3], new_word[3];
    logic [63:0] gather;
    write_fate_t fate[3];
    bit failed, point_failed, read_new;
    string target, where, setting;

    unit = coef ? point % 2 : point % 4;
    base = CLEAR_ROW + 3 * (point % 10);
    writes = behind;
    index = r1_edge - R1_EDGE_FIRST;
    target = coef ? $sformatf("coefficient bank %0d words %0d to %0d", unit, base, base + writes - 1)
                  : $sformatf("C%0d beats %0d to %0d", unit, base, base + writes - 1);
    where = $sformatf("%s, rst_n placed %0d cycles after the first write's acceptance, R1 at edge %0d after E2",
                      target, offset, r1_edge);
    if (take) where = {where, ", one response taken at edge 15"};

    // fresh old values; every half-1 write takes the first write's half 0
    gather = {rand32(), rand32()};
    for (int j = 0; j < writes; j++) begin
      rows[j] = base + j;
      addr[j] = coef ? coef_addr(unit, rows[j], 1) : cluster_addr(unit, rows[j]);
      old_word[j] = {rand32(), rand32(), rand32(), rand32()};
      if (coef) begin
        old_word[j][63:0] = gather ^ {rand32() | 32'h1, rand32()};
        new_word[j] = {old_word[j][127:64] ^ {rand32(), rand32() | 32'h1}, gather};
      end else begin
        old_word[j][127:64] = '0;
        new_word[j] = old_word[j] ^ {64'd0, rand32() | 32'h1, rand32() | 32'h1};
      end
      fresh_target(coef, unit, rows[j], old_word[j], target);
    end
    if (coef) begin
      dma_write(coef_addr(unit, rows[0], 0), gather);
      dma_wait();
    end

    // the write, the requests behind it and the reset
    first = dma_seen.size();
    rsp_ready_mode = 3;
    rsp_ready_at = take ? PORT_CLEAR_EDGE - 1 : -1;
    rst_write_offset = offset;
    rst_on_write = 1;
    rst_hold = r1_edge - 1;
    dma_write(addr[0], coef ? new_word[0][127:64] : new_word[0][63:0]);
    dma_read(coef ? coef_addr(unit, AHEAD_ROW + point % 3, point % 2) : cluster_addr(unit, AHEAD_ROW + point % 3));
    for (int j = 1; j < writes; j++) dma_write(addr[j], coef ? new_word[j][127:64] : new_word[j][63:0]);
    while (phase != PH_RESET) @(negedge clk);
    reset_at = rst_cycle;

    // a read waiting at the closed ports
    while (cyc < reset_at + CLOSED_FROM) @(negedge clk);
    dma_read(cluster_addr((unit + 1) % 4, AHEAD_ROW + point % 3));
    while (phase != PH_RUN) @(negedge clk);
    @(negedge clk);
    rsp_ready_at = -1;
    point_failed = 0;
    if (rel_cycle - reset_at + 1 != r1_edge)
      fail($sformatf("dma_reset: rst_n held %0d cycles, so R1 is not at edge %0d after E2", rel_cycle - reset_at, r1_edge));
    if (port_cleared && !accepted_at_open) begin
      fail($sformatf("dma_reset: %s: no request accepted in the first open cycle after the port clear", where));
      point_failed = 1;
    end
    dma_wait();

    // every write held to its fate
    clear_points++;
    clear_counts[index].points++;
    clear_counts[index].dropped += dma_dropped.size();
    for (int i = first; i < dma_seen.size(); i++)
      if (dma_seen[i].acc_cycle < reset_at + CLOSED_FROM) begin
        if (dma_seen[i].rsp_cycle < open_cycle) clear_counts[index].in_reset++;
        else clear_counts[index].after_open++;
      end
    for (int j = 0; j < writes; j++) fate[j] = write_fate(addr[j], first, reset_at);
    for (int j = 0; j < writes; j++) begin
      setting = $sformatf("%s, write %0d of %0d", where, j + 1, writes);
      if (fate[j].holds == HOLDS_UNKNOWN) begin
        fail({"dma_reset: ", setting, ": write not answered and not dropped"});
        point_failed = 1;
        continue;
      end
      check_target(coef, unit, rows[j], fate[j], old_word[j], new_word[j], setting, failed, read_new);
      if (failed) point_failed = 1;
      clear_counts[index].writes++;
      if (!fate[j].dropped) clear_counts[index].answered++;
      else if (fate[j].unstarted) clear_counts[index].not_started++;
      else if (fate[j].holds == HOLDS_EITHER) clear_counts[index].unseen++;
      else clear_counts[index].shown++;
      if (read_new) clear_counts[index].read_new++;
    end
    if (point_failed) clear_failures++;
  endtask

  task automatic clear_sweep();
    int point;
    point = 0;
    for (int coef = 0; coef <= 1; coef++)
      for (int behind = 2; behind <= 3; behind++)
        for (int take = 0; take <= 1; take++) begin
          note($sformatf("dma_reset: port clear, %s, %0d requests behind the write, %0d responses taken at edge 15 after E2",
                         sweep_target(coef), behind, take));
          for (int r1_edge = R1_EDGE_FIRST; r1_edge <= R1_EDGE_LAST; r1_edge++)
            foreach (CLEAR_OFFSETS[i]) clear_point(coef, behind, take, r1_edge, CLEAR_OFFSETS[i], point++);
        end
  endtask

  task automatic test_dma_reset();
    standard_init();
    for (int c = 0; c < 4; c++)
      for (int row = AHEAD_ROW; row < AHEAD_ROW + 3; row++) dma_write(cluster_addr(c, row), {rand32(), rand32()});
    for (int k = 0; k < 2; k++)
      for (int row = AHEAD_ROW; row < AHEAD_ROW + 3; row++) begin
        dma_write(coef_addr(k, row, 0), {rand32(), rand32()});
        dma_write(coef_addr(k, row, 1), {rand32(), rand32()});
      end
    dma_wait();
    measure_response_room();

    // writes with dma_rsp_ready high
    sweep_points = '{0, 0};
    sweep_failures = '{0, 0};
    foreach (sweep_counts[short_hold, coef, traffic]) sweep_counts[short_hold][coef][traffic] = '{default: 0};
    for (int short_hold = 0; short_hold <= 1; short_hold++) begin
      reset_sweep(0, short_hold);
      reset_sweep(1, short_hold);
    end

    // the port clear with dma_rsp_ready low
    clear_points = 0;
    clear_failures = 0;
    foreach (clear_counts[i]) clear_counts[i] = '{default: 0};
    clear_sweep();

    // summary
    foreach (sweep_counts[short_hold, coef, traffic])
      note($sformatf("dma_reset: %s, %s, %s: %0d writes, %0d answered with an error, %0d without, %0d answered after rst_n fell, %0d after the ports opened, %0d dropped by the port clear",
                     sweep_holds(short_hold), sweep_target(coef), sweep_condition(coef, traffic),
                     sweep_counts[short_hold][coef][traffic].writes, sweep_counts[short_hold][coef][traffic].with_error,
                     sweep_counts[short_hold][coef][traffic].writes - sweep_counts[short_hold][coef][traffic].with_error
                       - sweep_counts[short_hold][coef][traffic].dropped,
                     sweep_counts[short_hold][coef][traffic].after_fall, sweep_counts[short_hold][coef][traffic].after_open,
                     sweep_counts[short_hold][coef][traffic].dropped));
    foreach (clear_counts[i])
      note({$sformatf("dma_reset: port clear, R1 at edge %0d after E2: %0d points, %0d responses taken before the ports opened, %0d after, %0d requests dropped; ",
                      R1_EDGE_FIRST + i, clear_counts[i].points, clear_counts[i].in_reset, clear_counts[i].after_open,
                      clear_counts[i].dropped),
            $sformatf("%0d writes: %0d answered, %0d dropped after their response showed, %0d dropped before they started, %0d dropped unseen; %0d read back new, %0d old",
                      clear_counts[i].writes, clear_counts[i].answered, clear_counts[i].shown, clear_counts[i].not_started,
                      clear_counts[i].unseen, clear_counts[i].read_new, clear_counts[i].writes - clear_counts[i].read_new)});
    for (int short_hold = 0; short_hold <= 1; short_hold++)
      note($sformatf("dma_reset: %s: %0d of %0d points failed", sweep_holds(short_hold), sweep_failures[short_hold],
                     sweep_points[short_hold]));
    note($sformatf("dma_reset: port clear: %0d of %0d points failed", clear_failures, clear_points));
    init_registers();
    flush();
  endtask

  // apb: registers, counters, the core reset seen from APB, presetn alone

  // Bundles with conflicts and no DMA, so every count is exact
  task automatic counted_traffic();
    remote_t w[$];
    int regs[$];
    bundle_t b;
    for (int i = 0; i < 100; i++) send(workload_bundle(i));
    for (int k = 0; k < 6; k++) begin
      b = nop_bundle();
      for (int c = 0; c < 4; c++) begin
        set_alu(b, c, alu_slot(ALU_ADD, 6, c, 1, 0, 1, k % 4));
        set_lsu(b, c, lsu_slot(LSU_RGET, 2, 0, 3, 0, (k + 1) % 4));
      end
      send(b);
    end
    repeat (30) send(nop_bundle());
    wait_bundles();
    cycles(20);
  endtask

  task automatic apb_counters_exact();
    picrite_counts_t s0, s1;
    logic [31:0] d;
    bit err;
    apb_write(APB_CTRL_ADDR, 32'h2);
    apb_expect(APB_CTRL_ADDR, 32'h0);
    apb_expect(APB_BUNDLES_ADDR, 32'h0);
    apb_expect(APB_STALLS_ADDR, 32'h0);
    apb_expect(APB_FREEZES_ADDR, 32'h0);
    apb_expect(APB_DMABEATS_ADDR, 32'h0);
    apb_write(APB_CTRL_ADDR, 32'h1);
    apb_expect(APB_CTRL_ADDR, 32'h1);
    s0 = snapshot();
    counted_traffic();
    for (int j = 0; j < 10; j++) dma_read(cluster_addr(j % 4, j));
    dma_wait();
    cycles(20);
    s1 = snapshot();
    apb_write(APB_CTRL_ADDR, 32'h0);
    note($sformatf("counted %0d bundles, %0d stall cycles, %0d freeze cycles, %0d DMA beats",
                   s1.bundles - s0.bundles, s1.stalls - s0.stalls, s1.freezes - s0.freezes, s1.beats - s0.beats));
    apb_expect(APB_BUNDLES_ADDR, 32'(s1.bundles - s0.bundles));
    apb_expect(APB_STALLS_ADDR, 32'(s1.stalls - s0.stalls));
    apb_expect(APB_FREEZES_ADDR, 32'(s1.freezes - s0.freezes));
    apb_expect(APB_DMABEATS_ADDR, 32'(s1.beats - s0.beats));
    // disabled counters hold
    for (int i = 0; i < 20; i++) send(workload_bundle(i));
    wait_bundles();
    apb_expect(APB_BUNDLES_ADDR, 32'(s1.bundles - s0.bundles));
    // clearing while disabled
    apb_write(APB_CTRL_ADDR, 32'h2);
    apb_expect(APB_BUNDLES_ADDR, 32'h0);
    apb_expect(APB_DMABEATS_ADDR, 32'h0);
  endtask

  // Counter reads while they run: each value lies between the counts at the
  // start and the end of its access, and never decreases
  task automatic apb_counters_running();
    picrite_counts_t s0;
    logic [31:0] d, last_bundles, last_beats;
    bit err;
    int lo, hi;
    apb_write(APB_CTRL_ADDR, 32'h3);
    s0 = snapshot();
    for (int i = 0; i < 900; i++) send(workload_bundle(i));
    dma_traffic_stop = 0;
    fork
      dma_background(2, 6);
    join_none
    last_bundles = 0;
    last_beats = 0;
    while (bq.size() > 50) begin
      lo = cnt_bundles - s0.bundles;
      apb_access(0, APB_BUNDLES_ADDR, 0, d, err);
      hi = cnt_bundles - s0.bundles;
      if (err || int'(d) < lo - 2 || int'(d) > hi || d < last_bundles)
        fail($sformatf("BUNDLES read %08x error %0d while the count went from %0d to %0d", d, err, lo, hi));
      last_bundles = d;
      lo = cnt_beats - s0.beats;
      apb_access(0, APB_DMABEATS_ADDR, 0, d, err);
      hi = cnt_beats - s0.beats;
      if (err || int'(d) < lo - 2 || int'(d) > hi || d < last_beats)
        fail($sformatf("DMABEATS read %08x error %0d while the count went from %0d to %0d", d, err, lo, hi));
      last_beats = d;
    end
    dma_traffic_stop = 1;
    wait_bundles();
    dma_wait();
    note($sformatf("BUNDLES last read %0d", last_bundles));
    apb_write(APB_CTRL_ADDR, 32'h0);
  endtask

  // APB accesses while rst_n is held and across its edges
  task automatic apb_core_reset();
    logic [31:0] d;
    bit err;
    int n;
    note("apb: core reset held");
    apb_write(APB_CTRL_ADDR, 32'h1);
    rst_request = 1;
    while (phase != PH_RESET) @(negedge clk);
    repeat (4) @(negedge pclk);
    apb_expect(APB_STATUS_ADDR, 32'h1);
    apb_expect(APB_CTRL_ADDR, 32'h0, 1);
    apb_expect(APB_BUNDLES_ADDR, 32'h0, 1);
    apb_expect(APB_DMABEATS_ADDR, 32'h0, 1);
    apb_write(APB_CTRL_ADDR, 32'h1, 1);
    apb_expect(APB_ID_ADDR, APB_ID);
    apb_expect(APB_SCRATCH_ADDR, 32'h5a5a_0f0f);
    rel_request = 1;
    while (phase != PH_RUN) @(negedge clk);
    repeat (4) @(negedge pclk);
    apb_expect(APB_STATUS_ADDR, 32'h0);
    apb_expect(APB_CTRL_ADDR, 32'h0);
    apb_expect(APB_BUNDLES_ADDR, 32'h0);

    // accesses that start around each edge of rst_n
    for (int delay = 0; delay < 8; delay++) begin
      apb_write(APB_CTRL_ADDR, 32'h1);
      fork
        begin
          apb_xfer(0, APB_CTRL_ADDR, 0, d, err, n);
          if (n > apb_limit) fail($sformatf("CTRL read across the reset edge took %0d access cycles", n));
          if (!(err && d == 0) && !(!err && (d == 32'h1 || d == 32'h0)))
            fail($sformatf("CTRL read across the reset edge gave %08x error %0d", d, err));
        end
        begin
          repeat (delay) @(negedge clk);
          repeat (delay) @(negedge pclk);
          rst_request = 1;
        end
      join
      while (phase != PH_RESET) @(negedge clk);
      cycles(20 + delay);
      fork
        begin
          apb_xfer(0, APB_CTRL_ADDR, 0, d, err, n);
          if (n > apb_limit) fail($sformatf("CTRL read across the reset release took %0d access cycles", n));
          if (!(err && d == 0) && !(!err && d == 32'h0))
            fail($sformatf("CTRL read across the reset release gave %08x error %0d", d, err));
        end
        begin
          repeat (delay) @(negedge clk);
          repeat (delay / 2) @(negedge pclk);
          rel_request = 1;
        end
      join
      while (phase != PH_RUN) @(negedge clk);
      repeat (4) @(negedge pclk);
    end
    apb_expect(APB_CTRL_ADDR, 32'h0);
  endtask

  // presetn alone while the core runs
  task automatic apb_reset_alone();
    note("apb: presetn alone in mid-traffic");
    apb_write(APB_SCRATCH_ADDR, 32'hc3c3_3c3c);
    apb_write(APB_CTRL_ADDR, 32'h1);
    for (int i = 0; i < 300; i++) send(workload_bundle(i));
    cycles(60);
    @(negedge pclk);
    presetn = 1'b0;
    repeat (3) @(negedge pclk);
    presetn = 1'b1;
    // the synchronizer releases after four pclk edges; the setup phase is
    // presented in the first cycle after that
    repeat (3) @(negedge pclk);
    apb_expect(APB_CTRL_ADDR, 32'h1);
    apb_expect(APB_SCRATCH_ADDR, 32'h0);
    apb_expect(APB_ID_ADDR, APB_ID);
    wait_bundles();
    apb_write(APB_CTRL_ADDR, 32'h0);
  endtask

  task automatic test_apb();
    logic [31:0] d;
    bit err;
    standard_init();
    note("apb: register map");
    apb_expect(APB_ID_ADDR, APB_ID);
    apb_expect(12'h003, APB_ID);
    apb_expect(APB_STATUS_ADDR, 32'h0);
    apb_write(APB_SCRATCH_ADDR, 32'h5a5a_0f0f);
    apb_expect(APB_SCRATCH_ADDR, 32'h5a5a_0f0f);
    apb_write(APB_ID_ADDR, 32'h0);
    apb_expect(APB_ID_ADDR, APB_ID);
    apb_write(APB_STATUS_ADDR, 32'hffff_ffff);
    apb_expect(APB_STATUS_ADDR, 32'h0);
    apb_expect(12'h00C, 32'h0, 1);
    apb_expect(12'h024, 32'h0, 1);
    apb_expect(12'h400, 32'h0, 1);
    apb_expect(12'hFFC, 32'h0, 1);
    apb_write(12'h00C, 32'h1234, 1);
    wait_status_clear();
    apb_write(APB_CTRL_ADDR, 32'hffff_fffd);
    apb_expect(APB_CTRL_ADDR, 32'h1);
    apb_write(APB_BUNDLES_ADDR, 32'h1234_5678);
    apb_write(APB_CTRL_ADDR, 32'h0);
    apb_expect(APB_CTRL_ADDR, 32'h0);
    apb_counters_exact();
    apb_counters_running();
    apb_core_reset();
    init_registers();
    flush();
    apb_reset_alone();
  endtask

  // review: operands held by remote-write freezes, SRAM outputs held by
  // freezes, drains by NOP bundles, and write and RGET freezes in one step

  int review_errors;

  task automatic review_begin(string name);
    review_errors = errors;
    note({"review: ", name});
  endtask

  task automatic review_end(string name);
    if (errors == review_errors) note($sformatf("review: %s passed", name));
    else note($sformatf("review: %s FAILED, %0d mismatches", name, errors - review_errors));
  endtask

  typedef struct {
    int c;
    int word;
    logic [31:0] value;
    string what;
  } word_check_t;

  word_check_t word_checks[$];

  task automatic expect_word(int c, int word, logic [31:0] value, string what);
    word_checks.push_back('{c: c, word: word, value: value, what: what});
  endtask

  // Read back every expected word by DMA, with the core idle
  task automatic check_words();
    int first, wrong;
    logic [31:0] got;
    dma_seen_t r;
    dma_wait();
    first = dma_seen.size();
    foreach (word_checks[i]) dma_read(cluster_addr(word_checks[i].c, word_checks[i].word / 2));
    dma_wait();
    wrong = 0;
    foreach (word_checks[i]) begin
      r = dma_seen[first + i];
      got = (word_checks[i].word % 2) ? r.rdata[63:32] : r.rdata[31:0];
      if (r.error || got !== word_checks[i].value) begin
        wrong++;
        fail($sformatf("%s: C%0d word %0d is %08x, expected %08x", word_checks[i].what, word_checks[i].c,
                       word_checks[i].word, got, word_checks[i].value));
      end
    end
    note($sformatf("%0d words read back, %0d wrong", word_checks.size(), wrong));
    word_checks.delete();
  endtask

  // Response to the one DMA read in flight
  task automatic dma_read_now(logic [10:0] addr, output dma_seen_t r);
    int first;
    dma_wait();
    first = dma_seen.size();
    dma_read(addr);
    dma_wait();
    r = dma_seen[first];
  endtask

  // MUL by 0x4000 in both halves leaves each half shifted right by one with
  // its sign kept
  function automatic logic [31:0] mul_4000(logic [31:0] v);
    return {v[31], v[31:17], v[15], v[15:1]};
  endfunction

  // Old values of C2.r1 to r3 and the values that remote writes bring
  function automatic logic [31:0] old_value(int seq, int r);
    return {16'h0bad, 16'h0100 * r[15:0] + seq[15:0]};
  endfunction

  function automatic logic [31:0] new_value(int seq, int r);
    return {16'h8000 + 16'h1000 * r[15:0] + 16'h0111 * seq[15:0], 16'h4000 + 16'h0100 * r[15:0] + 16'h0022 * seq[15:0]};
  endfunction

  // Writer i of bundle N sends its r4 to C2.r(i+1), so C2 sees the writes
  // land in register order. C2.r7 holds the MAC multiplier.
  task automatic remote_setup(int seq, int writers[$]);
    logic [31:0] v[4];
    for (int r = 1; r <= 3; r++) set_reg_a(r, 0, 0, old_value(seq, r), 0);
    v = '{0, 0, 0, 0};
    foreach (writers[i]) v[writers[i]] = new_value(seq, i + 1);
    set_reg_a(4, v[0], v[1], v[2], v[3]);
    set_reg_a(7, 0, 0, 32'h4000_4000, 0);
  endtask

  function automatic void remote_writes(ref bundle_t b, input int writers[$]);
    foreach (writers[i]) set_alu(b, writers[i], alu_slot(ALU_ADDI, i + 1, 4, 0, 0, 1, 2));
  endfunction

  // Case 1: readers of C2.r(reg_read) in N+3 to N+5. N+4 is in E while the
  // writes of N land one a cycle. Each reader adds zero by ALU (into r8 to
  // r10), multiplies by 0x4000 (bank-B indices 0 to 2) and stores the value.
  task automatic held_operand(int seq, int writers[$], int reg_read, bit gaps);
    bundle_t b;
    logic [31:0] v;
    int n, kw, cap;
    kw = writers.size() - 1;
    cap = 256 + 16 * seq;
    note($sformatf("review: case 1, kw %0d, readers of r%0d, gaps %0d", kw, reg_read, gaps));
    remote_setup(seq, writers);

    n = next_send_index();
    for (int k = 0; k <= 5; k++) begin
      b = nop_bundle();
      if (k == 0) remote_writes(b, writers);
      if (k >= 3) begin
        set_alu(b, 2, alu_slot(ALU_ADD, 5 + k, reg_read, 63));
        set_mac(b, 2, mac_slot(MAC_MUL, 1, k - 3, reg_read, 7));
        set_lsu(b, 2, lsu_slot(LSU_ST, 0, 63, reg_read, cap + k));
      end
      send(b);
      if (gaps) gap(1 + k % 3);
    end

    // capture the ALU and MAC results
    repeat (3) send(nop_bundle());
    for (int k = 3; k <= 5; k++) begin
      b = nop_bundle();
      set_lsu(b, 2, lsu_slot(LSU_ST, 0, 63, 5 + k, cap + 5 + k));
      send(b);
      b = nop_bundle();
      set_lsu(b, 2, lsu_slot(LSU_ST, 0, 63, BANK_REGS + k - 3, cap + 8 + k));
      send(b);
    end
    flush();

    // the write is first seen by N+4
    for (int k = 3; k <= 5; k++) begin
      v = (k >= 4) ? new_value(seq, reg_read) : old_value(seq, reg_read);
      expect_word(2, cap + k, v, $sformatf("store data of N+%0d", k));
      expect_word(2, cap + 5 + k, v, $sformatf("ALU result of N+%0d", k));
      expect_word(2, cap + 8 + k, mul_4000(v), $sformatf("MAC result of N+%0d", k));
    end
    check_words();
    if (!gaps && flag_cycle[n + 2] - flag_cycle[n + 1] != 1 + kw)
      fail($sformatf("strobes of N+1 and N+2 in cycles %0d and %0d, expected a step of %0d cycles",
                     flag_cycle[n + 1], flag_cycle[n + 2], 1 + kw));
  endtask

  task automatic review_held_operands();
    int pair[$] = '{0, 1};
    int three[$] = '{0, 1, 3};
    int seq;
    review_begin("case 1, remote writes that land while the reader is held in E");
    seq = 0;
    for (int g = 0; g < 2; g++) begin
      for (int r = 1; r <= 2; r++) held_operand(seq++, pair, r, g);
      for (int r = 1; r <= 3; r++) held_operand(seq++, three, r, g);
    end
    review_end("case 1");
  endtask

  // Case 2 data

  // C1 rows: the load's word, the DMA read's row and the fillers' row
  localparam int LOAD_ROW = 100;
  localparam int DMA_ROW = 101;
  localparam int FILL_ROW = 102;
  localparam logic [63:0] LOAD_DATA = 64'h1357_9bdf_2468_ace0;
  localparam logic [63:0] DMA_DATA = 64'hfedc_ba98_7654_3210;
  localparam logic [63:0] FILL_DATA = 64'h0f0f_0f0f_f0f0_f0f0;

  // Coefficient bank 1 rows: the MAC bundle's word, the DMA read's word and
  // the fillers' word. With 0x4000 in both halves of r5, MULC with lanes 2c
  // and 2c+1 gives cluster c the two lanes shifted right by one.
  localparam int COEF_BANK = 1;
  localparam int COEF_MAC_ROW = 200;
  localparam int COEF_DMA_ROW = 201;
  localparam int COEF_FILL_ROW = 202;
  localparam logic [127:0] COEF_MAC_WORD = 128'h8880_7770_6660_5550_4440_3330_2220_1110;
  localparam logic [127:0] COEF_DMA_WORD = 128'h0123_4567_89ab_cdef_fedc_ba98_7654_3210;
  localparam logic [127:0] COEF_FILL_WORD = 128'h7f01_7e02_7d03_7c04_7b05_7a06_7906_7807;
  localparam logic [31:0] COEF_MAC_RESULT[4] = '{32'h1110_0888, 32'h2220_1998, 32'h3330_2aa8, 32'hc440_3bb8};

  // DMA request offsets from the held bundle, in bundles
  localparam int SWEEP_LO = -11;
  localparam int SWEEP_HI = 2;

  typedef enum int { HOLD_ESCALATION, HOLD_RGET, HOLD_REMOTE, HOLD_MISSING } hold_cause_e;

  function automatic string hold_name(hold_cause_e cause);
    case (cause)
      HOLD_ESCALATION: return "DMA escalation";
      HOLD_RGET: return "RGET conflict";
      HOLD_REMOTE: return "remote-write conflict";
      default: return "missing bundle";
    endcase
  endfunction

  function automatic string hold_logged(hold_cause_e cause);
    case (cause)
      HOLD_ESCALATION: return "escalation";
      HOLD_MISSING: return "missing bundle";
      default: return "conflict";
    endcase
  endfunction

  // Request a DMA read once bundle idx has been accepted
  task automatic dma_read_after(int idx, logic [10:0] addr);
    fork
      begin
        while (!acc_cycle.exists(idx)) @(negedge clk);
        dma_read(addr);
      end
    join_none
  endtask

  // First held step logged with the given bundle in M (data memory) or D
  // (coefficient memory)
  function automatic int find_held(int idx, bit in_d, output held_step_t h);
    foreach (held_steps[i])
      if ((in_d ? held_steps[i].d_idx : held_steps[i].m_idx) == idx) begin
        h = held_steps[i];
        return 1;
      end
    return 0;
  endfunction

  // The DMA read is performed in the held step's first cycle when its
  // response comes the same number of cycles later as in an escalation that
  // it caused itself
  task automatic judge_point(string label, hold_cause_e cause, int idx, bit in_d, dma_seen_t r,
                             inout int delta, inout int hits);
    held_step_t h;
    bit logged, found, hit;
    string held_text, hit_text;
    logged = find_held(idx, in_d, h);
    found = logged && h.cause == hold_logged(cause);
    hit = 0;
    if (found && cause == HOLD_ESCALATION) begin
      if (delta < 0) delta = r.rsp_cycle - h.cycle;
      hit = (r.rsp_cycle - h.cycle == delta);
    end else if (found) begin
      hit = (delta >= 0 && r.rsp_cycle - h.cycle == delta);
    end
    if (hit) hits++;
    held_text = logged ? $sformatf("held from cycle %0d (%s)", h.cycle, h.cause) : "not held";
    hit_text = hit ? ", performed in the held cycle" : "";
    note($sformatf("%s: DMA accepted in cycle %0d, %s, response in cycle %0d%s", label, r.acc_cycle, held_text,
                   r.rsp_cycle, hit_text));
  endtask

  // Conflict slots that hold the step in which they meet for hold cycles:
  // RGETs of C2.r1 from the requesters, or remote writes to C2.r11
  function automatic void hold_slots(ref bundle_t b, input hold_cause_e cause, input int hold,
                                     input int clusters[$]);
    for (int i = 0; i <= hold; i++) begin
      if (cause == HOLD_RGET) set_lsu(b, clusters[i], lsu_slot(LSU_RGET, 9, 0, 1, 0, 2));
      if (cause == HOLD_REMOTE) set_alu(b, clusters[i], alu_slot(ALU_ADDI, 11, 63, 0, 16'h0101 * (i + 1), 1, 2));
    end
  endfunction

  // Case 2, data memory: C1 loads in every bundle from one SRAM bank, so the
  // DMA half for that bank waits in its slot until the load of bundle L has
  // presented its address and the next cycle is held
  task automatic held_load(hold_cause_e cause, int hold, int bank, int offset, int cap, inout int delta,
                           inout int hits);
    bundle_t b;
    dma_seen_t r;
    int first, load_idx, fillers;
    int requesters[$] = '{0, 2, 3};
    int writers[$] = '{0, 1, 2, 3};
    logic [31:0] loaded;
    fillers = 12;
    first = next_send_index();
    load_idx = first + fillers;
    // start from an empty B0, so that every bundle spends one cycle there
    gap(3);
    for (int k = 0; k <= fillers + 7; k++) begin
      b = nop_bundle();
      if (k < fillers) set_lsu(b, 1, lsu_slot(LSU_LD, 7, 63, 0, 2 * FILL_ROW + bank));
      if (k == 0) set_mac(b, 1, mac_slot(MAC_CLR, 1, 6));
      if (k == fillers - 3 && cause == HOLD_REMOTE) hold_slots(b, cause, hold, writers);
      if (k == fillers) set_lsu(b, 1, lsu_slot(LSU_LD, 6, 63, 0, 2 * LOAD_ROW + bank));
      if (k == fillers + 2) begin
        set_lsu(b, 1, lsu_slot(LSU_ST, 0, 63, BANK_REGS + 6, cap));
        if (cause == HOLD_RGET) hold_slots(b, cause, hold, requesters);
      end
      if (k == fillers + 7) set_lsu(b, 1, lsu_slot(LSU_ST, 0, 63, BANK_REGS + 6, cap + 1));
      send(b);
      if (k == fillers + 3 && cause == HOLD_MISSING) gap(hold);
    end
    dma_read_after(load_idx + offset - 1, cluster_addr(1, DMA_ROW));
    wait_bundles();
    dma_wait();

    r = dma_seen[dma_seen.size() - 1];
    if (r.addr !== cluster_addr(1, DMA_ROW) || r.error || r.rdata !== DMA_DATA)
      fail($sformatf("DMA read of C1 row %0d beside a held load returned %016x error %0d, expected %016x",
                     DMA_ROW, r.rdata, r.error, DMA_DATA));
    judge_point($sformatf("load bank %0d, %s for %0d, DMA %0d bundles from L", bank, hold_name(cause), hold, offset),
                cause, load_idx, 0, r, delta, hits);
    loaded = bank ? LOAD_DATA[63:32] : LOAD_DATA[31:0];
    expect_word(1, cap, loaded, $sformatf("loaded word by bypass (%s for %0d, offset %0d)", hold_name(cause), hold, offset));
    expect_word(1, cap + 1, loaded, $sformatf("loaded word in bank B (%s for %0d, offset %0d)", hold_name(cause), hold, offset));
  endtask

  // Case 2, coefficient memory: every bundle reads coefficient bank 1, so
  // the DMA read of that bank waits until bundle X has read its word and the
  // next cycle is held
  task automatic held_coef(hold_cause_e cause, int hold, int offset, int cap, inout int delta, inout int hits);
    bundle_t b;
    dma_seen_t r;
    int first, mac_idx, fillers;
    int clusters[$] = '{0, 1, 2, 3};
    fillers = 12;
    first = next_send_index();
    mac_idx = first + fillers;
    gap(3);
    for (int k = 0; k <= fillers + 8; k++) begin
      b = nop_bundle();
      b.coef = coef_field(1, COEF_BANK, k == fillers ? COEF_MAC_ROW : COEF_FILL_ROW);
      for (int c = 0; c < 4; c++) begin
        if (k == 0) set_mac(b, c, mac_slot(MAC_CLR, 1, 5));
        if (k == fillers) set_mac(b, c, mac_slot(MAC_MULC, 1, 5, 5, 0, 2 * c, 2 * c + 1));
        if (k == fillers + 8) set_lsu(b, c, lsu_slot(LSU_ST, 0, 63, BANK_REGS + 5, cap));
      end
      if (k == fillers - 5 && cause == HOLD_REMOTE) hold_slots(b, cause, hold, clusters);
      if (k == fillers && cause == HOLD_RGET) hold_slots(b, cause, hold, clusters);
      send(b);
      if (k == fillers + 1 && cause == HOLD_MISSING) gap(hold);
    end
    dma_read_after(mac_idx + offset - 1, coef_addr(COEF_BANK, COEF_DMA_ROW, 0));
    wait_bundles();
    dma_wait();

    r = dma_seen[dma_seen.size() - 1];
    if (r.addr !== coef_addr(COEF_BANK, COEF_DMA_ROW, 0) || r.error || r.rdata !== COEF_DMA_WORD[63:0])
      fail($sformatf("DMA read of coefficient row %0d beside a held read returned %016x error %0d, expected %016x",
                     COEF_DMA_ROW, r.rdata, r.error, COEF_DMA_WORD[63:0]));
    judge_point($sformatf("coefficients, %s for %0d, DMA %0d bundles from X", hold_name(cause), hold, offset),
                cause, mac_idx, 1, r, delta, hits);
    for (int c = 0; c < 4; c++)
      expect_word(c, cap, COEF_MAC_RESULT[c], $sformatf("MULC result (%s for %0d, offset %0d)", hold_name(cause),
                                                         hold, offset));
  endtask

  task automatic review_held_sram();
    int delta, hits, cap_load, cap_coef;
    string what;
    review_begin("case 2, DMA reads beside an SRAM output held by a freeze");
    dma_write(cluster_addr(1, LOAD_ROW), LOAD_DATA);
    dma_write(cluster_addr(1, DMA_ROW), DMA_DATA);
    dma_write(cluster_addr(1, FILL_ROW), FILL_DATA);
    dma_write(coef_addr(COEF_BANK, COEF_MAC_ROW, 0), COEF_MAC_WORD[63:0]);
    dma_write(coef_addr(COEF_BANK, COEF_MAC_ROW, 1), COEF_MAC_WORD[127:64]);
    dma_write(coef_addr(COEF_BANK, COEF_DMA_ROW, 0), COEF_DMA_WORD[63:0]);
    dma_write(coef_addr(COEF_BANK, COEF_DMA_ROW, 1), COEF_DMA_WORD[127:64]);
    dma_write(coef_addr(COEF_BANK, COEF_FILL_ROW, 0), COEF_FILL_WORD[63:0]);
    dma_write(coef_addr(COEF_BANK, COEF_FILL_ROW, 1), COEF_FILL_WORD[127:64]);
    dma_wait();
    set_reg_a(5, 32'h4000_4000, 32'h4000_4000, 32'h4000_4000, 32'h4000_4000);

    // escalation first, since it gives the response delay of a DMA read
    // performed in the held cycle
    cap_load = 256;
    cap_coef = 64;
    for (int target = 0; target < 3; target++) begin
      delta = -1;
      for (int cause = HOLD_ESCALATION; cause <= HOLD_MISSING; cause++)
        for (int hold = 1; hold <= (cause == HOLD_ESCALATION ? 1 : 2); hold++) begin
          what = target < 2 ? $sformatf("load from bank %0d", target) : "coefficient read";
          note($sformatf("review: case 2, %s held by %s for %0d", what, hold_name(hold_cause_e'(cause)), hold));
          hits = 0;
          for (int offset = SWEEP_LO; offset <= SWEEP_HI; offset++) begin
            if (target < 2) begin
              held_load(hold_cause_e'(cause), hold, target, offset, cap_load, delta, hits);
              cap_load += 2;
            end else begin
              held_coef(hold_cause_e'(cause), hold, offset, cap_coef, delta, hits);
              cap_coef += 1;
            end
          end
          if (hits == 0)
            fail($sformatf("no DMA read was performed in the first held cycle after a %s held by %s for %0d", what,
                           hold_name(hold_cause_e'(cause)), hold));
          flush();
          check_words();
        end
    end
    review_end("case 2");
  endtask

  // Case 3: bundles move only when later bundles are accepted

  task automatic drain_flags(logic [3:0] flags, int spacing);
    bundle_t b;
    int n;
    note($sformatf("review: case 3, flags %b, five NOPs %0d cycles apart", flags, spacing));
    flush();
    n = next_send_index();
    b = nop_bundle();
    for (int c = 0; c < 4; c++)
      set_alu(b, c, flags[c] ? alu_slot(ALU_SEQ, 9, 63, 63) : alu_slot(ALU_SUB, 9, 63, 63));
    send(b);
    gap(40);
    wait_bundles();
    for (int k = 1; k <= 5; k++) begin
      if (dut_flags.exists(n))
        fail($sformatf("strobe for bundle N in cycle %0d with %0d bundles after it", flag_cycle[n], k - 1));
      send(nop_bundle());
      gap(k == 4 ? 30 : spacing);
      wait_bundles();
    end
    cycles(4);
    if (!dut_flags.exists(n)) begin
      fail("no strobe for bundle N after five more bundles");
    end else begin
      if (flag_cycle[n] != acc_cycle[n + 5] + 2)
        fail($sformatf("strobe for bundle N in cycle %0d, expected %0d (N+5 accepted in cycle %0d)",
                       flag_cycle[n], acc_cycle[n + 5] + 2, acc_cycle[n + 5]));
      if (dut_flags[n] !== flags) fail($sformatf("seq_flag of bundle N is %b, expected %b", dut_flags[n], flags));
      note($sformatf("N+5 accepted in cycle %0d, strobe for N in cycle %0d", acc_cycle[n + 5], flag_cycle[n]));
    end
  endtask

  // A store in N with nops bundles after it, then DMA reads while no bundle
  // comes. C1 stores an even word, C2 an odd one.
  task automatic drain_store(int nops);
    bundle_t b;
    dma_seen_t r;
    logic [31:0] old_word, new_word;
    int row;
    row = 210 + nops;
    old_word = 32'h0dd0_0000 + nops;
    new_word = 32'h5eed_0000 + nops;
    note($sformatf("review: case 3, store followed by %0d NOPs", nops));
    dma_write(cluster_addr(1, row), {32'hffff_ffff, old_word});
    dma_write(cluster_addr(2, row), {old_word, 32'hffff_ffff});
    dma_wait();
    set_reg_a(6, 0, new_word, new_word, 0);
    flush();
    b = nop_bundle();
    set_lsu(b, 1, lsu_slot(LSU_ST, 0, 63, 6, 2 * row));
    set_lsu(b, 2, lsu_slot(LSU_ST, 0, 63, 6, 2 * row + 1));
    send(b);
    repeat (nops) send(nop_bundle());
    wait_bundles();
    cycles(20);
    for (int extra = 0; extra <= 3 - nops; extra++) begin
      if (extra > 0) begin
        send(nop_bundle());
        wait_bundles();
        cycles(20);
      end
      dma_read_now(cluster_addr(1, row), r);
      if (r.rdata[31:0] !== ((nops + extra >= 3) ? new_word : old_word))
        fail($sformatf("C1 word %0d is %08x after %0d NOPs, expected %08x", 2 * row, r.rdata[31:0], nops + extra,
                       (nops + extra >= 3) ? new_word : old_word));
      dma_read_now(cluster_addr(2, row), r);
      if (r.rdata[63:32] !== ((nops + extra >= 3) ? new_word : old_word))
        fail($sformatf("C2 word %0d is %08x after %0d NOPs, expected %08x", 2 * row + 1, r.rdata[63:32], nops + extra,
                       (nops + extra >= 3) ? new_word : old_word));
      note($sformatf("after %0d NOPs and an idle gap the stored words read %08x and %08x", nops + extra,
                     dma_seen[dma_seen.size() - 2].rdata[31:0], r.rdata[63:32]));
    end
  endtask

  // An RGET in N of C3.r6 into C1 bank-B index 3, five bundles after it
  // with gaps, then a store of the result. With overwrite set, N+1 writes
  // C3.r6, which the RGET of N must not see.
  task automatic drain_rget(bit overwrite);
    bundle_t b;
    logic [31:0] v;
    int n, word;
    string owner_text;
    v = overwrite ? 32'h6e77_0001 : 32'h6e77_0000;
    word = overwrite ? 442 : 440;
    owner_text = overwrite ? ", owner's register written by N+1" : "";
    note($sformatf("review: case 3, RGET followed by five bundles with gaps%s", owner_text));
    set_reg_a(6, 0, 0, 0, v);
    b = nop_bundle();
    set_mac(b, 1, mac_slot(MAC_CLR, 1, 3));
    send(b);
    flush();
    n = next_send_index();
    b = nop_bundle();
    set_lsu(b, 1, lsu_slot(LSU_RGET, 3, 0, 6, 0, 3));
    send(b);
    gap(12);
    for (int k = 1; k <= 5; k++) begin
      b = nop_bundle();
      if (k == 1 && overwrite) set_alu(b, 3, alu_slot(ALU_MOVI, 6, 0, 0, 16'h7777));
      send(b);
      gap(9);
    end
    gap(30);
    b = nop_bundle();
    set_lsu(b, 1, lsu_slot(LSU_ST, 0, 63, BANK_REGS + 3, word));
    send(b);
    flush();
    if (flag_cycle[n] != acc_cycle[n + 5] + 2)
      fail($sformatf("strobe for the RGET bundle in cycle %0d, expected %0d", flag_cycle[n], acc_cycle[n + 5] + 2));
    expect_word(1, word, v, "RGET result after gaps");
    check_words();
  endtask

  task automatic review_drain();
    review_begin("case 3, draining the pipeline with NOP bundles");
    drain_flags(4'b0101, 8);
    drain_flags(4'b1010, 0);
    drain_store(2);
    drain_store(3);
    drain_rget(0);
    drain_rget(1);
    review_end("case 3");
  endtask

  // Case 4: the writes of N land in C2 in the step in which the requesters
  // of N+distance RGET C2.r(reg_read) in D. Each requester's result goes to its
  // bank-B index 1.
  task automatic coinciding_freezes(int seq, int writers[$], int requesters[$], int reg_read, int distance, bit gaps);
    bundle_t b;
    logic [31:0] v;
    int n, a, kw, kr, cap;
    bit expect_stall;
    string names;
    kw = writers.size() - 1;
    kr = requesters.size() - 1;
    cap = 408 + 4 * seq;
    names = "";
    foreach (requesters[i]) names = {names, i > 0 ? " " : "", $sformatf("C%0d", requesters[i])};
    note($sformatf("review: case 4, kw %0d, kr %0d, %s RGET r%0d in N+%0d, gaps %0d", kw, kr, names, reg_read,
                   distance, gaps));
    b = nop_bundle();
    foreach (requesters[i]) set_mac(b, requesters[i], mac_slot(MAC_CLR, 1, 1));
    send(b);
    remote_setup(seq, writers);

    n = next_send_index();
    for (int k = 0; k <= distance; k++) begin
      b = nop_bundle();
      if (k == 0) remote_writes(b, writers);
      if (k == distance) foreach (requesters[i]) set_lsu(b, requesters[i], lsu_slot(LSU_RGET, 1, 0, reg_read, 0, 2));
      send(b);
      if (gaps) gap(1 + k % 3);
    end
    repeat (3) send(nop_bundle());
    b = nop_bundle();
    foreach (requesters[i]) set_lsu(b, requesters[i], lsu_slot(LSU_ST, 0, 63, BANK_REGS + 1, cap));
    send(b);
    flush();

    v = (distance >= 5) ? new_value(seq, reg_read) : old_value(seq, reg_read);
    foreach (requesters[i]) expect_word(requesters[i], cap, v, $sformatf("RGET of C2.r%0d by C%0d in N+%0d", reg_read,
                                                                          requesters[i], distance));
    check_words();

    // back to back, the step with N in P7 starts in cycle a+8 and lasts
    // 1 + kw + kr cycles, and B0 holds two bundles in all but its first
    if (distance == 5 && !gaps) begin
      a = acc_cycle[n];
      for (int cy = a; cy <= a + 16; cy++) begin
        expect_stall = cy >= a + 9 && cy <= a + 8 + kw + kr;
        if (stall_at[cy] != expect_stall)
          fail($sformatf("seq_stall %0d in cycle %0d (N accepted in cycle %0d), expected %0d", stall_at[cy], cy, a,
                         expect_stall));
      end
      if (flag_cycle[n] != a + 7 || flag_cycle[n + 1] != a + 8 || flag_cycle[n + 2] != a + 9 + kw + kr)
        fail($sformatf("strobes of N to N+2 in cycles %0d %0d %0d, expected %0d %0d %0d", flag_cycle[n],
                       flag_cycle[n + 1], flag_cycle[n + 2], a + 7, a + 8, a + 9 + kw + kr));
      note($sformatf("N accepted in cycle %0d, seq_stall high in cycles %0d to %0d, N+2 strobed in cycle %0d", a,
                     a + 9, a + 8 + kw + kr, flag_cycle[n + 2]));
    end
  endtask

  task automatic review_coinciding();
    int pair[$] = '{0, 1};
    int three[$] = '{0, 1, 3};
    int edge_pair[$] = '{0, 3};
    int own_pair[$] = '{2, 3};
    review_begin("case 4, remote-write and RGET freezes in one step");
    coinciding_freezes(10, pair, edge_pair, 2, 5, 0);
    coinciding_freezes(11, pair, edge_pair, 1, 5, 0);
    coinciding_freezes(12, pair, edge_pair, 2, 4, 0);
    coinciding_freezes(13, pair, edge_pair, 2, 6, 0);
    coinciding_freezes(14, pair, own_pair, 2, 5, 0);
    coinciding_freezes(15, three, three, 3, 5, 0);
    coinciding_freezes(16, three, three, 2, 5, 0);
    coinciding_freezes(17, pair, edge_pair, 2, 5, 1);
    review_end("case 4");
  endtask

  task automatic test_review();
    standard_init();
    review_held_operands();
    review_held_sram();
    review_drain();
    review_coinciding();
  endtask

  // random: random bundles with conflicts, gaps and DMA

  function automatic int rand_src();
    int r;
    r = rand_range(0, 99);
    if (r < 5) return rand_range(NUM_REGS, 63);
    if (r < 55) return rand_range(0, 7);
    if (r < 75) return rand_range(BANK_REGS, BANK_REGS + 7);
    return rand_range(0, NUM_REGS - 1);
  endfunction

  function automatic int rand_dest();
    return (rand_range(0, 99) < 4) ? rand_range(BANK_REGS, 31) : rand_range(0, 7);
  endfunction

  // Addresses stay below word 256 unless free_base is set
  function automatic bundle_t random_bundle(bit free_base);
    bundle_t b;
    int r;
    b = nop_bundle();
    for (int c = 0; c < 4; c++) begin
      if (rand_range(0, 9) != 0)
        set_alu(b, c, alu_slot(rand_range(1, 15), rand_dest(), rand_src(), rand_src(), int'(rand32()),
                               rand_range(0, 4) == 0, rand_range(0, 3)));
      if (rand_range(0, 4) != 0)
        set_mac(b, c, mac_slot(rand_range(0, 7), rand_range(0, 2) == 0, rand_dest(), rand_src(), rand_src(),
                               rand_range(0, 7), rand_range(0, 7)));
      r = rand_range(0, 99);
      if (r < 30)
        set_lsu(b, c, lsu_slot(LSU_LD, rand_dest(), free_base ? rand_src() : 63, 0, rand_range(0, 127)));
      else if (r < 55)
        set_lsu(b, c, lsu_slot(LSU_ST, 0, free_base ? rand_src() : 63, rand_src(), rand_range(0, 255)));
      else if (r < 75)
        set_lsu(b, c, lsu_slot(LSU_RGET, rand_dest(), 0, rand_src(), 0, rand_range(0, 3)));
    end
    b.coef = coef_field(rand_range(0, 3) != 0, rand_range(0, 1), rand_range(0, 15));
    return b;
  endfunction

  // Adds, subtracts and compares of operands that differ in a run of low
  // bits, so that carries cross long spans of the adders
  task automatic arithmetic_block(int rounds);
    bundle_t b;
    int ops[6] = '{ALU_SUB, ALU_ADD, ALU_SLT, ALU_MIN, ALU_MAX, ALU_SUB};
    note("arithmetic block");
    for (int j = 0; j < rounds; j++) begin
      b = nop_bundle();
      for (int c = 0; c < 4; c++) set_alu(b, c, alu_slot(ALU_MOVI, 2, 0, 0, int'(rand32())));
      send(b);
      b = nop_bundle();
      for (int c = 0; c < 4; c++) set_alu(b, c, alu_slot(ALU_LUI, 2, 2, 0, int'(rand32())));
      send(b);
      b = nop_bundle();
      for (int c = 0; c < 4; c++) set_alu(b, c, alu_slot(ALU_MOVI, 4, 0, 0, -1));
      send(b);
      b = nop_bundle();
      for (int c = 0; c < 4; c++) set_alu(b, c, alu_slot(ALU_MOVI, 5, 0, 0, rand_range(0, 31)));
      send(b);
      b = nop_bundle();
      for (int c = 0; c < 4; c++) set_alu(b, c, alu_slot(ALU_SRL, 4, 4, 5));
      send(b);
      b = nop_bundle();
      for (int c = 0; c < 4; c++) set_alu(b, c, alu_slot(ALU_XOR, 3, 2, 4));
      send(b);
      // each result is stored by the next bundle
      for (int k = 0; k < 8; k++) begin
        b = nop_bundle();
        for (int c = 0; c < 4; c++) begin
          set_alu(b, c, alu_slot(ops[(k + c) % 6], 6, (k % 2) ? 3 : 2, (k % 2) ? 2 : ((k % 4 == 2) ? 4 : 3)));
          if (k > 0) set_lsu(b, c, lsu_slot(LSU_ST, 0, 63, 6, 256 + 8 * (j % 24) + k));
        end
        send(b);
      end
      b = nop_bundle();
      for (int c = 0; c < 4; c++) set_lsu(b, c, lsu_slot(LSU_ST, 0, 63, 6, 256 + 8 * (j % 24)));
      send(b);
    end
    flush();
    check_memory();
  endtask

  task automatic test_random();
    standard_init();
    // free base registers load from anywhere, so every word gets a value
    init_memory(32, 255);
    dma_wait();
    for (int chunk = 0; chunk < 4; chunk++) begin
      note($sformatf("random chunk %0d", chunk));
      rsp_ready_mode = chunk % 2 ? 2 : 0;
      for (int i = 0; i < 250; i++) begin
        send(random_bundle(0));
        if (rand_range(0, 5) == 0) gap(rand_range(1, 3));
      end
      dma_traffic_stop = 0;
      fork
        dma_background(1, 8);
      join_none
      while (bq.size() > 10) @(negedge clk);
      dma_traffic_stop = 1;
      wait_bundles();
      dma_wait();
      rsp_ready_mode = 0;
      // free base addresses while no DMA is running
      for (int i = 0; i < 80; i++) send(random_bundle(1));
      flush();
    end
    arithmetic_block(24);
    check_dma_rows();
    check_memory();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("mismatch_limit=%d", mismatch_limit)) mismatch_limit = 25;
    rng = 32'h9E37_79B9 ^ (seed * 32'h0100_0193);
    if (rng == 0) rng = 1;
    max_cycles = (test_name == "dma_reset") ? 130000 : 30000;
    apb_limit = 6;
    cyc = 0;
    phase = PH_POWERUP;
    open_cycle = 1 << 30;
    rst_cycle = -1;
    rel_cycle = 1 << 30;
    rst_hold = 0;
    rel_at = -1;
    port_cleared = 0;
    rsp_ready_at = -1;
    rsp_waiting = 0;
    accepted_at_open = 0;
    rst_request = 0;
    rst_on_dma_accept = 0;
    rel_request = 0;
    rst_on_write = 0;
    rst_write_offset = 0;
    rst_countdown = -1;
    dma_held = 0;
    errors = 0;
    flag_bits_checked = 0;
    flag_bits_unknown = 0;
    dma_halves_checked = 0;
    dma_halves_unknown = 0;
    resp_count = 0;
    dma_error_responses = 0;
    rsp_ready_mode = 0;
    timing_errors_seen = 0;
    p_stall = 0;
    p_fv = 0;
    p_acc = 0;
    p_esc_ok = 0;
    p_entry = '{valid: 0, idx: -1, kw: 0, kr: 0};
    count_reset();
    model = new();
    timing = new();
    run_counted = 0;
    dma_traffic_stop = 1;
    foreach (dma_rows_written[c, row]) dma_rows_written[c][row] = 0;
    foreach (dma_coef_written[k, row]) dma_coef_written[k][row] = 0;
    $display("test %s seed %0d clk period %0.4f ns", test_name, seed, period_ns);
    if (model_selfcheck() != 0) fail("reference model self-check");
    power_up();
    if (test_name != "apb" && test_name != "core_reset" && test_name != "dma_reset") start_run_counters();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "bypass": test_bypass();
      "conflicts": test_conflicts();
      "rget": test_rget();
      "dma": test_dma();
      "core_reset": test_core_reset();
      "dma_reset": test_dma_reset();
      "apb": test_apb();
      "random": test_random();
      "review": test_review();
      default: fail({"unknown test ", test_name});
    endcase
    finish_run();
  end

endmodule
