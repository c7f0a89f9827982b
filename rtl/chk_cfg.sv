// Configuration registers

module chk_cfg (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [3:0]            rst_core,
  // AXI4-Lite slave
  input  logic                  cfg_awvalid,
  output logic                  cfg_awready,
  input  logic [11:0]           cfg_awaddr,
  input  logic                  cfg_wvalid,
  output logic                  cfg_wready,
  input  logic [31:0]           cfg_wdata,
  input  logic [3:0]            cfg_wstrb,
  output logic                  cfg_bvalid,
  input  logic                  cfg_bready,
  output logic [1:0]            cfg_bresp,
  input  logic                  cfg_arvalid,
  output logic                  cfg_arready,
  input  logic [11:0]           cfg_araddr,
  output logic                  cfg_rvalid,
  input  logic                  cfg_rready,
  output logic [31:0]           cfg_rdata,
  output logic [1:0]            cfg_rresp,
  // core-domain values, read directly because the clocks are synchronous
  input  logic                  vd_fatal,
  input  logic                  miss_outstanding,
  input  logic                  epoch,
  input  logic [9:0][31:0]      count,
  output logic [9:0]            clear_request,
  output logic [15:0]           watchdog_limit,
  output logic [3:0]            retry_limit
);

  localparam logic [31:0] BLOCK_ID = 32'h7C4B_0001;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_DECERR = 2'b11;

  logic        aw_held;
  logic [9:0]  aw_word;
  logic [3:0]  aw_counter;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strb;
  logic        write_now;
  logic        write_mapped;
  logic [9:0]  ar_word;
  logic [3:0]  ar_counter;
  logic [31:0] read_value;
  logic        read_mapped;

  // Gate the readies with the core reset straight from its clk_core register
  // A clk_cfg copy would lag it by one clk_cfg edge and let a transfer in during the reset. The
  // register changes at clk_core edges between clk_cfg edges too, and then has one clk_core cycle
  // less the AXI output budget to reach the pins, so it passes a single gate of its own.
  logic aw_open;
  logic w_open;
  logic ar_open;

  assign aw_open = !aw_held && !cfg_bvalid && !rst;
  assign w_open = !w_held && !cfg_bvalid && !rst;
  assign ar_open = !cfg_rvalid && !rst;

  chk_ready_gate u_awready (.open(aw_open), .reset(rst_core[0]), .ready(cfg_awready));
  chk_ready_gate u_wready (.open(w_open), .reset(rst_core[1]), .ready(cfg_wready));
  chk_ready_gate u_arready (.open(ar_open), .reset(rst_core[2]), .ready(cfg_arready));

  // Form the handshakes apart from the pins, so that each gate drives its pin alone
  logic aw_take;
  logic w_take;
  logic ar_take;

  assign aw_take = cfg_awvalid && aw_open && !rst_core[3];
  assign w_take = cfg_wvalid && w_open && !rst_core[3];
  assign ar_take = cfg_arvalid && ar_open && !rst_core[3];

  // Accept one write at a time
  assign write_now = aw_held && w_held;
  assign aw_counter = 4'(aw_word - 10'h004);
  assign write_mapped = aw_word <= 10'h00D && aw_word != 10'h000 && aw_word != 10'h003;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      cfg_bvalid <= 1'b0;
      cfg_bresp <= RESP_OKAY;
    end else begin
      if (aw_take) begin
        aw_held <= 1'b1;
      end
      if (w_take) begin
        w_held <= 1'b1;
      end
      if (write_now) begin
        aw_held <= 1'b0;
        w_held <= 1'b0;
        cfg_bvalid <= 1'b1;
        cfg_bresp <= (aw_word <= 10'h00D) ? RESP_OKAY : RESP_DECERR;
      end else if (cfg_bvalid && cfg_bready) begin
        cfg_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_take) begin
      aw_word <= cfg_awaddr[11:2];
    end
    if (w_take) begin
      w_data <= cfg_wdata;
      w_strb <= cfg_wstrb;
    end
  end

  // Write the limits and clear the counters
  always_ff @(posedge clk) begin
    if (rst) begin
      watchdog_limit <= 16'h0400;
      retry_limit <= 4'h4;
      clear_request <= '0;
    end else begin
      clear_request <= '0;
      if (write_now && write_mapped) begin
        case (aw_word)
          10'h001: begin
            if (w_strb[0]) begin
              watchdog_limit[7:0] <= w_data[7:0];
            end
            if (w_strb[1]) begin
              watchdog_limit[15:8] <= w_data[15:8];
            end
          end
          10'h002: begin
            if (w_strb[0]) begin
              retry_limit <= w_data[3:0];
            end
          end
          default: begin
            clear_request[aw_counter] <= 1'b1;
          end
        endcase
      end
    end
  end

  // Decode a read
  assign ar_word = cfg_araddr[11:2];
  assign read_mapped = ar_word <= 10'h00D;
  assign ar_counter = 4'(ar_word - 10'h004);

  always_comb begin
    read_value = 32'd0;
    case (ar_word)
      10'h000: read_value = BLOCK_ID;
      10'h001: read_value = {16'd0, watchdog_limit};
      10'h002: read_value = {28'd0, retry_limit};
      10'h003: read_value = {29'd0, epoch, miss_outstanding, vd_fatal};
      default: begin
        if (read_mapped) begin
          read_value = count[ar_counter];
        end
      end
    endcase
  end

  // Answer one read at a time
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_rvalid <= 1'b0;
      cfg_rresp <= RESP_OKAY;
      cfg_rdata <= 32'd0;
    end else if (ar_take) begin
      cfg_rvalid <= 1'b1;
      cfg_rresp <= read_mapped ? RESP_OKAY : RESP_DECERR;
      cfg_rdata <= read_value;
    end else if (cfg_rvalid && cfg_rready) begin
      cfg_rvalid <= 1'b0;
    end
  end

endmodule
