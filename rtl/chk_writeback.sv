// Write-back stage

module chk_writeback
  import chk_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,
  input  logic                  kill,
  // S5 register
  input  logic                  s5_valid,
  input  logic                  s5_last,
  input  logic [LANES-1:0]      s5_mask,
  input  wb_lane_t [LANES-1:0]  s5_lane,
  input  logic [LANES-1:0]      s5_commit,
  input  logic [3:0]            s5_group_valid,
  input  logic [3:0][LANES-1:0] s5_group_write,
  input  logic [3:0][LANES-1:0] s5_group_touch,
  input  logic [3:0][LANES-1:0] s5_group_first_fail,
  // register restore data, per 16-bit group while restoring
  input  logic [3:0]            restore_idle,
  input  logic [63:0]           restore_data,
  // verdicts from recovery control
  input  verdict_t              control_verdict,
  input  logic [63:0]           last_restart_pc,
  output logic                  lane_restart_repeat,
  // verdict loaded at the next edge
  output logic                  s5_busy,
  output verdict_t              verdict_next,
  // register file
  output logic [3:0][LANES-1:0] write_enable,
  output logic [3:0][LANES-1:0] write_touch,
  output logic [LANES-1:0][63:0] write_data,
  // verdict and correction outputs
  output logic                  vd_valid,
  output logic [LANES-1:0]      vd_commit,
  output logic                  vd_last,
  output logic                  vd_flush,
  output logic [2:0]            vd_cause,
  output logic                  vd_fix_valid,
  output logic [4:0]            vd_fix_rd,
  output logic [63:0]           vd_fix_data,
  output logic                  vd_restart_valid,
  output logic [63:0]           vd_restart_pc,
  // committed lanes by kind, for the counters
  output logic [LANES-1:0]      vd_taken,
  output logic [LANES-1:0]      vd_io
);

  logic [LANES-1:0] lane_fail;
  logic             any_fail;
  wb_lane_t         failing;
  wb_lane_t         youngest;
  cause_t           cause;
  logic [LANES-1:0] commit;
  verdict_t         lane_verdict;
  logic [63:0]      fix_data;

  assign s5_busy = s5_valid && !kill;

  // Flag failing lanes
  for (genvar l = 0; l < LANES; l++) begin : gen_fail
    assign lane_fail[l] = s5_mask[l] && (s5_lane[l].pc_fail || s5_lane[l].operand_fail || s5_lane[l].check_fail || s5_lane[l].value_fail);
  end

  assign any_fail = |lane_fail;

  // Find the oldest failing lane and the youngest lane
  always_comb begin
    failing = s5_lane[0];
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_fail[l]) begin
        failing = s5_lane[l];
      end
    end
  end

  always_comb begin
    youngest = s5_lane[0];
    for (int l = 0; l < LANES; l++) begin
      if (s5_mask[l]) begin
        youngest = s5_lane[l];
      end
    end
  end

  // Rank the causes of the failing lane
  always_comb begin
    if (!any_fail) begin
      cause = CAUSE_NONE;
    end else if (failing.pc_fail) begin
      cause = CAUSE_PC;
    end else if (failing.operand_fail) begin
      cause = CAUSE_OPERAND;
    end else if (failing.check_fail) begin
      cause = CAUSE_CHECK;
    end else begin
      cause = CAUSE_VALUE;
    end
  end

  // Compare every restart candidate with the last restart PC, and pick the
  // result as the restart PC is picked, because the lane and cause selects
  // come late
  logic [LANES-1:0] repeat_next_pc;
  logic [LANES-1:0] repeat_expected_pc;
  logic [LANES-1:0] repeat_pc;
  logic             failing_repeat_next_pc;
  logic             failing_repeat_expected_pc;
  logic             failing_repeat_pc;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      repeat_next_pc[l] = (s5_lane[l].next_pc == last_restart_pc);
      repeat_expected_pc[l] = (s5_lane[l].expected_pc == last_restart_pc);
      repeat_pc[l] = (s5_lane[l].pc == last_restart_pc);
    end
    failing_repeat_next_pc = repeat_next_pc[0];
    failing_repeat_expected_pc = repeat_expected_pc[0];
    failing_repeat_pc = repeat_pc[0];
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_fail[l]) begin
        failing_repeat_next_pc = repeat_next_pc[l];
        failing_repeat_expected_pc = repeat_expected_pc[l];
        failing_repeat_pc = repeat_pc[l];
      end
    end
    case (cause)
      CAUSE_VALUE: lane_restart_repeat = failing_repeat_next_pc;
      CAUSE_PC: lane_restart_repeat = failing_repeat_expected_pc;
      default: lane_restart_repeat = failing_repeat_pc;
    endcase
  end

  // Take the commit mask decided at the end of S4
  assign commit = s5_commit;

  // Form the sub-bundle's verdict
  always_comb begin
    lane_verdict.valid = s5_busy;
    lane_verdict.commit = commit;
    lane_verdict.last = s5_last;
    lane_verdict.flush = any_fail;
    lane_verdict.cause = cause;
    lane_verdict.fix_valid = (cause == CAUSE_VALUE);
    lane_verdict.fix_rd = failing.rd;
    lane_verdict.fix_data = failing.value;
    lane_verdict.restart_valid = any_fail && (cause != CAUSE_OPERAND);
    case (cause)
      CAUSE_VALUE: lane_verdict.restart_pc = failing.next_pc;
      CAUSE_PC: lane_verdict.restart_pc = failing.expected_pc;
      default: lane_verdict.restart_pc = failing.pc;
    endcase
    lane_verdict.resume_pc = any_fail ? lane_verdict.restart_pc : youngest.next_pc;
    lane_verdict.resume_known = any_fail || !youngest.skip_continuity;
  end

  // Give the pipeline priority over recovery control
  assign verdict_next = s5_busy ? lane_verdict : control_verdict;

  // Write committed lanes
  for (genvar l = 0; l < LANES; l++) begin : gen_write
    assign write_data[l] = s5_lane[l].value;
  end

  for (genvar g = 0; g < 4; g++) begin : gen_group
    logic             busy;
    logic [LANES-1:0] fix_lane;
    logic             fix_restore;

    assign busy = s5_group_valid[g] && !kill;

    // Only group 0 gates the register clocks and known bits, so the other
    // groups' data selects go without the kill
    if (g == 0) begin : gen_gate
      assign write_enable[g] = s5_group_write[g] & {LANES{!kill}};
      assign write_touch[g] = s5_group_touch[g] & {LANES{!kill}};
    end else begin : gen_data
      assign write_enable[g] = s5_group_write[g];
      assign write_touch[g] = s5_group_touch[g];
    end

    // Pick the correction data per group from the registered oldest failure
    assign fix_lane = s5_group_first_fail[g] & {LANES{!kill}};
    assign fix_restore = !restore_idle[g] && !busy;

    always_comb begin
      fix_data[16*g +: 16] = {16{fix_restore}} & restore_data[16*g +: 16];
      for (int l = 0; l < LANES; l++) begin
        fix_data[16*g +: 16] = fix_data[16*g +: 16] | ({16{fix_lane[l]}} & s5_lane[l].value[16*g +: 16]);
      end
    end
  end

  // Verdict control outputs
  always_ff @(posedge clk) begin
    if (rst) begin
      vd_valid <= 1'b0;
      vd_commit <= '0;
      vd_last <= 1'b0;
      vd_flush <= 1'b0;
      vd_cause <= 3'd0;
      vd_fix_valid <= 1'b0;
      vd_fix_rd <= 5'd0;
      vd_restart_valid <= 1'b0;
      vd_taken <= '0;
      vd_io <= '0;
    end else begin
      vd_valid <= verdict_next.valid;
      vd_commit <= verdict_next.valid ? verdict_next.commit : '0;
      vd_last <= verdict_next.valid && verdict_next.last;
      vd_flush <= verdict_next.valid && verdict_next.flush;
      vd_cause <= verdict_next.valid ? verdict_next.cause : CAUSE_NONE;
      vd_fix_valid <= verdict_next.fix_valid;
      if (verdict_next.fix_valid) begin
        vd_fix_rd <= verdict_next.fix_rd;
      end
      vd_restart_valid <= verdict_next.restart_valid;
      for (int l = 0; l < LANES; l++) begin
        vd_taken[l] <= s5_busy && commit[l] && s5_lane[l].unchecked;
        vd_io[l] <= s5_busy && commit[l] && s5_lane[l].io;
      end
    end
  end

  // Correction data
  chk_ctl_gated_reg #(
    .WIDTH(64)
  ) u_fix_data (
    .clk(clk),
    .scan_en(scan_en),
    .enable(verdict_next.fix_valid),
    .d(fix_data),
    .q(vd_fix_data)
  );

  chk_ctl_gated_reg #(
    .WIDTH(64)
  ) u_restart_pc (
    .clk(clk),
    .scan_en(scan_en),
    .enable(verdict_next.restart_valid),
    .d(verdict_next.restart_pc),
    .q(vd_restart_pc)
  );

endmodule
