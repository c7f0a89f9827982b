// Compute-check lane

module chk_lane (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,
  input  logic                kill,
  // S1
  input  logic                in_take,
  input  chk_pkg::lane_t      in_lane,
  input  logic                in_load,
  input  logic [31:0]         in_insn_next,
  // S2
  input  logic                s2_valid,
  input  logic [63:0]         s2_expected_pc,
  input  logic                s2_expected_known,
  output logic [63:0]         s2_next_pc,
  output logic                s2_skip_continuity,
  // S3
  output chk_pkg::lane_res_t  s3_res
);
  import chk_pkg::*;

  // Decode the instruction on its way into IN and hold the fields beside it,
  // so that the ALU and the target adders start from flops
  typedef struct packed {
    logic        compressed;
    logic [4:0]  rs1;
    logic [4:0]  rs2;
    logic [4:0]  rd;
    logic        rs1_zero;
    logic        rs2_zero;
    logic        uses_rs1;
    logic        uses_rs2;
    logic        writes_rd;
    logic        mark_unknown;
    logic [63:0] imm_alu;
    logic [63:0] imm_pc;
    logic        jump_from_rs1;
    logic [11:0] imm_mem;
    logic        alu_use_imm;
    logic        alu_b_from_src2;
    logic        alu_word;
    logic        alu_sub;
    logic [3:0]  alu_function;
    logic        value_lui;
    logic        value_auipc;
    logic        value_link;
    logic        is_jal;
    logic        is_jalr;
    logic        is_branch;
    logic [2:0]  branch_condition;
    logic        computes_value;
    logic        is_mem;
    logic        checks_address;
    logic        checks_store_data;
    logic        is_multiply;
    logic        is_divide;
    logic        unchecked;
    logic        skip_continuity;
  } decode_t;

  decode_t decode_next;
  decode_t decode;

  chk_decode u_decode (
    .insn              (in_insn_next),
    .compressed        (decode_next.compressed),
    .rs1               (decode_next.rs1),
    .rs2               (decode_next.rs2),
    .rd                (decode_next.rd),
    .rs1_zero          (decode_next.rs1_zero),
    .rs2_zero          (decode_next.rs2_zero),
    .uses_rs1          (decode_next.uses_rs1),
    .uses_rs2          (decode_next.uses_rs2),
    .writes_rd         (decode_next.writes_rd),
    .mark_unknown      (decode_next.mark_unknown),
    .imm_alu           (decode_next.imm_alu),
    .imm_pc            (decode_next.imm_pc),
    .jump_from_rs1     (decode_next.jump_from_rs1),
    .imm_mem           (decode_next.imm_mem),
    .alu_use_imm       (decode_next.alu_use_imm),
    .alu_word          (decode_next.alu_word),
    .alu_sub           (decode_next.alu_sub),
    .alu_function      (decode_next.alu_function),
    .value_lui         (decode_next.value_lui),
    .value_auipc       (decode_next.value_auipc),
    .value_link        (decode_next.value_link),
    .is_jal            (decode_next.is_jal),
    .is_jalr           (decode_next.is_jalr),
    .is_branch         (decode_next.is_branch),
    .branch_condition  (decode_next.branch_condition),
    .computes_value    (decode_next.computes_value),
    .is_mem            (decode_next.is_mem),
    .checks_address    (decode_next.checks_address),
    .checks_store_data (decode_next.checks_store_data),
    .is_multiply       (decode_next.is_multiply),
    .is_divide         (decode_next.is_divide),
    .unchecked         (decode_next.unchecked),
    .skip_continuity   (decode_next.skip_continuity)
  );

  // Hold the ALU's src2 select in a flop of its own, because the zero and
  // immediate selects together drove all 64 operand bits through one gate
  assign decode_next.alu_b_from_src2 = !decode_next.alu_use_imm && !decode_next.rs2_zero;

  chk_ctl_gated_reg #(
    .WIDTH($bits(decode_t))
  ) u_decode_reg (
    .clk(clk),
    .scan_en(scan_en),
    .enable(in_load),
    .d(decode_next),
    .q(decode)
  );

  // Read x0 as zero, whatever the core sent. The raw register fields alone
  // select this, to keep the decode off the adder inputs.
  logic [63:0] operand_a;
  logic [63:0] operand_b;
  logic [63:0] m_operand_a;
  logic [63:0] m_operand_b;

  assign operand_a = decode.rs1_zero ? 64'd0 : in_lane.src1;
  assign operand_b = decode.rs2_zero ? 64'd0 : in_lane.src2;

  // Multiply and divide have no compressed form, so their operands come
  // straight from the 32-bit fields
  assign m_operand_a = (in_lane.insn[19:15] != 5'd0) ? in_lane.src1 : 64'd0;
  assign m_operand_b = (in_lane.insn[24:20] != 5'd0) ? in_lane.src2 : 64'd0;

  // Compute the ALU result
  logic [63:0] alu_sum;
  logic [63:0] alu_result;

  chk_alu u_alu (
    .operand_a   (operand_a),
    .operand_b   (({64{decode.alu_use_imm}} & decode.imm_alu) | ({64{decode.alu_b_from_src2}} & in_lane.src2)),
    .subtract    (decode.alu_sub),
    .word        (decode.alu_word),
    .alu_function(decode.alu_function),
    .sum         (alu_sum),
    .result      (alu_result)
  );

  // Form sequential and jump targets
  logic [63:0] sequential_pc;
  logic [63:0] target_pc;
  logic [63:0] jump_pc;

  assign sequential_pc = in_lane.pc + (decode.compressed ? 64'd2 : 64'd4);
  assign target_pc = in_lane.pc + decode.imm_pc;
  assign jump_pc = decode.jump_from_rs1 ? {alu_sum[63:1], 1'b0} : target_pc;

  // Resolve the branch
  logic operands_equal;
  logic less_signed;
  logic less_unsigned;
  logic taken;

  assign operands_equal = (operand_a == operand_b);
  assign less_unsigned = (operand_a < operand_b);
  assign less_signed = less_unsigned ^ operand_a[63] ^ operand_b[63];

  always_comb begin
    unique case (decode.branch_condition)
      3'b000: taken = operands_equal;
      3'b001: taken = !operands_equal;
      3'b100: taken = less_signed;
      3'b101: taken = !less_signed;
      3'b110: taken = less_unsigned;
      default: taken = !less_unsigned;
    endcase
  end

  // Decide the jump here and leave the next-PC choice to S2
  logic jump_taken;

  assign jump_taken = decode.is_jal || decode.is_jalr || (decode.is_branch && taken);

  // Select the checker's value for rd, except the link, which S2 adds
  logic [63:0] value;

  always_comb begin
    if (decode.value_lui) begin
      value = decode.imm_pc;
    end else if (decode.value_auipc) begin
      value = target_pc;
    end else begin
      value = alu_result;
    end
  end

  // Add the page offset of the address
  logic [11:0] address;

  assign address = operand_a[11:0] + decode.imm_mem;

  // Register S2 in five gated groups, the residue flops on the PC group
  logic        gclk_s2_pc;
  logic        gclk_s2_jump;
  logic        gclk_s2_operand;
  logic        gclk_s2_value;
  logic        gclk_s2_control;
  logic [63:0] s2_pc;
  logic [63:0] s2_jump_pc;
  logic [63:0] s2_sequential_pc;
  logic        s2_jump_taken;
  logic        s2_link;
  logic [63:0] s2_src1;
  logic [63:0] s2_src2;
  logic [63:0] s2_result;
  logic [63:0] s2_value;
  logic [63:0] s2_sdata;
  logic [11:0] s2_address;
  logic [11:0] s2_core_address;
  logic [4:0]  s2_rs1;
  logic [4:0]  s2_rs2;
  logic [4:0]  s2_rd;
  logic        s2_uses_rs1;
  logic        s2_uses_rs2;
  logic        s2_writes_rd;
  logic        s2_mark_unknown;
  logic        s2_computes_value;
  logic        s2_is_mem;
  logic        s2_checks_address;
  logic        s2_checks_store_data;
  logic        s2_unchecked;
  logic        s2_redirect;

  chk_clock_gate u_cg_s2_pc (
    .clk        (clk),
    .enable     (in_take),
    .test_enable(scan_en),
    .gated_clk  (gclk_s2_pc)
  );

  chk_clock_gate u_cg_s2_jump (
    .clk        (clk),
    .enable     (in_take),
    .test_enable(scan_en),
    .gated_clk  (gclk_s2_jump)
  );

  chk_clock_gate u_cg_s2_operand (
    .clk        (clk),
    .enable     (in_take),
    .test_enable(scan_en),
    .gated_clk  (gclk_s2_operand)
  );

  chk_clock_gate u_cg_s2_value (
    .clk        (clk),
    .enable     (in_take),
    .test_enable(scan_en),
    .gated_clk  (gclk_s2_value)
  );

  chk_clock_gate u_cg_s2_control (
    .clk        (clk),
    .enable     (in_take),
    .test_enable(scan_en),
    .gated_clk  (gclk_s2_control)
  );

  always_ff @(posedge gclk_s2_pc) begin
    s2_pc <= in_lane.pc;
  end

  always_ff @(posedge gclk_s2_jump) begin
    s2_jump_pc <= jump_pc;
    s2_sequential_pc <= sequential_pc;
  end

  always_ff @(posedge gclk_s2_operand) begin
    s2_src1 <= in_lane.src1;
    s2_src2 <= in_lane.src2;
  end

  always_ff @(posedge gclk_s2_value) begin
    s2_result <= in_lane.result;
    s2_value <= value;
  end

  always_ff @(posedge gclk_s2_control) begin
    s2_sdata <= in_lane.sdata;
    s2_address <= address;
    s2_core_address <= in_lane.addr[11:0];
    s2_rs1 <= decode.rs1;
    s2_rs2 <= decode.rs2;
    s2_rd <= decode.rd;
    s2_uses_rs1 <= decode.uses_rs1;
    s2_uses_rs2 <= decode.uses_rs2;
    s2_writes_rd <= decode.writes_rd;
    s2_mark_unknown <= decode.mark_unknown;
    s2_computes_value <= decode.computes_value;
    s2_is_mem <= decode.is_mem;
    s2_checks_address <= decode.checks_address;
    s2_checks_store_data <= decode.checks_store_data;
    s2_unchecked <= decode.unchecked;
    s2_skip_continuity <= decode.skip_continuity;
    s2_redirect <= in_lane.redirect;
    s2_jump_taken <= jump_taken;
    s2_link <= decode.value_link;
  end

  // Check multiply and divide
  logic s2_operand_fail;

  chk_residue u_residue (
    .gated_clk   (gclk_s2_pc),
    .is_multiply (decode.is_multiply),
    .is_divide   (decode.is_divide),
    .m_word      (in_lane.insn[3]),
    .m_function  (in_lane.insn[14:12]),
    .operand_a   (m_operand_a),
    .operand_b   (m_operand_b),
    .result      (in_lane.result),
    .sdata       (in_lane.sdata),
    .s2_operand_a(s2_uses_rs1 ? s2_src1 : 64'd0),
    .s2_result   (s2_result),
    .s2_sdata    (s2_sdata),
    .s2_fail     (s2_operand_fail)
  );

  // Finish the next PC and the link value
  logic [63:0] s2_checker_value;

  assign s2_next_pc = s2_jump_taken ? s2_jump_pc : s2_sequential_pc;
  assign s2_checker_value = s2_link ? s2_sequential_pc : s2_value;

  // Compare the value
  logic value_fail;

  assign value_fail = s2_valid && s2_writes_rd && s2_computes_value && (s2_checker_value != s2_result);

  // Compare address and store data
  logic address_fail;
  logic store_data_fail;
  logic check_fail;

  assign address_fail = s2_checks_address && (s2_address != s2_core_address);
  assign store_data_fail = s2_checks_store_data && (s2_sdata != (s2_uses_rs2 ? s2_src2 : 64'd0));
  // Drop the residue of a lane without rd, because its rt_result is not compared
  assign check_fail = s2_valid && (address_fail || store_data_fail || (s2_writes_rd && s2_operand_fail));

  // Check PC continuity
  logic continuity_checked;
  logic pc_fail;

  assign continuity_checked = s2_expected_known && !s2_redirect;
  assign pc_fail = s2_valid && continuity_checked && (s2_pc != s2_expected_pc);

  // Register S3 in four gated groups
  logic        s3_valid;
  logic [63:0] s3_result;
  logic [4:0]  s3_rs1;
  logic        s3_uses_rs1;
  logic [4:0]  s3_rs2;
  logic        s3_uses_rs2;
  logic [4:0]  s3_rd;
  logic        s3_writes_rd;
  logic        s3_mark_unknown;
  logic        s3_value_fail;
  logic        s3_check_fail;
  logic        s3_pc_fail;
  logic        s3_is_mem;
  logic        s3_unchecked;
  logic        s3_skip_continuity;
  logic [63:0] s3_src1;
  logic [63:0] s3_src2;
  logic [63:0] s3_pc;
  logic [63:0] s3_expected_pc;
  logic [63:0] s3_value;
  logic [63:0] s3_next_pc;
  logic        s3_load;
  logic        gclk_s3_control;
  logic        gclk_s3_operand;
  logic        gclk_s3_pc;
  logic        gclk_s3_value;

  assign s3_load = s2_valid || s3_valid || rst || kill;

  chk_clock_gate u_cg_s3_control (
    .clk        (clk),
    .enable     (s3_load),
    .test_enable(scan_en),
    .gated_clk  (gclk_s3_control)
  );

  chk_clock_gate u_cg_s3_operand (
    .clk        (clk),
    .enable     (s2_valid),
    .test_enable(scan_en),
    .gated_clk  (gclk_s3_operand)
  );

  chk_clock_gate u_cg_s3_pc (
    .clk        (clk),
    .enable     (s2_valid),
    .test_enable(scan_en),
    .gated_clk  (gclk_s3_pc)
  );

  chk_clock_gate u_cg_s3_value (
    .clk        (clk),
    .enable     (s2_valid),
    .test_enable(scan_en),
    .gated_clk  (gclk_s3_value)
  );

  // Clear the flags of an empty slot, so that they are never unknown after reset
  always_ff @(posedge gclk_s3_control) begin
    if (rst || kill) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
    s3_result <= s2_result;
    s3_rs1 <= s2_rs1;
    s3_uses_rs1 <= s2_valid && s2_uses_rs1;
    s3_rs2 <= s2_rs2;
    s3_uses_rs2 <= s2_valid && s2_uses_rs2;
    s3_rd <= s2_rd;
    s3_writes_rd <= s2_valid && s2_writes_rd;
    s3_mark_unknown <= s2_valid && s2_mark_unknown;
    s3_value_fail <= value_fail;
    s3_check_fail <= check_fail;
    s3_pc_fail <= pc_fail;
    s3_is_mem <= s2_valid && s2_is_mem;
    s3_unchecked <= s2_valid && (s2_unchecked || !continuity_checked);
    s3_skip_continuity <= s2_valid && s2_skip_continuity;
  end

  always_ff @(posedge gclk_s3_operand) begin
    s3_src1 <= s2_src1;
    s3_src2 <= s2_src2;
  end

  always_ff @(posedge gclk_s3_pc) begin
    s3_pc <= s2_pc;
    s3_expected_pc <= s2_expected_pc;
  end

  always_ff @(posedge gclk_s3_value) begin
    s3_value <= s2_computes_value ? s2_checker_value : s2_result;
    s3_next_pc <= s2_next_pc;
  end

  // Drive the result record
  always_comb begin
    s3_res.valid = s3_valid;
    s3_res.src1 = s3_src1;
    s3_res.src2 = s3_src2;
    s3_res.result = s3_result;
    s3_res.rs1 = s3_rs1;
    s3_res.uses_rs1 = s3_uses_rs1;
    s3_res.rs2 = s3_rs2;
    s3_res.uses_rs2 = s3_uses_rs2;
    s3_res.rd = s3_rd;
    s3_res.writes_rd = s3_writes_rd;
    s3_res.mark_unknown = s3_mark_unknown;
    s3_res.value = s3_value;
    s3_res.value_fail = s3_value_fail;
    s3_res.check_fail = s3_check_fail;
    s3_res.pc_fail = s3_pc_fail;
    s3_res.pc = s3_pc;
    s3_res.expected_pc = s3_expected_pc;
    s3_res.next_pc = s3_next_pc;
    s3_res.is_mem = s3_is_mem;
    s3_res.unchecked = s3_unchecked;
    s3_res.skip_continuity = s3_skip_continuity;
  end

endmodule
