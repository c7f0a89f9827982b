// Thaw-CHK bench stimulus

  // Random mix, in percent
  int mem_pct = 30;
  int md_pct = 8;
  int ctrl_pct = 10;
  int sys_pct = 0;
  int csr_pct = 2;
  int unchk_pct = 0;
  int rvc_pct = 20;
  int io_pct = 0;
  int amo_pct = 12;
  int narrow_pct = 40;
  int npages = 4;
  int hot_pct = 60;
  int fault_pct = 0;
  int redirect_pct = 0;
  int junk_pct = 0;
  int rd_limit = 31;
  bit pc_fault_after_unchecked = 0;
  logic [33:0] hot_lines[$];
  int lane_slot = 0;

  // Fault classes
  localparam int F_VALUE = 1, F_RES_RESULT = 2, F_RES_SDATA = 3, F_ADDR = 4, F_SDATA = 5, F_AMO = 6,
                 F_OP1 = 7, F_OP2 = 8, F_PC = 9;

  function automatic string fault_name(int cls);
    case (cls)
      F_VALUE: return "wrong result";
      F_RES_RESULT: return "wrong residue (result half)";
      F_RES_SDATA: return "wrong residue (other half)";
      F_ADDR: return "wrong effective address";
      F_SDATA: return "wrong store data";
      F_AMO: return "wrong AMO value";
      F_OP1: return "wrong operand rs1";
      F_OP2: return "wrong operand rs2";
      default: return "wrong PC";
    endcase
  endfunction

  function automatic bit is_word_md(int op);
    return op == OP_MULW || op == OP_DIVW || op == OP_DIVUW || op == OP_REMW || op == OP_REMUW;
  endfunction

  // A flipped quotient is seen by the mod-15 check only when 15 does not divide the divisor
  function automatic bit md_detectable(tb_lane_t ln);
    int op;
    logic [63:0] a, b;
    logic [31:0] aw, bw;
    // A lane with rd = x0 has no residue check
    if (ln.rd == 0) return 0;
    op = ln.op;
    a = ln.src1;
    b = ln.src2;
    aw = a[31:0];
    bw = b[31:0];
    case (op)
      OP_MUL, OP_MULH, OP_MULHSU, OP_MULHU, OP_MULW: return 1;
      OP_DIV, OP_REM: return b != 0 && !(a == 64'h8000_0000_0000_0000 && b == '1) && ($signed(b) % 15) != 0;
      OP_DIVU, OP_REMU: return b != 0 && (b % 15) != 0;
      OP_DIVW, OP_REMW: return bw != 0 && !(aw == 32'h8000_0000 && bw == '1) && ($signed(bw) % 15) != 0;
      OP_DIVUW, OP_REMUW: return bw != 0 && (bw % 15) != 0;
      default: return 0;
    endcase
  endfunction

  function automatic logic [63:0] flip(int lo, int hi);
    return 64'd1 << (lo + urand(hi - lo + 1));
  endfunction

  // Corrupt one field of a built lane, leaving the golden state untouched
  function automatic bit inject(inout tb_lane_t ln, input int cls);
    logic [2:0] c;
    int sz;
    c = 0;
    case (cls)
      F_VALUE: if (ln.value_check && ln.rd_write && ln.rd != 0 && !ln.io) begin
        ln.result ^= flip(0, 63);
        c = 1;
      end
      F_RES_RESULT: if (ln.muldiv && md_detectable(ln)) begin
        ln.result ^= is_word_md(ln.op) ? flip(0, 30) : flip(0, 63);
        c = 2;
      end
      F_RES_SDATA: if (ln.muldiv && md_detectable(ln)) begin
        ln.sdata ^= is_word_md(ln.op) ? flip(0, 30) : flip(0, 63);
        c = 2;
      end
      F_ADDR: if (ln.is_mem && !ln.unchecked) begin
        sz = op_size(ln.op);
        ln.addr ^= 40'(flip((sz == 8) ? 3 : (sz == 4) ? 2 : (sz == 2) ? 1 : 0, 11));
        c = 2;
      end
      F_SDATA: if (ln.sdata_check) begin
        ln.sdata ^= flip(0, 63);
        c = 2;
      end
      F_AMO: if (ln.amo) begin
        ln.sdata ^= (op_size(ln.op) == 4) ? flip(0, 30) : flip(0, 63);
        c = 2;
      end
      F_OP1: if (ln.uses_rs1 && ln.rs1 != 0 && ln.rs1_known) begin
        ln.src1 ^= flip(0, 63);
        c = 3;
      end
      F_OP2: if (ln.uses_rs2 && ln.rs2 != 0 && ln.rs2_known) begin
        ln.src2 ^= flip(0, 63);
        c = 3;
      end
      default: if (ln.cont_checked && !ln.redirect && (!ln.after_unchecked || pc_fault_after_unchecked)) begin
        ln.pc ^= flip(1, 12);
        c = 4;
      end
    endcase
    if (c == 0) return 0;
    if (c > ln.cause) ln.cause = c;
    case (ln.cause)
      1: ln.restart_pc = ln.next_pc;
      4: ln.restart_pc = ln.expected_pc;
      default: ln.restart_pc = ln.pc;
    endcase
    return 1;
  endfunction

  function automatic bit inject_at(ref tb_lane_t q[$], input int k, input int cls);
    tb_lane_t w;
    bit ok;
    w = q[k];
    ok = inject(w, cls);
    q[k] = w;
    return ok;
  endfunction

  // Addresses
  function automatic logic [39:0] pick_pa(int size);
    logic [33:0] line;
    if (hot_lines.size() > 0 && chance(hot_pct)) line = hot_lines[urand(hot_lines.size())];
    else begin
      line = DATA_BASE[39:6] + 34'(urand(npages * 64));
      hot_lines.push_back(line);
      if (hot_lines.size() > 12) void'(hot_lines.pop_front());
    end
    return {line, 6'(urand(64) & ~(size - 1))};
  endfunction

  function automatic logic [39:0] io_pa(int size);
    return IO_BASE + 40'(urand(4096) & ~(size - 1));
  endfunction

  function automatic int rand_rd();
    return 1 + urand(rd_limit);
  endfunction

  function automatic logic [63:0] handler_pc();
    return 64'h0000_0000_8000_0000 + {urand(1 << 20), 2'b00};
  endfunction

  function automatic logic [63:0] simm(int bits);
    logic [63:0] v;
    v = {$urandom, $urandom};
    v = v & ((64'd1 << bits) - 1);
    return v;
  endfunction

  function automatic int find_aligned(int lo, int hi, int size);
    int r;
    for (int t = 0; t < 8; t++) begin
      r = lo + urand(hi - lo + 1);
      if ((g.rreg(r) & (size - 1)) == 0) return r;
    end
    return -1;
  endfunction

  // Lane builders
  function automatic tb_lane_t lane_alu();
    int op, k;
    k = urand(100);
    if (k < 45) op = OP_ADD + urand(15);
    else if (k < 90) op = OP_ADDI + urand(13);
    else op = OP_LUI + urand(2);
    return g.build(op, rand_rd(), urand(32), urand(32), simm(20), 0, 0, 0);
  endfunction

  function automatic tb_lane_t lane_load(int op, int rd, logic [39:0] pa);
    return g.build(op, rd, 1 + urand(31), 0, 0, pa, 0, {$urandom, $urandom});
  endfunction

  function automatic tb_lane_t lane_store(int op, logic [39:0] pa);
    return g.build(op, 0, 1 + urand(31), urand(32), 0, pa, 0, 0);
  endfunction

  // LR, SC and AMOs have no offset, so rs1 itself must hold the page offset
  function automatic tb_lane_t lane_amo(int kind, bit word, logic [39:0] pa, int rs1);
    return g.build((word ? OP_AMOW : OP_AMOD) + kind, rand_rd(), rs1, urand(32), 0, pa, 0, 0);
  endfunction

  function automatic tb_lane_t lane_ptr(int r, logic [39:0] pa);
    return g.build(OP_ADDI, r, 0, 0, sext12(pa[11:0]), 0, 0, 0);
  endfunction

  function automatic tb_lane_t lane_muldiv(int op, int rs2);
    return g.build(op, rand_rd(), urand(32), rs2, 0, 0, 0, 0);
  endfunction

  function automatic tb_lane_t lane_branch();
    int k;
    logic [63:0] imm;
    k = urand(10);
    imm = {simm(11), 1'b0};
    if (imm == 0) imm = 8;
    if (k < 5) return g.build(OP_BEQ + urand(6), 0, urand(32), urand(32), {{52{imm[11]}}, imm[11:0]}, 0, 0, 0);
    if (k == 5) return g.build(OP_JAL, urand(32), 0, 0, {{48{imm[11]}}, imm[11:0], 4'd0} | 64'h8, 0, 0, 0);
    if (k == 6) return g.build(OP_JALR, urand(32), urand(32), 0, simm(12), 0, 0, 0);
    if (k == 7) return g.build(OP_CJ, 0, 0, 0, {{53{imm[10]}}, imm[10:1], 1'b0} | 64'h4, 0, 0, 0);
    if (k == 8) return g.build(urand(2) ? OP_CBEQZ : OP_CBNEZ, 0, 8 + urand(8), 0, {{56{imm[7]}}, imm[7:1], 1'b0}, 0, 0, 0);
    return g.build(urand(2) ? OP_CJR : OP_CJALR, 0, 1 + urand(31), 0, 0, 0, 0, 0);
  endfunction

  function automatic tb_lane_t lane_rvc_alu();
    int k, r;
    logic [63:0] imm;
    k = urand(14);
    imm = simm(6);
    if (imm == 0) imm = 1;
    r = 8 + urand(8);
    case (k)
      0: return g.build(OP_CADDI, rand_rd(), 0, 0, imm, 0, 0, 0);
      1: return g.build(OP_CADDIW, rand_rd(), 0, 0, imm, 0, 0, 0);
      2: return g.build(OP_CLI, rand_rd(), 0, 0, imm, 0, 0, 0);
      3: return g.build(OP_CLUI, (r == 8) ? 3 : r, 0, 0, {46'd0, imm[5:0], 12'd0}, 0, 0, 0);
      4: return g.build(OP_CMV, rand_rd(), 0, 1 + urand(31), 0, 0, 0, 0);
      5: return g.build(OP_CADD, rand_rd(), 0, 1 + urand(31), 0, 0, 0, 0);
      6: return g.build(OP_CSUB + urand(6), r, 0, 8 + urand(8), 0, 0, 0, 0);
      7: return g.build(OP_CSLLI, rand_rd(), 0, 0, imm, 0, 0, 0);
      8: return g.build(OP_CSRLI + urand(2), r, 0, 0, imm, 0, 0, 0);
      9: return g.build(OP_CANDI, r, 0, 0, imm, 0, 0, 0);
      10: return g.build(OP_CADDI4SPN, r, 0, 0, {54'd0, simm(8) | 64'd1, 2'd0}, 0, 0, 0);
      11: return g.build(OP_CNOP, 0, 0, 0, 0, 0, 0, 0);
      12: return g.build(OP_CADDI16SP, 0, 0, 0, {{54{imm[5]}}, imm[5:0], 4'd0}, 0, 0, 0);
      default: return g.build(OP_CADDI, rand_rd(), 0, 0, imm, 0, 0, 0);
    endcase
  endfunction

  // A compressed load or store, or none when no base register is aligned
  function automatic bit lane_rvc_mem(output tb_lane_t ln);
    int k, r, size, op, rd, rs2;
    logic [63:0] off;
    logic [39:0] pa;
    k = urand(8);
    op = OP_CLW + k;
    size = op_size(op);
    if (op >= OP_CLWSP) r = ((g.rreg(2) & (size - 1)) == 0) ? 2 : -1;
    else r = find_aligned(8, 15, size);
    if (r < 0) return 0;
    case (op)
      OP_CLW, OP_CSW: off = {urand(32), 2'b00};
      OP_CLD, OP_CSD: off = {urand(32), 3'b000};
      OP_CLWSP, OP_CSWSP: off = {urand(64), 2'b00};
      default: off = {urand(64), 3'b000};
    endcase
    pa = pick_pa(size);
    // Choose the registers first: one build call, so that no branch is evaluated twice
    rd = 0;
    rs2 = 0;
    if (op_is_load(op)) rd = (op >= OP_CLWSP) ? rand_rd() : 8 + urand(8);
    else rs2 = (op >= OP_CLWSP) ? urand(32) : 8 + urand(8);
    ln = g.build(op, rd, r, rs2, off, pa, 0, 0);
    return 1;
  endfunction

  function automatic tb_lane_t lane_mem();
    int k, size, op, r;
    bit ok;
    tb_lane_t ln;
    k = urand(100);
    if (k < io_pct) begin
      op = urand(2) ? OP_LB + urand(7) : OP_SB + urand(4);
      // Only lane 0 can carry an uncached load
      if (op_is_load(op) && lane_slot != 0) op = OP_SB + urand(4);
      size = op_size(op);
      if (op_is_load(op)) return lane_load(op, rand_rd(), io_pa(size));
      return lane_store(op, io_pa(size));
    end
    if (k < io_pct + amo_pct + 8) begin
      size = urand(2) ? 4 : 8;
      r = find_aligned(1, 31, size);
      if (r >= 0) begin
        if (k < io_pct + amo_pct) return lane_amo(urand(9), size == 4, pick_pa(size), r);
        if (k < io_pct + amo_pct + 4) return g.build((size == 4) ? OP_LRW : OP_LRD, rand_rd(), r, 0, 0, pick_pa(size), 0, 0);
        return g.build((size == 4) ? OP_SCW : OP_SCD, rand_rd(), r, urand(32), 0, pick_pa(size), chance(30), 0);
      end
    end
    if (chance(rvc_pct)) begin
      ok = lane_rvc_mem(ln);
      if (ok) return ln;
    end
    if (urand(100) < 55) begin
      op = OP_LB + urand(7);
      return lane_load(op, rand_rd(), pick_pa(op_size(op)));
    end
    op = chance(narrow_pct) ? OP_SB + urand(3) : OP_SD;
    return lane_store(op, pick_pa(op_size(op)));
  endfunction

  function automatic tb_lane_t lane_system();
    int k;
    k = urand(6);
    if (k < 4) return g.build(OP_ECALL + k, 0, 0, 0, 0, 0, 0, handler_pc());
    return g.build(k == 4 ? OP_FENCE : OP_FENCEI, 0, 0, 0, 0, 0, 0, 0);
  endfunction

  function automatic tb_lane_t lane_random();
    int k;
    k = urand(100);
    if (k < mem_pct) return lane_mem();
    k -= mem_pct;
    if (k < md_pct) return lane_muldiv(OP_MUL + urand(13), urand(32));
    k -= md_pct;
    if (k < ctrl_pct) return lane_branch();
    k -= ctrl_pct;
    if (k < sys_pct) return lane_system();
    k -= sys_pct;
    if (k < csr_pct) return g.build(OP_CSRRW + urand(6), rand_rd(), urand(32), 0, simm(12), 0, 0, {$urandom, $urandom});
    k -= csr_pct;
    if (k < unchk_pct) return g.build(OP_FADDD, urand(32), urand(32), urand(32), 0, 0, 0, 0);
    if (chance(rvc_pct)) return lane_rvc_alu();
    return lane_alu();
  endfunction

  // One random bundle, with faults as the settings ask
  function automatic void random_bundle();
    tb_lane_t q[$];
    int n, k, cls;
    n = chance(75) ? L : 1 + urand(L);
    for (int j = 0; j < n; j++) begin
      lane_slot = j;
      if (chance(redirect_pct)) begin
        g.gen_pc = handler_pc();
        g.gen_cont = 0;
        q.push_back(lane_random());
        q[j].redirect = 1;
      end else q.push_back(lane_random());
    end
    if (!fault_block && chance(fault_pct)) begin
      k = urand(n);
      for (int t = 0; t < 12; t++) if (inject_at(q, k, 1 + urand(9))) break;
      if (k + 1 < n) begin
        if (chance(20)) void'(inject_at(q, k + 1 + urand(n - k - 1), 1 + urand(9)));
      end
    end
    if (chance(junk_pct)) txq.push_back(junk_bundle());
    send_lanes(q);
  endfunction

  // Directed port bundles
  // Each operation gets a line of its own set and tag, so that a lookup in any other set misses.
  // Hot lines come from pages 40 to 43 and cold ones from pages 44 to 47, one of each per set.
  int port_hot_next = 0;
  int port_cold_next = 0;
  int port_base_next = 16;
  int port_cbase_next = 8;
  bit port_sp_used = 0;

  function automatic logic [39:0] port_line(int k, int page, int bank);
    return pa_of(page + k % 4, (k / 4 + 16 * (k % 4)) % 64, bank, 0);
  endfunction

  function automatic logic [39:0] port_hot(int bank);
    port_hot_next = (port_hot_next + 1) % 64;
    return port_line(port_hot_next, 40, bank);
  endfunction

  function automatic logic [39:0] port_cold(int bank);
    if (port_cold_next == 64) $display("BENCH FAIL: no cold line left");
    port_cold_next++;
    return port_line(port_cold_next - 1, 44, bank);
  endfunction

  // A line that no case fills
  function automatic logic [39:0] port_decoy();
    return pa_of(60 + urand(4), urand(64), urand(8), 0);
  endfunction

  function automatic int port_rd();
    int rds[6] = '{1, 3, 4, 5, 6, 7};
    return rds[urand(6)];
  endfunction

  // Hand out base registers anew
  function automatic void port_begin();
    port_base_next = 16;
    port_cbase_next = 8;
    port_sp_used = 0;
  endfunction

  function automatic tb_recipe_t port_recipe(int lanes);
    tb_recipe_t r;
    r = '0;
    r.lanes = 3'(lanes);
    return r;
  endfunction

  // Memory operation in lane j
  // LR, SC, AMOs and compressed accesses take their page offset from a base register, so they
  // fall back to a plain load or store when none is left.
  function automatic void port_op_at(inout tb_recipe_t r, input int j, input int op, input logic [39:0] pa);
    int base;
    base = 0;
    if (op == OP_CLD || op == OP_CSD || op == OP_CLW || op == OP_CSW) begin
      if (port_cbase_next <= 11) base = port_cbase_next++;
    end else if (op == OP_CLDSP || op == OP_CSDSP || op == OP_CLWSP || op == OP_CSWSP) begin
      if (!port_sp_used) base = 2;
      port_sp_used = 1;
    end else if (op_is_amo(op) || (op >= OP_LRW && op <= OP_SCD)) begin
      if (port_base_next <= 27) base = port_base_next++;
    end else base = -1;
    if (base == 0) op = (op_is_load(op) || op == OP_LRW || op == OP_LRD || (op_is_amo(op) && chance(50))) ? OP_LD : OP_SD;
    r.op[j] = 8'(op);
    r.pa[j] = pa;
    r.base[j] = (base > 0) ? 5'(base) : 5'd0;
  endfunction

  function automatic void port_op(inout tb_recipe_t r, input int j, input int op, input int bank, input bit cold = 0);
    port_op_at(r, j, op, cold ? port_cold(bank) : port_hot(bank));
    r.cold[j] = cold;
  endfunction

  // Pick the operands first, so that one build call runs
  function automatic tb_lane_t port_lane(int op, logic [39:0] pa, int base);
    tb_lane_t w;
    int rd, rs1, rs2;
    bit sc_fail;
    if (op == 0) begin
      w = lane_alu();
      w.addr = port_decoy();
      return w;
    end
    rd = (op_is_store(op) || op == OP_FSD) ? 0 : port_rd();
    if (op == OP_CLD || op == OP_CLW) rd = 12 + urand(4);
    rs1 = (base != 0) ? base : 1 + urand(31);
    rs2 = (op == OP_CSD || op == OP_CSW) ? 8 + urand(8) : urand(32);
    sc_fail = chance(30);
    w = g.build(op, rd, rs1, rs2, 0, pa, sc_fail, {$urandom, $urandom});
    return w;
  endfunction

  // Invalid lane with a memory encoding
  function automatic int port_ghost();
    tb_lane_t w;
    w = '0;
    w.insn = chance(50) ? enc_i(12'h0, 9, 3, 5, 7'h03) : enc_s(12'h0, 5, 9, 3, 7'h23);
    w.pc = {$urandom, $urandom};
    w.src1 = {$urandom, $urandom};
    w.src2 = {$urandom, $urandom};
    w.result = {$urandom, $urandom};
    w.sdata = {$urandom, $urandom};
    w.addr = port_decoy();
    w.uid = next_uid;
    next_uid = next_uid + 1;
    lane_pool[w.uid] = w;
    return w.uid;
  endfunction

  // Build the next planned bundle
  function automatic void plan_bundle();
    tb_recipe_t r;
    tb_lane_t q[$];
    tb_lane_t w;
    r = port_plan.pop_front();
    for (int j = 0; j < int'(r.lanes); j++) begin
      w = port_lane(r.op[j], r.pa[j], r.base[j]);
      if (r.fault[j] && !inject(w, F_VALUE)) fail("bench: value fault not applicable");
      q.push_back(w);
    end
    send_lanes(q);
    for (int j = int'(r.lanes); j < L; j++) txq[txq.size() - 1].uid[j] = port_ghost();
  endfunction

  // Make every register known with a fresh value
  task automatic write_all_registers();
    tb_lane_t q[$];
    for (int r = 1; r < 32; r++) begin
      q.push_back(g.build(OP_LUI, r, 0, 0, simm(20), 0, 0, 0));
      if (q.size() == L) send_lanes(q);
    end
    for (int r = 1; r < 32; r++) begin
      q.push_back(g.build(OP_XORI, r, r, 0, simm(12), 0, 0, 0));
      if (q.size() == L) send_lanes(q);
    end
    if (q.size() > 0) send_lanes(q);
    wait_idle();
  endtask

  function automatic bit is_idle();
    return txq.size() == 0 && sbq.size() == 0 && rs_state == 0 && !hold_restore && !l2_busy && !l2_msg_valid
           && l2_inval_q.size() == 0
           && l2_jobs.size() == 0 && !resync_expected && !l2_req_valid && !l2_req_pending && cyc >= hold_until;
  endfunction

  // Wait until nothing is in flight for several cycles: a discarded sub-bundle can still raise a request
  task automatic wait_idle(int limit = 4000);
    int start, quiet;
    start = cyc;
    quiet = 0;
    while (quiet < 6) begin
      tick();
      if (is_idle()) quiet++;
      else quiet = 0;
      if (cyc - start > limit) begin
        fail($sformatf("bench: not idle after %0d cycles (tx %0d, waiting %0d, restore %0d, l2 %0d)",
                       limit, txq.size(), sbq.size(), rs_state, l2_busy));
        txq.delete();
        sbq.delete();
        rs_state = 0;
        hold_restore = 0;
        break;
      end
    end
  endtask

  // AXI4-Lite transfers
  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [1:0] resp = 2'b00, int order = 0);
    while (axw_active) tick();
    axw_addr = addr;
    axw_data = data;
    axw_aw_done = 0;
    axw_w_done = 0;
    axw_aw_wait = (order == 1) ? 3 : 0;
    axw_w_wait = (order == 2) ? 3 : 0;
    axw_done = 0;
    axw_started = cyc;
    axw_active = 1;
    while (!axw_done && axw_active) tick();
    if (axw_done && axw_resp != resp)
      fail($sformatf("AXI write %h: bresp %0d, expected %0d", addr, axw_resp, resp));
  endtask

  task automatic axi_read_start(logic [11:0] addr);
    while (axr_active) tick();
    axr_addr = addr;
    axr_ar_done = 0;
    axr_done = 0;
    axr_started = cyc;
    axr_active = 1;
  endtask

  task automatic axi_read_finish(output logic [31:0] data, input logic [1:0] resp, input logic [11:0] addr);
    while (!axr_done && axr_active) tick();
    data = axr_data;
    if (axr_done && axr_resp != resp) fail($sformatf("AXI read %h: rresp %0d, expected %0d", addr, axr_resp, resp));
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, input logic [1:0] resp = 2'b00);
    axi_read_start(addr);
    axi_read_finish(data, resp, addr);
  endtask

  task automatic axi_expect(logic [11:0] addr, logic [31:0] exp, string name);
    logic [31:0] d;
    axi_read(addr, d);
    if (d !== exp) fail($sformatf("%s (%h) reads %h, expected %h", name, addr, d, exp));
  endtask

  task automatic check_counters(string when);
    logic [31:0] d;
    logic [31:0] expect_value [10];
    string names [10];
    names = '{"COMMITTED", "ERR_VALUE", "ERR_CHECK", "ERR_OPERAND", "ERR_PC", "ERR_WATCHDOG", "TAKEN", "IO", "MISSES", "RETRIES"};
    expect_value = '{cnt_committed, cnt_err[1], cnt_err[2], cnt_err[3], cnt_err[4], cnt_err[5], cnt_taken, cnt_io, cnt_misses,
                     cnt_retries};
    for (int k = 0; k < 10; k++) begin
      if (k == 6 && !taken_exact) continue;
      axi_expect(12'h010 + 12'(4 * k), expect_value[k], names[k]);
    end
    axi_read(12'h00C, d);
    if (d[0] != fatal_expected || d[1] != 0 || d[2] != chk_epoch)
      fail($sformatf("STATUS %h: fatal %b epoch %b, expected fatal %b epoch %b", d, d[0], d[2], fatal_expected, chk_epoch));
    $display("[%0d] counters %s: committed %0d value %0d check %0d operand %0d pc %0d watchdog %0d taken %0d io %0d misses %0d retries %0d",
             cyc, when, cnt_committed, cnt_err[1], cnt_err[2], cnt_err[3], cnt_err[4], cnt_err[5], cnt_taken, cnt_io,
             cnt_misses, cnt_retries);
  endtask

  // The write response clears the bench's own count, in axi_step
  task automatic clear_counters();
    for (int a = 12'h010; a <= 12'h034; a += 4) axi_write(12'(a), $urandom);
  endtask
