// Thaw-CHK bench instruction model

package chk_tb_pkg;

  // Lane record: the fields the core sends, the golden outcome and the undo
  typedef struct packed {
    logic [63:0] pc;
    logic [31:0] insn;
    logic [63:0] src1;
    logic [63:0] src2;
    logic [63:0] result;
    logic [63:0] sdata;
    logic [39:0] addr;
    logic        redirect;
    logic [63:0] next_pc;
    logic [7:0]  op;
    logic        is_mem;
    logic        cached;
    logic        narrow_write;
    logic        io;
    logic        rd_write;
    logic        rd_unknown;
    logic [4:0]  rd;
    logic [63:0] rd_value;
    logic        taken;
    logic        amb;
    logic        skip_after;
    logic        cont_checked;
    logic [63:0] expected_pc;
    logic        reg_touched;
    logic [63:0] undo_value;
    logic        undo_known;
    logic        mem_write;
    logic [36:0] mem_dw;
    logic [63:0] mem_old;
    logic [2:0]  cause;
    logic [63:0] restart_pc;
    logic        uses_rs1;
    logic        uses_rs2;
    logic [4:0]  rs1;
    logic [4:0]  rs2;
    logic        rs1_known;
    logic        rs2_known;
    logic        value_check;
    logic        sdata_check;
    logic        muldiv;
    logic        amo;
    logic        unchecked;
    logic        after_unchecked;
    logic [31:0] uid;
  } tb_lane_t;

  // Operation codes
  localparam int OP_ADD = 1, OP_SUB = 2, OP_SLL = 3, OP_SLT = 4, OP_SLTU = 5, OP_XOR = 6, OP_SRL = 7,
                 OP_SRA = 8, OP_OR = 9, OP_AND = 10, OP_ADDW = 11, OP_SUBW = 12, OP_SLLW = 13,
                 OP_SRLW = 14, OP_SRAW = 15;
  localparam int OP_ADDI = 16, OP_SLTI = 17, OP_SLTIU = 18, OP_XORI = 19, OP_ORI = 20, OP_ANDI = 21,
                 OP_SLLI = 22, OP_SRLI = 23, OP_SRAI = 24, OP_ADDIW = 25, OP_SLLIW = 26, OP_SRLIW = 27,
                 OP_SRAIW = 28;
  localparam int OP_LUI = 29, OP_AUIPC = 30, OP_JAL = 31, OP_JALR = 32;
  localparam int OP_BEQ = 33, OP_BNE = 34, OP_BLT = 35, OP_BGE = 36, OP_BLTU = 37, OP_BGEU = 38;
  localparam int OP_LB = 39, OP_LH = 40, OP_LW = 41, OP_LD = 42, OP_LBU = 43, OP_LHU = 44, OP_LWU = 45;
  localparam int OP_SB = 46, OP_SH = 47, OP_SW = 48, OP_SD = 49;
  localparam int OP_MUL = 50, OP_MULH = 51, OP_MULHSU = 52, OP_MULHU = 53, OP_DIV = 54, OP_DIVU = 55,
                 OP_REM = 56, OP_REMU = 57, OP_MULW = 58, OP_DIVW = 59, OP_DIVUW = 60, OP_REMW = 61,
                 OP_REMUW = 62;
  localparam int OP_LRW = 63, OP_LRD = 64, OP_SCW = 65, OP_SCD = 66;
  // AMO: base + 0..8 (swap add xor and or min max minu maxu), W then D
  localparam int OP_AMOW = 67, OP_AMOD = 76;
  localparam int OP_ECALL = 85, OP_EBREAK = 86, OP_MRET = 87, OP_SRET = 88, OP_FENCE = 89,
                 OP_FENCEI = 90, OP_CSRRW = 91, OP_CSRRS = 92, OP_CSRRC = 93, OP_CSRRWI = 94,
                 OP_CSRRSI = 95, OP_CSRRCI = 96, OP_FADDD = 97, OP_FSD = 98;
  // Compressed
  localparam int OP_CADDI = 100, OP_CLI = 101, OP_CLUI = 102, OP_CMV = 103, OP_CADD = 104,
                 OP_CSUB = 105, OP_CXOR = 106, OP_COR = 107, OP_CAND = 108, OP_CSUBW = 109,
                 OP_CADDW = 110, OP_CADDIW = 111, OP_CSLLI = 112, OP_CSRLI = 113, OP_CSRAI = 114,
                 OP_CANDI = 115, OP_CLW = 116, OP_CLD = 117, OP_CSW = 118, OP_CSD = 119,
                 OP_CLWSP = 120, OP_CLDSP = 121, OP_CSWSP = 122, OP_CSDSP = 123, OP_CJ = 124,
                 OP_CJR = 125, OP_CJALR = 126, OP_CBEQZ = 127, OP_CBNEZ = 128, OP_CNOP = 129,
                 OP_CADDI4SPN = 130, OP_CADDI16SP = 131;
  localparam int OP_LAST = 131;

  // Classes
  function automatic bit op_is_load(int op);
    return (op >= OP_LB && op <= OP_LWU) || op == OP_CLW || op == OP_CLD || op == OP_CLWSP || op == OP_CLDSP;
  endfunction

  function automatic bit op_is_store(int op);
    return (op >= OP_SB && op <= OP_SD) || op == OP_CSW || op == OP_CSD || op == OP_CSWSP || op == OP_CSDSP;
  endfunction

  function automatic bit op_is_amo(int op);
    return op >= OP_AMOW && op < OP_AMOD + 9;
  endfunction

  function automatic bit op_is_mem(int op);
    return op_is_load(op) || op_is_store(op) || op_is_amo(op) || (op >= OP_LRW && op <= OP_SCD) || op == OP_FSD;
  endfunction

  function automatic bit op_is_muldiv(int op);
    return op >= OP_MUL && op <= OP_REMUW;
  endfunction

  function automatic int op_size(int op);
    case (op)
      OP_LB, OP_LBU, OP_SB: return 1;
      OP_LH, OP_LHU, OP_SH: return 2;
      OP_LW, OP_LWU, OP_SW, OP_CLW, OP_CSW, OP_CLWSP, OP_CSWSP, OP_LRW, OP_SCW: return 4;
      default: begin
        if (op >= OP_AMOW && op < OP_AMOW + 9) return 4;
        return 8;
      end
    endcase
  endfunction

  // Arithmetic
  function automatic logic [63:0] sext32(logic [63:0] v);
    return {{32{v[31]}}, v[31:0]};
  endfunction

  function automatic logic [63:0] sext12(logic [11:0] v);
    return {{52{v[11]}}, v};
  endfunction

  function automatic logic [63:0] alu(int op, logic [63:0] a, logic [63:0] b);
    logic [31:0] aw;
    aw = a[31:0];
    case (op)
      OP_ADD, OP_ADDI: return a + b;
      OP_SUB: return a - b;
      OP_SLL, OP_SLLI: return a << b[5:0];
      OP_SLT, OP_SLTI: return {63'd0, $signed(a) < $signed(b)};
      OP_SLTU, OP_SLTIU: return {63'd0, a < b};
      OP_XOR, OP_XORI: return a ^ b;
      OP_SRL, OP_SRLI: return a >> b[5:0];
      OP_SRA, OP_SRAI: return $unsigned($signed(a) >>> b[5:0]);
      OP_OR, OP_ORI: return a | b;
      OP_AND, OP_ANDI: return a & b;
      OP_ADDW, OP_ADDIW: return sext32(a + b);
      OP_SUBW: return sext32(a - b);
      OP_SLLW, OP_SLLIW: return sext32({32'd0, aw << b[4:0]});
      OP_SRLW, OP_SRLIW: return sext32({32'd0, aw >> b[4:0]});
      OP_SRAW, OP_SRAIW: return sext32({32'd0, $unsigned($signed(aw) >>> b[4:0])});
      default: return 64'd0;
    endcase
  endfunction

  // Multiply and divide: result and the other half
  function automatic logic [127:0] muldiv(int op, logic [63:0] a, logic [63:0] b);
    logic signed [127:0] sa, sb, ub, prod;
    logic [63:0] q, r;
    logic [31:0] aw, bw, qw, rw;
    sa = {{64{a[63]}}, a};
    sb = {{64{b[63]}}, b};
    ub = {64'd0, b};
    q = 0;
    r = 0;
    case (op)
      OP_MUL: begin
        prod = sa * sb;
        return {prod[127:64], prod[63:0]};
      end
      OP_MULH: begin
        prod = sa * sb;
        return {prod[63:0], prod[127:64]};
      end
      OP_MULHSU: begin
        prod = sa * ub;
        return {prod[63:0], prod[127:64]};
      end
      OP_MULHU: begin
        prod = {64'd0, a} * ub;
        return {prod[63:0], prod[127:64]};
      end
      OP_MULW: begin
        prod = {{96{a[31]}}, a[31:0]} * {{96{b[31]}}, b[31:0]};
        return {prod[63:0], sext32(prod[63:0])};
      end
      OP_DIV, OP_REM: begin
        if (b == 0) begin
          q = '1;
          r = a;
        end else if (a == 64'h8000_0000_0000_0000 && b == '1) begin
          q = a;
          r = 0;
        end else begin
          q = $unsigned($signed(a) / $signed(b));
          r = $unsigned($signed(a) % $signed(b));
        end
        return (op == OP_DIV) ? {r, q} : {q, r};
      end
      OP_DIVU, OP_REMU: begin
        if (b == 0) begin
          q = '1;
          r = a;
        end else begin
          q = a / b;
          r = a % b;
        end
        return (op == OP_DIVU) ? {r, q} : {q, r};
      end
      OP_DIVW, OP_REMW: begin
        aw = a[31:0];
        bw = b[31:0];
        if (bw == 0) begin
          qw = '1;
          rw = aw;
        end else if (aw == 32'h8000_0000 && bw == '1) begin
          qw = aw;
          rw = 0;
        end else begin
          qw = $unsigned($signed(aw) / $signed(bw));
          rw = $unsigned($signed(aw) % $signed(bw));
        end
        q = sext32({32'd0, qw});
        r = sext32({32'd0, rw});
        return (op == OP_DIVW) ? {r, q} : {q, r};
      end
      OP_DIVUW, OP_REMUW: begin
        aw = a[31:0];
        bw = b[31:0];
        if (bw == 0) begin
          qw = '1;
          rw = aw;
        end else begin
          qw = aw / bw;
          rw = aw % bw;
        end
        q = sext32({32'd0, qw});
        r = sext32({32'd0, rw});
        return (op == OP_DIVUW) ? {r, q} : {q, r};
      end
      default: return 0;
    endcase
  endfunction

  function automatic logic [63:0] amo_new(int kind, bit word, logic [63:0] old, logic [63:0] b);
    logic [63:0] x, y, n;
    x = word ? sext32(old) : old;
    y = word ? sext32(b) : b;
    case (kind)
      0: n = y;
      1: n = x + y;
      2: n = x ^ y;
      3: n = x & y;
      4: n = x | y;
      5: n = ($signed(x) < $signed(y)) ? x : y;
      6: n = ($signed(x) > $signed(y)) ? x : y;
      7: n = word ? ((x[31:0] < y[31:0]) ? x : y) : ((x < y) ? x : y);
      default: n = word ? ((x[31:0] > y[31:0]) ? x : y) : ((x > y) ? x : y);
    endcase
    return word ? sext32(n) : n;
  endfunction

  // Encoders
  function automatic logic [31:0] enc_r(int f7, int rs2, int rs1, int f3, int rd, int opc);
    return {f7[6:0], rs2[4:0], rs1[4:0], f3[2:0], rd[4:0], opc[6:0]};
  endfunction

  function automatic logic [31:0] enc_i(logic [11:0] imm, int rs1, int f3, int rd, int opc);
    return {imm, rs1[4:0], f3[2:0], rd[4:0], opc[6:0]};
  endfunction

  function automatic logic [31:0] enc_s(logic [11:0] imm, int rs2, int rs1, int f3, int opc);
    return {imm[11:5], rs2[4:0], rs1[4:0], f3[2:0], imm[4:0], opc[6:0]};
  endfunction

  function automatic logic [31:0] enc_b(logic [12:0] imm, int rs2, int rs1, int f3);
    return {imm[12], imm[10:5], rs2[4:0], rs1[4:0], f3[2:0], imm[4:1], imm[11], 7'b1100011};
  endfunction

  function automatic logic [31:0] enc_j(logic [20:0] imm, int rd);
    return {imm[20], imm[10:1], imm[11], imm[19:12], rd[4:0], 7'b1101111};
  endfunction

  function automatic logic [63:0] hash64(logic [63:0] v);
    logic [63:0] h;
    h = v * 64'h9E37_79B9_7F4A_7C15;
    h = h ^ (h >> 29);
    h = h * 64'hBF58_476D_1CE4_E5B9;
    h = h ^ (h >> 32);
    return h;
  endfunction

  function automatic logic [63:0] rnd_value();
    logic [63:0] v;
    int k;
    v = {$urandom, $urandom};
    k = $urandom_range(9, 0);
    case (k)
      0: v = {60'd0, v[3:0]};
      1: v = '1;
      2: v = 64'h8000_0000_0000_0000;
      3: v = sext32({32'd0, v[31:0]});
      4: v = {{56{v[7]}}, v[7:0]};
      5: v = 64'h7FFF_FFFF_FFFF_FFFF;
      default: ;
    endcase
    return v;
  endfunction

  // Architectural state of the core and the instruction builder
  class tb_golden;
      logic [63:0] xreg [32];
    logic        xknown [32];
    logic [63:0] mem [logic [36:0]];
    logic [63:0] gen_pc;
    logic        gen_cont;
    logic        last_unchecked;

    function logic [63:0] mem_rd(logic [36:0] dw);
      if (mem.exists(dw)) return mem[dw];
      return hash64({27'd0, dw} ^ 64'h5A5A_0000_0000_0000);
    endfunction

    function logic [63:0] rreg(int r);
      return (r == 0) ? 64'd0 : xreg[r];
    endfunction

    // Write rd in program order, keeping what the undo needs
    function void set_rd(inout tb_lane_t ln, input int rd, input logic [63:0] v, input bit unknown);
      ln.rd = rd[4:0];
      if (rd == 0) return;
      ln.reg_touched = 1;
      ln.undo_value = xreg[rd];
      ln.undo_known = xknown[rd];
      if (unknown) begin
        ln.rd_unknown = 1;
        xknown[rd] = 0;
      end else begin
        ln.rd_write = 1;
        ln.rd_value = v;
        xreg[rd] = v;
        xknown[rd] = 1;
      end
    endfunction

    function void mem_write(inout tb_lane_t ln, input logic [39:0] pa, input int size, input logic [63:0] v);
      logic [36:0] dw;
      logic [63:0] old, nv;
      int sh;
      dw = pa[39:3];
      old = mem_rd(dw);
      nv = old;
      sh = pa[2:0] * 8;
      for (int k = 0; k < size; k++) nv[sh + 8 * k +: 8] = v[8 * k +: 8];
      ln.mem_write = 1;
      ln.mem_dw = dw;
      ln.mem_old = old;
      mem[dw] = nv;
    endfunction

    function logic [63:0] mem_load(logic [39:0] pa, int size, bit unsigned_load);
      logic [63:0] d, v;
      d = mem_rd(pa[39:3]);
      v = d >> (pa[2:0] * 8);
      case (size)
        1: v = unsigned_load ? {56'd0, v[7:0]} : {{56{v[7]}}, v[7:0]};
        2: v = unsigned_load ? {48'd0, v[15:0]} : {{48{v[15]}}, v[15:0]};
        4: v = unsigned_load ? {32'd0, v[31:0]} : {{32{v[31]}}, v[31:0]};
        default: ;
      endcase
      return v;
    endfunction

    // Compressed register fields hold x8 to x15
    function bit creg(int r);
      return r >= 8 && r <= 15;
    endfunction

    // Immediate that brings rs1 to the page offset of pa
    function logic [11:0] offset_imm(logic [63:0] base, logic [39:0] pa);
      logic [11:0] d;
      d = pa[11:0] - base[11:0];
      return d;
    endfunction

    // Build one instruction at gen_pc and execute it on the golden state. The
    // address pa is used by memory operations, imm by the others.
    function tb_lane_t build(int op, int rd, int rs1, int rs2, logic [63:0] imm, logic [39:0] pa,
                                       bit sc_fail, logic [63:0] given);
      tb_lane_t ln;
      logic known_before [32];
      logic [63:0] reg_before [32];
      logic [63:0] a, b, v, va, nx;
      logic [127:0] md;
      logic [11:0] i12;
      int size, f3, kind;
      bit word;
      ln = '0;
      if (op == OP_CLWSP || op == OP_CLDSP || op == OP_CSWSP || op == OP_CSDSP) rs1 = 2;
      for (int k = 0; k < 32; k++) begin
        known_before[k] = xknown[k];
        reg_before[k] = rreg(k);
      end
      ln.pc = gen_pc;
      ln.op = op[7:0];
      ln.src1 = {$urandom, $urandom};
      ln.src2 = {$urandom, $urandom};
      ln.result = {$urandom, $urandom};
      ln.sdata = {$urandom, $urandom};
      ln.addr = {$urandom, $urandom};
      ln.cont_checked = gen_cont;
      ln.after_unchecked = last_unchecked;
      ln.expected_pc = gen_pc;
      ln.rs1 = rs1[4:0];
      ln.rs2 = rs2[4:0];
      a = rreg(rs1);
      b = rreg(rs2);
      nx = gen_pc + ((op >= OP_CADDI) ? 64'd2 : 64'd4);
      size = op_size(op);

      // Register-register and register-immediate
      if (op >= OP_ADD && op <= OP_SRAW) begin
        case (op)
          OP_ADD: ln.insn = enc_r(0, rs2, rs1, 0, rd, 7'h33);
          OP_SUB: ln.insn = enc_r(32, rs2, rs1, 0, rd, 7'h33);
          OP_SLL: ln.insn = enc_r(0, rs2, rs1, 1, rd, 7'h33);
          OP_SLT: ln.insn = enc_r(0, rs2, rs1, 2, rd, 7'h33);
          OP_SLTU: ln.insn = enc_r(0, rs2, rs1, 3, rd, 7'h33);
          OP_XOR: ln.insn = enc_r(0, rs2, rs1, 4, rd, 7'h33);
          OP_SRL: ln.insn = enc_r(0, rs2, rs1, 5, rd, 7'h33);
          OP_SRA: ln.insn = enc_r(32, rs2, rs1, 5, rd, 7'h33);
          OP_OR: ln.insn = enc_r(0, rs2, rs1, 6, rd, 7'h33);
          OP_AND: ln.insn = enc_r(0, rs2, rs1, 7, rd, 7'h33);
          OP_ADDW: ln.insn = enc_r(0, rs2, rs1, 0, rd, 7'h3B);
          OP_SUBW: ln.insn = enc_r(32, rs2, rs1, 0, rd, 7'h3B);
          OP_SLLW: ln.insn = enc_r(0, rs2, rs1, 1, rd, 7'h3B);
          OP_SRLW: ln.insn = enc_r(0, rs2, rs1, 5, rd, 7'h3B);
          default: ln.insn = enc_r(32, rs2, rs1, 5, rd, 7'h3B);
        endcase
        ln.uses_rs1 = 1;
        ln.uses_rs2 = 1;
        ln.value_check = 1;
        set_rd(ln, rd, alu(op, a, b), 0);
      end else if (op >= OP_ADDI && op <= OP_SRAIW) begin
        i12 = imm[11:0];
        case (op)
          OP_SLLI, OP_SRLI: i12 = {6'd0, imm[5:0]};
          OP_SRAI: i12 = {6'b010000, imm[5:0]};
          OP_SLLIW, OP_SRLIW: i12 = {7'd0, imm[4:0]};
          OP_SRAIW: i12 = {7'b0100000, imm[4:0]};
          default: ;
        endcase
        case (op)
          OP_ADDI: ln.insn = enc_i(i12, rs1, 0, rd, 7'h13);
          OP_SLTI: ln.insn = enc_i(i12, rs1, 2, rd, 7'h13);
          OP_SLTIU: ln.insn = enc_i(i12, rs1, 3, rd, 7'h13);
          OP_XORI: ln.insn = enc_i(i12, rs1, 4, rd, 7'h13);
          OP_ORI: ln.insn = enc_i(i12, rs1, 6, rd, 7'h13);
          OP_ANDI: ln.insn = enc_i(i12, rs1, 7, rd, 7'h13);
          OP_SLLI: ln.insn = enc_i(i12, rs1, 1, rd, 7'h13);
          OP_SRLI, OP_SRAI: ln.insn = enc_i(i12, rs1, 5, rd, 7'h13);
          OP_ADDIW: ln.insn = enc_i(i12, rs1, 0, rd, 7'h1B);
          OP_SLLIW: ln.insn = enc_i(i12, rs1, 1, rd, 7'h1B);
          default: ln.insn = enc_i(i12, rs1, 5, rd, 7'h1B);
        endcase
        ln.uses_rs1 = 1;
        ln.value_check = 1;
        case (op)
          OP_SLLI, OP_SRLI, OP_SRAI: v = alu(op, a, {58'd0, imm[5:0]});
          OP_SLLIW, OP_SRLIW, OP_SRAIW: v = alu(op, a, {59'd0, imm[4:0]});
          default: v = alu(op, a, sext12(imm[11:0]));
        endcase
        set_rd(ln, rd, v, 0);
      end else if (op == OP_LUI || op == OP_AUIPC) begin
        ln.insn = {imm[19:0], rd[4:0], (op == OP_LUI) ? 7'h37 : 7'h17};
        v = {{32{imm[19]}}, imm[19:0], 12'd0};
        if (op == OP_AUIPC) v = v + gen_pc;
        ln.value_check = 1;
        set_rd(ln, rd, v, 0);
      end else if (op == OP_JAL) begin
        ln.insn = enc_j(imm[20:0], rd);
        ln.value_check = 1;
        set_rd(ln, rd, gen_pc + 4, 0);
        nx = gen_pc + {{43{imm[20]}}, imm[20:1], 1'b0};
      end else if (op == OP_JALR) begin
        ln.insn = enc_i(imm[11:0], rs1, 0, rd, 7'h67);
        ln.uses_rs1 = 1;
        ln.value_check = 1;
        nx = (a + sext12(imm[11:0])) & ~64'd1;
        set_rd(ln, rd, gen_pc + 4, 0);
      end else if (op >= OP_BEQ && op <= OP_BGEU) begin
        case (op)
          OP_BEQ: begin f3 = 0; kind = (a == b); end
          OP_BNE: begin f3 = 1; kind = (a != b); end
          OP_BLT: begin f3 = 4; kind = ($signed(a) < $signed(b)); end
          OP_BGE: begin f3 = 5; kind = ($signed(a) >= $signed(b)); end
          OP_BLTU: begin f3 = 6; kind = (a < b); end
          default: begin f3 = 7; kind = (a >= b); end
        endcase
        ln.insn = enc_b({imm[12:1], 1'b0}, rs2, rs1, f3);
        ln.uses_rs1 = 1;
        ln.uses_rs2 = 1;
        if (kind != 0) nx = gen_pc + {{51{imm[12]}}, imm[12:1], 1'b0};
      end else if (op_is_load(op) && op < OP_CADDI) begin
        i12 = offset_imm(a, pa);
        case (op)
          OP_LB: f3 = 0;
          OP_LH: f3 = 1;
          OP_LW: f3 = 2;
          OP_LD: f3 = 3;
          OP_LBU: f3 = 4;
          OP_LHU: f3 = 5;
          default: f3 = 6;
        endcase
        ln.insn = enc_i(i12, rs1, f3, rd, 7'h03);
        ln.uses_rs1 = 1;
        ln.addr = pa;
        ln.is_mem = 1;
        if (pa[39]) begin
          ln.io = 1;
          ln.amb = 1;
          set_rd(ln, rd, given, 0);
        end else begin
          ln.value_check = 1;
          set_rd(ln, rd, mem_load(pa, size, op == OP_LBU || op == OP_LHU || op == OP_LWU), 0);
        end
      end else if (op_is_store(op) && op < OP_CADDI) begin
        i12 = offset_imm(a, pa);
        ln.insn = enc_s(i12, rs2, rs1, op - OP_SB, 7'h23);
        ln.uses_rs1 = 1;
        ln.uses_rs2 = 1;
        ln.addr = pa;
        ln.is_mem = 1;
        ln.sdata = b;
        ln.sdata_check = 1;
        ln.narrow_write = (size < 8);
        if (pa[39]) ln.io = 1;
        else mem_write(ln, pa, size, b);
      end else if (op_is_muldiv(op)) begin
        case (op)
          OP_MUL: ln.insn = enc_r(1, rs2, rs1, 0, rd, 7'h33);
          OP_MULH: ln.insn = enc_r(1, rs2, rs1, 1, rd, 7'h33);
          OP_MULHSU: ln.insn = enc_r(1, rs2, rs1, 2, rd, 7'h33);
          OP_MULHU: ln.insn = enc_r(1, rs2, rs1, 3, rd, 7'h33);
          OP_DIV: ln.insn = enc_r(1, rs2, rs1, 4, rd, 7'h33);
          OP_DIVU: ln.insn = enc_r(1, rs2, rs1, 5, rd, 7'h33);
          OP_REM: ln.insn = enc_r(1, rs2, rs1, 6, rd, 7'h33);
          OP_REMU: ln.insn = enc_r(1, rs2, rs1, 7, rd, 7'h33);
          OP_MULW: ln.insn = enc_r(1, rs2, rs1, 0, rd, 7'h3B);
          OP_DIVW: ln.insn = enc_r(1, rs2, rs1, 4, rd, 7'h3B);
          OP_DIVUW: ln.insn = enc_r(1, rs2, rs1, 5, rd, 7'h3B);
          OP_REMW: ln.insn = enc_r(1, rs2, rs1, 6, rd, 7'h3B);
          default: ln.insn = enc_r(1, rs2, rs1, 7, rd, 7'h3B);
        endcase
        md = muldiv(op, a, b);
        ln.uses_rs1 = 1;
        ln.uses_rs2 = 1;
        ln.sdata = md[127:64];
        ln.muldiv = 1;
        // With rd = x0 rt_result is not compared, so it keeps its random value
        set_rd(ln, rd, md[63:0], 0);
      end else if (op >= OP_LRW && op <= OP_SCD) begin
        word = (op == OP_LRW || op == OP_SCW);
        f3 = word ? 2 : 3;
        pa = {pa[39:12], a[11:0]};
        ln.addr = pa;
        ln.is_mem = 1;
        ln.uses_rs1 = 1;
        if (op == OP_LRW || op == OP_LRD) begin
          ln.insn = {5'b00010, 2'b00, 5'd0, rs1[4:0], f3[2:0], rd[4:0], 7'h2F};
          if (pa[39]) begin
            ln.io = 1;
            ln.amb = 1;
            set_rd(ln, rd, given, 0);
          end else begin
            ln.value_check = 1;
            set_rd(ln, rd, mem_load(pa, size, 0), 0);
          end
        end else begin
          ln.insn = {5'b00011, 2'b00, rs2[4:0], rs1[4:0], f3[2:0], rd[4:0], 7'h2F};
          ln.uses_rs2 = 1;
          ln.sdata = b;
          ln.narrow_write = word;
          // Store data is compared whether or not the SC succeeds
          ln.sdata_check = 1;
          if (!sc_fail) mem_write(ln, pa, size, b);
          set_rd(ln, rd, sc_fail ? 64'd1 : 64'd0, 0);
        end
      end else if (op_is_amo(op)) begin
        word = (op < OP_AMOD);
        kind = word ? op - OP_AMOW : op - OP_AMOD;
        case (kind)
          0: f3 = 5'b00001;
          1: f3 = 5'b00000;
          2: f3 = 5'b00100;
          3: f3 = 5'b01100;
          4: f3 = 5'b01000;
          5: f3 = 5'b10000;
          6: f3 = 5'b10100;
          7: f3 = 5'b11000;
          default: f3 = 5'b11100;
        endcase
        ln.insn = {f3[4:0], 2'b00, rs2[4:0], rs1[4:0], word ? 3'd2 : 3'd3, rd[4:0], 7'h2F};
        pa = {pa[39:12], a[11:0]};
        ln.addr = pa;
        ln.is_mem = 1;
        ln.uses_rs1 = 1;
        ln.uses_rs2 = 1;
        ln.narrow_write = 1;
        if (pa[39]) begin
          // An uncached AMO's old and new values are both taken as given
          ln.io = 1;
          ln.amb = 1;
          v = given;
          ln.sdata = {$urandom, $urandom};
        end else begin
          ln.amo = 1;
          v = mem_load(pa, size, 0);
          ln.sdata = amo_new(kind, word, v, b);
          mem_write(ln, pa, size, ln.sdata);
        end
        set_rd(ln, rd, v, 0);
        // An AMO's old value goes into rd, so rd = x0 still reports it
        ln.result = v;
      end else if (op >= OP_ECALL && op <= OP_SRET) begin
        case (op)
          OP_ECALL: ln.insn = 32'h0000_0073;
          OP_EBREAK: ln.insn = 32'h0010_0073;
          OP_MRET: ln.insn = 32'h3020_0073;
          default: ln.insn = 32'h1020_0073;
        endcase
        ln.skip_after = 1;
        ln.amb = (op == OP_MRET || op == OP_SRET);
        nx = given & ~64'd1;
      end else if (op == OP_FENCE || op == OP_FENCEI) begin
        ln.insn = (op == OP_FENCE) ? 32'h0FF0_000F : 32'h0000_100F;
      end else if (op >= OP_CSRRW && op <= OP_CSRRCI) begin
        f3 = (op <= OP_CSRRC) ? op - OP_CSRRW + 1 : op - OP_CSRRWI + 5;
        ln.insn = enc_i(imm[11:0], rs1, f3, rd, 7'h73);
        ln.uses_rs1 = (op <= OP_CSRRC);
        ln.taken = 1;
        set_rd(ln, rd, given, 0);
      end else if (op == OP_FADDD) begin
        ln.insn = enc_r(1, rs2, rs1, 7, rd, 7'h53);
        ln.taken = 1;
        ln.unchecked = 1;
        set_rd(ln, rd, 0, 1);
      end else if (op == OP_FSD) begin
        i12 = offset_imm(a, pa);
        ln.insn = enc_s(i12, rs2, rs1, 3, 7'h27);
        ln.addr = pa;
        ln.is_mem = 1;
        ln.taken = 1;
        ln.unchecked = 1;
        ln.sdata = given;
        if (!pa[39]) mem_write(ln, pa, 8, given);
        // The checker cannot tell an unchecked encoding's destination, so insn[11:7] goes unknown
        set_rd(ln, i12[4:0], 0, 1);
      end else begin
        // Compressed
        case (op)
          OP_CNOP: begin
            ln.insn = 32'h0001;
          end
          OP_CADDI, OP_CADDIW, OP_CLI: begin
            ln.insn = {16'd0, (op == OP_CADDI) ? 3'b000 : (op == OP_CADDIW) ? 3'b001 : 3'b010,
                       imm[5], rd[4:0], imm[4:0], 2'b01};
            if (op == OP_CLI) begin
              v = {{58{imm[5]}}, imm[5:0]};
              ln.uses_rs1 = 1;
              ln.rs1 = 0;
            end else begin
              ln.uses_rs1 = 1;
              ln.rs1 = rd[4:0];
              v = rreg(rd) + {{58{imm[5]}}, imm[5:0]};
              if (op == OP_CADDIW) v = sext32(v);
            end
            ln.value_check = 1;
            set_rd(ln, rd, v, 0);
          end
          OP_CLUI: begin
            ln.insn = {16'd0, 3'b011, imm[17], rd[4:0], imm[16:12], 2'b01};
            ln.value_check = 1;
            set_rd(ln, rd, {{46{imm[17]}}, imm[17:12], 12'd0}, 0);
          end
          OP_CADDI16SP: begin
            ln.insn = {16'd0, 3'b011, imm[9], 5'd2, imm[4], imm[6], imm[8:7], imm[5], 2'b01};
            ln.uses_rs1 = 1;
            ln.rs1 = 2;
            ln.value_check = 1;
            set_rd(ln, 2, rreg(2) + {{54{imm[9]}}, imm[9:4], 4'd0}, 0);
          end
          OP_CADDI4SPN: begin
            ln.insn = {16'd0, 3'b000, imm[5:4], imm[9:6], imm[2], imm[3], rd[2:0], 2'b00};
            ln.uses_rs1 = 1;
            ln.rs1 = 2;
            ln.value_check = 1;
            set_rd(ln, rd, rreg(2) + {54'd0, imm[9:2], 2'd0}, 0);
          end
          OP_CSRLI, OP_CSRAI, OP_CANDI: begin
            ln.insn = {16'd0, 3'b100, imm[5], (op == OP_CSRLI) ? 2'b00 : (op == OP_CSRAI) ? 2'b01 : 2'b10,
                       rd[2:0], imm[4:0], 2'b01};
            ln.uses_rs1 = 1;
            ln.rs1 = rd[4:0];
            case (op)
              OP_CSRLI: v = alu(OP_SRLI, rreg(rd), {58'd0, imm[5:0]});
              OP_CSRAI: v = alu(OP_SRAI, rreg(rd), {58'd0, imm[5:0]});
              default: v = rreg(rd) & {{58{imm[5]}}, imm[5:0]};
            endcase
            ln.value_check = 1;
            set_rd(ln, rd, v, 0);
          end
          OP_CSUB, OP_CXOR, OP_COR, OP_CAND, OP_CSUBW, OP_CADDW: begin
            case (op)
              OP_CSUB: ln.insn = {16'd0, 6'b100011, rd[2:0], 2'b00, rs2[2:0], 2'b01};
              OP_CXOR: ln.insn = {16'd0, 6'b100011, rd[2:0], 2'b01, rs2[2:0], 2'b01};
              OP_COR: ln.insn = {16'd0, 6'b100011, rd[2:0], 2'b10, rs2[2:0], 2'b01};
              OP_CAND: ln.insn = {16'd0, 6'b100011, rd[2:0], 2'b11, rs2[2:0], 2'b01};
              OP_CSUBW: ln.insn = {16'd0, 6'b100111, rd[2:0], 2'b00, rs2[2:0], 2'b01};
              default: ln.insn = {16'd0, 6'b100111, rd[2:0], 2'b01, rs2[2:0], 2'b01};
            endcase
            ln.uses_rs1 = 1;
            ln.uses_rs2 = 1;
            ln.rs1 = rd[4:0];
            case (op)
              OP_CSUB: v = alu(OP_SUB, rreg(rd), b);
              OP_CXOR: v = alu(OP_XOR, rreg(rd), b);
              OP_COR: v = alu(OP_OR, rreg(rd), b);
              OP_CAND: v = alu(OP_AND, rreg(rd), b);
              OP_CSUBW: v = alu(OP_SUBW, rreg(rd), b);
              default: v = alu(OP_ADDW, rreg(rd), b);
            endcase
            ln.value_check = 1;
            set_rd(ln, rd, v, 0);
          end
          OP_CSLLI: begin
            ln.insn = {16'd0, 3'b000, imm[5], rd[4:0], imm[4:0], 2'b10};
            ln.uses_rs1 = 1;
            ln.rs1 = rd[4:0];
            ln.value_check = 1;
            set_rd(ln, rd, alu(OP_SLLI, rreg(rd), {58'd0, imm[5:0]}), 0);
          end
          OP_CMV: begin
            ln.insn = {16'd0, 4'b1000, rd[4:0], rs2[4:0], 2'b10};
            ln.uses_rs1 = 1;
            ln.uses_rs2 = 1;
            ln.rs1 = 0;
            ln.value_check = 1;
            set_rd(ln, rd, b, 0);
          end
          OP_CADD: begin
            ln.insn = {16'd0, 4'b1001, rd[4:0], rs2[4:0], 2'b10};
            ln.uses_rs1 = 1;
            ln.uses_rs2 = 1;
            ln.rs1 = rd[4:0];
            ln.value_check = 1;
            set_rd(ln, rd, rreg(rd) + b, 0);
          end
          OP_CJ: begin
            ln.insn = {16'd0, 3'b101, imm[11], imm[4], imm[9:8], imm[10], imm[6], imm[7], imm[3:1], imm[5], 2'b01};
            nx = gen_pc + {{52{imm[11]}}, imm[11:1], 1'b0};
          end
          OP_CJR, OP_CJALR: begin
            ln.insn = {16'd0, (op == OP_CJR) ? 4'b1000 : 4'b1001, rs1[4:0], 5'd0, 2'b10};
            ln.uses_rs1 = 1;
            nx = a & ~64'd1;
            if (op == OP_CJALR) begin
              ln.value_check = 1;
              set_rd(ln, 1, gen_pc + 2, 0);
            end
          end
          OP_CBEQZ, OP_CBNEZ: begin
            ln.insn = {16'd0, (op == OP_CBEQZ) ? 3'b110 : 3'b111, imm[8], imm[4:3], rs1[2:0],
                       imm[7:6], imm[2:1], imm[5], 2'b01};
            ln.uses_rs1 = 1;
            ln.uses_rs2 = 1;
            ln.rs2 = 0;
            if ((op == OP_CBEQZ) == (a == 0)) nx = gen_pc + {{55{imm[8]}}, imm[8:1], 1'b0};
          end
          default: begin
            // Compressed loads and stores: imm is the scaled offset, pa supplies the page
            va = a + imm;
            pa = {pa[39:12], va[11:0]};
            ln.addr = pa;
            ln.is_mem = 1;
            ln.uses_rs1 = 1;
            case (op)
              OP_CLW: ln.insn = {16'd0, 3'b010, imm[5:3], rs1[2:0], imm[2], imm[6], rd[2:0], 2'b00};
              OP_CLD: ln.insn = {16'd0, 3'b011, imm[5:3], rs1[2:0], imm[7:6], rd[2:0], 2'b00};
              OP_CSW: ln.insn = {16'd0, 3'b110, imm[5:3], rs1[2:0], imm[2], imm[6], rs2[2:0], 2'b00};
              OP_CSD: ln.insn = {16'd0, 3'b111, imm[5:3], rs1[2:0], imm[7:6], rs2[2:0], 2'b00};
              OP_CLWSP: ln.insn = {16'd0, 3'b010, imm[5], rd[4:0], imm[4:2], imm[7:6], 2'b10};
              OP_CLDSP: ln.insn = {16'd0, 3'b011, imm[5], rd[4:0], imm[4:3], imm[8:6], 2'b10};
              OP_CSWSP: ln.insn = {16'd0, 3'b110, imm[5:2], imm[7:6], rs2[4:0], 2'b10};
              default: ln.insn = {16'd0, 3'b111, imm[5:3], imm[8:6], rs2[4:0], 2'b10};
            endcase
            if (op_is_load(op)) begin
              ln.value_check = 1;
              set_rd(ln, rd, mem_load(pa, size, 0), 0);
            end else begin
              ln.uses_rs2 = 1;
              ln.sdata = b;
              ln.sdata_check = 1;
              ln.narrow_write = (size < 8);
              mem_write(ln, pa, size, b);
            end
          end
        endcase
      end

      // Core-visible fields
      if (ln.uses_rs1) ln.src1 = reg_before[ln.rs1];
      ln.rs1_known = (ln.rs1 != 0) && known_before[ln.rs1];
      ln.rs2_known = (ln.rs2 != 0) && known_before[ln.rs2];
      if (ln.uses_rs2) ln.src2 = reg_before[ln.rs2];
      if (ln.rd_write) ln.result = ln.rd_value;
      ln.cached = ln.is_mem && !ln.addr[39];
      ln.next_pc = nx;
      gen_pc = nx;
      gen_cont = !ln.skip_after;
      last_unchecked = ln.unchecked;
      return ln;
    endfunction
  endclass

endpackage
