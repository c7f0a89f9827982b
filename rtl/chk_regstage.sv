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
  output logic [2*LANES-1:0][4:0]       read_addr,
  input  logic [2*LANES-1:0][63:0]      read_data,
  input  logic [2*LANES-1:0]            read_known,
  // S5 register
  output logic                          s5_valid,
  output logic                          s5_last,
  output logic [LANES-1:0]              s5_mask,
  output wb_lane_t [LANES-1:0]          s5_lane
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

  // Drive the read ports
  for (genvar l = 0; l < LANES; l++) begin : gen_addr
    assign read_addr[2*l] = s4_res[l].rs1;
    assign read_addr[2*l+1] = s4_res[l].rs2;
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
    logic [63:0] older_value;
    logic        older_known;
    logic        bypass_hit;
    logic [63:0] bypass_value;
    logic        bypass_known;
    logic [63:0] operand;
    logic        operand_known;
    logic        mismatch;

    assign source = (p % 2 == 0) ? s4_res[LANE].rs1 : s4_res[LANE].rs2;
    assign used = (p % 2 == 0) ? s4_res[LANE].uses_rs1 : s4_res[LANE].uses_rs2;
    assign core_value = (p % 2 == 0) ? s4_res[LANE].src1 : s4_res[LANE].src2;
    assign file_value = read_data[p];
    assign file_known = read_known[p];

    // Find the youngest older lane of this sub-bundle that writes the source
    always_comb begin
      older_hit = 1'b0;
      older_value = s4_res[0].result;
      older_known = 1'b0;
      for (int k = 0; k < LANE; k++) begin
        if (s4_mask[k] && s4_res[k].rd == source && source != 5'd0) begin
          if (s4_res[k].writes_rd || s4_res[k].mark_unknown) begin
            older_hit = 1'b1;
            older_value = s4_res[k].result;
            older_known = s4_res[k].writes_rd;
          end
        end
      end
    end

    // Find the youngest lane in S5 that writes the source
    always_comb begin
      bypass_hit = 1'b0;
      bypass_value = s5_lane[0].value;
      bypass_known = 1'b0;
      for (int k = 0; k < LANES; k++) begin
        if (s5_valid && s5_mask[k] && s5_lane[k].rd == source && source != 5'd0) begin
          if (s5_lane[k].writes_rd || s5_lane[k].mark_unknown) begin
            bypass_hit = 1'b1;
            bypass_value = s5_lane[k].value;
            bypass_known = s5_lane[k].writes_rd;
          end
        end
      end
    end

    // Select by priority
    always_comb begin
      if (older_hit) begin
        operand = older_value;
        operand_known = older_known;
      end else if (bypass_hit) begin
        operand = bypass_value;
        operand_known = bypass_known;
      end else begin
        operand = file_value;
        operand_known = file_known;
      end
    end

    assign mismatch = s4_mask[LANE] && used && operand_known && (operand != core_value);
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
      s4_out[l].unchecked = s4_res[l].unchecked;
      s4_out[l].io = s4_mem[l].valid && s4_mem[l].io;
    end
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
