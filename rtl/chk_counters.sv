// Event counters

module chk_counters
  import chk_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  vd_valid,
  input  logic [LANES-1:0]      vd_commit,
  input  logic [2:0]            vd_cause,
  input  logic [LANES-1:0]      vd_taken,
  input  logic [LANES-1:0]      vd_io,
  input  logic                  req_sent,
  input  logic                  retry,
  input  logic [9:0]            clear_request,
  output logic [9:0][31:0]      count
);

  logic [9:0]       clear_seen;
  logic [9:0]       clear;
  logic [9:0][31:0] increment;

  // Turn each clear request into one pulse
  always_ff @(posedge clk) begin
    if (rst) begin
      clear_seen <= '0;
    end else begin
      clear_seen <= clear_request;
    end
  end

  assign clear = clear_request & ~clear_seen;

  // Count the events of each verdict
  always_comb begin
    increment = '0;
    for (int l = 0; l < LANES; l++) begin
      increment[0] = increment[0] + 32'(vd_commit[l]);
      increment[6] = increment[6] + 32'(vd_taken[l]);
      increment[7] = increment[7] + 32'(vd_io[l]);
    end
    increment[1] = 32'(vd_valid && vd_cause == CAUSE_VALUE);
    increment[2] = 32'(vd_valid && vd_cause == CAUSE_CHECK);
    increment[3] = 32'(vd_valid && vd_cause == CAUSE_OPERAND);
    increment[4] = 32'(vd_valid && vd_cause == CAUSE_PC);
    increment[5] = 32'(vd_valid && vd_cause == CAUSE_WATCHDOG);
    increment[8] = 32'(req_sent);
    increment[9] = 32'(retry);
  end

  // Update the counters
  always_ff @(posedge clk) begin
    for (int c = 0; c < 10; c++) begin
      if (rst || clear[c]) begin
        count[c] <= 32'd0;
      end else begin
        count[c] <= count[c] + increment[c];
      end
    end
  end

endmodule
