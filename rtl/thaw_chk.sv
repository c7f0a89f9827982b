// Thaw-CHK commit-stream checker

module thaw_chk
  import chk_pkg::*;
(
  input  logic                 clk_core,
  input  logic                 clk_cfg,
  input  logic                 rst_core_n,
  input  logic                 rst_cfg_n,
  // retire bus
  input  logic                 rt_valid,
  output logic                 rt_ready,
  input  logic                 rt_epoch,
  input  logic                 rt_resync,
  input  logic                 rt_pending,
  input  logic [LANES-1:0]     rt_lane_valid,
  input  logic [LANES-1:0]     rt_redirect,
  input  logic [64*LANES-1:0]  rt_pc,
  input  logic [32*LANES-1:0]  rt_insn,
  input  logic [64*LANES-1:0]  rt_src1,
  input  logic [64*LANES-1:0]  rt_src2,
  input  logic [64*LANES-1:0]  rt_result,
  input  logic [40*LANES-1:0]  rt_addr,
  input  logic [64*LANES-1:0]  rt_sdata,
  // verdicts
  output logic                 vd_valid,
  output logic [LANES-1:0]     vd_commit,
  output logic                 vd_last,
  output logic                 vd_flush,
  output logic [2:0]           vd_cause,
  output logic                 vd_fix_valid,
  output logic [4:0]           vd_fix_rd,
  output logic [63:0]          vd_fix_data,
  output logic                 vd_restart_valid,
  output logic [63:0]          vd_restart_pc,
  output logic                 vd_fatal,
  // L2
  output logic                 l2_req_valid,
  input  logic                 l2_req_ready,
  output logic [33:0]          l2_req_addr,
  input  logic                 l2_fill_valid,
  output logic                 l2_fill_ready,
  input  logic                 l2_fill_inval,
  input  logic                 l2_fill_beat,
  input  logic [33:0]          l2_fill_addr,
  input  logic [255:0]         l2_fill_data,
  // configuration
  input  logic                 cfg_awvalid,
  output logic                 cfg_awready,
  input  logic [11:0]          cfg_awaddr,
  input  logic                 cfg_wvalid,
  output logic                 cfg_wready,
  input  logic [31:0]          cfg_wdata,
  input  logic [3:0]           cfg_wstrb,
  output logic                 cfg_bvalid,
  input  logic                 cfg_bready,
  output logic [1:0]           cfg_bresp,
  input  logic                 cfg_arvalid,
  output logic                 cfg_arready,
  input  logic [11:0]          cfg_araddr,
  output logic                 cfg_rvalid,
  input  logic                 cfg_rready,
  output logic [31:0]          cfg_rdata,
  output logic [1:0]           cfg_rresp,
  // test
  input  logic                 scan_en,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  logic                         rst_core_sync;
  logic                         rst_core;
  logic                         rst_l2;
  logic                         rst_awready;
  logic                         rst_wready;
  logic                         rst_arready;
  logic                         rst_axi;
  logic                         rst_cfg;

  logic                         in_valid;
  logic                         in_advance;
  logic                         in_last;
  logic [LANES-1:0]             in_mask;
  lane_t [LANES-1:0]            in_lane;
  logic                         in_load;
  logic [LANES-1:0][31:0]       in_insn_next;
  mem_res_t [LANES-1:0]         s4_mem;
  logic                         miss_outstanding;
  logic                         req_sent;

  logic                         s3_valid;
  logic                         s3_last;
  logic [LANES-1:0]             s3_mask;
  lane_res_t [LANES-1:0]        s3_res;

  logic [2*LANES-1:0][3:0][31:0] stage_read_select;
  logic [2*LANES-1:0][3:0][31:0] file_read_select;
  logic [2*LANES-1:0][63:0]     file_read_data;
  logic [2*LANES-1:0]           file_read_known;
  logic [31:0]                  known;
  logic [31:0]                  known_update;
  logic [3:0][LANES-1:0]        write_enable;
  logic [3:0][LANES-1:0]        write_touch;
  logic [LANES-1:0][63:0]       write_data;

  logic                         s5_valid;
  logic                         s5_last;
  logic [LANES-1:0]             s5_mask;
  wb_lane_t [LANES-1:0]         s5_lane;
  logic [LANES-1:0]             s5_commit;
  logic [3:0]                   s5_group_valid;
  logic [3:0][LANES-1:0]        s5_group_write;
  logic [3:0][LANES-1:0]        s5_group_touch;
  logic [3:0][LANES-1:0]        s5_group_first_fail;
  logic [3:0][LANES-1:0][31:0]  s5_group_rd_select;
  logic                         s5_busy;
  verdict_t                     verdict_next;
  verdict_t                     control_verdict;
  logic [LANES-1:0]             vd_taken;
  logic [LANES-1:0]             vd_io;

  logic                         restore_active;
  logic [4:0]                   restore_addr;
  logic [3:0]                   restore_group;
  logic [3:0]                   restore_idle;
  logic [3:0][31:0]             restore_select;
  logic [3:0]                   kill_copy;
  logic [63:0]                  kill_pc;
  logic [LANES-1:0]             kill_commit;
  logic                         epoch;
  logic                         epoch_any;
  logic                         block_input;
  logic                         retry;
  logic [63:0]                  last_restart_pc;
  logic                         lane_restart_repeat;

  logic [9:0][31:0]             count;
  logic [9:0]                   clear_request;
  logic [15:0]                  watchdog_limit;
  logic [3:0]                   retry_limit;

  // Synchronise the resets
  chk_reset_sync u_rst_core (
    .clk(clk_core),
    .rst_n(rst_core_n),
    .rst(rst_core_sync)
  );

  // Copy the synchronised core reset
  // The L2 copy drives only the gates of l2_req_valid and l2_fill_ready, and
  // each AXI ready has a copy of its own beside its pin, since the three pins
  // lie up to 92 um apart; a fourth copy serves the AXI handshakes. The reset
  // net that spans the block so stays off those outputs. Every copy takes the
  // synchronised value at one edge, and they are kept because synthesis would
  // merge them.
  // The rt_ready flop takes the synchronised value itself, one edge ahead of
  // the copies.
  (* keep *) always_ff @(posedge clk_core) begin
    rst_core <= rst_core_sync;
    rst_l2 <= rst_core_sync;
    rst_awready <= rst_core_sync;
    rst_wready <= rst_core_sync;
    rst_arready <= rst_core_sync;
    rst_axi <= rst_core_sync;
  end

  chk_reset_sync u_rst_cfg (
    .clk(clk_cfg),
    .rst_n(rst_cfg_n),
    .rst(rst_cfg)
  );

  // Retire port and memory pipes
  chk_front u_front (
    .clk(clk_core),
    .rst(rst_core),
    .rst_sync(rst_core_sync),
    .rst_l2(rst_l2),
    .scan_en(scan_en),
    .rt_valid(rt_valid),
    .rt_ready(rt_ready),
    .rt_epoch(rt_epoch),
    .rt_resync(rt_resync),
    .rt_lane_valid(rt_lane_valid),
    .rt_redirect(rt_redirect),
    .rt_pc(rt_pc),
    .rt_insn(rt_insn),
    .rt_src1(rt_src1),
    .rt_src2(rt_src2),
    .rt_result(rt_result),
    .rt_addr(rt_addr),
    .rt_sdata(rt_sdata),
    .l2_req_valid(l2_req_valid),
    .l2_req_ready(l2_req_ready),
    .l2_req_addr(l2_req_addr),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_ready(l2_fill_ready),
    .l2_fill_inval(l2_fill_inval),
    .l2_fill_beat(l2_fill_beat),
    .l2_fill_addr(l2_fill_addr),
    .l2_fill_data(l2_fill_data),
    .epoch(epoch),
    .epoch_any(epoch_any),
    .block_input(block_input),
    .kill(kill_copy[0]),
    .kill_commit(kill_commit),
    .in_valid(in_valid),
    .in_advance(in_advance),
    .in_last(in_last),
    .in_mask(in_mask),
    .in_lane(in_lane),
    .in_load(in_load),
    .in_insn_next(in_insn_next),
    .s4_mem(s4_mem),
    .miss_outstanding(miss_outstanding),
    .req_sent(req_sent)
  );

  // Compute-check lanes
  chk_lanes u_lanes (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .in_valid(in_valid),
    .in_advance(in_advance),
    .in_last(in_last),
    .in_mask(in_mask),
    .in_lane(in_lane),
    .in_load(in_load),
    .in_insn_next(in_insn_next),
    .kill(kill_copy[1]),
    .kill_pc(kill_pc),
    .s3_valid(s3_valid),
    .s3_last(s3_last),
    .s3_mask(s3_mask),
    .s3_res(s3_res)
  );

  // Register stage
  chk_regstage u_regstage (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .kill(kill_copy[2]),
    .s3_valid(s3_valid),
    .s3_last(s3_last),
    .s3_mask(s3_mask),
    .s3_res(s3_res),
    .s4_mem(s4_mem),
    .read_select(stage_read_select),
    .read_data(file_read_data),
    .read_known(file_read_known),
    .s5_valid(s5_valid),
    .s5_last(s5_last),
    .s5_mask(s5_mask),
    .s5_lane(s5_lane),
    .s5_commit(s5_commit),
    .s5_group_valid(s5_group_valid),
    .s5_group_write(s5_group_write),
    .s5_group_touch(s5_group_touch),
    .s5_group_first_fail(s5_group_first_fail),
    .s5_group_rd_select(s5_group_rd_select)
  );

  // Share read port 0 with the register restore, which runs only while the pipeline is empty
  for (genvar g = 0; g < 4; g++) begin : gen_port0
    assign file_read_select[0][g] = restore_group[g] ? restore_select[g] : stage_read_select[0][g];
  end

  assign file_read_select[2*LANES-1:1] = stage_read_select[2*LANES-1:1];

  chk_regfile u_regfile (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .write_select(s5_group_rd_select),
    .write_enable(write_enable),
    .write_touch(write_touch),
    .write_data(write_data),
    .read_select(file_read_select),
    .read_data(file_read_data),
    .read_known(file_read_known),
    .known(known),
    .known_update(known_update)
  );

  // Write-back and verdicts
  chk_writeback u_writeback (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .kill(kill_copy[3]),
    .s5_valid(s5_valid),
    .s5_last(s5_last),
    .s5_mask(s5_mask),
    .s5_lane(s5_lane),
    .s5_commit(s5_commit),
    .s5_group_valid(s5_group_valid),
    .s5_group_write(s5_group_write),
    .s5_group_touch(s5_group_touch),
    .s5_group_first_fail(s5_group_first_fail),
    .restore_idle(restore_idle),
    .restore_data(file_read_data[0]),
    .control_verdict(control_verdict),
    .last_restart_pc(last_restart_pc),
    .lane_restart_repeat(lane_restart_repeat),
    .s5_busy(s5_busy),
    .verdict_next(verdict_next),
    .write_enable(write_enable),
    .write_touch(write_touch),
    .write_data(write_data),
    .vd_valid(vd_valid),
    .vd_commit(vd_commit),
    .vd_last(vd_last),
    .vd_flush(vd_flush),
    .vd_cause(vd_cause),
    .vd_fix_valid(vd_fix_valid),
    .vd_fix_rd(vd_fix_rd),
    .vd_fix_data(vd_fix_data),
    .vd_restart_valid(vd_restart_valid),
    .vd_restart_pc(vd_restart_pc),
    .vd_taken(vd_taken),
    .vd_io(vd_io)
  );

  // Recovery control
  chk_recovery u_recovery (
    .clk(clk_core),
    .rst(rst_core),
    .scan_en(scan_en),
    .rt_valid(rt_valid),
    .rt_ready(rt_ready),
    .rt_epoch(rt_epoch),
    .rt_resync(rt_resync),
    .rt_pending(rt_pending),
    .rt_pc_first(rt_pc[63:0]),
    .miss_outstanding(miss_outstanding),
    .s5_busy(s5_busy),
    .verdict_next(verdict_next),
    .lane_restart_repeat(lane_restart_repeat),
    .control_verdict(control_verdict),
    .last_restart_pc(last_restart_pc),
    .known(known),
    .known_update(known_update),
    .restore_data(file_read_data[0]),
    .restore_active(restore_active),
    .restore_addr(restore_addr),
    .restore_group(restore_group),
    .restore_idle(restore_idle),
    .restore_select(restore_select),
    .watchdog_limit(watchdog_limit),
    .retry_limit(retry_limit),
    .kill_copy(kill_copy),
    .kill_pc(kill_pc),
    .kill_commit(kill_commit),
    .epoch(epoch),
    .epoch_any(epoch_any),
    .block_input(block_input),
    .retry(retry),
    .vd_fatal(vd_fatal)
  );

  // Counters
  chk_counters u_counters (
    .clk(clk_core),
    .rst(rst_core),
    .vd_valid(vd_valid),
    .vd_commit(vd_commit),
    .vd_cause(vd_cause),
    .vd_taken(vd_taken),
    .vd_io(vd_io),
    .req_sent(req_sent),
    .retry(retry),
    .clear_request(clear_request),
    .count(count)
  );

  // Configuration port
  chk_cfg u_cfg (
    .clk(clk_cfg),
    .rst(rst_cfg),
    .rst_core({rst_axi, rst_arready, rst_wready, rst_awready}),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_araddr(cfg_araddr),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .vd_fatal(vd_fatal),
    .miss_outstanding(miss_outstanding),
    .epoch(epoch),
    .count(count),
    .clear_request(clear_request),
    .watchdog_limit(watchdog_limit),
    .retry_limit(retry_limit)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
