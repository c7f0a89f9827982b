// Register stage

module chk_regstage
  import chk_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          kill,
  // lane results in S3
  input  logic                          s3_valid,
  input  logic                          s3_last,
  input  logic [LANES-1:0]              s3_mask,
  input  lane_res_t [LANES-1:0]         s3_res,
  // memory results in S4
  input  mem_res_t [LANES-1:0]          s4_mem,
  // register file
  output logic [2*LANES-1:0][3:0][31:0] read_select,
  input  logic [2*LANES-1:0][63:0]      read_data,
  input  logic [2*LANES-1:0]            read_known,
  // S5 register
  output logic                          s5_valid,
  output logic                          s5_last,
  output logic [LANES-1:0]              s5_mask,
  output wb_lane_t [LANES-1:0]          s5_lane,
  // S5 commit decisions, with copies per 16-bit group
  output logic [LANES-1:0]              s5_commit,
  output logic [3:0]                    s5_group_valid,
  output logic [3:0][LANES-1:0]         s5_group_write,
  output logic [3:0][LANES-1:0]         s5_group_touch,
  output logic [3:0][LANES-1:0]         s5_group_first_fail,
  output logic [3:0][LANES-1:0][31:0]   s5_group_rd_select
);

  logic                  s4_valid;
  logic                  s4_last;
  logic [LANES-1:0]      s4_mask;
  lane_res_t [LANES-1:0] s4_res;
  wb_lane_t [LANES-1:0]  s4_out;

  // S4 control
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_last <= 1'b0;
      s4_mask <= '0;
    end else if (s3_valid) begin
      s4_last <= s3_last;
      s4_mask <= s3_mask;
    end
  end

  // S4 lane data
  for (genvar l = 0; l < LANES; l++) begin : gen_s4
    chk_ctl_gated_reg #(
      .WIDTH($bits(lane_res_t))
    ) u_res (
      .clk(clk),
      .scan_en(scan_en),
      .enable(s3_valid & s3_mask[l]),
      .d(s3_res[l]),
      .q(s4_res[l])
    );
  end

  // Decode the read ports in S3, one copy per 16-bit group and lane
  for (genvar l = 0; l < LANES; l++) begin : gen_select
    for (genvar g = 0; g < 4; g++) begin : gen_group
      logic [1:0][31:0] decoded;

      assign decoded[0] = 32'd1 << s3_res[l].rs1;
      assign decoded[1] = 32'd1 << s3_res[l].rs2;

      chk_ctl_gated_reg #(
        .WIDTH(64)
      ) u_select (
        .clk(clk),
        .scan_en(scan_en),
        .enable(s3_valid & s3_mask[l]),
        .d(decoded),
        .q({read_select[2*l+1][g], read_select[2*l][g]})
      );
    end
  end

  // Pick each operand and compare it
  for (genvar p = 0; p < 2 * LANES; p++) begin : gen_operand
    localparam int LANE = p / 2;

    logic [4:0]  source;
    logic        used;
    logic [63:0] core_value;
    logic [63:0] file_value;
    logic        file_known;
    logic        older_hit;
    logic        older_differs;
    logic        older_known;
    logic        bypass_hit;
    logic        bypass_differs;
    logic        bypass_known;
    logic [3:0]  file_part;
    logic        file_differs;
    logic        differs;
    logic        operand_known;
    logic        mismatch;

    assign source = (p % 2 == 0) ? s4_res[LANE].rs1 : s4_res[LANE].rs2;
    assign used = (p % 2 == 0) ? s4_res[LANE].uses_rs1 : s4_res[LANE].uses_rs2;
    assign core_value = (p % 2 == 0) ? s4_res[LANE].src1 : s4_res[LANE].src2;
    assign file_value = read_data[p];
    assign file_known = read_known[p];

    // Compare the core's value against every source, then pick one result
    always_comb begin
      older_hit = 1'b0;
      older_differs = 1'b0;
      older_known = 1'b0;
      for (int k = 0; k < LANE; k++) begin
        if (s4_mask[k] && s4_res[k].rd == source && source != 5'd0) begin
          if (s4_res[k].writes_rd || s4_res[k].mark_unknown) begin
            older_hit = 1'b1;
            older_differs = s4_res[k].result != core_value;
            older_known = s4_res[k].writes_rd;
          end
        end
      end
    end

    always_comb begin
      bypass_hit = 1'b0;
      bypass_differs = 1'b0;
      bypass_known = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        if (s5_valid && s5_mask[k] && s5_lane[k].rd == source && source != 5'd0) begin
          if (s5_lane[k].writes_rd || s5_lane[k].mark_unknown) begin
            bypass_hit = 1'b1;
            bypass_differs = s5_lane[k].value != core_value;
            bypass_known = s5_lane[k].writes_rd;
          end
        end
      end
    end

    // Reduce the file compare per 16-bit group first
    for (genvar g = 0; g < 4; g++) begin : gen_part
      assign file_part[g] = file_value[16*g +: 16] != core_value[16*g +: 16];
    end

    assign file_differs = |file_part;

    // Select by priority
    always_comb begin
      if (older_hit) begin
        differs = older_differs;
        operand_known = older_known;
      end else if (bypass_hit) begin
        differs = bypass_differs;
        operand_known = bypass_known;
      end else begin
        differs = file_differs;
        operand_known = file_known;
      end
    end

    assign mismatch = s4_mask[LANE] && used && operand_known && differs;
  end

  // Merge memory results into each lane
  for (genvar l = 0; l < LANES; l++) begin : gen_merge
    logic load_taken;

    assign load_taken = s4_mem[l].valid && s4_mem[l].load;

    always_comb begin
      s4_out[l].rd = s4_res[l].rd;
      s4_out[l].writes_rd = s4_res[l].writes_rd;
      s4_out[l].mark_unknown = s4_res[l].mark_unknown && s4_res[l].rd != 5'd0;
      s4_out[l].value = load_taken ? s4_mem[l].load_value : s4_res[l].value;
      s4_out[l].value_fail = s4_res[l].value_fail || (load_taken && s4_mem[l].load_fail && s4_res[l].writes_rd);
      s4_out[l].check_fail = s4_res[l].check_fail || (s4_mem[l].valid && s4_mem[l].amo_fail);
      s4_out[l].pc_fail = s4_res[l].pc_fail;
      s4_out[l].operand_fail = gen_operand[2*l].mismatch || gen_operand[2*l+1].mismatch;
      s4_out[l].pc = s4_res[l].pc;
      s4_out[l].expected_pc = s4_res[l].expected_pc;
      s4_out[l].next_pc = s4_res[l].next_pc;
      s4_out[l].skip_continuity = s4_res[l].skip_continuity;
      s4_out[l].unchecked = s4_res[l].unchecked;
      s4_out[l].io = s4_mem[l].valid && s4_mem[l].io;
    end
  end

  // Decide the commits at the end of S4. Lane l commits when no older lane
  // fails and it has no failure other than a wrong value; this matches the
  // oldest-failure ranking of write-back and takes it off the write path.
  logic             s5_load;
  logic             s5_enable;
  logic [LANES-1:0] hard_fail;
  logic [LANES-1:0] lane_fail;
  logic [LANES-1:0] older_pass;
  logic [LANES-1:0] commit_next;
  logic [LANES-1:0] write_next;
  logic [LANES-1:0] touch_next;
  logic [LANES-1:0] first_fail_next;

  assign s5_load = s4_valid && !kill && !rst;
  assign s5_enable = rst || kill || s4_valid || s5_valid;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      hard_fail[l] = s4_mask[l] && (s4_out[l].pc_fail || s4_out[l].operand_fail || s4_out[l].check_fail);
      lane_fail[l] = hard_fail[l] || (s4_mask[l] && s4_out[l].value_fail);
    end
    for (int l = 0; l < LANES; l++) begin
      older_pass[l] = 1'b1;
      for (int k = 0; k < l; k++) begin
        older_pass[l] = older_pass[l] && !lane_fail[k];
      end
      commit_next[l] = s5_load && s4_mask[l] && !hard_fail[l] && older_pass[l];
      write_next[l] = commit_next[l] && s4_out[l].writes_rd;
      touch_next[l] = commit_next[l] && (s4_out[l].writes_rd || s4_out[l].mark_unknown);
      first_fail_next[l] = s5_load && lane_fail[l] && older_pass[l];
    end
  end

  always_ff @(posedge clk) begin
    s5_commit <= commit_next;
  end

  // Clone the S5 decisions per 16-bit group, each behind its own gate so
  // that synthesis keeps the copies apart
  for (genvar g = 0; g < 4; g++) begin : gen_s5_group
    logic [LANES-1:0][31:0] rd_select;

    for (genvar l = 0; l < LANES; l++) begin : gen_rd
      assign rd_select[l] = 32'd1 << s4_out[l].rd;
    end

    chk_ctl_gated_reg #(
      .WIDTH(1 + 3 * LANES + 32 * LANES)
    ) u_group (
      .clk(clk),
      .scan_en(scan_en),
      .enable(s5_enable),
      .d({s5_load, write_next, touch_next, first_fail_next, rd_select}),
      .q({s5_group_valid[g], s5_group_write[g], s5_group_touch[g], s5_group_first_fail[g], s5_group_rd_select[g]})
    );
  end

  // S5 control
  always_ff @(posedge clk) begin
    if (rst || kill) begin
      s5_valid <= 1'b0;
    end else begin
      s5_valid <= s4_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s5_last <= 1'b0;
      s5_mask <= '0;
    end else if (s4_valid) begin
      s5_last <= s4_last;
      s5_mask <= s4_mask;
    end
  end

  // S5 lane data
  for (genvar l = 0; l < LANES; l++) begin : gen_s5
    chk_ctl_gated_reg #(
      .WIDTH($bits(wb_lane_t))
    ) u_lane (
      .clk(clk),
      .scan_en(scan_en),
      .enable(s4_valid & s4_mask[l]),
      .d(s4_out[l]),
      .q(s5_lane[l])
    );
  end

endmodule
