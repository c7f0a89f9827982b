// Recovery control

module chk_recovery
  import chk_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  // retire bus
  input  logic             rt_valid,
  input  logic             rt_ready,
  input  logic             rt_epoch,
  input  logic             rt_resync,
  input  logic             rt_pending,
  input  logic [63:0]      rt_pc_first,
  input  logic             miss_outstanding,
  // verdicts
  input  logic             s5_busy,
  input  verdict_t         verdict_next,
  input  logic             lane_restart_repeat,
  output verdict_t         control_verdict,
  output logic [63:0]      last_restart_pc,
  // register restore
  input  logic [31:0]      known,
  input  logic [31:0]      known_update,
  input  logic [63:0]      restore_data,
  output logic             restore_active,
  output logic [4:0]       restore_addr,
  output logic [3:0]       restore_group,
  output logic [3:0]       restore_idle,
  output logic [3:0][31:0] restore_select,
  // configuration
  input  logic [15:0]      watchdog_limit,
  input  logic [3:0]       retry_limit,
  // pipeline control
  output logic [3:0]       kill_copy,
  output logic [63:0]      kill_pc,
  output logic [LANES-1:0] kill_commit,
  output logic             epoch,
  output logic             epoch_any,
  output logic             block_input,
  // status
  output logic             retry,
  output logic             vd_fatal
);

  logic        flushing;
  logic        kill;
  logic        bundle_taken;
  logic        resync_taken;
  logic        resync_pending;
  logic        restoring;
  logic [31:0] restore_done;
  logic [31:0] restore_left;
  logic [31:0] restore_below;
  logic        restore_start;
  logic        restore_step;
  logic        restore_found;
  logic        expected_load;
  logic [63:0] expected_next;
  logic [63:0] expected_pc;
  logic        expected_known;
  logic [15:0] watchdog_count;
  logic [16:0] watchdog_count_next;
  logic        watchdog_idle;
  logic        watchdog_due;
  logic        watchdog_fire;
  logic        restart_seen;
  logic        commit_seen;
  logic [3:0]  retry_count;
  logic [4:0]  retry_count_next;
  logic        retry_now;

  assign flushing = verdict_next.valid && verdict_next.flush && verdict_next.cause != CAUSE_RESYNC;
  assign bundle_taken = rt_valid && rt_ready;
  assign resync_taken = bundle_taken && rt_resync;

  // Kill the younger sub-bundles after a flush
  always_ff @(posedge clk) begin
    if (rst) begin
      kill <= 1'b0;
      kill_commit <= '0;
    end else begin
      kill <= flushing;
      kill_commit <= verdict_next.commit;
    end
  end

  // Give each unit its own kill flop, near its loads. Every copy sits behind
  // its own clock gate, because synthesis merges flops that share D and clock.
  for (genvar u = 0; u < 4; u++) begin : gen_kill_copy
    chk_ctl_gated_reg #(
      .WIDTH(1)
    ) u_copy (
      .clk(clk),
      .scan_en(scan_en),
      .enable(rst || flushing || kill_copy[u]),
      .d(flushing && !rst),
      .q(kill_copy[u])
    );
  end

  chk_ctl_gated_reg #(
    .WIDTH(64)
  ) u_kill_pc (
    .clk(clk),
    .scan_en(scan_en),
    .enable(flushing),
    .d(verdict_next.resume_pc),
    .q(kill_pc)
  );

  // Track the epoch
  always_ff @(posedge clk) begin
    if (rst) begin
      epoch <= 1'b0;
      epoch_any <= 1'b1;
    end else if (epoch_any && resync_taken) begin
      epoch <= rt_epoch;
      epoch_any <= 1'b0;
    end else if (flushing) begin
      epoch <= ~epoch;
    end
  end

  // Track the PC expected after the last commit. An operand flush sets it to
  // the failing lane's PC, which is also where the restore sequence restarts.
  // It is unknown after reset and after MRET, SRET, ECALL or EBREAK commits.
  assign expected_load = (epoch_any && resync_taken) || (verdict_next.valid && verdict_next.cause != CAUSE_RESYNC);
  assign expected_next = epoch_any ? rt_pc_first : verdict_next.resume_pc;

  chk_ctl_gated_reg #(
    .WIDTH(64)
  ) u_expected_pc (
    .clk(clk),
    .scan_en(scan_en),
    .enable(expected_load),
    .d(expected_next),
    .q(expected_pc)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      expected_known <= 1'b0;
    end else if (expected_load) begin
      expected_known <= epoch_any || verdict_next.resume_known;
    end
  end

  // Hold the resync verdict until the cycle after reset
  always_ff @(posedge clk) begin
    if (rst) begin
      resync_pending <= 1'b1;
    end else begin
      resync_pending <= 1'b0;
    end
  end

  // Find the next known register above the last one restored. The restored
  // registers are kept as a thermometer, so that the search needs no decoder.
  always_comb begin
    restore_left = known & ~restore_done;
    restore_found = |restore_left;
    for (int r = 0; r < 32; r++) begin
      restore_below[r] = |(restore_left & ~(32'hffff_ffff << r));
    end
    restore_addr = 5'd0;
    for (int r = 31; r >= 1; r--) begin
      if (restore_left[r]) begin
        restore_addr = 5'(r);
      end
    end
  end

  assign restore_active = restoring;
  assign restore_start = verdict_next.valid && verdict_next.cause == CAUSE_OPERAND;
  assign restore_step = rst || restore_start || restoring;

  // Step the restore sequence
  always_ff @(posedge clk) begin
    if (rst) begin
      restoring <= 1'b0;
      restore_done <= 32'd1;
    end else if (restore_start) begin
      restoring <= 1'b1;
      restore_done <= 32'd1;
    end else if (restoring) begin
      restoring <= restore_found;
      restore_done <= restore_found ? ~restore_below : 32'd1;
    end
  end

  // Clone the sequence per 16-bit group of the read port it drives. Each
  // copy also registers the next search result, taken from the register
  // file's next known bits, so that the read select comes from flops. The
  // inverted copy of the state serves the correction data, which keeps the
  // read select's load low, and synthesis cannot merge it with the other.
  // The search runs on the state without the reset, which clears its result
  // at the end, because the reset net arrives late.
  for (genvar g = 0; g < 4; g++) begin : gen_restore_group
    logic        active;
    logic        idle;
    logic [31:0] done;
    logic [31:0] left;
    logic [31:0] below;
    logic        found;
    logic        active_run;
    logic [31:0] done_run;
    logic        active_next;
    logic [31:0] done_next;
    logic [31:0] left_next;
    logic [31:0] below_next;
    logic [31:0] select_next;
    logic [31:0] select;

    always_comb begin
      left = known & ~done;
      found = |left;
      for (int r = 0; r < 32; r++) begin
        below[r] = |(left & ~(32'hffff_ffff << r));
      end
      if (restore_start) begin
        active_run = 1'b1;
        done_run = 32'd1;
      end else begin
        active_run = found;
        done_run = found ? ~below : 32'd1;
      end
      active_next = !rst && active_run;
      done_next = rst ? 32'd1 : done_run;
      left_next = known_update & ~done_run;
      for (int r = 0; r < 32; r++) begin
        below_next[r] = |(left_next & ~(32'hffff_ffff << r));
      end
      select_next = {32{!rst}} & left_next & ~below_next;
    end

    chk_ctl_gated_reg #(
      .WIDTH(66)
    ) u_state (
      .clk(clk),
      .scan_en(scan_en),
      .enable(restore_step),
      .d({active_next, !active_next, done_next, select_next}),
      .q({active, idle, done, select})
    );

    assign restore_group[g] = active;
    assign restore_idle[g] = idle;
    assign restore_select[g] = select;
  end

  assign block_input = restoring || resync_pending;

  // Count idle cycles while the core holds work and the restart PC is known,
  // and start again after any other cycle
  assign watchdog_idle = rt_pending && rt_ready && !rt_valid && !miss_outstanding && !s5_busy && !kill
                      && expected_known && !resync_pending && !restoring;
  assign watchdog_count_next = {1'b0, watchdog_count} + 17'd1;

  always_ff @(posedge clk) begin
    if (rst || !watchdog_idle || watchdog_due) begin
      watchdog_count <= 16'd0;
    end else if (watchdog_count_next[16] == 1'b0) begin
      watchdog_count <= watchdog_count_next[15:0];
    end
  end

  // Fire one cycle after the limit is reached, which keeps the retire pins off the verdict path
  always_ff @(posedge clk) begin
    if (rst) begin
      watchdog_due <= 1'b0;
    end else begin
      watchdog_due <= watchdog_idle && !watchdog_due && watchdog_limit != 16'd0 && watchdog_count_next >= {1'b0, watchdog_limit};
    end
  end

  assign watchdog_fire = watchdog_due && !s5_busy && !kill && !restoring;

  // Request verdicts of recovery control
  always_comb begin
    control_verdict = '0;
    control_verdict.fix_rd = restore_addr;
    control_verdict.fix_data = restore_data;
    control_verdict.restart_pc = expected_pc;
    control_verdict.resume_pc = control_verdict.restart_pc;
    control_verdict.resume_known = 1'b1;
    if (resync_pending && !rst) begin
      control_verdict.valid = 1'b1;
      control_verdict.last = 1'b1;
      control_verdict.flush = 1'b1;
      control_verdict.cause = CAUSE_RESYNC;
    end else if (restoring) begin
      control_verdict.fix_valid = restore_found;
      control_verdict.restart_valid = !restore_found;
    end else if (watchdog_fire) begin
      control_verdict.valid = 1'b1;
      control_verdict.last = 1'b1;
      control_verdict.flush = 1'b1;
      control_verdict.cause = CAUSE_WATCHDOG;
      control_verdict.restart_valid = 1'b1;
    end
  end

  // Count restarts at one PC without a commit between them
  logic restart_repeat;

  assign restart_repeat = s5_busy ? lane_restart_repeat : (control_verdict.restart_pc == last_restart_pc);
  assign retry_now = verdict_next.restart_valid && restart_seen && !commit_seen && verdict_next.commit == '0 && restart_repeat;
  assign retry_count_next = {1'b0, retry_count} + 5'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      restart_seen <= 1'b0;
      commit_seen <= 1'b0;
      retry_count <= 4'd0;
      retry <= 1'b0;
      vd_fatal <= 1'b0;
    end else begin
      retry <= retry_now;
      if (verdict_next.restart_valid) begin
        restart_seen <= 1'b1;
        commit_seen <= 1'b0;
        if (retry_now) begin
          retry_count <= (retry_count == 4'hf) ? retry_count : retry_count_next[3:0];
          if (retry_limit != 4'd0 && retry_count_next >= {1'b0, retry_limit}) begin
            vd_fatal <= 1'b1;
          end
        end else begin
          retry_count <= 4'd0;
        end
      end else if (verdict_next.valid && verdict_next.commit != '0) begin
        commit_seen <= 1'b1;
        retry_count <= 4'd0;
      end
    end
  end

  chk_ctl_gated_reg #(
    .WIDTH(64)
  ) u_last_restart_pc (
    .clk(clk),
    .scan_en(scan_en),
    .enable(verdict_next.restart_valid),
    .d(verdict_next.restart_pc),
    .q(last_restart_pc)
  );

endmodule
