// Gated data register

module chk_ctl_gated_reg #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             enable,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int GROUPS = (WIDTH + 127) / 128;

  // Split into groups of at most 128 flops, one gate each
  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    localparam int LOW = g * WIDTH / GROUPS;
    localparam int HIGH = (g + 1) * WIDTH / GROUPS - 1;

    logic             gated_clk;
    logic [HIGH:LOW]  held;

    chk_clock_gate u_cg (
      .clk(clk),
      .enable(enable),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      held <= d[HIGH:LOW];
    end

    assign q[HIGH:LOW] = held;
  end

endmodule
