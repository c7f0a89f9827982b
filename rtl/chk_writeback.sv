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
  // verdicts from recovery control
  input  verdict_t              control_verdict,
  // verdict loaded at the next edge
  output logic                  s5_busy,
  output verdict_t              verdict_next,
  // register file
  output rf_write_t [LANES-1:0] write_port,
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
  logic [LANES-1:0] first_fail;
  logic [LANES-1:0] older_mask;
  wb_lane_t         failing;
  wb_lane_t         youngest;
  cause_t           cause;
  logic [LANES-1:0] commit;
  verdict_t         lane_verdict;

  assign s5_busy = s5_valid && !kill;

  // Flag failing lanes
  for (genvar l = 0; l < LANES; l++) begin : gen_fail
    assign lane_fail[l] = s5_mask[l] && (s5_lane[l].pc_fail || s5_lane[l].operand_fail || s5_lane[l].check_fail || s5_lane[l].value_fail);
  end

  assign any_fail = |lane_fail;

  // Find the oldest failing lane and the youngest lane
  always_comb begin
    first_fail = '0;
    older_mask = s5_mask;
    failing = s5_lane[0];
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_fail[l]) begin
        first_fail = LANES'(1) << l;
        older_mask = s5_mask & ((LANES'(1) << l) - LANES'(1));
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

  assign commit = !any_fail ? s5_mask : (cause == CAUSE_VALUE) ? (older_mask | first_fail) : older_mask;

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
  end

  // Give the pipeline priority over recovery control
  assign verdict_next = s5_busy ? lane_verdict : control_verdict;

  // Write committed lanes
  for (genvar l = 0; l < LANES; l++) begin : gen_write
    assign write_port[l].write = s5_busy && commit[l] && s5_lane[l].writes_rd;
    assign write_port[l].mark_unknown = s5_busy && commit[l] && s5_lane[l].mark_unknown;
    assign write_port[l].rd = s5_lane[l].rd;
    assign write_port[l].data = s5_lane[l].value;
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
    .d(verdict_next.fix_data),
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
