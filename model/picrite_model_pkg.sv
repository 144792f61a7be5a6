// Picrite-RF reference model

package picrite_model_pkg;

  localparam int NUM_CLUSTERS = 4;
  localparam int NUM_REGS = picrite_pkg::NUM_REGS;
  localparam int BANK_REGS = NUM_REGS / 2;
  localparam int MEM_WORDS = 512;
  localparam int COEF_ROWS = 256;

  localparam logic [31:0] APB_ID = 32'h5052_4631;

  // Operation codes
  localparam int ALU_NOP = 0;
  localparam int ALU_ADD = 1;
  localparam int ALU_SUB = 2;
  localparam int ALU_AND = 3;
  localparam int ALU_OR = 4;
  localparam int ALU_XOR = 5;
  localparam int ALU_SLL = 6;
  localparam int ALU_SRL = 7;
  localparam int ALU_SRA = 8;
  localparam int ALU_MIN = 9;
  localparam int ALU_MAX = 10;
  localparam int ALU_SLT = 11;
  localparam int ALU_SEQ = 12;
  localparam int ALU_ADDI = 13;
  localparam int ALU_MOVI = 14;
  localparam int ALU_LUI = 15;

  localparam int MAC_NOP = 0;
  localparam int MAC_MUL = 1;
  localparam int MAC_MAC = 2;
  localparam int MAC_MSU = 3;
  localparam int MAC_MULC = 4;
  localparam int MAC_MACC = 5;
  localparam int MAC_MSUC = 6;
  localparam int MAC_CLR = 7;

  localparam int LSU_NOP = 0;
  localparam int LSU_LD = 1;
  localparam int LSU_ST = 2;
  localparam int LSU_RGET = 3;

  // Field order follows the port order, cluster 0 in the low bits
  typedef struct packed {
    logic [9:0] coef;
    logic [119:0] lsu;
    logic [107:0] mac;
    logic [159:0] alu;
  } bundle_t;

  // Slot encoders

  function automatic logic [39:0] alu_slot(int op, int rd = 0, int ra = 0, int rb = 0,
                                           int imm = 0, bit rem = 0, int rcl = 0);
    logic [39:0] s;
    s[3:0] = 4'(op);
    s[8:4] = 5'(rd);
    s[14:9] = 6'(ra);
    s[20:15] = 6'(rb);
    s[22:21] = 2'(rcl);
    s[23] = rem;
    s[39:24] = 16'(imm);
    return s;
  endfunction

  function automatic logic [26:0] mac_slot(int op, bit wb = 0, int rd = 0, int ra = 0,
                                           int rb = 0, int csel0 = 0, int csel1 = 0);
    logic [26:0] s;
    s[2:0] = 3'(op);
    s[3] = wb;
    s[8:4] = 5'(rd);
    s[14:9] = 6'(ra);
    s[20:15] = 6'(rb);
    s[23:21] = 3'(csel0);
    s[26:24] = 3'(csel1);
    return s;
  endfunction

  function automatic logic [29:0] lsu_slot(int op, int rd = 0, int ra = 0, int rs = 0,
                                           int off = 0, int rcl = 0);
    logic [29:0] s;
    s[1:0] = 2'(op);
    s[6:2] = 5'(rd);
    s[12:7] = 6'(ra);
    s[18:13] = 6'(rs);
    s[27:19] = 9'(off);
    s[29:28] = 2'(rcl);
    return s;
  endfunction

  function automatic logic [9:0] coef_field(bit enable, int bank, int row);
    return {enable, 1'(bank), 8'(row)};
  endfunction

  function automatic bundle_t nop_bundle();
    bundle_t b;
    b = '0;
    return b;
  endfunction

  function automatic void set_alu(ref bundle_t b, input int c, input logic [39:0] s);
    b.alu[40*c +: 40] = s;
  endfunction

  function automatic void set_mac(ref bundle_t b, input int c, input logic [26:0] s);
    b.mac[27*c +: 27] = s;
  endfunction

  function automatic void set_lsu(ref bundle_t b, input int c, input logic [29:0] s);
    b.lsu[30*c +: 30] = s;
  endfunction

  function automatic logic [39:0] get_alu(bundle_t b, int c);
    return b.alu[40*c +: 40];
  endfunction

  function automatic logic [26:0] get_mac(bundle_t b, int c);
    return b.mac[27*c +: 27];
  endfunction

  function automatic logic [29:0] get_lsu(bundle_t b, int c);
    return b.lsu[30*c +: 30];
  endfunction

  // Conflict degree of remote writes (kw) and RGETs (kr)

  function automatic int bundle_kw(bundle_t b);
    int count[NUM_CLUSTERS];
    int k;
    logic [39:0] s;
    k = 0;
    foreach (count[i]) count[i] = 0;
    for (int c = 0; c < NUM_CLUSTERS; c++) begin
      s = get_alu(b, c);
      if (s[3:0] != 0 && s[23]) count[s[22:21]]++;
    end
    foreach (count[i]) if (count[i] - 1 > k) k = count[i] - 1;
    return k;
  endfunction

  function automatic int bundle_kr(bundle_t b);
    int count[NUM_CLUSTERS];
    int k;
    logic [29:0] s;
    k = 0;
    foreach (count[i]) count[i] = 0;
    for (int c = 0; c < NUM_CLUSTERS; c++) begin
      s = get_lsu(b, c);
      if (s[1:0] == 2'd3) count[s[29:28]]++;
    end
    foreach (count[i]) if (count[i] - 1 > k) k = count[i] - 1;
    return k;
  endfunction

  function automatic int bundle_macs(bundle_t b);
    int n;
    logic [26:0] s;
    n = 0;
    for (int c = 0; c < NUM_CLUSTERS; c++) begin
      s = get_mac(b, c);
      if (s[2:0] >= 1 && s[2:0] <= 6) n += 2;
    end
    return n;
  endfunction

  function automatic int bundle_ops(bundle_t b);
    int n;
    n = 0;
    for (int c = 0; c < NUM_CLUSTERS; c++) begin
      if (get_alu(b, c)[3:0] != 0) n++;
      if (get_mac(b, c)[2:0] != 0) n++;
      if (get_lsu(b, c)[1:0] != 0) n++;
    end
    return n;
  endfunction

  // ALU operation
  function automatic logic [31:0] alu_compute(logic [3:0] op, logic [31:0] a, logic [31:0] b,
                                              logic [15:0] imm);
    logic [31:0] sext;
    sext = {{16{imm[15]}}, imm};
    case (op)
      4'd1: return a + b;
      4'd2: return a - b;
      4'd3: return a & b;
      4'd4: return a | b;
      4'd5: return a ^ b;
      4'd6: return a << b[4:0];
      4'd7: return a >> b[4:0];
      4'd8: return $unsigned($signed(a) >>> b[4:0]);
      4'd9: return ($signed(a) < $signed(b)) ? a : b;
      4'd10: return ($signed(a) > $signed(b)) ? a : b;
      4'd11: return {31'd0, $signed(a) < $signed(b)};
      4'd12: return {31'd0, a == b};
      4'd13: return a + sext;
      4'd14: return sext;
      4'd15: return {imm, a[15:0]};
      default: return 32'd0;
    endcase
  endfunction

  // Signed 16x16 product, sign extended to 40 bits
  function automatic logic [39:0] mac_product(logic [15:0] x, logic [15:0] y);
    logic signed [31:0] p;
    p = $signed(x) * $signed(y);
    return {{8{p[31]}}, p};
  endfunction

  // Bundle-exact model of the four clusters, the hub memories and the DMA map
  class picrite_model;

    // Architectural state, each value with a known bit
    logic [31:0] regs[NUM_CLUSTERS][NUM_REGS];
    bit regs_known[NUM_CLUSTERS][NUM_REGS];
    logic [39:0] acc[NUM_CLUSTERS][2];
    bit acc_known[NUM_CLUSTERS][2];
    logic [31:0] dmem[NUM_CLUSTERS][MEM_WORDS];
    bit dmem_known[NUM_CLUSTERS][MEM_WORDS];
    bit dmem_dirty[NUM_CLUSTERS][MEM_WORDS];
    logic [127:0] coef[2][COEF_ROWS];
    bit [1:0] coef_known[2][COEF_ROWS];
    logic [63:0] gather;
    bit gather_known;

    // Results of one bundle, kept until its last write
    typedef struct {
      bundle_t b;
      int kw;
      int kr;
      logic [31:0] alu_val[NUM_CLUSTERS];
      bit alu_k[NUM_CLUSTERS];
      logic [31:0] mac_val[NUM_CLUSTERS];
      bit mac_k[NUM_CLUSTERS];
      logic [31:0] lsu_val[NUM_CLUSTERS];
      bit lsu_k[NUM_CLUSTERS];
      logic [127:0] coef_word;
      bit [1:0] coef_k;
      int st_addr[NUM_CLUSTERS];
      bit [3:0] flags;
      bit [3:0] flags_known;
      bit executed;
    } rec_t;

    rec_t hist[int];
    int next_index;
    int unknown_stores;

    function new();
      next_index = 0;
      unknown_stores = 0;
      gather = '0;
      gather_known = 0;
      foreach (regs[c, r]) begin
        regs[c][r] = '0;
        regs_known[c][r] = 0;
      end
      foreach (acc[c, h]) begin
        acc[c][h] = '0;
        acc_known[c][h] = 0;
      end
      foreach (dmem[c, w]) begin
        dmem[c][w] = '0;
        dmem_known[c][w] = 0;
        dmem_dirty[c][w] = 0;
      end
      foreach (coef[k, x]) begin
        coef[k][x] = '0;
        coef_known[k][x] = 2'b00;
      end
    endfunction

    // Register read, with sources at or above NUM_REGS reading as zero
    function void read_reg(int c, logic [5:0] r, output logic [31:0] v, output bit k);
      if (r >= NUM_REGS) begin
        v = '0;
        k = 1;
      end else begin
        v = regs[c][r];
        k = regs_known[c][r];
      end
    endfunction

    function void write_reg(int c, int r, logic [31:0] v, bit k);
      regs[c][r] = v;
      regs_known[c][r] = k;
    endfunction

    // Take an accepted bundle and run the step that its acceptance completes
    function int accept(bundle_t b);
      rec_t r;
      int idx;
      idx = next_index++;
      r.b = b;
      r.kw = bundle_kw(b);
      r.kr = bundle_kr(b);
      r.coef_word = '0;
      r.coef_k = 2'b11;
      r.flags = '0;
      r.flags_known = '0;
      r.executed = 0;
      foreach (r.alu_val[c]) begin
        r.alu_val[c] = '0;
        r.alu_k[c] = 0;
        r.mac_val[c] = '0;
        r.mac_k[c] = 0;
        r.lsu_val[c] = '0;
        r.lsu_k[c] = 0;
        r.st_addr[c] = -1;
      end
      hist[idx] = r;
      step(idx);
      if (hist.exists(idx - 24)) hist.delete(idx - 24);
      return idx;
    endfunction

    // Step S: remote writes of S-7, MAC write of S-6, LD or RGET write of S-5,
    // ALU write of S-4, execute S-3, serve the RGETs of S-2, coefficient read of S-1
    function void step(int s);
      logic [39:0] as;
      logic [26:0] ms;
      logic [29:0] ls;

      // land remote writes in ascending source order
      if (hist.exists(s - 7)) begin
        for (int c = 0; c < NUM_CLUSTERS; c++) begin
          as = get_alu(hist[s-7].b, c);
          if (as[3:0] != 0 && as[23] && as[8:4] < BANK_REGS)
            write_reg(as[22:21], as[8:4], hist[s-7].alu_val[c], hist[s-7].alu_k[c]);
        end
      end

      // write MAC results to bank B
      if (hist.exists(s - 6)) begin
        for (int c = 0; c < NUM_CLUSTERS; c++) begin
          ms = get_mac(hist[s-6].b, c);
          if (ms[3] && ms[8:4] < BANK_REGS)
            write_reg(c, BANK_REGS + ms[8:4], hist[s-6].mac_val[c], hist[s-6].mac_k[c]);
        end
      end

      // write LD and RGET results to bank B
      if (hist.exists(s - 5)) begin
        for (int c = 0; c < NUM_CLUSTERS; c++) begin
          ls = get_lsu(hist[s-5].b, c);
          if ((ls[1:0] == 2'd1 || ls[1:0] == 2'd3) && ls[6:2] < BANK_REGS)
            write_reg(c, BANK_REGS + ls[6:2], hist[s-5].lsu_val[c], hist[s-5].lsu_k[c]);
        end
      end

      // write local ALU results to bank A
      if (hist.exists(s - 4)) begin
        for (int c = 0; c < NUM_CLUSTERS; c++) begin
          as = get_alu(hist[s-4].b, c);
          if (as[3:0] != 0 && !as[23] && as[8:4] < BANK_REGS)
            write_reg(c, as[8:4], hist[s-4].alu_val[c], hist[s-4].alu_k[c]);
        end
      end

      if (hist.exists(s - 3)) execute(s - 3);
      if (hist.exists(s - 2)) serve(s - 2);
      if (hist.exists(s - 1)) coef_read(s - 1);
    endfunction

    function void coef_read(int n);
      logic [9:0] f;
      f = hist[n].b.coef;
      if (f[9]) begin
        hist[n].coef_word = coef[f[8]][f[7:0]];
        hist[n].coef_k = coef_known[f[8]][f[7:0]];
      end else begin
        hist[n].coef_word = '0;
        hist[n].coef_k = 2'b11;
      end
    endfunction

    function void serve(int n);
      logic [29:0] ls;
      logic [31:0] v;
      bit k;
      for (int c = 0; c < NUM_CLUSTERS; c++) begin
        ls = get_lsu(hist[n].b, c);
        if (ls[1:0] == 2'd3) begin
          read_reg(ls[29:28], ls[18:13], v, k);
          hist[n].lsu_val[c] = v;
          hist[n].lsu_k[c] = k;
        end
      end
    endfunction

    function void execute(int n);
      logic [39:0] as;
      logic [26:0] ms;
      logic [29:0] ls;
      logic [31:0] a, b, base, sd, res;
      bit ak, bk, basek, sdk, rk;
      int addr;
      for (int c = 0; c < NUM_CLUSTERS; c++) begin
        // ALU
        as = get_alu(hist[n].b, c);
        read_reg(c, as[14:9], a, ak);
        read_reg(c, as[20:15], b, bk);
        res = alu_compute(as[3:0], a, b, as[39:24]);
        case (as[3:0])
          4'd0, 4'd14: rk = 1;
          4'd13, 4'd15: rk = ak;
          default: rk = ak && bk;
        endcase
        hist[n].alu_val[c] = res;
        hist[n].alu_k[c] = rk;
        hist[n].flags[c] = (as[3:0] != 0) && (res != 0);
        hist[n].flags_known[c] = rk;

        // MAC
        ms = get_mac(hist[n].b, c);
        read_reg(c, ms[14:9], a, ak);
        read_reg(c, ms[20:15], b, bk);
        mac_execute(n, c, ms, a, ak, b, bk);

        // LSU
        ls = get_lsu(hist[n].b, c);
        if (ls[1:0] == 2'd1 || ls[1:0] == 2'd2) begin
          read_reg(c, ls[12:7], base, basek);
          read_reg(c, ls[18:13], sd, sdk);
          addr = int'((base + 32'(ls[27:19])) % MEM_WORDS);
          if (!basek) begin
            // an unknown address taints the whole memory of a store
            if (ls[1:0] == 2'd2) begin
              unknown_stores++;
              for (int w = 0; w < MEM_WORDS; w++) dmem_known[c][w] = 0;
            end
            hist[n].lsu_val[c] = '0;
            hist[n].lsu_k[c] = 0;
          end else if (ls[1:0] == 2'd1) begin
            hist[n].lsu_val[c] = dmem[c][addr];
            hist[n].lsu_k[c] = dmem_known[c][addr];
          end else begin
            dmem[c][addr] = sd;
            dmem_known[c][addr] = sdk;
            dmem_dirty[c][addr] = 1;
            hist[n].st_addr[c] = addr;
          end
        end
      end
      hist[n].executed = 1;
    endfunction

    function void mac_execute(int n, int c, logic [26:0] ms, logic [31:0] a, bit ak,
                              logic [31:0] b, bit bk);
      logic [2:0] op;
      logic [15:0] x, y;
      logic [39:0] p;
      bit yk;
      int lane;
      op = ms[2:0];
      for (int h = 0; h < 2; h++) begin
        x = a[16*h +: 16];
        if (op >= 3'd4 && op <= 3'd6) begin
          lane = (h == 0) ? int'(ms[23:21]) : int'(ms[26:24]);
          y = hist[n].coef_word[16*lane +: 16];
          yk = hist[n].coef_k[lane/4];
        end else begin
          y = b[16*h +: 16];
          yk = bk;
        end
        p = mac_product(x, y);
        case (op)
          3'd1, 3'd4: begin
            acc[c][h] = p;
            acc_known[c][h] = ak && yk;
          end
          3'd2, 3'd5: begin
            acc[c][h] = acc[c][h] + p;
            acc_known[c][h] = acc_known[c][h] && ak && yk;
          end
          3'd3, 3'd6: begin
            acc[c][h] = acc[c][h] - p;
            acc_known[c][h] = acc_known[c][h] && ak && yk;
          end
          3'd7: begin
            acc[c][h] = '0;
            acc_known[c][h] = 1;
          end
          default: ;
        endcase
      end
      hist[n].mac_val[c] = {acc[c][1][30:15], acc[c][0][30:15]};
      hist[n].mac_k[c] = acc_known[c][0] && acc_known[c][1];
    endfunction

    // Expected flags of bundle n, once it has executed
    function bit flags_ready(int n);
      return hist.exists(n) && hist[n].executed;
    endfunction

    // DMA access at the time its response is returned
    function void dma_access(bit write, logic [10:0] addr, logic [63:0] wdata,
                             output logic [63:0] rdata, output bit [1:0] rknown);
      int c, row, k, x, h;
      rdata = '0;
      rknown = 2'b11;
      if (!addr[10]) begin
        c = addr[9:8];
        row = addr[7:0];
        if (write) begin
          dmem[c][2*row] = wdata[31:0];
          dmem[c][2*row+1] = wdata[63:32];
          dmem_known[c][2*row] = 1;
          dmem_known[c][2*row+1] = 1;
        end else begin
          rdata = {dmem[c][2*row+1], dmem[c][2*row]};
          rknown = {dmem_known[c][2*row+1], dmem_known[c][2*row]};
        end
      end else begin
        k = addr[9];
        x = addr[8:1];
        h = addr[0];
        if (write) begin
          if (h == 0) begin
            gather = wdata;
            gather_known = 1;
          end else begin
            coef[k][x] = {wdata, gather};
            coef_known[k][x] = {1'b1, gather_known};
          end
        end else begin
          rdata = coef[k][x][64*h +: 64];
          rknown = {2{coef_known[k][x][h]}};
        end
      end
    endfunction

    // A write whose response was dropped by the port clear may or may not
    // have been performed
    function void dma_dropped_write(logic [10:0] addr);
      if (!addr[10]) begin
        dmem_known[addr[9:8]][2*addr[7:0]] = 0;
        dmem_known[addr[9:8]][2*addr[7:0]+1] = 0;
      end else if (!addr[0]) begin
        gather_known = 0;
      end else begin
        coef_known[addr[9]][addr[8:1]] = 2'b00;
      end
    endfunction

    // Core reset: the pipeline is lost, so every in-flight write is uncertain.
    // Registers and accumulators become unknown, and so does every word that a
    // bundle of the last sixteen may have stored.
    function void core_reset();
      for (int n = next_index - 16; n < next_index; n++) begin
        if (hist.exists(n)) begin
          for (int c = 0; c < NUM_CLUSTERS; c++) begin
            logic [29:0] ls;
            ls = get_lsu(hist[n].b, c);
            if (ls[1:0] == 2'd2) begin
              if (hist[n].executed) begin
                if (hist[n].st_addr[c] >= 0) dmem_known[c][hist[n].st_addr[c]] = 0;
              end else begin
                logic [31:0] base;
                bit basek;
                read_reg(c, ls[12:7], base, basek);
                if (basek) dmem_known[c][int'((base + 32'(ls[27:19])) % MEM_WORDS)] = 0;
                else foreach (dmem_known[c][w]) dmem_known[c][w] = 0;
              end
            end
          end
        end
      end
      foreach (regs_known[c, r]) regs_known[c][r] = 0;
      foreach (acc_known[c, h]) acc_known[c][h] = 0;
      hist.delete();
      next_index = 0;
    endfunction

  endclass

  // Step and freeze control, seq_stall and seq_flag_valid, cycle by cycle.
  // The model runs one cycle behind the ports, so that an advance withheld by
  // DMA escalation can be recognized from the flag strobe that follows it.
  class picrite_timing;

    typedef struct {
      bit valid;
      int idx;
      int kw;
      int kr;
    } entry_t;

    entry_t b0[$];
    entry_t pos[8];
    int d;
    int m_prev;
    bit fv_pred;
    bit last_adv;

    int errors;
    int freeze_cycles;
    int esc_cycles;
    int stall_cycles;
    int accepted;
    int advances;
    string last_error;

    function new();
      clear();
      errors = 0;
      freeze_cycles = 0;
      esc_cycles = 0;
      stall_cycles = 0;
      accepted = 0;
      advances = 0;
    endfunction

    function void clear();
      entry_t e;
      e.valid = 0;
      e.idx = -1;
      e.kw = 0;
      e.kr = 0;
      b0.delete();
      foreach (pos[i]) pos[i] = e;
      d = 0;
      m_prev = 0;
      fv_pred = 0;
      last_adv = 0;
    endfunction

    function void fail(string msg);
      errors++;
      last_error = msg;
    endfunction

    function int work();
      return (pos[7].valid ? pos[7].kw : 0) + (pos[2].valid ? pos[2].kr : 0);
    endfunction

    // Whether the flag strobe of the cycle after this one shows this cycle's advance
    function bit observable();
      return pos[5].valid;
    endfunction

    // Predictions for the current cycle without DMA escalation
    function bit adv_allowed();
      return (b0.size() >= 1) && (d >= work());
    endfunction

    function bit expected_stall();
      return (m_prev == 2) || (m_prev >= 1 && d < work());
    endfunction

    function bit expected_fv();
      return fv_pred;
    endfunction

    // One cycle: the observed stall and strobe of the cycle, whether a bundle
    // was accepted at its end, the strobe of the next cycle, and whether an
    // escalation is allowed (a DMA request outstanding).
    function void cycle(bit obs_stall, bit obs_fv, bit acc, entry_t accepted_entry,
                        bit obs_fv_next, bit esc_ok);
      int w;
      bit adv_pred, adv, esc, frz, stall_pred;
      w = work();
      adv_pred = (b0.size() >= 1) && (d >= w);
      adv = adv_pred;
      if (observable()) begin
        adv = obs_fv_next;
        if (adv && !adv_pred)
          fail($sformatf("advance in a cycle that cannot end in one (d=%0d work=%0d B0=%0d)",
                         d, w, b0.size()));
      end
      esc = adv_pred && !adv;
      if (esc) begin
        esc_cycles++;
        if (!esc_ok) fail($sformatf("advance withheld without a conflict or a DMA beat (d=%0d work=%0d)", d, w));
      end
      frz = (d < w) || esc;
      // The stall comes from registered state alone: B0 keeps two bundles, or
      // keeps one that cannot advance because of a freeze. A bundle arriving
      // while the stall rises is not counted, as the second entry takes it.
      stall_pred = (m_prev == 2) || (m_prev >= 1 && frz);
      if (obs_stall != stall_pred)
        fail($sformatf("seq_stall %0d, expected %0d (B0 left %0d, freeze %0d, d=%0d work=%0d)",
                       obs_stall, stall_pred, m_prev, frz, d, w));
      if (obs_fv != fv_pred)
        fail($sformatf("seq_flag_valid %0d, expected %0d", obs_fv, fv_pred));
      if (frz) freeze_cycles++;
      if (obs_stall) stall_cycles++;

      // move the pipeline
      m_prev = b0.size() - (adv ? 1 : 0);
      fv_pred = adv && pos[5].valid;
      last_adv = adv;
      if (adv) begin
        advances++;
        for (int p = 7; p >= 2; p--) pos[p] = pos[p-1];
        pos[1] = b0.pop_front();
        d = 0;
      end else if (d < 7) begin
        d++;
      end
      if (acc) begin
        accepted++;
        b0.push_back(accepted_entry);
        if (b0.size() > 2) begin
          fail("a third bundle accepted into the two-entry input buffer");
          void'(b0.pop_back());
        end
      end
    endfunction

  endclass


  // Self-check against the bundle-distance table, the write order rules and
  // hand-worked timing cases

  // Model with every register and data word known
  function automatic picrite_model fresh_model();
    picrite_model m;
    m = new();
    for (int c = 0; c < NUM_CLUSTERS; c++) begin
      for (int r = 0; r < NUM_REGS; r++) m.write_reg(c, r, 32'h100 * c + r + 1, 1);
      for (int w = 0; w < MEM_WORDS; w++) begin
        m.dmem[c][w] = 32'hA000_0000 + w;
        m.dmem_known[c][w] = 1;
      end
    end
    return m;
  endfunction

  // First distance at which a consumer sees a producer's write of C1.r4 (ALU,
  // remote write) or of bank-B index 4 (MAC, LD, RGET): an ALU operand of C1,
  // or an RGET from C0
  function automatic int first_consumer(int kind, bit by_rget);
    picrite_model m;
    bundle_t b;
    int x, first;
    logic [31:0] fresh;
    m = fresh_model();
    x = (kind == 0 || kind == 4) ? 4 : BANK_REGS + 4;
    b = nop_bundle();
    case (kind)
      0: set_alu(b, 1, alu_slot(4'd14, 4, 0, 0, 16'h7777));
      1: set_mac(b, 1, mac_slot(3'd1, 1, 4, 1, 2));
      2: set_lsu(b, 1, lsu_slot(2'd1, 4, 63, 0, 5));
      3: set_lsu(b, 1, lsu_slot(2'd3, 4, 0, 9, 0, 2));
      default: set_alu(b, 3, alu_slot(4'd14, 4, 0, 0, 16'h7777, 1, 1));
    endcase
    void'(m.accept(b));
    for (int k = 1; k <= 8; k++) begin
      b = nop_bundle();
      if (by_rget) set_lsu(b, 0, lsu_slot(2'd3, 1, 0, x, 0, 1));
      else set_alu(b, 1, alu_slot(4'd1, 8, x, 63));
      void'(m.accept(b));
    end
    for (int k = 0; k < 10; k++) void'(m.accept(nop_bundle()));
    fresh = m.regs[1][x];
    first = -1;
    for (int k = 8; k >= 1; k--)
      if ((by_rget ? m.hist[k].lsu_val[0] : m.hist[k].alu_val[1]) == fresh) first = k;
    return first;
  endfunction

  function automatic int model_selfcheck();
    picrite_model m;
    picrite_timing t;
    bundle_t b;
    int errors, got;
    int expect_operand[5] = '{1, 3, 2, 2, 4};
    string names[5] = '{"ALU", "MAC", "LD", "RGET", "remote write"};
    int strobe[int];
    bit stall_at[int];
    picrite_timing::entry_t e;
    errors = 0;

    // distance table
    for (int kind = 0; kind < 5; kind++) begin
      got = first_consumer(kind, 0);
      if (got != expect_operand[kind]) begin
        $display("model self-check: %s to operand at N+%0d, table N+%0d", names[kind], got, expect_operand[kind]);
        errors++;
      end
      got = first_consumer(kind, 1);
      if (got != expect_operand[kind] + 1) begin
        $display("model self-check: %s to RGET at N+%0d, table N+%0d", names[kind], got, expect_operand[kind] + 1);
        errors++;
      end
    end

    // store to load of the next bundle
    m = fresh_model();
    b = nop_bundle();
    set_lsu(b, 1, lsu_slot(2'd2, 0, 63, 1, 7));
    void'(m.accept(b));
    b = nop_bundle();
    set_lsu(b, 1, lsu_slot(2'd1, 2, 63, 0, 7));
    void'(m.accept(b));
    repeat (8) void'(m.accept(nop_bundle()));
    if (m.regs[1][BANK_REGS + 2] != m.regs[1][1]) begin
      $display("model self-check: store not seen by the load of the next bundle");
      errors++;
    end

    // remote write of N against ALU write of N+3: the ALU wins
    m = fresh_model();
    b = nop_bundle();
    set_alu(b, 0, alu_slot(4'd14, 6, 0, 0, 16'h1111, 1, 2));
    void'(m.accept(b));
    repeat (2) void'(m.accept(nop_bundle()));
    b = nop_bundle();
    set_alu(b, 2, alu_slot(4'd14, 6, 0, 0, 16'h2222));
    void'(m.accept(b));
    repeat (10) void'(m.accept(nop_bundle()));
    if (m.regs[2][6] != 32'h2222) begin
      $display("model self-check: remote write of N beat the ALU write of N+3");
      errors++;
    end

    // MAC write of N against LD of N+1: the LD wins; MAC write of N after LD of N
    m = fresh_model();
    b = nop_bundle();
    set_mac(b, 0, mac_slot(3'd1, 1, 3, 1, 2));
    set_lsu(b, 1, lsu_slot(2'd1, 3, 63, 0, 9));
    set_mac(b, 1, mac_slot(3'd1, 1, 3, 1, 2));
    void'(m.accept(b));
    b = nop_bundle();
    set_lsu(b, 0, lsu_slot(2'd1, 3, 63, 0, 11));
    void'(m.accept(b));
    repeat (10) void'(m.accept(nop_bundle()));
    if (m.regs[0][BANK_REGS + 3] != 32'hA000_000B) begin
      $display("model self-check: MAC write of N beat the LD of N+1");
      errors++;
    end
    if (m.regs[1][BANK_REGS + 3] == 32'hA000_0009) begin
      $display("model self-check: LD of N beat the MAC write of N");
      errors++;
    end

    // several remote writes of one bundle: the highest source wins
    m = fresh_model();
    b = nop_bundle();
    for (int c = 0; c < 4; c++) set_alu(b, c, alu_slot(4'd14, 7, 0, 0, 16'h0100 + c, 1, 1));
    void'(m.accept(b));
    repeat (10) void'(m.accept(nop_bundle()));
    if (m.regs[1][7] != 32'h0103) begin
      $display("model self-check: remote write of C%0d won", m.regs[1][7][1:0]);
      errors++;
    end

    // timing: back-to-back bundles, bundle 0 with kr = 2. Its step in D lasts
    // three cycles (cycles 3 to 5), so its strobe moves from cycle 7 to 9 and
    // the sequencer sees seq_stall in cycles 4 and 5.
    t = new();
    for (int cyc = 0; cyc < 16; cyc++) begin
      bit s, fv;
      s = t.expected_stall();
      fv = t.expected_fv();
      if (fv) strobe[t.pos[6].idx] = cyc;
      stall_at[cyc] = s;
      e.valid = 1;
      e.idx = t.accepted;
      e.kw = 0;
      e.kr = (t.accepted == 0) ? 2 : 0;
      t.cycle(s, fv, !s, e, t.adv_allowed() && t.observable(), 0);
    end
    if (t.errors != 0 || !strobe.exists(0) || strobe[0] != 9 || strobe[1] != 10) begin
      $display("model self-check: kr = 2 strobes at %0d and %0d, expected 9 and 10",
               strobe.exists(0) ? strobe[0] : -1, strobe.exists(1) ? strobe[1] : -1);
      errors++;
    end
    for (int cyc = 0; cyc < 16; cyc++)
      if (stall_at[cyc] != (cyc == 4 || cyc == 5)) begin
        $display("model self-check: kr = 2 gives seq_stall %0d in cycle %0d", stall_at[cyc], cyc);
        errors++;
      end

    // timing: bundle 0 with kw = 1 holds P7 from cycle 8 for two cycles
    t = new();
    strobe.delete();
    for (int cyc = 0; cyc < 16; cyc++) begin
      bit s, fv;
      s = t.expected_stall();
      fv = t.expected_fv();
      if (fv) strobe[t.pos[6].idx] = cyc;
      e.valid = 1;
      e.idx = t.accepted;
      e.kw = (t.accepted == 0) ? 1 : 0;
      e.kr = 0;
      t.cycle(s, fv, !s, e, t.adv_allowed() && t.observable(), 0);
      if (s) begin
        $display("model self-check: a single kw = 1 stalls in cycle %0d", cyc);
        errors++;
      end
    end
    if (strobe[0] != 7 || strobe[1] != 8 || strobe[2] != 10) begin
      $display("model self-check: kw = 1 strobes at %0d %0d %0d, expected 7 8 10", strobe[0], strobe[1], strobe[2]);
      errors++;
    end
    return errors;
  endfunction

  // APB register map
  typedef enum int { APB_PCLK, APB_CLK, APB_NONE } apb_kind_e;

  function automatic apb_kind_e apb_kind(logic [11:0] paddr);
    case ({paddr[11:2], 2'b00})
      12'h000, 12'h004, 12'h008: return APB_PCLK;
      12'h010, 12'h014, 12'h018, 12'h01C, 12'h020: return APB_CLK;
      default: return APB_NONE;
    endcase
  endfunction

  localparam logic [11:0] APB_ID_ADDR = 12'h000;
  localparam logic [11:0] APB_SCRATCH_ADDR = 12'h004;
  localparam logic [11:0] APB_STATUS_ADDR = 12'h008;
  localparam logic [11:0] APB_CTRL_ADDR = 12'h010;
  localparam logic [11:0] APB_BUNDLES_ADDR = 12'h014;
  localparam logic [11:0] APB_STALLS_ADDR = 12'h018;
  localparam logic [11:0] APB_FREEZES_ADDR = 12'h01C;
  localparam logic [11:0] APB_DMABEATS_ADDR = 12'h020;

endpackage
