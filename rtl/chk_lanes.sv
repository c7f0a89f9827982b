// Compute-check lanes

module chk_lanes (
  input  logic                                    clk,
  input  logic                                    rst,
  input  logic                                    scan_en,
  input  logic                                    in_valid,
  input  logic                                    in_advance,
  input  logic                                    in_last,
  input  logic [chk_pkg::LANES-1:0]               in_mask,
  input  chk_pkg::lane_t [chk_pkg::LANES-1:0]     in_lane,
  input  logic                                    in_load,
  input  logic [chk_pkg::LANES-1:0][31:0]         in_insn_next,
  input  logic                                    kill,
  input  logic [63:0]                             kill_pc,
  output logic                                    s3_valid,
  output logic                                    s3_last,
  output logic [chk_pkg::LANES-1:0]               s3_mask,
  output chk_pkg::lane_res_t [chk_pkg::LANES-1:0] s3_res
);
  import chk_pkg::*;

  // Hold stage valid bits and the expected PC
  logic             gclk_control;
  logic             control_load;
  logic             s2_valid;
  logic             s2_last;
  logic [LANES-1:0] s2_mask;
  logic [63:0]      expected_pc;
  logic             expected_known;
  logic             take;

  assign take = in_valid && in_advance;
  assign control_load = take || s2_valid || s3_valid || rst || kill;

  chk_clock_gate u_cg_control (
    .clk        (clk),
    .enable     (control_load),
    .test_enable(scan_en),
    .gated_clk  (gclk_control)
  );

  // Instantiate the lanes
  logic [LANES-1:0][63:0] lane_next_pc;
  logic [LANES-1:0]       lane_skip_continuity;
  logic [LANES-1:0][63:0] lane_expected_pc;
  logic [LANES-1:0]       lane_expected_known;

  for (genvar i = 0; i < LANES; i++) begin : g_lane
    chk_lane u_lane (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .kill              (kill),
      .in_take           (take && in_mask[i]),
      .in_lane           (in_lane[i]),
      .in_load           (in_load),
      .in_insn_next      (in_insn_next[i]),
      .s2_valid          (s2_valid && s2_mask[i]),
      .s2_expected_pc    (lane_expected_pc[i]),
      .s2_expected_known (lane_expected_known[i]),
      .s2_next_pc        (lane_next_pc[i]),
      .s2_skip_continuity(lane_skip_continuity[i]),
      .s3_res            (s3_res[i])
    );
  end

  // Chain the expected PC from lane to lane. The first lane of a sub-bundle
  // takes the register, because a sub-bundle may start at any lane.
  always_comb begin
    lane_expected_pc[0] = expected_pc;
    lane_expected_known[0] = expected_known;
    for (int i = 1; i < LANES; i++) begin
      if (s2_mask[i - 1]) begin
        lane_expected_pc[i] = lane_next_pc[i - 1];
        lane_expected_known[i] = !lane_skip_continuity[i - 1];
      end else begin
        lane_expected_pc[i] = expected_pc;
        lane_expected_known[i] = expected_known;
      end
    end
  end

  // Pick the youngest lane of the sub-bundle in S2
  logic [LANES-1:0] youngest;
  logic [63:0]      youngest_next_pc;
  logic             youngest_skip;

  always_comb begin
    youngest_next_pc = 64'd0;
    youngest_skip = 1'b0;
    for (int i = 0; i < LANES; i++) begin
      if (i == LANES - 1) begin
        youngest[i] = s2_mask[i];
      end else begin
        youngest[i] = s2_mask[i] && !s2_mask[i + 1];
      end
      youngest_next_pc = youngest_next_pc | ({64{youngest[i]}} & lane_next_pc[i]);
      youngest_skip = youngest_skip | (youngest[i] & lane_skip_continuity[i]);
    end
  end

  // Update the stage control and the expected PC. Every kill carries a known
  // restart PC, because none comes before the resync bundle has been taken.
  always_ff @(posedge gclk_control) begin
    if (rst || kill) begin
      s2_valid <= 1'b0;
      s3_valid <= 1'b0;
    end else begin
      s2_valid <= take;
      s3_valid <= s2_valid;
    end
    s2_last <= in_last;
    s2_mask <= take ? in_mask : '0;
    s3_last <= s2_last;
    s3_mask <= s2_mask;

    if (rst) begin
      expected_known <= 1'b0;
    end else if (kill) begin
      expected_pc <= kill_pc;
      expected_known <= 1'b1;
    end else if (s2_valid) begin
      expected_pc <= youngest_next_pc;
      expected_known <= !youngest_skip;
    end
  end

endmodule
