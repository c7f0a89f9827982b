// Architected register file

module chk_regfile
  import chk_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  rf_write_t [LANES-1:0]         write_port,
  input  logic [2*LANES-1:0][4:0]       read_addr,
  output logic [2*LANES-1:0][63:0]      read_data,
  output logic [2*LANES-1:0]            read_known,
  output logic [31:0]                   known
);

  logic [63:0] file_value [32];

  // Hardwire x0
  assign file_value[0] = '0;
  assign known[0] = 1'b1;

  for (genvar r = 1; r < 32; r++) begin : gen_reg
    logic [LANES-1:0] lane_hit;
    logic [LANES-1:0] lane_wins;
    logic        write_hit;
    logic [63:0] write_data;
    logic        known_touch;
    logic        known_next;
    logic        gated_clk;
    logic [63:0] value;
    logic        value_known;

    // Let the youngest lane win
    always_comb begin
      for (int l = 0; l < LANES; l++) begin
        lane_hit[l] = write_port[l].rd == 5'(r) && (write_port[l].write || write_port[l].mark_unknown);
      end
      for (int l = 0; l < LANES; l++) begin
        lane_wins[l] = lane_hit[l];
        for (int k = l + 1; k < LANES; k++) begin
          lane_wins[l] = lane_wins[l] && !lane_hit[k];
        end
      end
      write_hit = 1'b0;
      write_data = '0;
      for (int l = 0; l < LANES; l++) begin
        write_hit = write_hit || (lane_wins[l] && write_port[l].write);
        write_data = write_data | ({64{lane_wins[l]}} & write_port[l].data);
      end
      known_touch = |lane_hit;
      known_next = write_hit;
    end

    chk_clock_gate u_cg (
      .clk(clk),
      .enable(write_hit),
      .test_enable(scan_en),
      .gated_clk(gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      value <= write_data;
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        value_known <= 1'b0;
      end else if (known_touch) begin
        value_known <= known_next;
      end
    end

    assign file_value[r] = value;
    assign known[r] = value_known;
  end

  // Read through one-hot AND-OR trees, which map to about a third fewer cells than mux trees
  for (genvar p = 0; p < 2 * LANES; p++) begin : gen_read
    logic [31:0] select;

    always_comb begin
      select = 32'd1 << read_addr[p];
      read_data[p] = '0;
      for (int r = 1; r < 32; r++) begin
        read_data[p] = read_data[p] | ({64{select[r]}} & file_value[r]);
      end
    end

    assign read_known[p] = |(select & known);
  end

endmodule
