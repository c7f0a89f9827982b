// Thaw-CHK top-level testbench

`timescale 1ns/1ps

`include "chk_tb_isa.svh"

module thaw_chk_tb;
  import chk_pkg::*;
  import chk_tb_pkg::*;

  localparam int L = LANES;


  typedef struct packed {
    logic [3:0][31:0] uid;
    logic [3:0]     valid;
    logic           epoch;
    logic           junk;
    logic [31:0]    bid;
  } tb_bundle_t;

  typedef struct packed {
    tb_bundle_t  b;
    logic [3:0]  mask;
    logic        last;
    logic [31:0] accept;
  } tb_sub_t;

  // Every lane ever built, by uid, so that bundles can refer to lanes
  tb_lane_t lane_pool[int];

  tb_golden g = new;

  // Clocks
  real period_ns;
  logic clk_core = 0;
  logic clk_cfg = 0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.176;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1;
      clk_cfg = ~clk_cfg;
      #(period_ns / 2.0);
      clk_core = 0;
    end
  end

  // Pins
  logic                 rst_core_n = 0;
  logic                 rst_cfg_n = 0;
  logic                 rt_valid = 0;
  wire                  rt_ready_pin;
  logic                 rt_epoch = 0;
  logic                 rt_pending = 0;
  logic [L-1:0]         rt_lane_valid = '0;
  logic [L-1:0]         rt_redirect = '0;
  logic                 rt_resync = 0;
  logic [64*L-1:0]      rt_pc = '0;
  logic [32*L-1:0]      rt_insn = '0;
  logic [64*L-1:0]      rt_src1 = '0;
  logic [64*L-1:0]      rt_src2 = '0;
  logic [64*L-1:0]      rt_result = '0;
  logic [40*L-1:0]      rt_addr = '0;
  logic [64*L-1:0]      rt_sdata = '0;
  wire                  vd_valid_pin;
  wire [L-1:0]          vd_commit_pin;
  wire                  vd_last_pin;
  wire                  vd_flush_pin;
  wire [2:0]            vd_cause_pin;
  wire                  vd_fix_valid_pin;
  wire [4:0]            vd_fix_rd_pin;
  wire [63:0]           vd_fix_data_pin;
  wire                  vd_restart_valid_pin;
  wire [63:0]           vd_restart_pc_pin;
  wire                  vd_fatal_pin;
  wire                  l2_req_valid_pin;
  logic                 l2_req_ready = 0;
  wire [33:0]           l2_req_addr_pin;
  logic                 l2_fill_valid = 0;
  wire                  l2_fill_ready_pin;
  logic                 l2_fill_inval = 0;
  logic                 l2_fill_beat = 0;
  logic [33:0]          l2_fill_addr = '0;
  logic [255:0]         l2_fill_data = '0;
  logic [11:0]          cfg_awaddr = '0;
  logic                 cfg_awvalid = 0;
  wire                  cfg_awready_pin;
  logic [31:0]          cfg_wdata = '0;
  logic [3:0]           cfg_wstrb = '0;
  logic                 cfg_wvalid = 0;
  wire                  cfg_wready_pin;
  wire [1:0]            cfg_bresp_pin;
  wire                  cfg_bvalid_pin;
  logic                 cfg_bready = 0;
  logic [11:0]          cfg_araddr = '0;
  logic                 cfg_arvalid = 0;
  wire                  cfg_arready_pin;
  wire [31:0]           cfg_rdata_pin;
  wire [1:0]            cfg_rresp_pin;
  wire                  cfg_rvalid_pin;
  logic                 cfg_rready = 0;
  logic                 scan_en = 0;
  logic [15:0]          scan_in = '0;
  wire [15:0]           scan_out;

  // Power-up window
  // Until a reset asserted at power-up has been held for four cycles of its clock, the outputs
  // carry the flops' start values, so every monitor reads them as idle until then.
  int core_reset_edges = 0;
  int cfg_reset_edges = 0;

  always @(posedge clk_core) if (!rst_core_n && core_reset_edges < 4) core_reset_edges++;
  always @(posedge clk_cfg) if (!rst_cfg_n && cfg_reset_edges < 4) cfg_reset_edges++;

  wire core_settled = core_reset_edges == 4;
  wire cfg_settled = cfg_reset_edges == 4;

  // Read the outputs as idle inside the window
  wire rt_ready = core_settled && rt_ready_pin;
  wire vd_valid = core_settled && vd_valid_pin;
  wire [L-1:0] vd_commit = core_settled ? vd_commit_pin : '0;
  wire vd_last = core_settled && vd_last_pin;
  wire vd_flush = core_settled && vd_flush_pin;
  wire [2:0] vd_cause = core_settled ? vd_cause_pin : '0;
  wire vd_fix_valid = core_settled && vd_fix_valid_pin;
  wire [4:0] vd_fix_rd = core_settled ? vd_fix_rd_pin : '0;
  wire [63:0] vd_fix_data = core_settled ? vd_fix_data_pin : '0;
  wire vd_restart_valid = core_settled && vd_restart_valid_pin;
  wire [63:0] vd_restart_pc = core_settled ? vd_restart_pc_pin : '0;
  wire vd_fatal = core_settled && vd_fatal_pin;
  wire l2_req_valid = core_settled && l2_req_valid_pin;
  wire [33:0] l2_req_addr = core_settled ? l2_req_addr_pin : '0;
  wire l2_fill_ready = core_settled && l2_fill_ready_pin;

  wire cfg_awready = cfg_settled && cfg_awready_pin;
  wire cfg_wready = cfg_settled && cfg_wready_pin;
  wire [1:0] cfg_bresp = cfg_settled ? cfg_bresp_pin : '0;
  wire cfg_bvalid = cfg_settled && cfg_bvalid_pin;
  wire cfg_arready = cfg_settled && cfg_arready_pin;
  wire [31:0] cfg_rdata = cfg_settled ? cfg_rdata_pin : '0;
  wire [1:0] cfg_rresp = cfg_settled ? cfg_rresp_pin : '0;
  wire cfg_rvalid = cfg_settled && cfg_rvalid_pin;

  thaw_chk dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .rt_valid(rt_valid),
    .rt_ready(rt_ready_pin),
    .rt_epoch(rt_epoch),
    .rt_pending(rt_pending),
    .rt_lane_valid(rt_lane_valid),
    .rt_redirect(rt_redirect),
    .rt_resync(rt_resync),
    .rt_pc(rt_pc),
    .rt_insn(rt_insn),
    .rt_src1(rt_src1),
    .rt_src2(rt_src2),
    .rt_result(rt_result),
    .rt_addr(rt_addr),
    .rt_sdata(rt_sdata),
    .vd_valid(vd_valid_pin),
    .vd_commit(vd_commit_pin),
    .vd_last(vd_last_pin),
    .vd_flush(vd_flush_pin),
    .vd_cause(vd_cause_pin),
    .vd_fix_valid(vd_fix_valid_pin),
    .vd_fix_rd(vd_fix_rd_pin),
    .vd_fix_data(vd_fix_data_pin),
    .vd_restart_valid(vd_restart_valid_pin),
    .vd_restart_pc(vd_restart_pc_pin),
    .vd_fatal(vd_fatal_pin),
    .l2_req_valid(l2_req_valid_pin),
    .l2_req_ready(l2_req_ready),
    .l2_req_addr(l2_req_addr_pin),
    .l2_fill_valid(l2_fill_valid),
    .l2_fill_ready(l2_fill_ready_pin),
    .l2_fill_inval(l2_fill_inval),
    .l2_fill_beat(l2_fill_beat),
    .l2_fill_addr(l2_fill_addr),
    .l2_fill_data(l2_fill_data),
    .cfg_awaddr(cfg_awaddr),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready_pin),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready_pin),
    .cfg_bresp(cfg_bresp_pin),
    .cfg_bvalid(cfg_bvalid_pin),
    .cfg_bready(cfg_bready),
    .cfg_araddr(cfg_araddr),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready_pin),
    .cfg_rdata(cfg_rdata_pin),
    .cfg_rresp(cfg_rresp_pin),
    .cfg_rvalid(cfg_rvalid_pin),
    .cfg_rready(cfg_rready),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run control
  string test_name;
  int    seed;
  int    cyc = 0;
  int    errors = 0;
  int    max_cycles = 60000;
  bit    trace = 0;

  function automatic void fail(string msg);
    errors++;
    $display("ERROR cycle %0d: %s", cyc, msg);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors, stopping", errors);
      $finish;
    end
  endfunction

  function automatic int urand(int n);
    if (n <= 1) return 0;
    return $urandom_range(n - 1, 0);
  endfunction

  function automatic bit chance(int pct);
    return urand(100) < pct;
  endfunction

  // Addresses
  localparam logic [39:0] DATA_BASE = 40'h01_2340_0000;
  localparam logic [39:0] IO_BASE = 40'h80_0010_0000;

  // Core-side model state
  tb_lane_t   pend[$];
  tb_bundle_t txq[$];
  tb_sub_t    sbq[$];
  int         next_uid = 1;
  int         next_bid = 1;
  logic       core_epoch = 0;
  logic       chk_epoch = 0;
  bit         epoch_any = 0;
  int         hold_until = 0;
  bit         hold_restore = 0;
  int         react_lag_max = 1;
  int         idle_pct = 0;
  bit         pending_force = 0;
  bit         pending_low = 0;
  bit         gen_random_on = 0;
  bit         fault_block = 0;
  int         junk_after_flush_pct = 0;
  bit         break_uncached_rule = 0;
  int         unheld_bid = -1;
  bit         resync_first = 0;
  int         stray_resync_pct = 0;
  bit         stale_at_reset = 0;
  bit         stale_hold = 0;
  tb_bundle_t stale_bundle;
  logic [63:0] chk_expect_pc = 0;
  bit         chk_expect_known = 0;

  // Directed bundles, built when offered
  typedef struct packed {
    logic [3:0][7:0]  op;
    logic [3:0][39:0] pa;
    logic [3:0][4:0]  base;
    logic [3:0]       cold;
    logic [3:0]       fault;
    logic [2:0]       lanes;
  } tb_recipe_t;

  tb_recipe_t port_plan[$];
  bit         port_plan_on = 0;

  // Chain of entry edges into IN
  bit         chain_valid = 0;
  bit         chain_unknown = 0;
  int         flush_cycle = -100;
  int         last_leave = 0;
  logic [7:0] last_nbanks = 0;
  int         front_flagged_bid = -1;
  logic [3:0] front_flagged_mask = 0;

  // Verdict statistics
  int         hit_latency_max = 0;
  int         hit_verdicts = 0;
  int         miss_verdicts = 0;
  int         verdicts = 0;
  int         last_verdict_cycle = -1;
  int         take_cycle[int];
  int         verdict_cycle[int];
  int         flushes = 0;
  int         win_start = -1;
  int         win_end = -1;
  int         win_retired = 0;
  int         win_memops = 0;

  // Verdicts and handshakes as seen
  typedef struct packed {
    logic [31:0] bid;
    logic [3:0]  mask;
    logic        last;
    logic [31:0] cycle;
    logic [3:0]  commit;
    logic [2:0]  cause;
  } tb_verdict_t;

  tb_verdict_t verdict_log[$];
  logic [1:0]  retire_log[int];
  tb_bundle_t  taken_bundle[int];

  // Counters as the block should hold them
  int         cnt_committed = 0;
  int         cnt_err[8];
  int         cnt_taken = 0;
  bit         taken_exact = 1;
  int         cnt_io = 0;
  int         cnt_misses = 0;
  int         cnt_retries = 0;
  int         cnt_before[10];
  bit         amb_this_cycle = 0;

  // Retry and fatal tracking
  bit         last_restart_valid = 0;
  logic [63:0] last_restart_pc = 0;
  bit         commit_since_restart = 0;
  int         consec_retries = 0;
  int         retry_limit = 4;
  int         watchdog_limit = 1024;
  bit         fatal_expected = 0;
  int         fatal_since = 0;

  // Restore sequence
  int          rs_state = 0;
  int          rs_deadline = 0;
  logic [4:0]  rs_rd[$];
  logic [63:0] rs_val[$];
  logic [63:0] rs_restart_pc = 0;

  // Watchdog and resync expectations
  bit         wd_armed = 0;
  int         wd_earliest = 0;
  int         wd_latest = 0;
  int         wd_fired = 0;
  bit         resync_expected = 0;
  int         resync_deadline = 0;
  int         resync_seen_cycle = 0;

  // Watchdog count by the interface's rule, followed one cycle behind the pins
  // because S5 is seen only when its verdict leaves. A directed case sets
  // wd_exact to demand the verdict in exactly the predicted cycle. The miss is
  // taken as outstanding from the cycle before l2_req_valid rises, so such a
  // case must not hold its request behind a store.
  bit         wd_exact = 0;
  int         wd_count = 0;
  bit         wd_due = 0;
  bit         wd_ready = 0;
  bit         wd_base = 0;
  int         wd_base_cycle = -1;
  int         wd_expect_cycle = -1;
  bit         wd_expect_loose = 0;
  int         wd_miss_from = -1;
  int         wd_miss_until = -1;

  // Reset tracking
  int         core_rst_req = 0;
  int         cfg_rst_req = 0;
  bit         core_in_reset = 1;
  int         core_rst_assert_cycle = 0;
  bit         cfg_in_reset = 1;
  int         core_rst_release_cycle = 0;
  int         cfg_rst_release_cycle = 0;
  int         cfg_rst_active_edge = 0;
  int         cfg_rst_end_edge = 0;

  // L2 model
  typedef struct packed {
    logic [33:0]      line;
    logic [31:0]      ready_at;
    logic             beat;
    logic             spurious;
    logic             owed;
    logic [7:0][63:0] data;
  } l2_job_t;

  l2_job_t     l2_jobs[$];
  logic [33:0] l2_inval_q[$];
  int          l2_delay_min = 2;
  int          l2_delay_max = 12;
  int          l2_gap_max = 1;
  int          l2_req_ready_pct = 100;
  int          l2_inval_pct = 0;
  bit          l2_inval_mid_fill = 0;
  bit          l2_busy = 0;
  bit          l2_owed_wait = 0;
  bit          l2_msg_valid = 0;
  int          l2_msg_taken_cycle = -10;
  bit          l2_msg_inval = 0;
  bit          l2_msg_beat = 0;
  logic [33:0] l2_msg_addr = 0;
  bit          l2_req_pending = 0;
  logic [33:0] l2_req_addr_seen = 0;
  int          req_log_cycle[$];
  logic [33:0] req_log_line[$];
  logic [33:0] inval_lines[$];
  logic [7:0][63:0] req_snapshot;
  int          inval_after_bid = -1;
  logic [33:0] inval_planned_line = 0;
  int          inval_planned_cycle = -1;
  int          inval_taken_cycle = -1;
  int          beat_taken_cycle[2];

  // AXI master
  bit          axw_active = 0;
  bit          axw_aw_done = 0;
  bit          axw_w_done = 0;
  int          axw_aw_wait = 0;
  int          axw_w_wait = 0;
  logic [11:0] axw_addr = 0;
  logic [31:0] axw_data = 0;
  logic [1:0]  axw_resp = 0;
  bit          axw_done = 0;
  bit          axw_answered = 0;
  int          axw_started = 0;
  bit          axr_active = 0;
  bit          axr_ar_done = 0;
  logic [11:0] axr_addr = 0;
  logic [31:0] axr_data = 0;
  logic [1:0]  axr_resp = 0;
  bit          axr_done = 0;
  int          axr_started = 0;
  int          ax_ready_pct = 100;

  // Bundle queries
  function automatic logic [7:0] bank_mask(tb_bundle_t b, logic [3:0] mask, bit narrow_only);
    logic [7:0] m;
    m = 0;
    for (int j = 0; j < L; j++) begin
      if (mask[j] && lane_pool[b.uid[j]].is_mem && lane_pool[b.uid[j]].cached && (!narrow_only || lane_pool[b.uid[j]].narrow_write))
        m[lane_pool[b.uid[j]].addr[5:3]] = 1;
    end
    return m;
  endfunction

  // Sub-bundle lane masks, as the port splits
  function automatic void split_masks(tb_bundle_t b, ref logic [3:0] masks[$]);
    logic [3:0] mask;
    logic [7:0] banks;
    bit writer;
    int count;
    masks.delete();
    mask = 0;
    banks = 0;
    writer = 0;
    count = 0;
    for (int j = 0; j < L; j++) begin
      if (!b.valid[j]) continue;
      if (lane_pool[b.uid[j]].is_mem) begin
        // A cached unchecked writer ends the sub-bundle before a cached operation
        if (count == 2 || (lane_pool[b.uid[j]].cached && (writer || banks[lane_pool[b.uid[j]].addr[5:3]]))) begin
          masks.push_back(mask);
          mask = 0;
          banks = 0;
          writer = 0;
          count = 0;
        end
        count++;
        if (lane_pool[b.uid[j]].cached) banks[lane_pool[b.uid[j]].addr[5:3]] = 1;
        if (lane_pool[b.uid[j]].cached && lane_pool[b.uid[j]].unchecked) writer = 1;
      end
      mask[j] = 1;
    end
    masks.push_back(mask);
  endfunction

  // Queue the sub-bundles of a taken bundle
  task automatic split_push(tb_bundle_t b, int edge_taken);
    tb_sub_t s;
    logic [3:0] masks[$];
    split_masks(b, masks);
    foreach (masks[k]) begin
      s.b = b;
      s.mask = masks[k];
      s.last = (k == masks.size() - 1);
      s.accept = edge_taken;
      sbq.push_back(s);
    end
  endtask

  // A request raised just after a flush belongs to a discarded sub-bundle, and its fill
  // holds IN for an unknown time
  function automatic bit killed_request(tb_sub_t s);
    bit own;
    for (int k = 0; k < req_log_cycle.size(); k++) begin
      if (req_log_cycle[k] < flush_cycle || req_log_cycle[k] > flush_cycle + 2) continue;
      if (req_log_cycle[k] < int'(s.accept) + 2) return 1;
      own = 0;
      for (int j = 0; j < L; j++) begin
        if (s.mask[j] && lane_pool[s.b.uid[j]].cached && lane_pool[s.b.uid[j]].addr[39:6] == req_log_line[k]) own = 1;
      end
      if (!own) return 1;
    end
    return 0;
  endfunction

  // Entry edge of the oldest sub-bundle, -1 when it cannot be known
  function automatic int entry_of(tb_sub_t s);
    int e;
    if (!chain_valid) begin
      if (chain_unknown || killed_request(s)) return -1;
      // A bundle taken at the edge that clears the pipeline after a flush waits one cycle in the skid
      if (int'(s.accept) == flush_cycle) return int'(s.accept) + 1;
      return int'(s.accept);
    end
    e = (int'(s.accept) > last_leave) ? int'(s.accept) : last_leave;
    if (e == last_leave && (last_nbanks & bank_mask(s.b, s.mask, 0)) != 0) e++;
    return e;
  endfunction

  function automatic bit sub_missed(tb_sub_t s, int from);
    for (int k = 0; k < req_log_cycle.size(); k++) begin
      if (req_log_cycle[k] < from) continue;
      for (int j = 0; j < L; j++) begin
        if (s.mask[j] && lane_pool[s.b.uid[j]].cached && lane_pool[s.b.uid[j]].addr[39:6] == req_log_line[k]) return 1;
      end
    end
    return 0;
  endfunction

  // Committed view of memory, for the L2
  function automatic logic [63:0] committed_rd(logic [36:0] dw);
    for (int k = 0; k < pend.size(); k++) begin
      if (pend[k].mem_write && pend[k].mem_dw == dw) return pend[k].mem_old;
    end
    return g.mem_rd(dw);
  endfunction

  // The L2 answers with the line as it stood when the request rose, so a store whose
  // verdict was still inside the checker then is missing from the fill
  function automatic void snapshot_request();
    for (int k = 0; k < 8; k++) req_snapshot[k] = committed_rd({l2_req_addr, 3'(k)});
  endfunction

  // Undo every uncommitted lane, youngest first
  function automatic void rollback_all();
    tb_lane_t ln;
    while (pend.size() > 0) begin
      ln = pend.pop_back();
      if (ln.mem_write) g.mem[ln.mem_dw] = ln.mem_old;
      if (ln.reg_touched) begin
        g.xreg[ln.rd] = ln.undo_value;
        g.xknown[ln.rd] = ln.undo_known;
      end
    end
    txq.delete();
    sbq.delete();
  endfunction

  function automatic void commit_lane(tb_lane_t ln, bit is_value_fix);
    tb_lane_t p;
    if (pend.size() == 0 || pend[0].uid != ln.uid) begin
      fail($sformatf("bench: commit out of order (lane uid %0d)", ln.uid));
      return;
    end
    p = pend.pop_front();
    cnt_committed++;
    if (ln.io) cnt_io++;
    if (ln.taken || ln.redirect || !ln.cont_checked) cnt_taken++;
    if (ln.amb) begin
      taken_exact = 0;
      amb_this_cycle = 1;
    end
    commit_since_restart = 1;
    chk_expect_pc = ln.next_pc;
    chk_expect_known = !ln.skip_after;
    if (cyc >= win_start && win_start >= 0 && (win_end < 0 || cyc < win_end)) begin
      win_retired++;
      if (ln.is_mem) win_memops++;
    end
  endfunction

  // Counters in register order
  function automatic int count_model(int k);
    case (k)
      0: return cnt_committed;
      6: return cnt_taken;
      7: return cnt_io;
      8: return cnt_misses;
      9: return cnt_retries;
      default: return cnt_err[k];
    endcase
  endfunction

  // A counter write clears at the core edge that ends the first cycle of the write response,
  // so only what the second cycle of the response added is kept
  function automatic void counter_cleared(int k);
    int v;
    v = count_model(k) - cnt_before[k];
    case (k)
      0: cnt_committed = v;
      6: begin
        cnt_taken = v;
        taken_exact = !amb_this_cycle;
      end
      7: cnt_io = v;
      8: cnt_misses = v;
      9: cnt_retries = v;
      default: cnt_err[k] = v;
    endcase
    if (trace) $display("[%0d] counter %0d cleared, %0d kept", cyc, k, v);
  endfunction

  function automatic void note_restart(logic [63:0] pc);
    if (last_restart_valid && pc == last_restart_pc && !commit_since_restart) begin
      consec_retries++;
      cnt_retries++;
    end else begin
      consec_retries = 0;
    end
    last_restart_valid = 1;
    last_restart_pc = pc;
    commit_since_restart = 0;
    if (retry_limit != 0 && consec_retries >= retry_limit && !fatal_expected) begin
      fatal_expected = 1;
      fatal_since = cyc;
      $display("[%0d] retry limit reached at pc %h, vd_fatal expected", cyc, pc);
    end
  endfunction

  // Flush: everything uncommitted goes, and the core resends from the restart PC
  function automatic void do_flush(logic [63:0] restart_pc, bit restore);
    bit miss_busy;
    tb_bundle_t jb;
    miss_busy = l2_busy || l2_req_pending || l2_req_valid;
    rollback_all();
    flushes++;
    chk_epoch = ~chk_epoch;
    core_epoch = ~core_epoch;
    g.gen_pc = restart_pc;
    g.gen_cont = 1;
    chk_expect_pc = restart_pc;
    chk_expect_known = 1;
    chain_valid = 0;
    chain_unknown = miss_busy;
    flush_cycle = cyc;
    hold_until = cyc + urand(react_lag_max + 1);
    hold_restore = restore;
    fault_block = 1;
    if (chance(junk_after_flush_pct)) begin
      jb = junk_bundle();
      txq.push_back(jb);
    end
  endfunction

  // A bundle from the wrong path, sent with the old epoch: never executed
  function automatic tb_bundle_t junk_bundle();
    tb_bundle_t jb;
    tb_lane_t ln;
    jb = '0;
    for (int j = 0; j < L; j++) begin
      ln = '0;
      ln.pc = {$urandom, $urandom} & ~64'd1;
      ln.insn = enc_s(12'h008, urand(32), urand(32), 3, 7'h23);
      ln.src1 = {$urandom, $urandom};
      ln.src2 = {$urandom, $urandom};
      ln.result = {$urandom, $urandom};
      ln.sdata = {$urandom, $urandom};
      ln.addr = DATA_BASE + 40'({urand(8), 12'h000}) + 40'({urand(64), 6'd0}) + 40'({urand(8), 3'd0});
      ln.uid = next_uid;
      next_uid = next_uid + 1;
      lane_pool[ln.uid] = ln;
      jb.uid[j] = ln.uid;
      jb.valid[j] = 1;
    end
    jb.epoch = ~core_epoch;
    jb.junk = 1;
    jb.bid = next_bid++;
    return jb;
  endfunction

  // Hand a list of built lanes to the core, in bundles of at most L lanes
  // Every built lane has already advanced the golden PC and registers, so a list longer than L
  // continues in the next bundle rather than losing its tail.
  function automatic void send_lanes(ref tb_lane_t q[$]);
    tb_bundle_t b;
    tb_lane_t w;
    int j;
    b = '0;
    j = 0;
    for (int k = 0; k < q.size(); k++) begin
      w = q[k];
      w.uid = next_uid;
      next_uid = next_uid + 1;
      if (w.cause == 0) w.restart_pc = 0;
      lane_pool[w.uid] = w;
      if (trace) $display("  built uid %0d op %0d pc %h next %h insn %h", w.uid, w.op, w.pc, w.next_pc, w.insn);
      b.uid[j] = w.uid;
      b.valid[j] = 1;
      pend.push_back(w);
      j++;
      if (j == L || k == q.size() - 1) begin
        b.epoch = core_epoch;
        b.bid = next_bid++;
        txq.push_back(b);
        b = '0;
        j = 0;
      end
    end
    q.delete();
  endfunction

  // Sub-bundle verdict
  task automatic check_sub(tb_sub_t s);
    int fl, e, lat;
    logic [3:0] commit;
    logic [2:0] cause;
    bit missed;
    tb_lane_t f;
    string where;
    fl = -1;
    commit = 0;
    for (int j = 0; j < L; j++) begin
      if (!s.mask[j]) continue;
      if (lane_pool[s.b.uid[j]].cause != 0) begin
        fl = j;
        break;
      end
      commit[j] = 1;
    end
    cause = (fl >= 0) ? lane_pool[s.b.uid[fl]].cause : 3'd0;
    if (fl >= 0 && cause == 1) commit[fl] = 1;
    if (fl >= 0) f = lane_pool[s.b.uid[fl]];
    else f = '0;
    where = $sformatf("bundle %0d mask %b", s.b.bid, s.mask);
    if (vd_commit != commit[L-1:0] || vd_cause != cause) begin
      $display("  seen: commit %b last %b flush %b cause %0d fix %b x%0d=%h restart %b %h", vd_commit, vd_last, vd_flush,
               vd_cause, vd_fix_valid, vd_fix_rd, vd_fix_data, vd_restart_valid, vd_restart_pc);
      for (int j = 0; j < L; j++) if (s.mask[j])
        $display("  lane %0d: pc %h insn %h src1 %h src2 %h result %h sdata %h addr %h next %h cause %0d", j,
                 lane_pool[s.b.uid[j]].pc, lane_pool[s.b.uid[j]].insn, lane_pool[s.b.uid[j]].src1,
                 lane_pool[s.b.uid[j]].src2, lane_pool[s.b.uid[j]].result, lane_pool[s.b.uid[j]].sdata,
                 lane_pool[s.b.uid[j]].addr, lane_pool[s.b.uid[j]].next_pc, lane_pool[s.b.uid[j]].cause);
    end

    if (vd_commit != commit[L-1:0]) fail($sformatf("%s: vd_commit %b, expected %b", where, vd_commit, commit[L-1:0]));
    if (vd_last != s.last) fail($sformatf("%s: vd_last %b, expected %b", where, vd_last, s.last));
    if (vd_cause != cause) fail($sformatf("%s: vd_cause %0d, expected %0d (lane %0d)", where, vd_cause, cause, fl));
    if (vd_flush != (cause != 0)) fail($sformatf("%s: vd_flush %b, expected %b", where, vd_flush, cause != 0));
    if (cause == 1) begin
      if (!vd_fix_valid || vd_fix_rd != f.rd || vd_fix_data != f.rd_value)
        fail($sformatf("%s: fix %b x%0d=%h, expected x%0d=%h", where, vd_fix_valid, vd_fix_rd, vd_fix_data, f.rd, f.rd_value));
    end else if (vd_fix_valid) fail($sformatf("%s: vd_fix_valid without a value failure", where));
    if (cause == 1 || cause == 2 || cause == 4) begin
      if (!vd_restart_valid || vd_restart_pc != f.restart_pc)
        fail($sformatf("%s: restart %b %h, expected %h", where, vd_restart_valid, vd_restart_pc, f.restart_pc));
    end else if (vd_restart_valid) fail($sformatf("%s: vd_restart_valid unexpected (cause %0d)", where, cause));

    // Latency from IN
    e = entry_of(s);
    missed = sub_missed(s, (e >= 0) ? e : int'(s.accept));
    lat = (e >= 0) ? (cyc - 1 - e) : -1;
    if (trace) $display("[%0d] verdict bundle %0d mask %b cause %0d accepted %0d entry %0d missed %0d", cyc, s.b.bid, s.mask,
                        vd_cause, s.accept, e, missed);
    if (e >= 0 && !missed) begin
      if (lat != 5) fail($sformatf("%s: verdict %0d cycles after entering IN at edge %0d, expected 5", where, lat, e));
      if (lat > hit_latency_max) hit_latency_max = lat;
      hit_verdicts++;
    end else begin
      if (e >= 0 && lat < 5) fail($sformatf("%s: verdict %0d cycles after entering IN", where, lat));
      miss_verdicts++;
    end
    verdicts++;
    verdict_log.push_back('{s.b.bid, s.mask, vd_last, cyc, 4'(vd_commit), vd_cause});
    last_verdict_cycle = cyc;
    verdict_cycle[s.b.bid] = cyc;
    chain_valid = 1;
    chain_unknown = 0;
    last_leave = (e >= 0 && !missed) ? e + 1 : cyc - 1 - 4;
    last_nbanks = bank_mask(s.b, s.mask, 1);

    // Follow the block's own verdict after a mismatch, so that one fault does not cascade
    if (vd_commit != commit[L-1:0] || vd_cause != cause || (vd_restart_valid && vd_restart_pc != f.restart_pc)) begin
      follow_block(s);
      return;
    end

    // Commit and flush
    for (int j = 0; j < L; j++) if (commit[j]) commit_lane(lane_pool[s.b.uid[j]], cause == 1 && j == fl);
    if (commit != 0) fault_block = 0;
    if (cause != 0) begin
      cnt_err[cause]++;
      if (cause == 3) begin
        do_flush(f.pc, 1);
        start_restore(f.pc);
      end else begin
        note_restart(f.restart_pc);
        do_flush(f.restart_pc, 0);
      end
    end
  endtask

  function automatic void start_restore(logic [63:0] pc);
    rs_rd.delete();
    rs_val.delete();
    for (int r = 1; r < 32; r++) begin
      if (g.xknown[r]) begin
        rs_rd.push_back(r[4:0]);
        rs_val.push_back(g.xreg[r]);
      end
    end
    rs_state = 1;
    rs_deadline = cyc + 4;
    rs_restart_pc = pc;
  endfunction

  task automatic follow_block(tb_sub_t s);
    logic [3:0] commit;
    tb_lane_t ln;
    int first;
    bit prefix;
    commit = 0;
    commit[L-1:0] = vd_commit;
    prefix = 1;
    first = -1;
    for (int j = 0; j < L; j++) begin
      if (!s.mask[j]) continue;
      if (!commit[j] && first < 0) first = j;
      if (commit[j] && first >= 0) prefix = 0;
    end
    if ((commit & ~s.mask) != 0 || !prefix) begin
      $display("BENCH FAIL: the verdict cannot be followed (commit %b, sub-bundle %b)", commit, s.mask);
      $finish;
    end
    $display("  following the block's verdict: commit %b cause %0d", commit, vd_cause);
    for (int j = 0; j < L; j++) begin
      if (!commit[j]) continue;
      ln = lane_pool[s.b.uid[j]];
      commit_lane(ln, 0);
      // The block continues from the PC that the lane carried
      if (!vd_flush && ln.cause == 4 && txq.size() == 0) begin
        g.gen_pc = ln.next_pc + (ln.pc - ln.expected_pc);
        chk_expect_pc = g.gen_pc;
      end
    end
    if (!vd_flush) return;
    if (vd_cause < 8) cnt_err[vd_cause]++;
    if (vd_cause == 3) begin
      ln = lane_pool[s.b.uid[(first >= 0) ? first : 0]];
      do_flush(ln.pc, 1);
      start_restore(ln.pc);
    end else if (vd_restart_valid) begin
      note_restart(vd_restart_pc);
      do_flush(vd_restart_pc, 0);
    end
  endtask

  // Count the previous cycle, now that a verdict on the pins tells whether it had a sub-bundle in S5
  function automatic void watchdog_follow();
    int c;
    bit in_s5;
    bit miss;
    c = cyc - 1;
    if (wd_base_cycle != c) return;
    in_s5 = vd_valid && vd_cause != 5 && vd_cause != 6;
    miss = wd_miss_from >= 0 && wd_miss_from <= c && (wd_miss_until < 0 || c <= wd_miss_until);
    if (wd_miss_until >= 0 && c >= wd_miss_until) begin
      wd_miss_from = -1;
      wd_miss_until = -1;
    end

    // The verdict is loaded at the edge after the count reaches the limit, unless S5 loads its own
    if (wd_due) begin
      wd_due = 0;
      wd_count = 0;
      if (in_s5) wd_expect_loose = 1;
    end else if (wd_base && !in_s5 && !miss) begin
      wd_count++;
      if (watchdog_limit != 0 && wd_count >= watchdog_limit) begin
        wd_due = 1;
        wd_expect_cycle = c + 2;
        wd_expect_loose = 0;
        if (wd_exact) $display("[%0d] watchdog count %0d reached in cycle %0d, verdict expected in cycle %0d", cyc, wd_count, c, c + 2);
      end
    end else begin
      wd_count = 0;
    end
  endfunction

  // Verdict pins, every cycle
  task automatic verdict_step();
    tb_sub_t s;
    int e;
    // Suspend the checks once a core-domain reset can have reached the pipeline
    if (core_in_reset && cyc > core_rst_assert_cycle + 1) begin
      if (cyc > core_rst_assert_cycle + 4 && (vd_valid || vd_fix_valid || vd_restart_valid))
        fail("verdict pins active during a core-domain reset");
      return;
    end

    // Restore after an operand failure
    if (rs_state != 0) begin
      if (vd_valid) fail("vd_valid during a register restore");
      if (vd_flush) fail("vd_flush during a register restore");
      if (rt_ready && vd_fix_valid) fail("rt_ready high during a register restore");
      if (rs_state == 1 || rs_state == 3) begin
        if (vd_fix_valid && rs_rd.size() > 0) begin
          rs_state = 2;
        end else if (vd_fix_valid) begin
          fail("restore: extra vd_fix");
        end else if (vd_restart_valid) begin
          if (rs_rd.size() != 0) fail($sformatf("restore: restart before %0d register writes", rs_rd.size()));
          if (vd_restart_pc != rs_restart_pc) fail($sformatf("restore: restart pc %h, expected %h", vd_restart_pc, rs_restart_pc));
          note_restart(rs_restart_pc);
          rs_state = 0;
          hold_restore = 0;
          hold_until = cyc + urand(react_lag_max + 1);
          return;
        end else if (cyc > rs_deadline) begin
          fail($sformatf("restore: no %s by cycle %0d", (rs_state == 1) ? "register write" : "restart", rs_deadline));
          rs_state = 0;
          hold_restore = 0;
          return;
        end else return;
      end
      if (rs_state == 2) begin
        if (!vd_fix_valid) begin
          fail($sformatf("restore: vd_fix missing, %0d registers left (next x%0d)", rs_rd.size(), rs_rd[0]));
          rs_state = 0;
          hold_restore = 0;
          return;
        end
        if (vd_fix_rd != rs_rd[0] || vd_fix_data != rs_val[0])
          fail($sformatf("restore: fix x%0d=%h, expected x%0d=%h", vd_fix_rd, vd_fix_data, rs_rd[0], rs_val[0]));
        if (vd_restart_valid) fail("restore: restart together with a register write");
        void'(rs_rd.pop_front());
        void'(rs_val.pop_front());
        if (rs_rd.size() == 0) begin
          rs_state = 3;
          rs_deadline = cyc + 2;
        end
      end
      return;
    end

    if (vd_valid) begin
      if (vd_cause == 6) begin
        if (!resync_expected) fail("unexpected resync verdict");
        if (vd_commit != 0 || !vd_last || !vd_flush || vd_fix_valid || vd_restart_valid)
          fail($sformatf("resync verdict fields: commit %b last %b flush %b fix %b restart %b",
                         vd_commit, vd_last, vd_flush, vd_fix_valid, vd_restart_valid));
        resync_expected = 0;
        resync_seen_cycle = cyc;
        $display("[%0d] resync verdict, %0d cycles after the reset pin rose", cyc, cyc - core_rst_release_cycle);
        return;
      end
      if (resync_expected) fail("verdict before the resync verdict");
      if (vd_cause == 5) begin
        wd_fired++;
        if (!chk_expect_known) fail("watchdog verdict while the expected PC is unknown, after MRET, SRET, ECALL or EBREAK");
        if (wd_exact) begin
          if (cyc != wd_expect_cycle)
            fail($sformatf("watchdog verdict in cycle %0d, but the count by the interface's rule gives it in cycle %0d (limit %0d)",
                           cyc, wd_expect_cycle, watchdog_limit));
          wd_expect_cycle = -1;
        end else begin
          if (!wd_armed) fail("unexpected watchdog verdict");
          else if (cyc < wd_earliest) fail($sformatf("watchdog verdict early, expected from cycle %0d", wd_earliest));
          if (sbq.size() != 0) fail("watchdog verdict with sub-bundles waiting");
        end
        if (vd_commit != 0 || !vd_last || !vd_flush || vd_fix_valid || !vd_restart_valid || vd_restart_pc != chk_expect_pc)
          fail($sformatf("watchdog verdict fields: commit %b last %b flush %b fix %b restart %b pc %h, expected pc %h",
                         vd_commit, vd_last, vd_flush, vd_fix_valid, vd_restart_valid, vd_restart_pc, chk_expect_pc));
        $display("[%0d] watchdog verdict, restart at %h", cyc, vd_restart_pc);
        wd_armed = 0;
        cnt_err[5]++;
        note_restart(chk_expect_pc);
        do_flush(chk_expect_pc, 0);
        return;
      end
      if (sbq.size() == 0) begin
        fail($sformatf("unexpected verdict: commit %b cause %0d", vd_commit, vd_cause));
        return;
      end
      s = sbq.pop_front();
      check_sub(s);
    end else begin
      if (vd_flush) fail("vd_flush without vd_valid");
      if (vd_fix_valid) fail("vd_fix_valid outside a verdict or restore");
      if (vd_restart_valid) fail("vd_restart_valid outside a verdict or restore");
      if (sbq.size() > 0 && !core_in_reset) begin
        s = sbq[0];
        e = entry_of(s);
        if (e >= 0 && cyc - 1 > e + 5 && !sub_missed(s, e)
            && !(front_flagged_bid == s.b.bid && front_flagged_mask == s.mask)) begin
          front_flagged_bid = s.b.bid;
          front_flagged_mask = s.mask;
          fail($sformatf("bundle %0d mask %b: no verdict 5 cycles after entering IN at edge %0d", s.b.bid, s.mask, e));
        end
      end
    end
    if (wd_exact && cyc == wd_expect_cycle && !wd_expect_loose && !(vd_valid && vd_cause == 5)) begin
      fail($sformatf("watchdog verdict missing in cycle %0d, where the count by the interface's rule reached limit %0d",
                     cyc, watchdog_limit));
      wd_expect_cycle = -1;
    end
    if (wd_armed && cyc > wd_latest) begin
      fail($sformatf("watchdog verdict missing by cycle %0d", wd_latest));
      wd_armed = 0;
    end
    if (resync_expected && cyc > resync_deadline) begin
      fail("resync verdict missing after the core-domain reset");
      resync_expected = 0;
    end
  endtask

  // Encodings that read memory before they commit: loads of the 32-bit and 16-bit encodings,
  // the FP loads included, LR and every AMO (all of opcode 0x2F but SC)
  function automatic bit is_read_insn(logic [31:0] insn);
    if (insn[1:0] == 2'b11) return insn[6:0] == 7'h03 || insn[6:0] == 7'h07 || (insn[6:0] == 7'h2F && insn[31:27] != 5'b00011);
    return (insn[1:0] == 2'b00 || insn[1:0] == 2'b10) && insn[15:13] >= 3'b001 && insn[15:13] <= 3'b011;
  endfunction

  function automatic bit uncached_read_first(tb_bundle_t b);
    int op;
    op = lane_pool[b.uid[0]].op;
    return b.valid[0] && lane_pool[b.uid[0]].io && (op_is_load(op) || op_is_amo(op) || op == OP_LRW || op == OP_LRD);
  endfunction

  // Check an uncached load, LR or AMO on the pins at the take: lane 0 only, and no older
  // verdict outstanding or on the pins in this cycle
  function automatic void check_uncached_rule();
    for (int j = 0; j < L; j++) begin
      if (!rt_lane_valid[j] || !rt_addr[40*j + 39] || !is_read_insn(rt_insn[32*j +: 32])) continue;
      if (j != 0) fail($sformatf("uncached read rule: bundle taken with an uncached load, LR or AMO in lane %0d", j));
      else if (sbq.size() != 0 || last_verdict_cycle == cyc)
        fail($sformatf("uncached read rule: bundle taken while %0d older sub-bundles await their verdicts", sbq.size()));
    end
  endfunction

  // Put a bundle on the retire pins
  function automatic void present(tb_bundle_t b, bit resync);
    rt_valid = 1;
    rt_epoch = b.epoch;
    rt_resync = resync;
    for (int j = 0; j < L; j++) begin
      rt_lane_valid[j] = b.valid[j];
      rt_redirect[j] = b.valid[j] ? lane_pool[b.uid[j]].redirect : 1'(urand(2));
      rt_pc[64*j +: 64] = lane_pool[b.uid[j]].pc;
      rt_insn[32*j +: 32] = (b.valid[j] || b.uid[j] != 0) ? lane_pool[b.uid[j]].insn : $urandom;
      rt_src1[64*j +: 64] = lane_pool[b.uid[j]].src1;
      rt_src2[64*j +: 64] = lane_pool[b.uid[j]].src2;
      rt_result[64*j +: 64] = lane_pool[b.uid[j]].result;
      rt_addr[40*j +: 40] = lane_pool[b.uid[j]].addr;
      rt_sdata[64*j +: 64] = lane_pool[b.uid[j]].sdata;
    end
  endfunction

  // Retire bus
  task automatic core_step();
    tb_bundle_t b;
    bit offer;
    if (gen_random_on && !core_in_reset && rs_state == 0) begin
      while (txq.size() < 3) random_bundle();
    end
    if (port_plan_on && !core_in_reset && rs_state == 0) begin
      while (txq.size() < 2 && port_plan.size() > 0) plan_bundle();
    end
    offer = 0;
    if (txq.size() > 0 && !core_in_reset) begin
      if (txq[0].junk) offer = 1;
      else if (cyc >= hold_until && !hold_restore) offer = !chance(idle_pct);
      if (offer && !txq[0].junk && uncached_read_first(txq[0]) && txq[0].bid != unheld_bid
          && (sbq.size() != 0 || last_verdict_cycle == cyc)) offer = 0;
    end
    if (offer) begin
      b = txq[0];
      // rt_resync marks the first bundle after the resync flush, and elsewhere must be ignored
      present(b, !b.junk && (resync_first || (stray_resync_pct > 0 && chance(stray_resync_pct))));
    end else if (stale_hold && core_in_reset) begin
      // The core still holds the bundle that it offered when the reset came
      present(stale_bundle, 0);
    end else begin
      rt_valid = 0;
      rt_resync = 1'(urand(2));
      rt_lane_valid = L'($urandom);
      rt_epoch = 1'(urand(2));
      rt_pc = {L{$urandom, $urandom}};
      rt_insn = {L{$urandom}};
      rt_addr = {L{$urandom, 8'(urand(256))}};
    end
    if (pending_low) rt_pending = 0;
    else rt_pending = pending_force || gen_random_on || txq.size() > 0;
    retire_log[cyc] = {rt_valid, rt_ready};

    if (resync_expected && rt_ready && !core_in_reset) fail("rt_ready high before the resync verdict");
    if (core_in_reset && cyc > core_rst_assert_cycle + 2 && rt_valid && rt_ready)
      fail($sformatf("bundle taken in cycle %0d of a core-domain reset", cyc - core_rst_assert_cycle - 2));

    // Taken at the coming edge when rt_ready is already high
    if (offer && rt_ready) begin
      check_uncached_rule();
      b = txq.pop_front();
      if (b.junk) begin
        if (trace || resync_first) $display("[%0d] stale bundle %0d taken%s", cyc, b.bid, resync_first ? " before the resync bundle" : "");
        if (b.epoch == chk_epoch && !epoch_any) fail("bench: junk bundle carries the current epoch");
      end else begin
        if (epoch_any) begin
          chk_epoch = b.epoch;
          epoch_any = 0;
          chk_expect_pc = lane_pool[b.uid[0]].pc;
          chk_expect_known = 1;
        end else if (b.epoch != chk_epoch) fail("bench: bundle sent with a stale epoch");
        split_push(b, cyc);
        take_cycle[b.bid] = cyc;
        taken_bundle[b.bid] = b;
        if (resync_first) $display("[%0d] bundle %0d taken with rt_resync", cyc, b.bid);
        resync_first = 0;
        if (b.bid == inval_after_bid) begin
          inval_planned_cycle = cyc + 1;
          inval_after_bid = -1;
        end
        if (trace) $display("[%0d] taken bundle %0d valid %b", cyc, b.bid, b.valid);
      end
    end
  endtask

  // L2
  task automatic l2_step();
    l2_job_t j;
    logic [255:0] data;
    bit owed;
    // Requests
    // Take no new request while beats owed from before a core-domain reset are still to go
    owed = 0;
    foreach (l2_jobs[k]) owed |= l2_jobs[k].owed;
    l2_req_ready = chance(l2_req_ready_pct) && !owed;
    if (l2_req_valid) begin
      if (core_in_reset && cyc > core_rst_assert_cycle + 2) fail("l2_req_valid during a core-domain reset");
      if (!l2_req_pending) begin
        if (l2_busy) fail($sformatf("second line request %h while one is outstanding", l2_req_addr));
        req_log_cycle.push_back(cyc);
        req_log_line.push_back(l2_req_addr);
        if (trace) $display("[%0d] line request %h", cyc, l2_req_addr);
        if (req_log_cycle.size() > 256) begin
          void'(req_log_cycle.pop_front());
          void'(req_log_line.pop_front());
        end
        l2_req_pending = 1;
        l2_req_addr_seen = l2_req_addr;
        wd_miss_from = cyc;
        wd_miss_until = -1;
        if (l2_req_addr[33]) fail($sformatf("line request for an uncached address %h", l2_req_addr));
      end else if (l2_req_addr != l2_req_addr_seen) fail("l2_req_addr changed before l2_req_ready");
    end else if (l2_req_pending && core_in_reset && cyc > core_rst_assert_cycle + 2) begin
      $display("[%0d] line request %h withdrawn by the core-domain reset", cyc, l2_req_addr_seen);
      l2_req_pending = 0;
    end else if (l2_req_pending) begin
      fail("l2_req_valid fell before l2_req_ready");
      l2_req_pending = 0;
    end
    if (l2_req_valid && l2_req_ready) begin
      j.line = l2_req_addr;
      j.ready_at = cyc + l2_delay_min + urand(l2_delay_max - l2_delay_min + 1);
      j.beat = 0;
      j.spurious = 0;
      j.owed = 0;
      j.data = req_snapshot;
      l2_jobs.push_back(j);
      l2_busy = 1;
      l2_req_pending = 0;
      cnt_misses++;
    end

    // Send the owed beats once the checker has raised its next request, so that they meet it
    if (l2_owed_wait && (l2_req_valid || cyc > core_rst_release_cycle + 40)) begin
      l2_owed_wait = 0;
      foreach (l2_jobs[k]) if (l2_jobs[k].owed) l2_jobs[k].ready_at = cyc + 1 + urand(4);
    end

    // Fill channel: at most one message every two cycles
    if (l2_fill_ready && l2_msg_taken_cycle == cyc - 1) fail("l2_fill_ready high in the cycle after a fill message was taken");

    // Fill channel: pick a message
    if (cyc == inval_planned_cycle) begin
      if (l2_msg_valid) fail("bench: fill channel busy at the planned invalidation");
      l2_msg_valid = 1;
      l2_msg_inval = 1;
      l2_msg_beat = urand(2);
      l2_msg_addr = inval_planned_line;
    end
    if (!l2_msg_valid && !core_in_reset) begin
      if (l2_inval_q.size() > 0) begin
        l2_msg_valid = 1;
        l2_msg_inval = 1;
        l2_msg_beat = urand(2);
        l2_msg_addr = l2_inval_q.pop_front();
      end else if (l2_jobs.size() > 0 && cyc >= int'(l2_jobs[0].ready_at)) begin
        l2_msg_valid = 1;
        l2_msg_inval = 0;
        l2_msg_beat = l2_jobs[0].beat;
        l2_msg_addr = l2_jobs[0].line;
        for (int k = 0; k < 4; k++) data[64*k +: 64] = l2_jobs[0].data[{l2_msg_beat, 2'(k)}];
        l2_fill_data = data;
      end else if (chance(l2_inval_pct)) begin
        l2_msg_valid = 1;
        l2_msg_inval = 1;
        l2_msg_beat = urand(2);
        l2_msg_addr = DATA_BASE[39:6] + {3'(urand(8)), 6'(urand(64))};
      end
    end
    l2_fill_valid = l2_msg_valid;
    l2_fill_inval = l2_msg_inval;
    l2_fill_beat = l2_msg_beat;
    l2_fill_addr = l2_msg_addr;
    if (!l2_msg_valid) l2_fill_data = {8{$urandom, $urandom}};

    // Taken at the coming edge
    if (l2_msg_valid && l2_fill_ready) begin
      l2_msg_taken_cycle = cyc;
      if (trace) $display("[%0d] fill message taken: inval %b beat %b line %h", cyc, l2_msg_inval, l2_msg_beat, l2_msg_addr);
      if (core_in_reset && cyc > core_rst_assert_cycle + 2) fail("l2_fill_ready during a core-domain reset");
      if (l2_msg_inval) begin
        inval_lines.push_back(l2_msg_addr);
        if (cyc >= inval_planned_cycle && inval_planned_cycle >= 0 && l2_msg_addr == inval_planned_line) begin
          inval_taken_cycle = cyc;
          inval_planned_cycle = -1;
        end
      end else begin
        if (l2_jobs[0].owed)
          $display("[%0d] owed beat %0d of line %h taken%s", cyc, l2_msg_beat, l2_msg_addr,
                   l2_req_valid ? " while the next request waits" : "");
        beat_taken_cycle[l2_msg_beat] = cyc;
        if (l2_msg_beat && !l2_jobs[0].spurious) wd_miss_until = cyc + 1;
        if (l2_jobs[0].beat == 0) begin
          l2_jobs[0].beat = 1;
          l2_jobs[0].ready_at = cyc + 1 + urand(l2_gap_max + 1);
          if (l2_inval_mid_fill) begin
            l2_inval_q.push_back(l2_jobs[0].line);
            l2_inval_mid_fill = 0;
          end
        end else begin
          j = l2_jobs.pop_front();
          if (!j.spurious) l2_busy = 0;
        end
      end
      l2_msg_valid = 0;
    end
  endtask


  // AXI4-Lite master, once per clk_cfg cycle
  task automatic axi_step();
    bit aw, w, ar;

    // Write
    aw = axw_active && !axw_aw_done && axw_aw_wait == 0;
    w = axw_active && !axw_w_done && axw_w_wait == 0;
    cfg_awvalid = aw;
    cfg_awaddr = aw ? axw_addr : 12'($urandom);
    cfg_wvalid = w;
    cfg_wdata = w ? axw_data : $urandom;
    cfg_wstrb = w ? 4'hF : 4'($urandom);
    cfg_bready = chance(ax_ready_pct);
    if (axw_aw_wait > 0) axw_aw_wait--;
    if (axw_w_wait > 0) axw_w_wait--;
    if (cfg_bvalid) begin
      if (!axw_active || !axw_aw_done || !axw_w_done) fail("cfg_bvalid without a complete write");
      else if (!axw_answered) begin
        axw_answered = 1;
        if (axw_addr[11:2] >= 10'h004 && axw_addr[11:2] <= 10'h00D) counter_cleared(int'(axw_addr[11:2]) - 4);
      end
      if (axw_active && axw_aw_done && axw_w_done && cfg_bready) begin
        axw_resp = cfg_bresp;
        axw_active = 0;
        axw_answered = 0;
        axw_done = 1;
      end
    end
    if (aw && cfg_awready) axw_aw_done = 1;
    if (w && cfg_wready) axw_w_done = 1;

    // Read
    ar = axr_active && !axr_ar_done;
    cfg_arvalid = ar;
    cfg_araddr = ar ? axr_addr : 12'($urandom);
    cfg_rready = chance(ax_ready_pct);
    if (cfg_rvalid) begin
      if (!axr_active || !axr_ar_done) fail("cfg_rvalid without a read");
      else if (cfg_rready) begin
        axr_data = cfg_rdata;
        axr_resp = cfg_rresp;
        axr_active = 0;
        axr_done = 1;
      end
    end
    if (ar && cfg_arready) axr_ar_done = 1;
    if (axw_active && cyc - axw_started > 600 && !cfg_in_reset && !core_in_reset) begin
      fail($sformatf("AXI write to %h not answered", axw_addr));
      axw_active = 0;
      axw_answered = 0;
    end
    if (axr_active && cyc - axr_started > 600 && !cfg_in_reset && !core_in_reset) begin
      fail($sformatf("AXI read of %h not answered", axr_addr));
      axr_active = 0;
    end
  endtask


  // Resets requested by the test
  task automatic reset_step();
    if (core_rst_req == 1) begin
      if (stale_at_reset && txq.size() > 0 && !txq[0].junk) begin
        stale_bundle = txq[0];
        stale_bundle.junk = 1;
        stale_hold = 1;
        stale_at_reset = 0;
      end
      rst_core_n = 0;
      core_in_reset = 1;
      core_rst_assert_cycle = cyc;
      core_rst_req = 0;
      $display("[%0d] core-domain reset asserted", cyc);
    end else if (core_rst_req == 2) begin
      core_rst_req = 0;
      core_release();
    end
    if (cfg_rst_req == 1) begin
      rst_cfg_n = 0;
      cfg_in_reset = 1;
      cfg_rst_active_edge = cfg_edge_after(cyc) + 2;
      cfg_rst_req = 0;
      $display("[%0d] configuration-domain reset asserted", cyc);
    end else if (cfg_rst_req == 2) begin
      rst_cfg_n = 1;
      cfg_in_reset = 0;
      cfg_rst_release_cycle = cyc;
      cfg_rst_end_edge = cfg_edge_after(cyc) + 2;
      cfg_rst_req = 0;
      watchdog_limit = 1024;
      retry_limit = 4;
      $display("[%0d] configuration-domain reset released", cyc);
    end
    // The reset acts from the third edge that samples the pin low
    if (core_in_reset && cyc > core_rst_assert_cycle + 2) begin
      if (rt_ready) fail("rt_ready high during a core-domain reset");
    end

    // Check the AXI readies in every cycle of either reset
    if (cfg_awready || cfg_wready || cfg_arready) begin
      if (core_reset_active())
        fail($sformatf("AXI ready high in a core-domain reset (aw %b w %b ar %b)", cfg_awready, cfg_wready, cfg_arready));
      else if (cfg_reset_active())
        fail($sformatf("AXI ready high in a configuration-domain reset (aw %b w %b ar %b)", cfg_awready, cfg_wready, cfg_arready));
    end
  endtask

  // Name the cycle that ends at the next clk_cfg edge
  function automatic int cfg_edge_after(int c);
    return clk_cfg ? c + 1 : c;
  endfunction

  // The core domain is in reset from the third clk_core edge that samples the pin low to the third
  // that samples it high, and the configuration domain from the second clk_cfg edge to the second.
  function automatic bit core_reset_active();
    if (core_in_reset) return cyc > core_rst_assert_cycle + 2;
    return cyc <= core_rst_release_cycle + 2;
  endfunction

  function automatic bit cfg_reset_active();
    if (cfg_in_reset) return cyc > cfg_rst_active_edge;
    return cyc <= cfg_rst_end_edge;
  endfunction

  // Leave the core-domain reset: the core resends from its oldest uncommitted instruction
  function automatic void core_release();
    if (pend.size() > 0) g.gen_pc = pend[0].pc;
    rollback_all();
    // Stale bundles of both epochs, the first still on the pins from before the reset
    if (stale_hold) begin
      txq.push_back(stale_bundle);
      $display("[%0d] stale bundle %0d still offered, with rt_resync low", cyc, stale_bundle.bid);
      stale_bundle.epoch = ~stale_bundle.epoch;
      stale_bundle.bid = next_bid++;
      txq.push_back(stale_bundle);
      stale_hold = 0;
    end
    resync_first = 1;
    for (int r = 0; r < 32; r++) g.xknown[r] = 0;
    g.gen_cont = 0;
    chk_expect_known = 0;
    epoch_any = 1;
    chain_valid = 0;
    chain_unknown = 0;
    flush_cycle = -100;
    rs_state = 0;
    hold_restore = 0;
    hold_until = 0;
    fault_block = 1;
    // The L2 still owes the beats of a request that it took before the reset. It sends them
    // with wrong data, which the checker must drop, and takes no new request until they are gone.
    foreach (l2_jobs[k]) begin
      l2_jobs[k].owed = 1;
      l2_jobs[k].spurious = 1;
      l2_jobs[k].ready_at = 32'h7FFF_FFFF;
      for (int d = 0; d < 8; d++) l2_jobs[k].data[d] = ~l2_jobs[k].data[d];
      $display("[%0d] line %h: beat %0d and on still owed by the L2", cyc, l2_jobs[k].line, l2_jobs[k].beat);
      l2_owed_wait = 1;
    end
    l2_inval_q.delete();
    l2_busy = 0;
    l2_msg_valid = 0;
    l2_req_pending = 0;
    cnt_committed = 0;
    for (int k = 0; k < 8; k++) cnt_err[k] = 0;
    cnt_taken = 0;
    taken_exact = 0;
    cnt_io = 0;
    cnt_misses = 0;
    cnt_retries = 0;
    last_restart_valid = 0;
    commit_since_restart = 0;
    consec_retries = 0;
    fatal_expected = 0;
    wd_armed = 0;
    wd_count = 0;
    wd_due = 0;
    wd_miss_from = -1;
    wd_miss_until = -1;
    rst_core_n = 1;
    core_in_reset = 0;
    core_rst_release_cycle = cyc;
    resync_expected = 1;
    resync_deadline = cyc + 6;
    $display("[%0d] core-domain reset released", cyc);
  endfunction

  // One clk_core cycle, at the falling edge: outputs are stable, inputs are set for the next rising edge
  task automatic step();
    cyc++;
    for (int k = 0; k < 10; k++) cnt_before[k] = count_model(k);
    amb_this_cycle = 0;
    if (l2_req_valid && !l2_req_pending) snapshot_request();
    reset_step();
    watchdog_follow();
    verdict_step();
    wd_ready = !core_in_reset && !epoch_any && chk_expect_known;
    if (!core_in_reset) begin
      if (fatal_expected && cyc > fatal_since + 8 && !vd_fatal) fail("vd_fatal low after the retry limit was reached");
      if (!fatal_expected && vd_fatal && cyc > core_rst_release_cycle + 4) fail("vd_fatal high before the retry limit");
    end
    l2_step();
    if (!clk_cfg) axi_step();
    core_step();
    wd_base = wd_ready && rt_pending && rt_ready && !rt_valid && !(vd_valid && vd_flush);
    wd_base_cycle = cyc;
    if (cyc >= max_cycles) begin
      $display("BENCH FAIL: watchdog, %0d cycles without finishing %s", cyc, test_name);
      $finish;
    end
  endtask

  event step_done;

  always @(negedge clk_core) begin
    step();
    ->step_done;
  end

  // The test thread runs a quarter period after each step, so a plain delay keeps it in phase
  task automatic tick(int n = 1);
    #(period_ns * n);
  endtask

  `include "chk_tb_gen.svh"
  `include "chk_tb_tests.svh"

endmodule
